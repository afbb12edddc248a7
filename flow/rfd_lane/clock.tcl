# Lane clock tree setup

# Take the SRAM clock pins off the tree
# The tree builder would put the nine macros on a tree of their own, clocked
# ahead of the collar flops that feed them. They go back on the register tree
# once it is built, beside their collars.
set ::rfd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::rfd_sram_clocks $pin
    $pin disconnect
  }
}
puts "clock: [llength $::rfd_sram_clocks] SRAM clock pins held off the tree"

# Route the tree on M5 estimates with strong buffers
set_wire_rc -clock -layer M5

# Top clock tree setup

# Take the placer's buffers off both clock nets
# Repair before the tree buffers the clock nets as if they carried data, and
# the tree builder would then start below those buffers.
set block [ord::get_db_block]
set clock_buffers {}
foreach port {core_clk ctl_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend clock_buffers [$inst getName]
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}
puts "clock: [llength $clock_buffers] buffers taken off the clock nets"

# Route the tree on M5 estimates with strong buffers
# The lanes' views give the tree builder each lane's own insertion delay.
set_wire_rc -clock -layer M5

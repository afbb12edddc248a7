# Top clock tree setup

# Put the lanes' clock pins on a branch of their own
# The lanes enter as macros, so the tree builder would clock them like its
# registers. Each lane's registers sit a whole lane tree below its pin, and the
# branch is delayed against the top's registers once both trees are built.
set lane_clocks {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "rfd_lane"} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "core_clk"} {
      lappend lane_clocks $pin
    }
  }
}
if {![llength $lane_clocks]} {
  error "clock: no lane clock pins found"
}
set port_net [get_nets [[[[ord::get_db_block] findBTerm core_clk] getNet] getName]]
insert_buffer -net $port_net -load_pins $lane_clocks -buffer_cell BUFx12_ASAP7_75t_L \
  -buffer_name lane_clock_root -net_name lane_clock
puts "clock: [llength $lane_clocks] lane clock pins on lane_clock"

# Route the tree on M5 estimates with strong buffers
set_wire_rc -clock -layer M5

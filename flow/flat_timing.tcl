# Flat timing across both levels

# Pick the mode and corner
# The lanes enter as their own final netlists with their own extracted
# parasitics, so paths that cross a lane's edge are timed whole. Hold inside a
# lane reads a few ps worse here than at the lane's own level.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lane_out $::env(FLAT_LANE_OUT)
set top_out $::env(FLAT_TOP_OUT)
set tag [dict get {slow SS fast FF} $corner]
puts "flat: mode $mode, corner $corner"

# Read the cells, the macros and both netlists
set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_${tag}_nldm_*.lib* \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_${tag}_nldm_*.lib]
foreach lib [concat $libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib]] {
  read_liberty $lib
}
foreach netlist [list $lane_out/layout/final.v $top_out/layout/final.v] {
  if {![file exists $netlist]} {
    puts "flat: FAIL $netlist not found"
    exit 1
  }
  read_verilog $netlist
}
link_design rfd_top

# Read the parasitics of each level
# They come before the constraints, so that the register that the port
# budgets count from is chosen with the wires' delays.
proc spef_of {out corner} {
  set found [glob -nocomplain $out/parasitics/*.spef]
  foreach spef $found {
    set name [file rootname [file tail $spef]]
    if {[string match -nocase "*[dict get {slow SS fast FF} $corner]*" $name] || [string match -nocase "*$corner*" $name]} {
      return $spef
    }
  }
  puts "flat: FAIL no $corner parasitics among: $found"
  exit 1
}
read_spef [spef_of $top_out $corner]
set lanes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "rfd_lane"} {
    read_spef -path [get_full_name $cell] [spef_of $lane_out $corner]
    incr lanes
  }
}
if {$lanes == 0} {
  puts "flat: FAIL no lane instances in rfd_top"
  exit 1
}
puts "flat: $lanes lanes read with their own parasitics"

# The register nearest the mean clock arrival of the top's own registers
# The top's port budgets count from the mean of its own registers: sign-off
# times rfd_top with the lanes as blocks and leaves block and macro pins out
# of that mean, and the top's views carry the same reference. Flat timing
# reads the lanes as netlists, so it leaves their instances out by name.
# Counted from the mean of all registers, 60,516 of them in the lanes, the
# budgets moved 31.5 ps later at SS than the top's own (runs 21: the register
# nearest that mean is clocked at 1,002.8 ps, the top's at 971.3).
set ::rfd_flat_lane_pattern {g_lane\[*\].u_lane/*}
proc ::rfd_top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set times {}
  set kept {}
  dict for {pin corners} $pins {
    if {[string match $::rfd_flat_lane_pattern [sta::get_full_name $pin]]} {
      continue
    }
    dict set kept $pin 1
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $kept]} {
    error "flat: no register of the top's own on $name"
  }
  set mean [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  foreach pin [dict keys $kept] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $mean $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat: every top register on $name is clocked inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner time} $mean {
    puts [format "flat: %s budgets count from %s, %.1f ps from the mean of %d top registers (%.1f ps)" \
      $name $label [sta::time_sta_ui $off] [dict size $kept] [sta::time_sta_ui $time]]
  }
  return [list -clock $name -reference_pin $pin]
}

# Read the constraints against the built trees
# The top's constraints take their reference from at_mean_arrival; here each
# call takes the reference above. Both calls must be found.
set stream [open $::env(FLAT_SDC)]
set text [read $stream]
close $stream
set calls [regsub -all {\[at_mean_arrival } $text {[::rfd_top_reference } text]
if {$calls != 2} {
  puts "flat: FAIL $::env(FLAT_SDC) has $calls calls of at_mean_arrival, not 2"
  exit 1
}
file mkdir $::env(FLAT_WORK)
set sdc [file join $::env(FLAT_WORK) [file rootname [file tail $::env(FLAT_SDC)]].$mode.$corner.sdc]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc

# Report the worst paths and judge both checks
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failed 0
foreach {check slack} [list setup $setup hold $hold] {
  set state [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} {
    incr failed
  }
  puts [format "flat: %s %s %s %s worst slack %.1f ps" $state $mode $corner $check $slack]
}
exit [expr {$failed ? 1 : 0}]

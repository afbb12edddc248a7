# Report a level's clock insertion delay and skew at one corner

# Inputs (environment)
#   CLOCK_ODB     database to read
#   CLOCK_SDC     constraints (read with the mode's variables unset: func)
#   CLOCK_CORNER  slow, typical or fast; one corner a session, so that no
#                 corner's delays reach another's figures
#   CLOCK_SPEF    extracted parasitics; without it, global routes if the
#                 database has them, else placement estimates
#   CLOCK_LIBS    Liberty files of the corner (space separated)
#   CLOCK_SETUP   optional script sourced after the database (wire RC)
#   CLOCK_VIEWS   optional Liberty views of hardened blocks
#
# For every clock it gives the latest arrival (late derate) at each register
# clock pin, the least, mean and most of them, their spread, and the same
# over the registers that ports reach or are reached from (port registers).
# Macro clock pins are given apart. The deepest and shallowest sinks are
# listed with the cells on their clock path, so that a deep branch can be
# read. A run that finds no register or no propagated clock fails.

foreach var {CLOCK_ODB CLOCK_SDC CLOCK_CORNER} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "clock_report: $var is not set"
  }
}
# Without CLOCK_LIBS, the flow's list for the corner
if {![info exists ::env(CLOCK_LIBS)] || $::env(CLOCK_LIBS) eq ""} {
  set key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $::env(CLOCK_CORNER)]
  set ::env(CLOCK_LIBS) $::env($key)
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_VIEWS)]} {
  foreach lib $::env(CLOCK_VIEWS) {
    read_liberty $lib
  }
}
read_db $::env(CLOCK_ODB)
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SETUP)] && $::env(CLOCK_SETUP) ne ""} {
  source $::env(CLOCK_SETUP)
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set source "extracted parasitics"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  set source "global routes"
}
puts "clock_report: $::env(CLOCK_ODB) at $::env(CLOCK_CORNER), $source"

# Arrivals are found only once the timing is brought up to date
report_worst_slack -max -digits 1

# Registers that a data port reaches or that reach a data port
# Scan, scan enable and reset reach every register, so they are left out
# (CLOCK_PORT_SKIP, glob patterns).
set skip {scan_* *rst_n*}
if {[info exists ::env(CLOCK_PORT_SKIP)]} {
  set skip $::env(CLOCK_PORT_SKIP)
}
proc ::rfd_data_ports {ports skip} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set out 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set out 1
      }
    }
    if {!$out} {
      lappend kept $port
    }
  }
  return $kept
}
set port_regs {}
set ins [::rfd_data_ports [all_inputs -no_clocks] $skip]
set outs [::rfd_data_ports [all_outputs] $skip]
if {[llength $ins]} {
  foreach reg [get_fanout -from $ins -endpoints_only -only_cells] {
    dict set port_regs [get_full_name $reg] 1
  }
}
if {[llength $outs]} {
  foreach reg [get_fanin -to $outs -startpoints_only -only_cells] {
    dict set port_regs [get_full_name $reg] 1
  }
}

# Latest rising arrival at each clock pin, and the clock cells on its path
proc ::rfd_clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set cells 0
  set names {}
  foreach p [$path pins] {
    if {[$p is_driver] && ![$p is_top_level_port]} {
      incr cells
      lappend names [get_full_name [$p instance]]
    }
  }
  # The path's tag names its corner and clock: "N CORNER ^max CLOCK ^ (clock prop) ..."
  if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
    return {}
  }
  return [list $clock [$path arrival] $cells $names]
}

set rows {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set info [::rfd_clock_path $pin]
  if {$info eq ""} {
    continue
  }
  lassign $info clock arrival cells names
  set inst [$pin instance]
  set name [get_full_name $pin]
  set row [list $clock $arrival $cells $name [dict exists $port_regs [get_full_name $inst]] $names]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macros $row
  } else {
    lappend rows $row
  }
}
if {![llength $rows]} {
  error "clock_report: no register clock pin has a propagated arrival"
}

proc ::rfd_summary {label rows} {
  set by {}
  foreach row $rows {
    dict lappend by [lindex $row 0] $row
  }
  dict for {clock list} $by {
    set times [lmap r $list {lindex $r 1}]
    set n [llength $times]
    set lo [tcl::mathfunc::min {*}$times]
    set hi [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $n}]
    set depth [tcl::mathfunc::max {*}[lmap r $list {lindex $r 2}]]
    puts [format "clock_report: %-6s %-10s %6d pins  insertion %7.1f .. %7.1f ps, mean %7.1f, spread %6.1f, up to %d cells deep" \
      $label $clock $n [sta::time_sta_ui $lo] [sta::time_sta_ui $hi] [sta::time_sta_ui $mean] \
      [sta::time_sta_ui [expr {$hi - $lo}]] $depth]
  }
}
::rfd_summary all $rows
::rfd_summary ports [lsearch -all -inline -index 4 $rows 1]
if {[llength $macros]} {
  ::rfd_summary macros $macros
}

# The deepest and shallowest sinks with their paths
set sorted [lsort -real -index 1 $rows]
foreach {label picks} [list latest [lrange [lreverse $sorted] 0 4] earliest [lrange $sorted 0 4]] {
  foreach row $picks {
    lassign $row clock arrival cells name port names
    puts [format "clock_report: %-8s %7.1f ps %2d cells %s" $label [sta::time_sta_ui $arrival] $cells $name]
    puts "clock_report:          via [join $names { > }]"
  }
}

# Count the tree's delay padding on the latest path
set padding 0
foreach name [lindex [lindex [lreverse $sorted] 0] 5] {
  if {[string match *delaybuf* $name]} {
    incr padding
  }
}
puts "clock_report: the latest sink's path holds $padding delay buffers of the tree builder"

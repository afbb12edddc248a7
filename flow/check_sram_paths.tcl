# SRAM path slack check

# Limit
# Each SRAM's write side (address, data and controls into the macro) and read
# side (its outputs into the logic) must keep 60 ps of setup slack in func at
# the slow corner, against the typical-only macro view.
set limit_ps [expr {[info exists ::env(CHECK_SRAM_SLACK)] ? $::env(CHECK_SRAM_SLACK) : 60}]
set failures 0

# Load the slow corner, the routed block and its parasitics
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF)] {
  if {![file exists $path]} {
    puts "check: FAIL check_sram_paths: $path not found"
    exit 1
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Judge each macro's inputs and outputs
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  foreach side {write read} pins [list $inputs $outputs] {
    if {![llength $pins]} {
      puts "check: FAIL check_sram_paths: $name has no $side pins"
      incr failures
      continue
    }
    if {$side eq "write"} {
      set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "check: FAIL check_sram_paths: $name $side side has no timed path"
      incr failures
      continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack]}]
    set point [get_full_name [get_property [lindex $paths 0] [expr {$side eq "write" ? "endpoint" : "startpoint"}]]]
    set state [expr {$slack >= $limit_ps ? "PASS" : "FAIL"}]
    if {$state eq "FAIL"} {
      incr failures
    }
    puts [format "check: %s %s %s side slack %.1f ps at %s, limit %d ps" $state $name $side $slack $point $limit_ps]
  }
}
if {$macros == 0} {
  puts "check: FAIL check_sram_paths: no macros in $::env(CHECK_ODB)"
  exit 1
}
if {$failures} {
  puts "check: $failures SRAM sides under $limit_ps ps"
  exit 1
}
puts "check: passed, $macros macros"

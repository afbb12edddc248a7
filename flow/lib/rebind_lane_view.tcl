# Bind the routed top to the lane's current view

# Why
# The top is placed and routed on the lane's LEF view of its day. When the
# lane is routed again with its pins in place, its view can change in its
# obstructions alone (runs 21: 0.085 to 101.921 um against 0.133 to 101.849
# in the view of runs 17 that the top of runs 19 to 21 was made with), and
# sign-off then finds the top made with another view than the one handed
# over. The top's shapes are checked against the current view first
# (flow/lib/lane_clearance.py): none may lie inside it, or nearer to it
# than its layer's spacing, but the wire ends on the lane's pins.
#
# What
# The top's final DEF is read into a database built from the kit's LEFs and
# the lane's current view, written again as DEF and compared with the final
# DEF, which must be the same, line for line, but for its header. The
# database is then the top's final database, made with the current view.
# The old one is kept beside it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set final $::env(RESULTS_DIR)/6_final
read_def $final.def
set check $::env(RESULTS_DIR)/6_final_rebound.def
write_def $check

# Compare the two DEFs but for their comment and date lines
proc ::rfd_def_body {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    if {[string match "#*" $line] || [string match "DATE*" $line] || [string match "VERSION*" $line]} {
      continue
    }
    lappend lines $line
  }
  close $stream
  return $lines
}
set old [::rfd_def_body $final.def]
set new [::rfd_def_body $check]
if {$old ne $new} {
  set at 0
  foreach a $old b $new {
    if {$a ne $b} {
      break
    }
    incr at
  }
  error "rebind: the DEF written again differs from $final.def from line $at on: '[lindex $old $at]' against '[lindex $new $at]'"
}
puts "rebind: [llength $old] lines of $final.def written again unchanged"
file delete $check

set master [[ord::get_db] findMaster rfd_lane]
if {$master eq "NULL"} {
  error "rebind: no rfd_lane in the views read"
}
foreach box [$master getObstructions] {
  puts "rebind: rfd_lane blocks [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
if {![file exists $final.prebind.odb]} {
  file rename $final.odb $final.prebind.odb
}
write_db $final.odb
puts "rebind: wrote $final.odb (the database before it is $final.prebind.odb)"

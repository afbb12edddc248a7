# Record lane constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow reads this file with no mode named and gets func.
set mode func
set named 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set named 1
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set named 1
}
if {$mode ni {func mbist shift}} {
  error "rfd_lane.sdc: unknown mode $mode"
}

# Core clock
# MBIST runs on the functional clock, so mbist shares every figure with func.
# Shift runs from the tester at 100 MHz.
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold the test control in capture
# scan_en is the only test control, 0 for functional and MBIST capture. In
# shift it is left free and timed as a data input with the scan budget, to the
# scan enables of the flops and the test enables of the clock gates, for setup
# and hold, so the switch between shift and capture is timed too. The flow
# also leaves it free, so that its net is buffered and gets hold repair.
if {$named && $mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs harder
# Both macro views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port groups
set ingest_in [get_ports {ing_valid ing_data* ing_bytes* ing_last}]
set ingest_out [get_ports ing_ready]
set east_out [get_ports {drn_rsp_* drn_avail* bist_fail* sta_*}]
set scan_in [get_ports {scan_in* scan_en}]
set scan_out [get_ports scan_out*]

# Drive and load the ports
# Views of the lane are written without drivers, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::env(RFD_VIEW_SDC)] || $::env(RFD_VIEW_SDC) ne "1"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $ingest_out
set_load 10 [concat $east_out $scan_out]

set core [at_mean_arrival core_clk]

# Port budgets from the top's arrivals
# Each budget counts from the mean clock arrival at the lane's registers. The
# inputs' figures are the arrivals that the routed top of c0bc032 (runs 14)
# gave at the lanes' pins, earliest at FF and latest at SS over all six lanes,
# widened by 10 ps and rounded out to 5 ps (make lane-budgets, runs 15):
#
#   pins              earliest   latest   budget min   budget max
#   ing_* inputs       -37.9     549.5       -50          560
#   drn_req_*           42.8     709.9        30          720
#   ing_hold            47.0     412.0        35          425
#   core_rst_n          17.5     455.1         5          470
#   bist_* inputs        6.0     297.5        -5          310
#
# The ingest data reaches a lane ahead of the lane's mean at FF, since the
# top aligns the lanes' registers with its own at SS. The earliest arrival
# holds in every mode. In shift the ingest inputs arrive by 4,099.5 ps, so
# their -max is 4,110 there. Of the outputs, ing_ready has to arrive by
# 517.0 ps for the top (5,953.2 in shift), so its -max is 495 (4,060); the
# east outputs keep 210, under what the top needs (635 and more).
set ingest_ps 560
if {$mode eq "shift"} {
  set ingest_ps 4110
}
set request_in [get_ports {drn_req_*}]
set hold_in [get_ports ing_hold]
set reset_in [get_ports core_rst_n]
set bist_in [get_ports {bist_active bist_macro* bist_ce bist_we bist_addr* bist_data bist_check bist_clear}]

# Ingest link, west edge
set_input_delay {*}$core -max $ingest_ps $ingest_in
set_input_delay {*}$core -min -50 $ingest_in
set_output_delay {*}$core -max 495 $ingest_out
set_output_delay {*}$core -min 0 $ingest_out
if {$mode eq "shift"} {
  set_output_delay {*}$core -max 4060 $ingest_out
}

# Drain, MBIST, status and reset, east edge
set_input_delay {*}$core -max 720 $request_in
set_input_delay {*}$core -min 30 $request_in
set_input_delay {*}$core -max 425 $hold_in
set_input_delay {*}$core -min 35 $hold_in
set_input_delay {*}$core -max 470 $reset_in
set_input_delay {*}$core -min 5 $reset_in
set_input_delay {*}$core -max 310 $bist_in
set_input_delay {*}$core -min -5 $bist_in
set_output_delay {*}$core -max 210 $east_out
set_output_delay {*}$core -min 0 $east_out

# Scan, east edge
set_input_delay {*}$core -max 4330 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 4330 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Drop setup on the scan ports outside shift
# With scan_en held at 0, scan_in reaches only scan inputs that the flops
# ignore and scan_out carries nothing that is captured, so the 4 ns tester
# budget is timed in shift. In the flow scan_en itself is free, and its setup
# too belongs to shift, where it is timed with the others.
if {$mode ne "shift"} {
  set_false_path -setup -from $scan_in
  set_false_path -setup -to $scan_out
}

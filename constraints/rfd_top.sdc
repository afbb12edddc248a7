# Record field decomposer top constraints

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
  error "rfd_top.sdc: unknown mode $mode"
}

# Core and control clocks
# ctl_clk is core_clk divided by two outside the block, its rising edges on
# every other core edge. Both are declared with aligned waveforms, so paths
# between them are timed as synchronous paths. MBIST runs on these same clocks,
# so mbist shares every figure with func. Shift runs both at 100 MHz.
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
  create_clock -name ctl_clk -period 10000 -waveform {0 5000} [get_ports ctl_clk]
  set_clock_uncertainty -setup 30 [get_clocks {core_clk ctl_clk}]
} else {
  create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
  create_clock -name ctl_clk -period 2000 -waveform {0 1000} [get_ports ctl_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
}
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctl_clk}]

# Add the port skew to paths between the clocks
# The two clocks reach the block from separate branches of the chip's clock
# unit, at most 40 ps apart at the ports (Integration notes, Clocks). Both
# waveforms are ideal here, so that skew goes on top of each path's own
# uncertainty, in both directions and at both checks.
set port_skew 40
if {$mode eq "shift"} {
  set core_setup 30
  set control_setup 30
} else {
  set core_setup 30
  set control_setup 60
}
set_clock_uncertainty -setup [expr {$control_setup + $port_skew}] -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup [expr {$core_setup + $port_skew}] -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks ctl_clk] -to [get_clocks core_clk]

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
set ingest_in [get_ports {ing*_valid ing*_data* ing*_bytes* ing*_last}]
set ingest_out [get_ports ing*_ready]
set drain_in [get_ports {drn*_req_valid drn*_req_stream*}]
set drain_out [get_ports {drn*_req_ready drn*_rsp_* drn*_avail*}]
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set scan_in [get_ports {scan_in* scan_en}]
set scan_out [get_ports scan_out*]

# Drive and load the ports
# The timing views are written without input drivers, which the timing model
# would otherwise count into every arc.
if {![info exists ::env(RFD_VIEW_SDC)] || $::env(RFD_VIEW_SDC) ne "1"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
if {$mode eq "shift"} {
  set_load 10 [all_outputs]
} else {
  set_load 5 $ingest_out
  set_load 10 [concat $drain_out $axi_out $scan_out]
}

# Budget the ports
set core [at_mean_arrival core_clk]
set control [at_mean_arrival ctl_clk]
set ingest_ps 450
set drain_ps 400
set axi_ps 1000
set core_reset_ps 500
set control_reset_ps 1000
if {$mode eq "shift"} {
  set ingest_ps 4000
  set drain_ps 4000
  set axi_ps 4000
  set core_reset_ps 4000
  set control_reset_ps 4000
}

# Ingest links, west edge
set_input_delay {*}$core -max $ingest_ps $ingest_in
set_input_delay {*}$core -min 0 $ingest_in
set_output_delay {*}$core -max $ingest_ps $ingest_out
set_output_delay {*}$core -min 0 $ingest_out

# Drain ports, east edge
set_input_delay {*}$core -max $drain_ps $drain_in
set_input_delay {*}$core -min 0 $drain_in
set_output_delay {*}$core -max $drain_ps $drain_out
set_output_delay {*}$core -min 0 $drain_out

# AXI4-Lite, south edge, on the control clock
set_input_delay {*}$control -max $axi_ps $axi_in
set_input_delay {*}$control -min 0 $axi_in
set_output_delay {*}$control -max $axi_ps $axi_out
set_output_delay {*}$control -min 0 $axi_out

# Resets, south edge
set_input_delay {*}$core -max $core_reset_ps [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$control -max $control_reset_ps [get_ports ctl_rst_n]
set_input_delay {*}$control -min 0 [get_ports ctl_rst_n]

# Scan, south edge
# The chains of control-clock flops take their scan ports on the control
# clock. A port belongs to them when the flop behind it, through buffers and
# inverters, is clocked by ctl_clk.
set control_flops {}
foreach pin [all_registers -clock ctl_clk -clock_pins] {
  dict set control_flops [get_full_name [get_cells -of_objects $pin]] 1
}

proc scan_port_on_control {port direction control_flops} {
  set nets [get_nets -quiet [get_full_name $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $control_flops [get_full_name $cell]]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        set across [expr {$direction eq "input" ? "output" : "input"}]
        foreach other [get_pins -of_objects $cell -filter "direction == $across"] {
          lappend nets [get_nets -quiet -of_objects $other]
        }
      }
    }
  }
  return 0
}

set core_scan_in [get_ports scan_en]
set control_scan_in {}
foreach port [get_ports scan_in*] {
  if {[scan_port_on_control $port input $control_flops]} {
    lappend control_scan_in $port
  } else {
    lappend core_scan_in $port
  }
}
set core_scan_out {}
set control_scan_out {}
foreach port $scan_out {
  if {[scan_port_on_control $port output $control_flops]} {
    lappend control_scan_out $port
  } else {
    lappend core_scan_out $port
  }
}
if {[llength $core_scan_in]} {
  set_input_delay {*}$core -max 4000 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
}
if {[llength $control_scan_in]} {
  set_input_delay {*}$control -max 4000 $control_scan_in
  set_input_delay {*}$control -min 0 $control_scan_in
}
if {[llength $core_scan_out]} {
  set_output_delay {*}$core -max 4000 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
}
if {[llength $control_scan_out]} {
  set_output_delay {*}$control -max 4000 $control_scan_out
  set_output_delay {*}$control -min 0 $control_scan_out
}

# Drop setup on the scan ports outside shift
# With scan_en held at 0, scan_in reaches only scan inputs that the flops
# ignore and scan_out carries nothing that is captured, so the 4 ns tester
# budget is timed in shift. In the flow scan_en itself is free, and its setup
# too belongs to shift, where it is timed with the others.
# The exception names only the scan outputs that a register drives, one of
# the top's own or a lane's through its view. Before the flow stitches the
# chains, the top ties each scan_out low, and a lane's view taken before
# routing has no arc to its scan_out, so on the synthesis netlist no setup
# path reaches any scan_out. The routed lane's views carry a clock-to-output
# arc on scan_out (runs 16), which the same reason covers.
set driven_scan_out {}
foreach port $scan_out {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    # A name without a slash is a port of the top
    if {[string first / [get_full_name $start]] < 0} {
      continue
    }
    lappend driven_scan_out $port
    break
  }
}
if {$mode ne "shift"} {
  set_false_path -setup -from $scan_in
  if {[llength $driven_scan_out]} {
    set_false_path -setup -to $driven_scan_out
  }
}

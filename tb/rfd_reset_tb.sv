// CHOSHI-RFD reset check
`timescale 1ns/1ps

module rfd_reset_tb;

  localparam LANES = 6;
  localparam CONTROLS = 64;
  localparam DATA = 9;
  localparam WINDOW = 200;
  localparam GAP = 40;
  localparam NEVER = 32'h7fffffff;

  reg          core_clk;
  reg          ctl_clk;
  reg          core_rst_n;
  reg          ctl_rst_n;
  integer      core_edge;
  integer      ctl_edge;

  wire [7:0]   ing_ready;
  wire [7:0]   drn_req_ready;
  wire [7:0]   drn_rsp_valid;
  wire [127:0] drn_rsp_data [0:7];
  wire [4:0]   drn_rsp_count [0:7];
  wire [7:0]   drn_rsp_last;
  wire [7:0]   drn_rsp_error;
  wire [7:0]   drn_avail [0:7];
  wire [8*LANES+7:0] scan_out;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  rfd_top #(.LANES(LANES)) dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n),
    .scan_en(1'b0), .scan_in({(8*LANES+8){1'b0}}), .scan_out(scan_out),
    .ing0_valid(1'b0), .ing0_ready(ing_ready[0]), .ing0_data(128'd0), .ing0_bytes(5'd0), .ing0_last(1'b0),
    .ing1_valid(1'b0), .ing1_ready(ing_ready[1]), .ing1_data(128'd0), .ing1_bytes(5'd0), .ing1_last(1'b0),
    .ing2_valid(1'b0), .ing2_ready(ing_ready[2]), .ing2_data(128'd0), .ing2_bytes(5'd0), .ing2_last(1'b0),
    .ing3_valid(1'b0), .ing3_ready(ing_ready[3]), .ing3_data(128'd0), .ing3_bytes(5'd0), .ing3_last(1'b0),
    .ing4_valid(1'b0), .ing4_ready(ing_ready[4]), .ing4_data(128'd0), .ing4_bytes(5'd0), .ing4_last(1'b0),
    .ing5_valid(1'b0), .ing5_ready(ing_ready[5]), .ing5_data(128'd0), .ing5_bytes(5'd0), .ing5_last(1'b0),
    .ing6_valid(1'b0), .ing6_ready(ing_ready[6]), .ing6_data(128'd0), .ing6_bytes(5'd0), .ing6_last(1'b0),
    .ing7_valid(1'b0), .ing7_ready(ing_ready[7]), .ing7_data(128'd0), .ing7_bytes(5'd0), .ing7_last(1'b0),
    .drn0_req_valid(1'b0), .drn0_req_stream(3'd0), .drn0_req_ready(drn_req_ready[0]),
    .drn0_rsp_valid(drn_rsp_valid[0]), .drn0_rsp_data(drn_rsp_data[0]), .drn0_rsp_count(drn_rsp_count[0]),
    .drn0_rsp_last(drn_rsp_last[0]), .drn0_rsp_error(drn_rsp_error[0]), .drn0_avail(drn_avail[0]),
    .drn1_req_valid(1'b0), .drn1_req_stream(3'd0), .drn1_req_ready(drn_req_ready[1]),
    .drn1_rsp_valid(drn_rsp_valid[1]), .drn1_rsp_data(drn_rsp_data[1]), .drn1_rsp_count(drn_rsp_count[1]),
    .drn1_rsp_last(drn_rsp_last[1]), .drn1_rsp_error(drn_rsp_error[1]), .drn1_avail(drn_avail[1]),
    .drn2_req_valid(1'b0), .drn2_req_stream(3'd0), .drn2_req_ready(drn_req_ready[2]),
    .drn2_rsp_valid(drn_rsp_valid[2]), .drn2_rsp_data(drn_rsp_data[2]), .drn2_rsp_count(drn_rsp_count[2]),
    .drn2_rsp_last(drn_rsp_last[2]), .drn2_rsp_error(drn_rsp_error[2]), .drn2_avail(drn_avail[2]),
    .drn3_req_valid(1'b0), .drn3_req_stream(3'd0), .drn3_req_ready(drn_req_ready[3]),
    .drn3_rsp_valid(drn_rsp_valid[3]), .drn3_rsp_data(drn_rsp_data[3]), .drn3_rsp_count(drn_rsp_count[3]),
    .drn3_rsp_last(drn_rsp_last[3]), .drn3_rsp_error(drn_rsp_error[3]), .drn3_avail(drn_avail[3]),
    .drn4_req_valid(1'b0), .drn4_req_stream(3'd0), .drn4_req_ready(drn_req_ready[4]),
    .drn4_rsp_valid(drn_rsp_valid[4]), .drn4_rsp_data(drn_rsp_data[4]), .drn4_rsp_count(drn_rsp_count[4]),
    .drn4_rsp_last(drn_rsp_last[4]), .drn4_rsp_error(drn_rsp_error[4]), .drn4_avail(drn_avail[4]),
    .drn5_req_valid(1'b0), .drn5_req_stream(3'd0), .drn5_req_ready(drn_req_ready[5]),
    .drn5_rsp_valid(drn_rsp_valid[5]), .drn5_rsp_data(drn_rsp_data[5]), .drn5_rsp_count(drn_rsp_count[5]),
    .drn5_rsp_last(drn_rsp_last[5]), .drn5_rsp_error(drn_rsp_error[5]), .drn5_avail(drn_avail[5]),
    .drn6_req_valid(1'b0), .drn6_req_stream(3'd0), .drn6_req_ready(drn_req_ready[6]),
    .drn6_rsp_valid(drn_rsp_valid[6]), .drn6_rsp_data(drn_rsp_data[6]), .drn6_rsp_count(drn_rsp_count[6]),
    .drn6_rsp_last(drn_rsp_last[6]), .drn6_rsp_error(drn_rsp_error[6]), .drn6_avail(drn_avail[6]),
    .drn7_req_valid(1'b0), .drn7_req_stream(3'd0), .drn7_req_ready(drn_req_ready[7]),
    .drn7_rsp_valid(drn_rsp_valid[7]), .drn7_rsp_data(drn_rsp_data[7]), .drn7_rsp_count(drn_rsp_count[7]),
    .drn7_rsp_last(drn_rsp_last[7]), .drn7_rsp_error(drn_rsp_error[7]), .drn7_avail(drn_avail[7]),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(12'd0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b1), .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp)
  );

  // Hold each reset past its minimum: core 4 + 2 cycles, ctl 2 + 1 cycles.
  // The extra ctl_clk cycle lets a third edge sample ctl_rst_n low, which is where the AXI4-Lite outputs must be low.
  // +short_reset holds them one cycle under the minimum. A length of 0 gives a pulse that no edge samples.
  integer core_cycles;
  integer ctl_cycles;
  reg [8*16-1:0] order;

  // Edge counts from which each clock's outputs are checked
  integer core_from;
  integer ctl_from;

  string  control_name [0:CONTROLS-1];
  reg     control_ctl [0:CONTROLS-1];
  real    control_bad [0:CONTROLS-1];
  real    control_last [0:CONTROLS-1];
  string  data_name [0:DATA-1];
  reg     data_ctl [0:DATA-1];
  real    data_bad [0:DATA-1];
  real    data_last [0:DATA-1];
  integer core_checks;
  integer ctl_checks;

  // Drive the clocks, ctl_clk rising on every other core_clk edge
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    core_edge = 0;
    ctl_edge = 0;
    forever begin
      #0.5;
      core_edge = core_edge + 1;
      if (!ctl_clk) ctl_edge = ctl_edge + 1;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #0.5;
      core_clk = 1'b0;
    end
  end

  // Name the outputs
  integer index;
  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      control_name[index] = $sformatf("ing%0d_ready", index);
      control_name[8 + 6*index] = $sformatf("drn%0d_req_ready", index);
      control_name[9 + 6*index] = $sformatf("drn%0d_rsp_valid", index);
      control_name[10 + 6*index] = $sformatf("drn%0d_rsp_count", index);
      control_name[11 + 6*index] = $sformatf("drn%0d_rsp_last", index);
      control_name[12 + 6*index] = $sformatf("drn%0d_rsp_error", index);
      control_name[13 + 6*index] = $sformatf("drn%0d_avail", index);
      data_name[index] = $sformatf("drn%0d_rsp_data", index);
      data_ctl[index] = 1'b0;
    end
    control_name[56] = "scan_out";
    control_name[57] = "axi_awready";
    control_name[58] = "axi_wready";
    control_name[59] = "axi_bvalid";
    control_name[60] = "axi_bresp";
    control_name[61] = "axi_arready";
    control_name[62] = "axi_rvalid";
    control_name[63] = "axi_rresp";
    data_name[8] = "axi_rdata";
    data_ctl[8] = 1'b1;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      control_ctl[index] = (index >= 57);
      control_bad[index] = -1.0;
      control_last[index] = -1.0;
    end
    for (index = 0; index < DATA; index = index + 1) begin
      data_bad[index] = -1.0;
      data_last[index] = -1.0;
    end
  end

  function automatic logic [127:0] control_value(input integer k);
    if (k < 8) control_value = ing_ready[k];
    else if (k < 56) begin
      case ((k - 8) % 6)
        0: control_value = drn_req_ready[(k - 8) / 6];
        1: control_value = drn_rsp_valid[(k - 8) / 6];
        2: control_value = drn_rsp_count[(k - 8) / 6];
        3: control_value = drn_rsp_last[(k - 8) / 6];
        4: control_value = drn_rsp_error[(k - 8) / 6];
        default: control_value = drn_avail[(k - 8) / 6];
      endcase
    end
    else case (k)
      56: control_value = scan_out;
      57: control_value = axi_awready;
      58: control_value = axi_wready;
      59: control_value = axi_bvalid;
      60: control_value = axi_bresp;
      61: control_value = axi_arready;
      62: control_value = axi_rvalid;
      default: control_value = axi_rresp;
    endcase
  endfunction

  function automatic logic [127:0] data_value(input integer k);
    if (k < 8) data_value = drn_rsp_data[k];
    else data_value = axi_rdata;
  endfunction

  // Check mid-cycle, once each clock's reset has taken effect
  // X and Z both make the reduction unknown.
  integer k;
  reg core_on;
  reg ctl_on;
  always @(negedge core_clk) begin
    core_on = (core_edge >= core_from);
    ctl_on = (ctl_edge >= ctl_from);
    if (core_on) core_checks = core_checks + 1;
    if (ctl_on) ctl_checks = ctl_checks + 1;
    for (k = 0; k < CONTROLS; k = k + 1) begin
      if ((control_ctl[k] ? ctl_on : core_on) && (^control_value(k) === 1'bx)) begin
        if (control_bad[k] < 0.0) begin
          control_bad[k] = $realtime;
          $display("%0.1f ns: %s unknown", $realtime, control_name[k]);
        end
        control_last[k] = $realtime;
      end
    end
    for (k = 0; k < DATA; k = k + 1) begin
      if ((data_ctl[k] ? ctl_on : core_on) && (^data_value(k) === 1'bx)) begin
        if (data_bad[k] < 0.0) data_bad[k] = $realtime;
        data_last[k] = $realtime;
      end
    end
  end

  // Pulse the core reset from a falling edge
  // Edge 1 is the first rising edge after the pulse starts, so a pulse that no edge samples is still checked.
  task automatic core_reset;
    core_rst_n = 1'b0;
    if (core_from == NEVER) core_from = core_edge + 4;
    $display("%0.1f ns: core_rst_n low for %0d cycles", $realtime, core_cycles);
    if (core_cycles == 0) #0.25;
    else repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("%0.1f ns: core_rst_n high", $realtime);
  endtask

  // Pulse the control reset from a falling edge just before a ctl_clk rising edge
  task automatic ctl_reset;
    ctl_rst_n = 1'b0;
    if (ctl_from == NEVER) ctl_from = ctl_edge + 3;
    $display("%0.1f ns: ctl_rst_n low for %0d ctl_clk cycles", $realtime, ctl_cycles);
    if (ctl_cycles == 0) #0.25;
    else repeat (2 * ctl_cycles) @(negedge core_clk);
    ctl_rst_n = 1'b1;
    $display("%0.1f ns: ctl_rst_n high", $realtime);
  endtask

  task automatic align;
    @(negedge core_clk);
    while (ctl_clk) @(negedge core_clk);
  endtask

  task automatic both_reset;
    align();
    fork
      core_reset();
      ctl_reset();
    join
  endtask

  task automatic pause;
    repeat (GAP) @(negedge core_clk);
  endtask

  integer failed;
  initial begin
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_from = NEVER;
    ctl_from = NEVER;
    core_checks = 0;
    ctl_checks = 0;
    core_cycles = 6;
    ctl_cycles = 3;
    if ($test$plusargs("short_reset")) begin
      core_cycles = 3;
      ctl_cycles = 1;
    end
    if ($value$plusargs("core_cycles=%d", core_cycles)) ;
    if ($value$plusargs("ctl_cycles=%d", ctl_cycles)) ;
    if (!$value$plusargs("order=%s", order)) order = "both";
    $display("reset order %0s, core %0d cycles, ctl %0d ctl_clk cycles", order, core_cycles, ctl_cycles);

    // Let the clocks run with the resets high
    repeat (3) @(negedge core_clk);

    if (order == "both") begin
      both_reset();
    end else if (order == "core_then_ctl") begin
      // Power-up order: ctl_rst_n falls while core_rst_n is low and ends after it
      align();
      fork
        core_reset();
        begin
          repeat (2) @(negedge core_clk);
          align();
          ctl_reset();
        end
      join
    end else if (order == "core_only") begin
      // Bad input: the control side is never reset
      align();
      core_reset();
    end else if (order == "ctl_then_core") begin
      align();
      ctl_reset();
      pause();
      core_reset();
    end else if (order == "core_alone") begin
      both_reset();
      pause();
      core_reset();
    end else if (order == "ctl_alone") begin
      both_reset();
      pause();
      align();
      ctl_reset();
    end else begin
      $fatal(1, "unknown order %0s", order);
    end
    repeat (WINDOW) @(negedge core_clk);
    #0.1;

    // Report every output
    failed = 0;
    for (k = 0; k < CONTROLS; k = k + 1) begin
      if (control_bad[k] >= 0.0) begin
        $display("unknown %s first at %0.1f ns, last at %0.1f ns", control_name[k], control_bad[k], control_last[k]);
        failed = failed + 1;
      end
    end
    $display("known %0d of %0d control outputs, %0d core and %0d ctl checks", CONTROLS - failed, CONTROLS,
             core_checks, ctl_checks);
    for (k = 0; k < DATA; k = k + 1) begin
      if (data_bad[k] >= 0.0)
        $display("data %s unknown from %0.1f to %0.1f ns", data_name[k], data_bad[k], data_last[k]);
      else
        $display("data %s known", data_name[k]);
    end

    // Fail a run that checked nothing
    if (core_checks == 0 || ctl_checks == 0) failed = failed + 1;
    if (failed != 0) begin
      $display("RESET FAIL");
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule

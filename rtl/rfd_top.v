// CHOSHI-RFD top level
module rfd_top #(
  parameter LANES = 6
) (
  input            core_clk,
  input            core_rst_n,
  input            ctl_clk,
  input            ctl_rst_n,

  input            scan_en,
  input  [8*LANES+7:0] scan_in,
  output [8*LANES+7:0] scan_out,

  input            ing0_valid,
  output           ing0_ready,
  input  [127:0]   ing0_data,
  input  [4:0]     ing0_bytes,
  input            ing0_last,

  input            ing1_valid,
  output           ing1_ready,
  input  [127:0]   ing1_data,
  input  [4:0]     ing1_bytes,
  input            ing1_last,

  input            ing2_valid,
  output           ing2_ready,
  input  [127:0]   ing2_data,
  input  [4:0]     ing2_bytes,
  input            ing2_last,

  input            ing3_valid,
  output           ing3_ready,
  input  [127:0]   ing3_data,
  input  [4:0]     ing3_bytes,
  input            ing3_last,

  input            ing4_valid,
  output           ing4_ready,
  input  [127:0]   ing4_data,
  input  [4:0]     ing4_bytes,
  input            ing4_last,

  input            ing5_valid,
  output           ing5_ready,
  input  [127:0]   ing5_data,
  input  [4:0]     ing5_bytes,
  input            ing5_last,

  input            ing6_valid,
  output           ing6_ready,
  input  [127:0]   ing6_data,
  input  [4:0]     ing6_bytes,
  input            ing6_last,

  input            ing7_valid,
  output           ing7_ready,
  input  [127:0]   ing7_data,
  input  [4:0]     ing7_bytes,
  input            ing7_last,

  input            drn0_req_valid,
  input  [2:0]     drn0_req_stream,
  output           drn0_req_ready,
  output           drn0_rsp_valid,
  output [127:0]   drn0_rsp_data,
  output [4:0]     drn0_rsp_count,
  output           drn0_rsp_last,
  output           drn0_rsp_error,
  output [7:0]     drn0_avail,

  input            drn1_req_valid,
  input  [2:0]     drn1_req_stream,
  output           drn1_req_ready,
  output           drn1_rsp_valid,
  output [127:0]   drn1_rsp_data,
  output [4:0]     drn1_rsp_count,
  output           drn1_rsp_last,
  output           drn1_rsp_error,
  output [7:0]     drn1_avail,

  input            drn2_req_valid,
  input  [2:0]     drn2_req_stream,
  output           drn2_req_ready,
  output           drn2_rsp_valid,
  output [127:0]   drn2_rsp_data,
  output [4:0]     drn2_rsp_count,
  output           drn2_rsp_last,
  output           drn2_rsp_error,
  output [7:0]     drn2_avail,

  input            drn3_req_valid,
  input  [2:0]     drn3_req_stream,
  output           drn3_req_ready,
  output           drn3_rsp_valid,
  output [127:0]   drn3_rsp_data,
  output [4:0]     drn3_rsp_count,
  output           drn3_rsp_last,
  output           drn3_rsp_error,
  output [7:0]     drn3_avail,

  input            drn4_req_valid,
  input  [2:0]     drn4_req_stream,
  output           drn4_req_ready,
  output           drn4_rsp_valid,
  output [127:0]   drn4_rsp_data,
  output [4:0]     drn4_rsp_count,
  output           drn4_rsp_last,
  output           drn4_rsp_error,
  output [7:0]     drn4_avail,

  input            drn5_req_valid,
  input  [2:0]     drn5_req_stream,
  output           drn5_req_ready,
  output           drn5_rsp_valid,
  output [127:0]   drn5_rsp_data,
  output [4:0]     drn5_rsp_count,
  output           drn5_rsp_last,
  output           drn5_rsp_error,
  output [7:0]     drn5_avail,

  input            drn6_req_valid,
  input  [2:0]     drn6_req_stream,
  output           drn6_req_ready,
  output           drn6_rsp_valid,
  output [127:0]   drn6_rsp_data,
  output [4:0]     drn6_rsp_count,
  output           drn6_rsp_last,
  output           drn6_rsp_error,
  output [7:0]     drn6_avail,

  input            drn7_req_valid,
  input  [2:0]     drn7_req_stream,
  output           drn7_req_ready,
  output           drn7_rsp_valid,
  output [127:0]   drn7_rsp_data,
  output [4:0]     drn7_rsp_count,
  output           drn7_rsp_last,
  output           drn7_rsp_error,
  output [7:0]     drn7_avail,

  input            axi_awvalid,
  output           axi_awready,
  input  [11:0]    axi_awaddr,
  input            axi_wvalid,
  output           axi_wready,
  input  [31:0]    axi_wdata,
  input  [3:0]     axi_wstrb,
  output           axi_bvalid,
  input            axi_bready,
  output [1:0]     axi_bresp,
  input            axi_arvalid,
  output           axi_arready,
  input  [11:0]    axi_araddr,
  output           axi_rvalid,
  input            axi_rready,
  output [31:0]    axi_rdata,
  output [1:0]     axi_rresp
);

  wire [7:0]            ing_valid;
  wire [1023:0]         ing_data;
  wire [39:0]           ing_bytes;
  wire [7:0]            ing_last;
  wire [7:0]            ing_ready;

  wire [7:0]            drn_req_valid;
  wire [23:0]           drn_req_stream;
  wire [7:0]            drn_req_ready;
  wire [7:0]            drn_rsp_valid;
  wire [1023:0]         drn_rsp_data;
  wire [39:0]           drn_rsp_count;
  wire [7:0]            drn_rsp_last;
  wire [7:0]            drn_rsp_error;
  wire [63:0]           drn_avail;

  wire [LANES-1:0]      lane_ing_ready;
  wire [LANES-1:0]      lane_req_valid;
  wire [3*LANES-1:0]    lane_req_stream;
  wire [LANES-1:0]      lane_rsp_valid;
  wire [128*LANES-1:0]  lane_rsp_data;
  wire [5*LANES-1:0]    lane_rsp_count;
  wire [LANES-1:0]      lane_rsp_last;
  wire [LANES-1:0]      lane_rsp_error;
  wire [8*LANES-1:0]    lane_avail;
  wire [9*LANES-1:0]    lane_fail;
  wire [LANES-1:0]      lane_idle;
  wire [LANES-1:0]      lane_error;
  wire [LANES-1:0]      ing_hold;
  wire [8*LANES-1:0]    lane_scan_out;

  wire                  event_request;
  wire [1:0]            event_kind;
  wire [31:0]           event_data;
  wire                  event_ack;
  wire                  regs_ready;
  wire                  file_ready;
  wire [7:0]            saved_lane_en;
  wire [31:0]           saved_drain_map;

  wire                  core_in_reset;
  wire [7:0]            lane_en;
  wire [31:0]           drain_map;
  wire [7:0]            lane_en_next;
  wire [31:0]           drain_map_next;
  wire                  config_pending;
  wire [7:0]            lane_idle_status;
  wire [7:0]            lane_err;
  wire                  mbist_running;
  wire                  mbist_done;
  wire                  mbist_refused;
  wire [15:0]           mbist_cycles;
  wire                  drain_open;
  wire                  drain_idle;
  wire                  mbist_start;
  wire                  mbist_finish;
  wire [71:0]           mbist_fail;
  wire                  mbist_failed;

  wire                  bist_active;
  wire [3:0]            bist_macro;
  wire                  bist_ce;
  wire                  bist_we;
  wire [7:0]            bist_addr;
  wire                  bist_data;
  wire                  bist_check;
  wire                  bist_clear;

  reg                   core_rst_port_n;
  reg                   core_rst_xbar_n;
  reg                   core_rst_control_n;
  reg                   ctl_rst_port_n;
  reg                   ctl_rst_regs_n;

  // Register the core reset at the port and fan it out
  // The lanes register it once more, so lane logic sees it three edges after the port.
  // The copies are kept apart, or synthesis merges them into one register for every load.
  (* keep *)
  always @(posedge core_clk) begin
    core_rst_port_n <= core_rst_n;
    core_rst_xbar_n <= core_rst_port_n;
    core_rst_control_n <= core_rst_port_n;
  end

  // Register the control reset
  always @(posedge ctl_clk) begin
    ctl_rst_port_n <= ctl_rst_n;
    ctl_rst_regs_n <= ctl_rst_port_n;
  end

  // Hold the core copy reload while a control reset is on its way to the register file.
  // Its pipeline is slower in core cycles, and a reload ahead of it would keep the old configuration.
  assign regs_ready = file_ready & ctl_rst_port_n & ctl_rst_regs_n;

  // Gather the ingest links
  assign ing_valid[0] = ing0_valid;
  assign ing_data[127:0] = ing0_data;
  assign ing_bytes[4:0] = ing0_bytes;
  assign ing_last[0] = ing0_last;
  assign ing_valid[1] = ing1_valid;
  assign ing_data[255:128] = ing1_data;
  assign ing_bytes[9:5] = ing1_bytes;
  assign ing_last[1] = ing1_last;
  assign ing_valid[2] = ing2_valid;
  assign ing_data[383:256] = ing2_data;
  assign ing_bytes[14:10] = ing2_bytes;
  assign ing_last[2] = ing2_last;
  assign ing_valid[3] = ing3_valid;
  assign ing_data[511:384] = ing3_data;
  assign ing_bytes[19:15] = ing3_bytes;
  assign ing_last[3] = ing3_last;
  assign ing_valid[4] = ing4_valid;
  assign ing_data[639:512] = ing4_data;
  assign ing_bytes[24:20] = ing4_bytes;
  assign ing_last[4] = ing4_last;
  assign ing_valid[5] = ing5_valid;
  assign ing_data[767:640] = ing5_data;
  assign ing_bytes[29:25] = ing5_bytes;
  assign ing_last[5] = ing5_last;
  assign ing_valid[6] = ing6_valid;
  assign ing_data[895:768] = ing6_data;
  assign ing_bytes[34:30] = ing6_bytes;
  assign ing_last[6] = ing6_last;
  assign ing_valid[7] = ing7_valid;
  assign ing_data[1023:896] = ing7_data;
  assign ing_bytes[39:35] = ing7_bytes;
  assign ing_last[7] = ing7_last;

  // Drive the ingest ready outputs
  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];
  assign ing4_ready = ing_ready[4];
  assign ing5_ready = ing_ready[5];
  assign ing6_ready = ing_ready[6];
  assign ing7_ready = ing_ready[7];

  // Gather the drain requests
  assign drn_req_valid[0] = drn0_req_valid;
  assign drn_req_stream[2:0] = drn0_req_stream;
  assign drn_req_valid[1] = drn1_req_valid;
  assign drn_req_stream[5:3] = drn1_req_stream;
  assign drn_req_valid[2] = drn2_req_valid;
  assign drn_req_stream[8:6] = drn2_req_stream;
  assign drn_req_valid[3] = drn3_req_valid;
  assign drn_req_stream[11:9] = drn3_req_stream;
  assign drn_req_valid[4] = drn4_req_valid;
  assign drn_req_stream[14:12] = drn4_req_stream;
  assign drn_req_valid[5] = drn5_req_valid;
  assign drn_req_stream[17:15] = drn5_req_stream;
  assign drn_req_valid[6] = drn6_req_valid;
  assign drn_req_stream[20:18] = drn6_req_stream;
  assign drn_req_valid[7] = drn7_req_valid;
  assign drn_req_stream[23:21] = drn7_req_stream;

  // Drive the drain outputs
  assign drn0_req_ready = drn_req_ready[0];
  assign drn0_rsp_valid = drn_rsp_valid[0];
  assign drn0_rsp_data = drn_rsp_data[127:0];
  assign drn0_rsp_count = drn_rsp_count[4:0];
  assign drn0_rsp_last = drn_rsp_last[0];
  assign drn0_rsp_error = drn_rsp_error[0];
  assign drn0_avail = drn_avail[7:0];
  assign drn1_req_ready = drn_req_ready[1];
  assign drn1_rsp_valid = drn_rsp_valid[1];
  assign drn1_rsp_data = drn_rsp_data[255:128];
  assign drn1_rsp_count = drn_rsp_count[9:5];
  assign drn1_rsp_last = drn_rsp_last[1];
  assign drn1_rsp_error = drn_rsp_error[1];
  assign drn1_avail = drn_avail[15:8];
  assign drn2_req_ready = drn_req_ready[2];
  assign drn2_rsp_valid = drn_rsp_valid[2];
  assign drn2_rsp_data = drn_rsp_data[383:256];
  assign drn2_rsp_count = drn_rsp_count[14:10];
  assign drn2_rsp_last = drn_rsp_last[2];
  assign drn2_rsp_error = drn_rsp_error[2];
  assign drn2_avail = drn_avail[23:16];
  assign drn3_req_ready = drn_req_ready[3];
  assign drn3_rsp_valid = drn_rsp_valid[3];
  assign drn3_rsp_data = drn_rsp_data[511:384];
  assign drn3_rsp_count = drn_rsp_count[19:15];
  assign drn3_rsp_last = drn_rsp_last[3];
  assign drn3_rsp_error = drn_rsp_error[3];
  assign drn3_avail = drn_avail[31:24];
  assign drn4_req_ready = drn_req_ready[4];
  assign drn4_rsp_valid = drn_rsp_valid[4];
  assign drn4_rsp_data = drn_rsp_data[639:512];
  assign drn4_rsp_count = drn_rsp_count[24:20];
  assign drn4_rsp_last = drn_rsp_last[4];
  assign drn4_rsp_error = drn_rsp_error[4];
  assign drn4_avail = drn_avail[39:32];
  assign drn5_req_ready = drn_req_ready[5];
  assign drn5_rsp_valid = drn_rsp_valid[5];
  assign drn5_rsp_data = drn_rsp_data[767:640];
  assign drn5_rsp_count = drn_rsp_count[29:25];
  assign drn5_rsp_last = drn_rsp_last[5];
  assign drn5_rsp_error = drn_rsp_error[5];
  assign drn5_avail = drn_avail[47:40];
  assign drn6_req_ready = drn_req_ready[6];
  assign drn6_rsp_valid = drn_rsp_valid[6];
  assign drn6_rsp_data = drn_rsp_data[895:768];
  assign drn6_rsp_count = drn_rsp_count[34:30];
  assign drn6_rsp_last = drn_rsp_last[6];
  assign drn6_rsp_error = drn_rsp_error[6];
  assign drn6_avail = drn_avail[55:48];
  assign drn7_req_ready = drn_req_ready[7];
  assign drn7_rsp_valid = drn_rsp_valid[7];
  assign drn7_rsp_data = drn_rsp_data[1023:896];
  assign drn7_rsp_count = drn_rsp_count[39:35];
  assign drn7_rsp_last = drn_rsp_last[7];
  assign drn7_rsp_error = drn_rsp_error[7];
  assign drn7_avail = drn_avail[63:56];

  // Close links without a lane
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_link
      if (l < LANES) begin : g_used
        assign ing_ready[l] = lane_ing_ready[l];
      end else begin : g_absent
        assign ing_ready[l] = 1'b0;
      end
    end
  endgenerate

  // Place the lanes
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      reg        core_rst_lane_n;
      reg        bist_active_q;
      reg  [3:0] bist_macro_q;
      reg        bist_ce_q;
      reg        bist_we_q;
      reg  [7:0] bist_addr_q;
      reg        bist_data_q;
      reg        bist_check_q;
      reg        bist_clear_q;

      // Register the lane's core reset
      (* keep *)
      always @(posedge core_clk) begin
        core_rst_lane_n <= core_rst_port_n;
      end

      // Carry the MBIST operation to the lane
      // Each lane keeps its own copy beside its pins, so synthesis must not merge the lanes' copies.
      (* keep *)
      always @(posedge core_clk) begin
        if (!core_rst_lane_n) begin
          bist_active_q <= 1'b0;
          bist_macro_q <= 4'd0;
          bist_ce_q <= 1'b0;
          bist_we_q <= 1'b0;
          bist_addr_q <= 8'd0;
          bist_data_q <= 1'b0;
          bist_check_q <= 1'b0;
          bist_clear_q <= 1'b0;
        end else begin
          bist_active_q <= bist_active;
          bist_macro_q <= bist_macro;
          bist_ce_q <= bist_ce;
          bist_we_q <= bist_we;
          bist_addr_q <= bist_addr;
          bist_data_q <= bist_data;
          bist_check_q <= bist_check;
          bist_clear_q <= bist_clear;
        end
      end

      rfd_lane u_lane (
        .core_clk(core_clk),
        .core_rst_n(core_rst_lane_n),
        .ing_valid(ing_valid[l]),
        .ing_ready(lane_ing_ready[l]),
        .ing_data(ing_data[128*l +: 128]),
        .ing_bytes(ing_bytes[5*l +: 5]),
        .ing_last(ing_last[l]),
        .ing_hold(ing_hold[l]),
        .drn_req_valid(lane_req_valid[l]),
        .drn_req_stream(lane_req_stream[3*l +: 3]),
        .drn_rsp_valid(lane_rsp_valid[l]),
        .drn_rsp_data(lane_rsp_data[128*l +: 128]),
        .drn_rsp_count(lane_rsp_count[5*l +: 5]),
        .drn_rsp_last(lane_rsp_last[l]),
        .drn_rsp_error(lane_rsp_error[l]),
        .drn_avail(lane_avail[8*l +: 8]),
        .bist_active(bist_active_q),
        .bist_macro(bist_macro_q),
        .bist_ce(bist_ce_q),
        .bist_we(bist_we_q),
        .bist_addr(bist_addr_q),
        .bist_data(bist_data_q),
        .bist_check(bist_check_q),
        .bist_clear(bist_clear_q),
        .bist_fail(lane_fail[9*l +: 9]),
        .sta_idle(lane_idle[l]),
        .sta_error(lane_error[l]),
        .scan_en(scan_en),
        .scan_in(scan_in[8*l +: 8]),
        .scan_out(lane_scan_out[8*l +: 8])
      );
    end
  endgenerate

  // Tie off scan, the flow stitches the chains
  assign scan_out = {(8*LANES+8){1'b0}};

  rfd_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .core_clk(core_clk),
    .rst_n(core_rst_xbar_n),
    .port_req_valid(drn_req_valid),
    .port_req_stream(drn_req_stream),
    .port_req_ready(drn_req_ready),
    .port_rsp_valid(drn_rsp_valid),
    .port_rsp_data(drn_rsp_data),
    .port_rsp_count(drn_rsp_count),
    .port_rsp_last(drn_rsp_last),
    .port_rsp_error(drn_rsp_error),
    .port_avail(drn_avail),
    .lane_req_valid(lane_req_valid),
    .lane_req_stream(lane_req_stream),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_data(lane_rsp_data),
    .lane_rsp_count(lane_rsp_count),
    .lane_rsp_last(lane_rsp_last),
    .lane_rsp_error(lane_rsp_error),
    .lane_avail(lane_avail),
    .drain_map(drain_map),
    .drain_open(drain_open),
    .drain_idle(drain_idle)
  );

  rfd_control #(
    .LANES(LANES)
  ) u_control (
    .core_clk(core_clk),
    .rst_n(core_rst_control_n),
    .event_request(event_request),
    .event_kind(event_kind),
    .event_data(event_data),
    .event_ack(event_ack),
    .regs_ready(regs_ready),
    .saved_lane_en(saved_lane_en),
    .saved_drain_map(saved_drain_map),
    .core_in_reset(core_in_reset),
    .lane_en(lane_en),
    .drain_map(drain_map),
    .lane_en_next(lane_en_next),
    .drain_map_next(drain_map_next),
    .config_pending(config_pending),
    .lane_idle(lane_idle_status),
    .lane_err(lane_err),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_refused(mbist_refused),
    .mbist_cycles(mbist_cycles),
    .sta_idle(lane_idle),
    .sta_error(lane_error),
    .ing_hold(ing_hold),
    .drain_open(drain_open),
    .drain_idle(drain_idle),
    .mbist_start(mbist_start),
    .mbist_finish(mbist_finish)
  );

  rfd_mbist #(
    .LANES(LANES)
  ) u_mbist (
    .core_clk(core_clk),
    .rst_n(core_rst_control_n),
    .run_start(mbist_start),
    .run_finish(mbist_finish),
    .lane_fail(lane_fail),
    .fail_bits(mbist_fail),
    .fail_any(mbist_failed),
    .bist_active(bist_active),
    .bist_macro(bist_macro),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear)
  );

  rfd_regs #(
    .LANES(LANES)
  ) u_regs (
    .ctl_clk(ctl_clk),
    .rst_n(ctl_rst_regs_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr[11:2]),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr[11:2]),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .event_request(event_request),
    .event_kind(event_kind),
    .event_data(event_data),
    .event_ack(event_ack),
    .regs_ready(file_ready),
    .saved_lane_en(saved_lane_en),
    .saved_drain_map(saved_drain_map),
    .core_in_reset(core_in_reset),
    .lane_en(lane_en),
    .drain_map(drain_map),
    .lane_en_next(lane_en_next),
    .drain_map_next(drain_map_next),
    .config_pending(config_pending),
    .lane_idle(lane_idle_status),
    .lane_err(lane_err),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_failed(mbist_failed),
    .mbist_refused(mbist_refused),
    .mbist_cycles(mbist_cycles),
    .mbist_fail(mbist_fail)
  );

endmodule

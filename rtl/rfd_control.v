// Core side control
module rfd_control #(
  parameter LANES = 8
) (
  input                  core_clk,
  input                  rst_n,

  input                  event_request,
  input  [1:0]           event_kind,
  input  [31:0]          event_data,
  output                 event_ack,
  input                  regs_ready,
  input  [7:0]           saved_lane_en,
  input  [31:0]          saved_drain_map,

  output                 core_in_reset,
  output [7:0]           lane_en,
  output [31:0]          drain_map,
  output [7:0]           lane_en_next,
  output [31:0]          drain_map_next,
  output                 config_pending,
  output [7:0]           lane_idle,
  output [7:0]           lane_err,
  output                 mbist_running,
  output                 mbist_done,
  output                 mbist_refused,
  output [15:0]          mbist_cycles,

  input  [LANES-1:0]     sta_idle,
  input  [LANES-1:0]     sta_error,
  output [LANES-1:0]     ing_hold,

  output                 drain_open,
  input                  drain_idle,

  output                 mbist_start,
  input                  mbist_finish
);

  localparam [1:0] KIND_LANE_EN   = 2'd0;
  localparam [1:0] KIND_DRAIN_MAP = 2'd1;
  localparam [1:0] KIND_LANE_ERR  = 2'd2;
  localparam [1:0] KIND_MBIST     = 2'd3;

  localparam [1:0] MBIST_IDLE  = 2'd0;
  localparam [1:0] MBIST_CLOSE = 2'd1;
  localparam [1:0] MBIST_CHECK = 2'd2;
  localparam [1:0] MBIST_RUN   = 2'd3;

  localparam [7:0] LANE_MASK = ~(8'hff << LANES);

  // Map port p to lane p below LANES, and leave the other ports unmapped
  function [31:0] default_map;
    input integer lanes;
    integer p;
    begin
      default_map = 32'hffff_ffff;
      for (p = 0; p < lanes; p = p + 1) begin
        default_map[4*p +: 4] = p[3:0];
      end
    end
  endfunction

  localparam [31:0] RESET_MAP = default_map(LANES);

  reg                ack_q;
  reg                loaded_q;
  reg  [7:0]         lane_en_q;
  reg  [31:0]        drain_map_q;
  reg  [7:0]         lane_en_next_q;
  reg  [31:0]        drain_map_next_q;
  reg                pending_q;

  reg  [LANES-1:0]   idle_q;
  reg  [LANES-1:0]   error_q;
  reg  [LANES-1:0]   err_q;

  reg  [1:0]         mbist_state;
  reg  [3:0]         close_count;
  reg                running_q;
  reg                done_q;
  reg                refused_q;
  reg                start_q;
  reg  [15:0]        run_count;
  reg  [15:0]        cycles_q;

  reg  [LANES-1:0]   hold_q;
  reg                open_q;

  wire               take = event_request & ~ack_q & loaded_q;
  wire               take_lane_en = take & (event_kind == KIND_LANE_EN);
  wire               take_drain_map = take & (event_kind == KIND_DRAIN_MAP);
  wire               take_lane_err = take & (event_kind == KIND_LANE_ERR);
  wire               take_start = take & (event_kind == KIND_MBIST) & event_data[0] & (mbist_state == MBIST_IDLE);

  wire [LANES-1:0]   clear_mask = take_lane_err ? event_data[LANES-1:0] : {LANES{1'b0}};

  // Acknowledge every request, also in reset, so that a write in flight always gets its response.
  // The register file gives SLVERR while the core side is in reset, so nothing is lost that was accepted.
  always @(posedge core_clk) begin
    ack_q <= event_request;
  end

  // Reload the core copy after reset
  // The copy keeps its reset values until the register file is out of its
  // own reset, so that the crossbar never follows an unreset file.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      lane_en_q <= LANE_MASK;
      drain_map_q <= RESET_MAP;
      lane_en_next_q <= LANE_MASK;
      drain_map_next_q <= RESET_MAP;
      pending_q <= 1'b0;
    end else if (!loaded_q) begin
      loaded_q <= regs_ready;
      if (regs_ready) begin
        lane_en_q <= saved_lane_en & LANE_MASK;
        drain_map_q <= saved_drain_map;
        lane_en_next_q <= saved_lane_en & LANE_MASK;
        drain_map_next_q <= saved_drain_map;
      end
    end else if (take_lane_en) begin
      lane_en_next_q <= event_data[7:0] & LANE_MASK;
      pending_q <= 1'b1;
    end else if (take_drain_map) begin
      drain_map_next_q <= event_data;
      pending_q <= 1'b1;
    end else if (pending_q && drain_idle) begin
      lane_en_q <= lane_en_next_q;
      drain_map_q <= drain_map_next_q;
      pending_q <= 1'b0;
    end
  end

  // Register lane status
  always @(posedge core_clk) begin
    if (!rst_n) begin
      idle_q <= {LANES{1'b0}};
      error_q <= {LANES{1'b0}};
    end else begin
      idle_q <= sta_idle;
      error_q <= sta_error;
    end
  end

  // Keep sticky errors
  // An error pulse wins over a clear in the same cycle.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      err_q <= {LANES{1'b0}};
    end else begin
      err_q <= (err_q & ~clear_mask) | error_q;
    end
  end

  // Sequence an MBIST start
  always @(posedge core_clk) begin
    if (!rst_n) begin
      mbist_state <= MBIST_IDLE;
      close_count <= 4'd0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (mbist_state)
        MBIST_IDLE: begin
          if (take_start) begin
            mbist_state <= MBIST_CLOSE;
            close_count <= 4'd0;
            running_q <= 1'b1;
            done_q <= 1'b0;
            refused_q <= 1'b0;
          end
        end
        MBIST_CLOSE: begin
          close_count <= close_count + 4'd1;
          if (close_count == 4'd15) begin
            mbist_state <= MBIST_CHECK;
          end
        end
        MBIST_CHECK: begin
          if ((&idle_q) && drain_idle) begin
            mbist_state <= MBIST_RUN;
            start_q <= 1'b1;
          end else begin
            mbist_state <= MBIST_IDLE;
            running_q <= 1'b0;
            refused_q <= 1'b1;
          end
        end
        default: begin
          if (mbist_finish) begin
            mbist_state <= MBIST_IDLE;
            running_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Count the run length
  always @(posedge core_clk) begin
    if (!rst_n) begin
      run_count <= 16'd0;
      cycles_q <= 16'd0;
    end else if (take_start) begin
      run_count <= 16'd0;
    end else if (running_q) begin
      run_count <= run_count + 16'd1;
      if (mbist_finish) begin
        cycles_q <= run_count + 16'd1;
      end
    end
  end

  // Close the ports
  always @(posedge core_clk) begin
    if (!rst_n) begin
      hold_q <= {LANES{1'b1}};
      open_q <= 1'b0;
    end else begin
      hold_q <= ~lane_en_q[LANES-1:0] | {LANES{~loaded_q | (mbist_state != MBIST_IDLE)}};
      open_q <= loaded_q & ~pending_q & (mbist_state == MBIST_IDLE);
    end
  end

  assign event_ack = ack_q;
  assign core_in_reset = ~loaded_q;
  assign lane_en = lane_en_q;
  assign drain_map = drain_map_q;
  assign lane_en_next = lane_en_next_q;
  assign drain_map_next = drain_map_next_q;
  assign config_pending = pending_q;
  assign mbist_running = running_q;
  assign mbist_done = done_q;
  assign mbist_refused = refused_q;
  assign mbist_cycles = cycles_q;
  assign ing_hold = hold_q;

  // Pad lane status to eight bits
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_pad
      if (g < LANES) begin : g_used
        assign lane_idle[g] = idle_q[g];
        assign lane_err[g] = err_q[g];
      end else begin : g_absent
        assign lane_idle[g] = 1'b0;
        assign lane_err[g] = 1'b0;
      end
    end
  endgenerate
  assign drain_open = open_q;
  assign mbist_start = start_q;

endmodule

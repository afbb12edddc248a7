// MBIST controller, March C-
module rfd_mbist #(
  parameter LANES = 8
) (
  input                  core_clk,
  input                  rst_n,

  input                  run_start,
  output                 run_finish,
  input  [9*LANES-1:0]   lane_fail,
  output [71:0]          fail_bits,
  output                 fail_any,

  output                 bist_active,
  output [3:0]           bist_macro,
  output                 bist_ce,
  output                 bist_we,
  output [7:0]           bist_addr,
  output                 bist_data,
  output                 bist_check,
  output                 bist_clear
);

  localparam [2:0] PHASE_IDLE   = 3'd0;
  localparam [2:0] PHASE_CLEAR  = 3'd1;
  localparam [2:0] PHASE_MARCH  = 3'd2;
  localparam [2:0] PHASE_DRAIN  = 3'd3;
  localparam [2:0] PHASE_SETTLE = 3'd4;

  localparam [3:0] LAST_MACRO = 4'd8;
  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg  [2:0]            phase;
  reg  [3:0]            wait_count;
  reg  [3:0]            macro;
  reg  [2:0]            element;
  reg                   second;
  reg  [7:0]            address;

  reg                   active_q;
  reg  [3:0]            macro_q;
  reg                   ce_q;
  reg                   we_q;
  reg  [7:0]            addr_q;
  reg                   data_q;
  reg                   check_q;
  reg                   clear_q;

  reg  [9*LANES-1:0]    lane_fail_q;
  reg  [9*LANES-1:0]    fail_q;
  reg                   fail_any_q;
  reg                   finish_q;

  // Decode the current operation
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  wire                  two_step = (element != 3'd0) && (element != LAST_ELEMENT);
  wire                  op_write = (element == 3'd0) || (two_step && second);
  wire                  read_value = (element == 3'd2) || (element == 3'd4);
  wire                  write_value = (element == 3'd1) || (element == 3'd3);
  wire                  descending = (element == 3'd3) || (element == 3'd4);
  wire                  last_step = ~two_step | second;
  wire                  last_address = (address == 8'hff);

  // Step through macros, elements and addresses
  always @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= 4'd0;
      macro <= 4'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      finish_q <= 1'b0;
    end else begin
      finish_q <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (run_start) begin
            phase <= PHASE_CLEAR;
            wait_count <= 4'd0;
            macro <= 4'd0;
            element <= 3'd0;
            second <= 1'b0;
            address <= 8'd0;
          end
        end
        PHASE_CLEAR: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            phase <= PHASE_MARCH;
          end
        end
        PHASE_MARCH: begin
          second <= two_step & ~second;
          if (last_step) begin
            address <= address + 8'd1;
            if (last_address) begin
              if (element == LAST_ELEMENT) begin
                element <= 3'd0;
                macro <= macro + 4'd1;
                if (macro == LAST_MACRO) begin
                  phase <= PHASE_DRAIN;
                  wait_count <= 4'd0;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd11) begin
            phase <= PHASE_SETTLE;
            wait_count <= 4'd0;
          end
        end
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            phase <= PHASE_IDLE;
            finish_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Register the broadcast operation
  // The drain phase keeps bist_active high until the last compare has reached every fail bit.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      macro_q <= 4'd0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= 8'd0;
      data_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= (phase == PHASE_CLEAR) || (phase == PHASE_MARCH) || (phase == PHASE_DRAIN);
      macro_q <= macro;
      ce_q <= (phase == PHASE_MARCH);
      we_q <= (phase == PHASE_MARCH) & op_write;
      addr_q <= descending ? ~address : address;
      data_q <= op_write ? write_value : read_value;
      check_q <= (phase == PHASE_MARCH) & ~op_write;
      clear_q <= (phase == PHASE_CLEAR);
    end
  end

  // Collect the fail bits
  always @(posedge core_clk) begin
    if (!rst_n) begin
      lane_fail_q <= {9*LANES{1'b0}};
      fail_q <= {9*LANES{1'b0}};
      fail_any_q <= 1'b0;
    end else begin
      lane_fail_q <= lane_fail;
      if (run_start) begin
        fail_q <= {9*LANES{1'b0}};
        fail_any_q <= 1'b0;
      end else if (finish_q) begin
        fail_q <= lane_fail_q;
        fail_any_q <= |lane_fail_q;
      end
    end
  end

  assign run_finish = finish_q;
  assign fail_any = fail_any_q;
  assign bist_active = active_q;
  assign bist_macro = macro_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_check = check_q;
  assign bist_clear = clear_q;

  // Pad the fail bits to 72
  generate
    if (LANES < 8) begin : g_pad
      assign fail_bits = {{(72-9*LANES){1'b0}}, fail_q};
    end else begin : g_full
      assign fail_bits = fail_q;
    end
  endgenerate

endmodule

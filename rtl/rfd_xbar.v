// Drain ports and crossbar
module rfd_xbar #(
  parameter LANES = 8
) (
  input                   core_clk,
  input                   rst_n,

  input  [7:0]            port_req_valid,
  input  [23:0]           port_req_stream,
  output [7:0]            port_req_ready,
  output [7:0]            port_rsp_valid,
  output [1023:0]         port_rsp_data,
  output [39:0]           port_rsp_count,
  output [7:0]            port_rsp_last,
  output [7:0]            port_rsp_error,
  output [63:0]           port_avail,

  output [LANES-1:0]      lane_req_valid,
  output [3*LANES-1:0]    lane_req_stream,
  input  [LANES-1:0]      lane_rsp_valid,
  input  [128*LANES-1:0]  lane_rsp_data,
  input  [5*LANES-1:0]    lane_rsp_count,
  input  [LANES-1:0]      lane_rsp_last,
  input  [LANES-1:0]      lane_rsp_error,
  input  [8*LANES-1:0]    lane_avail,

  input  [31:0]           drain_map,
  input                   drain_open,
  output                  drain_idle
);

  localparam [3:0] LANE_COUNT = LANES[3:0];

  integer p;
  integer l;

  reg  [7:0]            port_mapped;
  reg  [23:0]           port_lane;
  reg  [LANES-1:0]      lane_mapped;
  reg  [3*LANES-1:0]    lane_port;

  reg  [7:0]            port_mapped_q;
  reg  [23:0]           port_lane_q;
  reg  [LANES-1:0]      lane_mapped_q;
  reg  [3*LANES-1:0]    lane_port_q;

  reg  [7:0]            req_ready_q;
  reg  [7:0]            req_valid_q;
  reg  [23:0]           req_stream_q;
  reg  [6:0]            flight_q;
  reg                   idle_q;

  reg  [LANES-1:0]      lane_req_valid_sel;
  reg  [3*LANES-1:0]    lane_req_stream_sel;

  wire [7:0]            lane_valid_q;
  wire [1023:0]         lane_data_q;
  wire [39:0]           lane_count_q;
  wire [7:0]            lane_last_q;
  wire [7:0]            lane_error_q;
  wire [63:0]           lane_avail_q;

  // Decode the map and its inverse
  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      port_mapped[p] = (drain_map[4*p +: 4] < LANE_COUNT);
      port_lane[3*p +: 3] = drain_map[4*p +: 3];
    end
    for (l = 0; l < LANES; l = l + 1) begin
      lane_mapped[l] = 1'b0;
      lane_port[3*l +: 3] = 3'd0;
      for (p = 0; p < 8; p = p + 1) begin
        if (drain_map[4*p +: 4] == l[3:0]) begin
          lane_mapped[l] = 1'b1;
          lane_port[3*l +: 3] = p[2:0];
        end
      end
    end
  end

  // Register both maps at the east edge
  always @(posedge core_clk) begin
    if (!rst_n) begin
      port_mapped_q <= 8'd0;
      port_lane_q <= 24'd0;
      lane_mapped_q <= {LANES{1'b0}};
      lane_port_q <= {3*LANES{1'b0}};
    end else begin
      port_mapped_q <= port_mapped;
      port_lane_q <= port_lane;
      lane_mapped_q <= lane_mapped;
      lane_port_q <= lane_port;
    end
  end

  // Take requests at the port registers (edge 0)
  always @(posedge core_clk) begin
    if (!rst_n) begin
      req_ready_q <= 8'd0;
      req_valid_q <= 8'd0;
      req_stream_q <= 24'd0;
    end else begin
      req_ready_q <= {8{drain_open}} & port_mapped_q;
      req_valid_q <= port_req_valid & req_ready_q;
      req_stream_q <= port_req_stream;
    end
  end

  // Track requests in flight
  always @(posedge core_clk) begin
    if (!rst_n) begin
      flight_q <= 7'd0;
      idle_q <= 1'b0;
    end else begin
      flight_q <= {flight_q[5:0], |(port_req_valid & req_ready_q)};
      idle_q <= ~(|req_ready_q) & ~(|flight_q);
    end
  end

  assign drain_idle = idle_q;

  // Select each lane's request from its port
  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      lane_req_valid_sel[l] = lane_mapped_q[l] & req_valid_q[lane_port_q[3*l +: 3]];
      lane_req_stream_sel[3*l +: 3] = req_stream_q[3*lane_port_q[3*l +: 3] +: 3];
    end
  end

  assign lane_req_valid = lane_req_valid_sel;
  assign lane_req_stream = lane_req_stream_sel;

  // Register the lane responses (edge 5)
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_in
      if (g < LANES) begin : g_used
        reg         valid_q;
        reg [7:0]   avail_lane_q;
        reg [127:0] data_q;
        reg [4:0]   count_q;
        reg         last_q;
        reg         error_q;

        always @(posedge core_clk) begin
          if (!rst_n) begin
            valid_q <= 1'b0;
            avail_lane_q <= 8'd0;
            count_q <= 5'd0;
            last_q <= 1'b0;
            error_q <= 1'b0;
          end else begin
            valid_q <= lane_rsp_valid[g];
            avail_lane_q <= lane_avail[8*g +: 8];
            error_q <= lane_rsp_valid[g] & lane_rsp_error[g];
            if (lane_rsp_valid[g]) begin
              count_q <= lane_rsp_count[5*g +: 5];
              last_q <= lane_rsp_last[g];
            end
          end
        end

        // Load the word only with a valid response
        always @(posedge core_clk) begin
          if (lane_rsp_valid[g]) begin
            data_q <= lane_rsp_data[128*g +: 128];
          end
        end

        assign lane_valid_q[g] = valid_q;
        assign lane_avail_q[8*g +: 8] = avail_lane_q;
        assign lane_data_q[128*g +: 128] = data_q;
        assign lane_count_q[5*g +: 5] = count_q;
        assign lane_last_q[g] = last_q;
        assign lane_error_q[g] = error_q;
      end else begin : g_absent
        assign lane_valid_q[g] = 1'b0;
        assign lane_avail_q[8*g +: 8] = 8'd0;
        assign lane_data_q[128*g +: 128] = 128'd0;
        assign lane_count_q[5*g +: 5] = 5'd0;
        assign lane_last_q[g] = 1'b0;
        assign lane_error_q[g] = 1'b0;
      end
    end
  endgenerate

  // Select into the port output registers (edge 6)
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_out
      wire [2:0]  lane_sel = port_lane_q[3*g +: 3];
      wire        lane_hit = port_mapped_q[g] & lane_valid_q[lane_sel];
      reg         valid_q;
      reg [7:0]   avail_port_q;
      reg [127:0] data_q;
      reg [4:0]   count_q;
      reg         last_q;
      reg         error_q;

      // Register the port outputs
      // Count and last hold between responses, but the error flag must fall with valid.
      always @(posedge core_clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          avail_port_q <= 8'd0;
          count_q <= 5'd0;
          last_q <= 1'b0;
          error_q <= 1'b0;
        end else begin
          valid_q <= lane_hit;
          avail_port_q <= {8{port_mapped_q[g]}} & lane_avail_q[8*lane_sel +: 8];
          error_q <= lane_hit & lane_error_q[lane_sel];
          if (lane_hit) begin
            count_q <= lane_count_q[5*lane_sel +: 5];
            last_q <= lane_last_q[lane_sel];
          end
        end
      end

      // Load the word only with a valid response
      always @(posedge core_clk) begin
        if (lane_hit) begin
          data_q <= lane_data_q[128*lane_sel +: 128];
        end
      end

      assign port_rsp_valid[g] = valid_q;
      assign port_avail[8*g +: 8] = avail_port_q;
      assign port_rsp_data[128*g +: 128] = data_q;
      assign port_rsp_count[5*g +: 5] = count_q;
      assign port_rsp_last[g] = last_q;
      assign port_rsp_error[g] = error_q;
    end
  endgenerate

  assign port_req_ready = req_ready_q;

endmodule

// AXI4-Lite register file
module rfd_regs #(
  parameter LANES = 8
) (
  input             ctl_clk,
  input             rst_n,

  input             axi_awvalid,
  output            axi_awready,
  input  [11:2]     axi_awaddr,
  input             axi_wvalid,
  output            axi_wready,
  input  [31:0]     axi_wdata,
  input  [3:0]      axi_wstrb,
  output            axi_bvalid,
  input             axi_bready,
  output [1:0]      axi_bresp,
  input             axi_arvalid,
  output            axi_arready,
  input  [11:2]     axi_araddr,
  output            axi_rvalid,
  input             axi_rready,
  output [31:0]     axi_rdata,
  output [1:0]      axi_rresp,

  output            event_request,
  output [1:0]      event_kind,
  output [31:0]     event_data,
  input             event_ack,
  output            regs_ready,
  output [7:0]      saved_lane_en,
  output [31:0]     saved_drain_map,

  input             core_in_reset,
  input  [7:0]      lane_en,
  input  [31:0]     drain_map,
  input  [7:0]      lane_en_next,
  input  [31:0]     drain_map_next,
  input             config_pending,
  input  [7:0]      lane_idle,
  input  [7:0]      lane_err,
  input             mbist_running,
  input             mbist_done,
  input             mbist_failed,
  input             mbist_refused,
  input  [15:0]     mbist_cycles,
  input  [71:0]     mbist_fail
);

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [1:0] KIND_LANE_EN   = 2'd0;
  localparam [1:0] KIND_DRAIN_MAP = 2'd1;
  localparam [1:0] KIND_LANE_ERR  = 2'd2;
  localparam [1:0] KIND_MBIST     = 2'd3;

  localparam [9:0] INDEX_ID           = 10'd0;
  localparam [9:0] INDEX_STATUS       = 10'd1;
  localparam [9:0] INDEX_LANE_EN      = 10'd2;
  localparam [9:0] INDEX_LANE_IDLE    = 10'd3;
  localparam [9:0] INDEX_LANE_ERR     = 10'd4;
  localparam [9:0] INDEX_DRAIN_MAP    = 10'd5;
  localparam [9:0] INDEX_MBIST_CTRL   = 10'd6;
  localparam [9:0] INDEX_MBIST_STATUS = 10'd7;
  localparam [9:0] INDEX_MBIST_CYCLES = 10'd8;
  localparam [9:0] INDEX_MBIST_FAIL0  = 10'd9;
  localparam [9:0] INDEX_MBIST_FAIL1  = 10'd10;
  localparam [9:0] INDEX_MBIST_FAIL2  = 10'd11;

  localparam [1:0] WRITE_IDLE     = 2'd0;
  localparam [1:0] WRITE_EVENT    = 2'd1;
  localparam [1:0] WRITE_RESPONSE = 2'd2;

  localparam [3:0]  LANE_COUNT = LANES[3:0];
  localparam [7:0]  LANE_MASK = ~(8'hff << LANES);
  localparam [31:0] ID_VALUE = 32'h5246_0100 + LANES;

  integer p;
  integer q;

  reg  [1:0]    write_state;
  reg           write_ready_q;
  reg  [9:0]    write_index;
  reg  [31:0]   write_data;
  reg  [3:0]    write_strobe;
  reg           bvalid_q;
  reg  [1:0]    bresp_q;

  reg           request_q;
  reg  [1:0]    kind_q;
  reg  [31:0]   data_q;
  reg           ready_q;
  reg  [7:0]    saved_lane_en_q;
  reg  [31:0]   saved_drain_map_q;

  reg           read_ready_q;
  reg  [9:0]    read_index;
  reg           rvalid_q;
  reg  [31:0]   rdata_q;
  reg  [1:0]    rresp_q;

  reg  [31:0]   read_value;
  reg           read_mapped;
  reg           map_illegal;

  // Merge the write with the value the core side will hold
  wire [31:0]   strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [31:0]   merged_map = (drain_map_next & ~strobe_mask) | (write_data & strobe_mask);
  wire [7:0]    merged_lane_en = ((lane_en_next & ~strobe_mask[7:0]) | (write_data[7:0] & strobe_mask[7:0])) & LANE_MASK;
  wire [7:0]    clear_mask = write_data[7:0] & strobe_mask[7:0] & LANE_MASK;
  wire          start = write_data[0] & write_strobe[0];

  // Check a new drain map
  always @* begin
    map_illegal = 1'b0;
    for (p = 0; p < 8; p = p + 1) begin
      if ((merged_map[4*p +: 4] != 4'hf) && (merged_map[4*p +: 4] >= LANE_COUNT)) begin
        map_illegal = 1'b1;
      end
      for (q = p + 1; q < 8; q = q + 1) begin
        if ((merged_map[4*p +: 4] != 4'hf) && (merged_map[4*p +: 4] == merged_map[4*q +: 4])) begin
          map_illegal = 1'b1;
        end
      end
    end
  end

  // Decode the write
  wire          write_core = (write_index == INDEX_LANE_EN) || (write_index == INDEX_LANE_ERR)
                          || (write_index == INDEX_DRAIN_MAP) || (write_index == INDEX_MBIST_CTRL);
  wire          write_error = ~write_core || core_in_reset || ((write_index == INDEX_DRAIN_MAP) && map_illegal);
  wire          write_take = write_ready_q & axi_awvalid & axi_wvalid;
  wire          write_open = (write_state == WRITE_IDLE) & ~write_ready_q & ~request_q & ~event_ack;

  // Accept one write at a time
  // The ready pulse is registered, so the address and data are captured a cycle ahead of the transfer.
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_ready_q <= 1'b0;
      write_index <= 10'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      request_q <= 1'b0;
      kind_q <= KIND_LANE_EN;
      data_q <= 32'd0;
    end else begin
      write_ready_q <= write_open & axi_awvalid & axi_wvalid;
      if (write_open) begin
        write_index <= axi_awaddr;
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end
      case (write_state)
        WRITE_IDLE: begin
          if (write_take && write_error) begin
            write_state <= WRITE_RESPONSE;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
          end else if (write_take) begin
            write_state <= WRITE_EVENT;
            request_q <= 1'b1;
            if (write_index == INDEX_LANE_EN) begin
              kind_q <= KIND_LANE_EN;
              data_q <= {24'd0, merged_lane_en};
            end else if (write_index == INDEX_DRAIN_MAP) begin
              kind_q <= KIND_DRAIN_MAP;
              data_q <= merged_map;
            end else if (write_index == INDEX_LANE_ERR) begin
              kind_q <= KIND_LANE_ERR;
              data_q <= {24'd0, clear_mask};
            end else begin
              kind_q <= KIND_MBIST;
              data_q <= {31'd0, start};
            end
          end
        end
        WRITE_EVENT: begin
          if (event_ack) begin
            write_state <= WRITE_RESPONSE;
            request_q <= 1'b0;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_OKAY;
          end
        end
        default: begin
          if (axi_bready) begin
            write_state <= WRITE_IDLE;
            bvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keep the configuration for the core side reload
  // A write is kept as it is taken, since a core reset can come before the
  // core side takes its event. Outside a write the file follows the core
  // copy, and so takes it back in the first cycle after its own reset, so that
  // a later core reset alone reloads what the host last set. The core clock is
  // the control clock's source, so the copy is read as an ordinary timed path.
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      saved_lane_en_q <= LANE_MASK;
      saved_drain_map_q <= 32'hffff_ffff;
      for (p = 0; p < LANES; p = p + 1) begin
        saved_drain_map_q[4*p +: 4] <= p[3:0];
      end
    end else begin
      ready_q <= 1'b1;
      if (write_state == WRITE_IDLE && write_take && !write_error) begin
        if (write_index == INDEX_LANE_EN) begin
          saved_lane_en_q <= merged_lane_en;
        end
        if (write_index == INDEX_DRAIN_MAP) begin
          saved_drain_map_q <= merged_map;
        end
      end else if (write_state != WRITE_EVENT && !core_in_reset) begin
        saved_lane_en_q <= lane_en_next;
        saved_drain_map_q <= drain_map_next;
      end
    end
  end

  // Select the read value
  always @* begin
    read_mapped = 1'b1;
    case (read_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_STATUS: read_value = {29'd0, mbist_running, config_pending | (request_q & ~kind_q[1]), core_in_reset};
      INDEX_LANE_EN: read_value = {24'd0, core_in_reset ? saved_lane_en_q : lane_en};
      INDEX_LANE_IDLE: read_value = {24'd0, lane_idle};
      INDEX_LANE_ERR: read_value = {24'd0, lane_err};
      INDEX_DRAIN_MAP: read_value = core_in_reset ? saved_drain_map_q : drain_map;
      INDEX_MBIST_CTRL: read_value = 32'd0;
      INDEX_MBIST_STATUS: read_value = {28'd0, mbist_refused, mbist_failed, mbist_done, mbist_running};
      INDEX_MBIST_CYCLES: read_value = {16'd0, mbist_cycles};
      INDEX_MBIST_FAIL0: read_value = mbist_fail[31:0];
      INDEX_MBIST_FAIL1: read_value = mbist_fail[63:32];
      INDEX_MBIST_FAIL2: read_value = {24'd0, mbist_fail[71:64]};
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Accept one read at a time
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
      read_index <= 10'd0;
      rvalid_q <= 1'b0;
      rdata_q <= 32'd0;
      rresp_q <= RESP_OKAY;
    end else begin
      read_ready_q <= axi_arvalid & ~read_ready_q & ~rvalid_q;
      if (!read_ready_q) begin
        read_index <= axi_araddr;
      end
      if (read_ready_q && axi_arvalid) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_value;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready_q;
  assign axi_wready = write_ready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_arready = read_ready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;

  assign event_request = request_q;
  assign event_kind = kind_q;
  assign event_data = data_q;
  assign regs_ready = ready_q;
  assign saved_lane_en = saved_lane_en_q;
  assign saved_drain_map = saved_drain_map_q;

endmodule

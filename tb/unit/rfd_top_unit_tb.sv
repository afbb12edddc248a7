// Top unit testbench
`timescale 1ns/1ps

module rfd_top_unit_tb;

  parameter LANES = 8;

  localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_LANE_EN      = 12'h008;
  localparam logic [11:0] ADDR_LANE_IDLE    = 12'h00c;
  localparam logic [11:0] ADDR_LANE_ERR     = 12'h010;
  localparam logic [11:0] ADDR_DRAIN_MAP    = 12'h014;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h018;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h01c;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_MBIST_FAIL0  = 12'h024;
  localparam logic [11:0] ADDR_MBIST_FAIL1  = 12'h028;
  localparam logic [11:0] ADDR_MBIST_FAIL2  = 12'h02c;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks with aligned rising edges
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      core_clk = 1'b1;
      ctl_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
      core_clk = 1'b1;
      ctl_clk = 1'b0;
      #0.5;
      core_clk = 1'b0;
    end
  end

  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [8*LANES+7:0] scan_in = '0;
  wire  [8*LANES+7:0] scan_out;

  logic         ing_valid [8];
  wire          ing_ready [8];
  logic [127:0] ing_data [8];
  logic [4:0]   ing_bytes [8];
  logic         ing_last [8];

  logic         req_valid [8];
  logic [2:0]   req_stream [8];
  wire          req_ready [8];
  wire          rsp_valid [8];
  wire  [127:0] rsp_data [8];
  wire  [4:0]   rsp_count [8];
  wire          rsp_last [8];
  wire          rsp_error [8];
  wire  [7:0]   avail [8];

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  rfd_top #(
    .LANES(LANES)
  ) u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data[0]),
    .ing0_bytes(ing_bytes[0]),
    .ing0_last(ing_last[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data[1]),
    .ing1_bytes(ing_bytes[1]),
    .ing1_last(ing_last[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_data(ing_data[2]),
    .ing2_bytes(ing_bytes[2]),
    .ing2_last(ing_last[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_data(ing_data[3]),
    .ing3_bytes(ing_bytes[3]),
    .ing3_last(ing_last[3]),
    .ing4_valid(ing_valid[4]),
    .ing4_ready(ing_ready[4]),
    .ing4_data(ing_data[4]),
    .ing4_bytes(ing_bytes[4]),
    .ing4_last(ing_last[4]),
    .ing5_valid(ing_valid[5]),
    .ing5_ready(ing_ready[5]),
    .ing5_data(ing_data[5]),
    .ing5_bytes(ing_bytes[5]),
    .ing5_last(ing_last[5]),
    .ing6_valid(ing_valid[6]),
    .ing6_ready(ing_ready[6]),
    .ing6_data(ing_data[6]),
    .ing6_bytes(ing_bytes[6]),
    .ing6_last(ing_last[6]),
    .ing7_valid(ing_valid[7]),
    .ing7_ready(ing_ready[7]),
    .ing7_data(ing_data[7]),
    .ing7_bytes(ing_bytes[7]),
    .ing7_last(ing_last[7]),
    .drn0_req_valid(req_valid[0]),
    .drn0_req_stream(req_stream[0]),
    .drn0_req_ready(req_ready[0]),
    .drn0_rsp_valid(rsp_valid[0]),
    .drn0_rsp_data(rsp_data[0]),
    .drn0_rsp_count(rsp_count[0]),
    .drn0_rsp_last(rsp_last[0]),
    .drn0_rsp_error(rsp_error[0]),
    .drn0_avail(avail[0]),
    .drn1_req_valid(req_valid[1]),
    .drn1_req_stream(req_stream[1]),
    .drn1_req_ready(req_ready[1]),
    .drn1_rsp_valid(rsp_valid[1]),
    .drn1_rsp_data(rsp_data[1]),
    .drn1_rsp_count(rsp_count[1]),
    .drn1_rsp_last(rsp_last[1]),
    .drn1_rsp_error(rsp_error[1]),
    .drn1_avail(avail[1]),
    .drn2_req_valid(req_valid[2]),
    .drn2_req_stream(req_stream[2]),
    .drn2_req_ready(req_ready[2]),
    .drn2_rsp_valid(rsp_valid[2]),
    .drn2_rsp_data(rsp_data[2]),
    .drn2_rsp_count(rsp_count[2]),
    .drn2_rsp_last(rsp_last[2]),
    .drn2_rsp_error(rsp_error[2]),
    .drn2_avail(avail[2]),
    .drn3_req_valid(req_valid[3]),
    .drn3_req_stream(req_stream[3]),
    .drn3_req_ready(req_ready[3]),
    .drn3_rsp_valid(rsp_valid[3]),
    .drn3_rsp_data(rsp_data[3]),
    .drn3_rsp_count(rsp_count[3]),
    .drn3_rsp_last(rsp_last[3]),
    .drn3_rsp_error(rsp_error[3]),
    .drn3_avail(avail[3]),
    .drn4_req_valid(req_valid[4]),
    .drn4_req_stream(req_stream[4]),
    .drn4_req_ready(req_ready[4]),
    .drn4_rsp_valid(rsp_valid[4]),
    .drn4_rsp_data(rsp_data[4]),
    .drn4_rsp_count(rsp_count[4]),
    .drn4_rsp_last(rsp_last[4]),
    .drn4_rsp_error(rsp_error[4]),
    .drn4_avail(avail[4]),
    .drn5_req_valid(req_valid[5]),
    .drn5_req_stream(req_stream[5]),
    .drn5_req_ready(req_ready[5]),
    .drn5_rsp_valid(rsp_valid[5]),
    .drn5_rsp_data(rsp_data[5]),
    .drn5_rsp_count(rsp_count[5]),
    .drn5_rsp_last(rsp_last[5]),
    .drn5_rsp_error(rsp_error[5]),
    .drn5_avail(avail[5]),
    .drn6_req_valid(req_valid[6]),
    .drn6_req_stream(req_stream[6]),
    .drn6_req_ready(req_ready[6]),
    .drn6_rsp_valid(rsp_valid[6]),
    .drn6_rsp_data(rsp_data[6]),
    .drn6_rsp_count(rsp_count[6]),
    .drn6_rsp_last(rsp_last[6]),
    .drn6_rsp_error(rsp_error[6]),
    .drn6_avail(avail[6]),
    .drn7_req_valid(req_valid[7]),
    .drn7_req_stream(req_stream[7]),
    .drn7_req_ready(req_ready[7]),
    .drn7_rsp_valid(rsp_valid[7]),
    .drn7_rsp_data(rsp_data[7]),
    .drn7_rsp_count(rsp_count[7]),
    .drn7_rsp_last(rsp_last[7]),
    .drn7_rsp_error(rsp_error[7]),
    .drn7_avail(avail[7]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  int errors = 0;
  longint edge_count = 0;

  // Count core edges
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic report_error(input string text);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, text);
  endtask

  // Probe the lane drain ports
  wire         lane_req_valid_probe [8];
  wire [2:0]   lane_req_stream_probe [8];
  wire         lane_rsp_valid_probe [8];
  wire [127:0] lane_rsp_data_probe [8];
  wire [4:0]   lane_rsp_count_probe [8];
  wire         lane_rsp_last_probe [8];
  wire [7:0]   lane_avail_probe [8];

  for (genvar l = 0; l < 8; l++) begin : g_probe
    if (l < LANES) begin : g_used
      assign lane_req_valid_probe[l] = u_top.g_lane[l].u_lane.drn_req_valid;
      assign lane_req_stream_probe[l] = u_top.g_lane[l].u_lane.drn_req_stream;
      assign lane_rsp_valid_probe[l] = u_top.g_lane[l].u_lane.drn_rsp_valid;
      assign lane_rsp_data_probe[l] = u_top.g_lane[l].u_lane.drn_rsp_data;
      assign lane_rsp_count_probe[l] = u_top.g_lane[l].u_lane.drn_rsp_count;
      assign lane_rsp_last_probe[l] = u_top.g_lane[l].u_lane.drn_rsp_last;
      assign lane_avail_probe[l] = u_top.g_lane[l].u_lane.drn_avail;
    end else begin : g_absent
      assign lane_req_valid_probe[l] = 1'b0;
      assign lane_req_stream_probe[l] = 3'd0;
      assign lane_rsp_valid_probe[l] = 1'b0;
      assign lane_rsp_data_probe[l] = '0;
      assign lane_rsp_count_probe[l] = '0;
      assign lane_rsp_last_probe[l] = 1'b0;
      assign lane_avail_probe[l] = '0;
    end
  end

  // Keep the last 16 cycles of lane responses
  bit          history_valid [8][16];
  logic [127:0] history_data [8][16];
  logic [4:0]  history_count [8][16];
  bit          history_last [8][16];

  always @(negedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      history_valid[l][edge_count % 16] = lane_rsp_valid_probe[l];
      history_data[l][edge_count % 16] = lane_rsp_data_probe[l];
      history_count[l][edge_count % 16] = lane_rsp_count_probe[l];
      history_last[l][edge_count % 16] = lane_rsp_last_probe[l];
    end
  end

  function automatic logic [31:0] reset_map();
    logic [31:0] map;
    map = 32'hffff_ffff;
    for (int p = 0; p < LANES; p++) begin
      map[4*p +: 4] = 4'(p);
    end
    return map;
  endfunction

  function automatic int port_lane(input logic [31:0] map, input int p);
    logic [3:0] field;
    field = map[4*p +: 4];
    return (field < LANES) ? int'(field) : -1;
  endfunction

  // Drain traffic, response check and port monitors
  typedef struct {
    longint edge_at;
    int     lane;
    int     stream;
  } expect_t;

  expect_t expected [8][$];
  expect_t lane_expected [8][$];
  bit      lane_requested [8][16];
  logic [31:0] map_now;
  logic [31:0] map_next;
  logic [7:0]  lane_en_now;
  bit          map_armed = 1'b0;
  bit          map_closed = 1'b0;
  bit          traffic_on = 1'b0;
  bit          drain_all = 1'b0;
  bit          offer_all = 1'b0;
  bit          record_on = 1'b1;
  bit          check_on = 1'b1;
  bit          expect_closed = 1'b0;
  longint      responses = 0;
  longint      empty_responses = 0;
  longint      taken = 0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      ing_valid[i] = 1'b0;
      ing_data[i] = '0;
      ing_bytes[i] = 5'd16;
      ing_last[i] = 1'b0;
      req_valid[i] = 1'b0;
      req_stream[i] = 3'd0;
    end
  end

  always @(negedge core_clk) begin
    bit any_ready;
    int lane;
    int stream;
    int slot;
    bit valid;
    expect_t entry;

    // Follow a pending map change, which applies while every port is closed
    if (map_armed) begin
      any_ready = 1'b0;
      for (int p = 0; p < 8; p++) begin
        any_ready |= req_ready[p];
      end
      if (!any_ready) begin
        map_closed = 1'b1;
      end else if (map_closed) begin
        map_now = map_next;
        map_armed = 1'b0;
        map_closed = 1'b0;
      end
    end

    // Check the requests at the lane inputs, one edge after the port took them
    for (int l = 0; l < 8; l++) begin
      lane_requested[l][edge_count % 16] = 1'b0;
      if (!check_on) begin
        lane_expected[l].delete();
      end else if (lane_expected[l].size() != 0 && lane_expected[l][0].edge_at == edge_count) begin
        entry = lane_expected[l].pop_front();
        lane_requested[l][edge_count % 16] = 1'b1;
        if (lane_req_valid_probe[l] !== 1'b1 || lane_req_stream_probe[l] !== 3'(entry.stream)) begin
          report_error($sformatf("lane %0d: request valid %0b stream %0d, expected stream %0d",
                                 l, lane_req_valid_probe[l], lane_req_stream_probe[l], entry.stream));
        end
      end else if (lane_req_valid_probe[l] !== 1'b0) begin
        report_error($sformatf("lane %0d: request without a port request", l));
      end
    end

    // Check that a lane answers exactly four edges after its request
    for (int l = 0; l < 8; l++) begin
      if (check_on && lane_rsp_valid_probe[l] === 1'b1 && !lane_requested[l][(edge_count - 4) % 16]) begin
        report_error($sformatf("lane %0d: response without a request four edges earlier", l));
      end
    end

    // Check the port responses against the lane responses two edges earlier
    for (int p = 0; p < 8; p++) begin
      if (!check_on) begin
        expected[p].delete();
      end else begin
        while (expected[p].size() != 0 && expected[p][0].edge_at < edge_count) begin
          report_error($sformatf("port %0d: response due at edge %0d was missed", p, expected[p][0].edge_at));
          void'(expected[p].pop_front());
        end
        if (expected[p].size() != 0 && expected[p][0].edge_at == edge_count) begin
          entry = expected[p].pop_front();
          slot = int'((edge_count - 2) % 16);
          if (rsp_valid[p] !== history_valid[entry.lane][slot]) begin
            report_error($sformatf("port %0d: rsp_valid %0b, lane %0d gave %0b",
                                   p, rsp_valid[p], entry.lane, history_valid[entry.lane][slot]));
          end else if (rsp_valid[p]) begin
            responses++;
            if (rsp_data[p] !== history_data[entry.lane][slot] || rsp_count[p] !== history_count[entry.lane][slot]
                || rsp_last[p] !== history_last[entry.lane][slot]) begin
              report_error($sformatf("port %0d: data %h count %0d last %0b, lane %0d gave %h %0d %0b",
                                     p, rsp_data[p], rsp_count[p], rsp_last[p], entry.lane,
                                     history_data[entry.lane][slot], history_count[entry.lane][slot],
                                     history_last[entry.lane][slot]));
            end
          end else begin
            empty_responses++;
          end
        end else if (rsp_valid[p] !== 1'b0) begin
          report_error($sformatf("port %0d: response without a request", p));
        end
      end
    end

    // Check closed ports
    for (int p = 0; p < 8; p++) begin
      if (expect_closed && (req_ready[p] !== 1'b0 || ing_ready[p] !== 1'b0)) begin
        report_error($sformatf("port or link %0d open while it must be closed", p));
      end
      if (!map_armed && check_on && port_lane(map_now, p) < 0 && (req_ready[p] !== 1'b0 || avail[p] !== 8'd0)) begin
        report_error($sformatf("port %0d has no lane but ready %0b avail %h", p, req_ready[p], avail[p]));
      end
      if (p >= LANES && ing_ready[p] !== 1'b0) begin
        report_error($sformatf("link %0d has no lane but its ready is high", p));
      end
    end

    // Offer new requests
    for (int p = 0; p < 8; p++) begin
      lane = port_lane(map_now, p);
      valid = 1'b0;
      stream = $urandom_range(7);
      if (offer_all) begin
        valid = 1'b1;
      end else if (traffic_on && drain_all) begin
        for (int s = 0; s < 8; s++) begin
          if (avail[p][(stream + s) % 8] && !valid) begin
            valid = 1'b1;
            stream = (stream + s) % 8;
          end
        end
      end else if (traffic_on) begin
        valid = ($urandom_range(3) != 0);
      end
      req_valid[p] = valid;
      req_stream[p] = 3'(stream);
      if (valid && req_ready[p] === 1'b1 && record_on) begin
        taken++;
        if (lane < 0) begin
          report_error($sformatf("port %0d took a request without a lane", p));
        end else begin
          entry.lane = lane;
          entry.stream = stream;
          entry.edge_at = edge_count + 7;
          expected[p].push_back(entry);
          entry.edge_at = edge_count + 1;
          lane_expected[lane].push_back(entry);
        end
      end
    end
  end

  // Check the broadcast MBIST operations against March C-
  int march_ops = 0;
  int march_errors = 0;

  always @(negedge core_clk) begin
    int step;
    int macro;
    int element;
    int offset;
    int address;
    bit write;
    bit value;
    if (u_top.u_mbist.bist_ce) begin
      step = march_ops % 2560;
      macro = march_ops / 2560;
      if (step < 256) begin
        element = 0;
        offset = step;
      end else if (step < 2304) begin
        element = 1 + (step - 256) / 512;
        offset = (step - 256) % 512;
      end else begin
        element = 5;
        offset = step - 2304;
      end
      if (element == 0 || element == 5) begin
        address = offset;
        write = (element == 0);
      end else begin
        address = offset / 2;
        write = (offset % 2) == 1;
      end
      if (element == 3 || element == 4) begin
        address = 255 - address;
      end
      if (write) begin
        value = (element == 1 || element == 3);
      end else begin
        value = (element == 2 || element == 4);
      end
      if (u_top.u_mbist.bist_macro !== 4'(macro) || u_top.u_mbist.bist_addr !== 8'(address)
          || u_top.u_mbist.bist_we !== write || u_top.u_mbist.bist_check !== !write
          || u_top.u_mbist.bist_data !== value || u_top.u_mbist.bist_active !== 1'b1) begin
        if (march_errors < 5) begin
          report_error($sformatf("MBIST operation %0d: macro %0d addr %0d we %0b check %0b data %0b, expected %0d %0d %0b %0b %0b",
                                 march_ops, u_top.u_mbist.bist_macro, u_top.u_mbist.bist_addr, u_top.u_mbist.bist_we,
                                 u_top.u_mbist.bist_check, u_top.u_mbist.bist_data, macro, address, write, !write, value));
        end
        march_errors++;
      end
      march_ops++;
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (edge_count > 400000) begin
      $display("ERROR: watchdog expired");
      $fatal(1, "watchdog");
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Offer one beat at a falling edge and hold it until it is taken
  task automatic offer_beat(input int lane, input logic [127:0] data, input int count, input bit last);
    ing_valid[lane] = 1'b1;
    ing_data[lane] = data;
    ing_bytes[lane] = 5'(count);
    ing_last[lane] = last;
    while (ing_ready[lane] !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    ing_valid[lane] = 1'b0;
    ing_last[lane] = 1'b0;
  endtask

  task automatic send_beat(input int lane, input logic [127:0] data, input int count, input bit last);
    @(negedge core_clk);
    offer_beat(lane, data, count, last);
  endtask

  // Send a batch of short well-formed records (47 bytes, no tags)
  task automatic send_batch(input int lane, input int records);
    byte unsigned stream_bytes [$];
    logic [375:0] record;
    logic [127:0] beat;
    int pos;
    int count;
    for (int r = 0; r < records; r++) begin
      pos = 1000 * (r + 1) + 7 * lane;
      record = {8'd31, 8'd30, 8'h12, 32'h20, 8'h00, 8'(48 + r % 10), 8'(48 + lane), 8'h72,
                32'd150, 32'(pos + 100), 32'(lane), 32'd2, 16'd0, 16'd1, 16'd0, 8'd60, 8'd4,
                32'(pos), 32'(lane), 32'd43};
      for (int i = 0; i < 47; i++) begin
        stream_bytes.push_back(record[8*i +: 8]);
      end
    end
    @(negedge core_clk);
    for (int i = 0; i < stream_bytes.size(); i += 16) begin
      beat = '0;
      count = 0;
      for (int k = 0; k < 16 && i + k < stream_bytes.size(); k++) begin
        beat[8*k +: 8] = stream_bytes[i + k];
        count++;
      end
      offer_beat(lane, beat, count, i + 16 >= stream_bytes.size());
    end
  endtask

  // AXI4-Lite master
  // A control reset drops a transfer, so axi_abort ends the task instead of waiting for a response.
  bit axi_abort = 1'b0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    @(posedge ctl_clk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    while (!(axi_awready && axi_wready) && !axi_abort) begin
      @(posedge ctl_clk);
      #0.1;
    end
    @(posedge ctl_clk);
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid && !axi_abort) begin
      @(posedge ctl_clk);
      #0.1;
    end
    resp = axi_bresp;
    @(posedge ctl_clk);
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge ctl_clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    while (!axi_arready) begin
      @(posedge ctl_clk);
      #0.1;
    end
    @(posedge ctl_clk);
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) begin
      @(posedge ctl_clk);
      #0.1;
    end
    data = axi_rdata;
    resp = axi_rresp;
    @(posedge ctl_clk);
    #0.1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    if (resp !== want) begin
      report_error($sformatf("write %h to 0x%03h: bresp %0d, expected %0d", data, addr, resp, want));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want_resp || (want_resp == OKAY && data !== want)) begin
      report_error($sformatf("read 0x%03h: %h resp %0d, expected %h resp %0d", addr, data, resp, want, want_resp));
    end
  endtask

  // Write a map and let the monitor switch to it when the ports reopen
  task automatic write_map(input logic [31:0] map, input logic [3:0] strobe, input logic [31:0] merged);
    map_next = merged;
    map_armed = 1'b1;
    map_closed = 1'b0;
    expect_write(ADDR_DRAIN_MAP, map, strobe, OKAY);
  endtask

  task automatic wait_map_applied();
    int guard;
    guard = 0;
    while (map_armed && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    if (map_armed) begin
      report_error("map change did not complete");
      map_armed = 1'b0;
      map_now = map_next;
    end
  endtask

  // Resets
  longint core_low_edge;
  longint core_high_edge;
  longint ctl_low_edge;
  longint ctl_high_edge;

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_low_edge = edge_count + 1;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_high_edge = edge_count + 1;
  endtask

  task automatic pulse_ctl_reset(input int cycles);
    @(posedge ctl_clk);
    #0.1;
    ctl_rst_n = 1'b0;
    ctl_low_edge = edge_count + 2;
    repeat (cycles) @(posedge ctl_clk);
    #0.1;
    ctl_rst_n = 1'b1;
    ctl_high_edge = edge_count + 2;
  endtask

  // Check every ready low from the fourth edge of a core reset
  bit core_reset_watch = 1'b0;
  always @(negedge core_clk) begin
    if (core_reset_watch && edge_count >= core_low_edge + 3 && (core_rst_n === 1'b0 || edge_count < core_high_edge)) begin
      for (int p = 0; p < 8; p++) begin
        if (req_ready[p] !== 1'b0 || ing_ready[p] !== 1'b0) begin
          report_error($sformatf("ready %0d high at edge %0d of a core reset", p, edge_count - core_low_edge + 1));
        end
      end
    end
  end

  // Check the AXI outputs low during a control reset and two cycles after it
  bit ctl_reset_watch = 1'b0;
  always @(negedge core_clk) begin
    if (ctl_reset_watch && edge_count >= ctl_low_edge + 4 && (ctl_rst_n === 1'b0 || edge_count < ctl_high_edge + 4)) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        report_error("AXI4-Lite output high during a control reset");
      end
    end
  end

  // Check that every open port is open again within 16 cycles of a core reset
  task automatic check_reopen();
    while (edge_count < core_high_edge + 16) begin
      @(negedge core_clk);
    end
    for (int p = 0; p < 8; p++) begin
      if (port_lane(map_now, p) >= 0 && req_ready[p] !== 1'b1) begin
        report_error($sformatf("drn%0d_req_ready still low 16 cycles after the core reset", p));
      end
      if (p < LANES && lane_en_now[p] && ing_ready[p] !== 1'b1) begin
        report_error($sformatf("ing%0d_ready still low 16 cycles after the core reset", p));
      end
    end
  endtask

  task automatic check_avail();
    logic [7:0] want;
    int lane;
    for (int p = 0; p < 8; p++) begin
      lane = port_lane(map_now, p);
      want = 8'd0;
      if (lane >= 0) begin
        want = lane_avail_probe[lane];
      end
      if (avail[p] !== want) begin
        report_error($sformatf("drn%0d_avail %h, expected %h", p, avail[p], want));
      end
    end
  endtask

  task automatic quiet();
    traffic_on = 1'b0;
    drain_all = 1'b0;
    wait_core(20);
  endtask

  // Run MBIST and return the status
  task automatic run_mbist(output logic [31:0] status, output logic [31:0] cycles);
    logic [1:0] resp;
    int polls;
    expect_write(ADDR_MBIST_CTRL, 32'd1, 4'h1, OKAY);
    status = '0;
    polls = 0;
    while (status[1] == 1'b0 && status[3] == 1'b0 && polls < 20000) begin
      axi_read(ADDR_MBIST_STATUS, status, resp);
      polls++;
    end
    axi_read(ADDR_MBIST_CYCLES, cycles, resp);
  endtask

  // Wait until no LANE_EN or DRAIN_MAP write is pending
  task automatic wait_config();
    logic [31:0] status;
    logic [1:0] resp;
    int polls;
    status = 32'h2;
    polls = 0;
    while (status[1] && polls < 100) begin
      axi_read(ADDR_STATUS, status, resp);
      polls++;
    end
    if (status[1]) begin
      report_error("STATUS bit 1 stays set");
    end
  endtask

  task automatic fill_lanes(input int records);
    for (int l = 0; l < LANES; l++) begin
      send_batch(l, records);
    end
  endtask

  task automatic drain_everything();
    int quiet_cycles;
    traffic_on = 1'b1;
    drain_all = 1'b1;
    quiet_cycles = 0;
    while (quiet_cycles < 40) begin
      @(negedge core_clk);
      quiet_cycles++;
      for (int p = 0; p < 8; p++) begin
        if (avail[p] != 8'd0 || req_valid[p]) begin
          quiet_cycles = 0;
        end
      end
    end
    quiet();
  endtask

  // Stop checking across a core reset, since nothing taken before it needs an answer
  task automatic core_reset_mid_traffic(input int cycles, input logic [31:0] map_after);
    core_reset_watch = 1'b1;
    check_on = 1'b0;
    record_on = 1'b0;
    offer_all = 1'b1;
    pulse_core_reset(cycles);
    map_now = map_after;
    wait_core(1);
    check_on = 1'b1;
    record_on = 1'b1;
    wait_core(3);
    offer_all = 1'b0;
    check_reopen();
    core_reset_watch = 1'b0;
  endtask

  // Test sequence
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [1:0]  resp;
    logic [31:0] swap_map;
    logic [31:0] read_old;
    logic [1:0]  read_resp;
    logic [71:0] expect_fail;
    logic [71:0] fail;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end
    $display("rfd_top unit test, LANES = %0d, expected MBIST fail bits %h", LANES, expect_fail);

    // Reset both domains together at their minimum lengths
    $display("[1] both resets together");
    map_now = reset_map();
    lane_en_now = LANE_MASK;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    check_on = 1'b0;
    wait_core(8);
    fork
      pulse_core_reset(4);
      pulse_ctl_reset(2);
    join
    wait_core(1);
    check_on = 1'b1;
    check_reopen();

    // Reset values
    $display("[2] register reset values");
    expect_read(ADDR_ID, 32'h5246_0100 + LANES, OKAY);
    expect_read(ADDR_ID | 12'h3, 32'h5246_0100 + LANES, OKAY);
    expect_read(ADDR_STATUS, 32'd0, OKAY);
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK), OKAY);
    expect_read(ADDR_LANE_ERR, 32'd0, OKAY);
    expect_read(ADDR_DRAIN_MAP, reset_map(), OKAY);
    expect_read(ADDR_MBIST_CTRL, 32'd0, OKAY);
    expect_read(ADDR_MBIST_STATUS, 32'd0, OKAY);
    expect_read(ADDR_MBIST_CYCLES, 32'd0, OKAY);
    expect_read(ADDR_MBIST_FAIL0, 32'd0, OKAY);
    expect_read(ADDR_MBIST_FAIL1, 32'd0, OKAY);
    expect_read(ADDR_MBIST_FAIL2, 32'd0, OKAY);
    check_avail();

    // SLVERR cases
    $display("[3] SLVERR cases");
    expect_read(12'h030, 32'd0, SLVERR);
    expect_read(12'hffc, 32'd0, SLVERR);
    expect_write(12'h030, 32'h1, 4'hf, SLVERR);
    expect_write(12'h800, 32'h1, 4'hf, SLVERR);
    expect_write(ADDR_ID, 32'h1234_5678, 4'hf, SLVERR);
    expect_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(ADDR_LANE_IDLE, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(ADDR_MBIST_STATUS, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(ADDR_MBIST_CYCLES, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(ADDR_MBIST_FAIL0, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(ADDR_MBIST_FAIL1, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(ADDR_MBIST_FAIL2, 32'hffff_ffff, 4'hf, SLVERR);
    expect_read(ADDR_ID, 32'h5246_0100 + LANES, OKAY);
    expect_read(ADDR_MBIST_STATUS, 32'd0, OKAY);
    data = reset_map();
    data[3:0] = 4'h8;
    expect_write(ADDR_DRAIN_MAP, data, 4'hf, SLVERR);
    data = reset_map();
    data[7:4] = 4'he;
    expect_write(ADDR_DRAIN_MAP, data, 4'hf, SLVERR);
    data = reset_map();
    data[7:4] = 4'h0;
    expect_write(ADDR_DRAIN_MAP, data, 4'hf, SLVERR);
    data = 32'h1fff_ff01;
    expect_write(ADDR_DRAIN_MAP, data, 4'hf, SLVERR);
    if (LANES < 8) begin
      data = reset_map();
      data[31:28] = 4'(LANES);
      expect_write(ADDR_DRAIN_MAP, data, 4'hf, SLVERR);
    end
    expect_write(ADDR_DRAIN_MAP, 32'h0000_0000, 4'h1, SLVERR);
    expect_read(ADDR_DRAIN_MAP, reset_map(), OKAY);
    expect_read(ADDR_STATUS, 32'd0, OKAY);

    // Drain traffic and latency under the reset map
    $display("[4] drain traffic, latency 6");
    traffic_on = 1'b1;
    fill_lanes(10);
    wait_core(300);
    quiet();
    check_avail();
    $display("    %0d requests, %0d words, %0d empty responses so far", taken, responses, empty_responses);
    if (responses == 0 || empty_responses == 0) begin
      report_error("traffic did not cover both words and empty streams");
    end

    // Remap under traffic, with a read of the map in the same cycle as the write
    $display("[5] DRAIN_MAP remap under traffic");
    swap_map = reset_map();
    swap_map[3:0] = 4'h1;
    swap_map[7:4] = 4'h0;
    swap_map[11:8] = 4'hf;
    swap_map[15:12] = 4'h2;
    fill_lanes(10);
    traffic_on = 1'b1;
    wait_core(20);
    map_next = swap_map;
    map_armed = 1'b1;
    map_closed = 1'b0;
    fork
      expect_write(ADDR_DRAIN_MAP, swap_map, 4'hf, OKAY);
      axi_read(ADDR_DRAIN_MAP, read_old, read_resp);
    join
    if (read_old !== reset_map() || read_resp !== OKAY) begin
      report_error($sformatf("read in the write's cycle returned %h, expected the old map %h", read_old, reset_map()));
    end
    axi_read(ADDR_DRAIN_MAP, read_old, read_resp);
    if (read_old !== reset_map()) begin
      report_error($sformatf("DRAIN_MAP %h right after the write, expected the old map while it is pending", read_old));
    end
    wait_map_applied();
    expect_read(ADDR_DRAIN_MAP, swap_map, OKAY);
    expect_read(ADDR_STATUS, 32'd0, OKAY);
    wait_core(300);
    quiet();
    check_avail();

    // Partial write merges with the map in force
    $display("[6] DRAIN_MAP byte strobes");
    data = swap_map;
    data[7:0] = 8'h10;
    traffic_on = 1'b1;
    write_map(32'h0000_0010, 4'h1, data);
    axi_read(ADDR_STATUS, status, resp);
    if (status[1] !== 1'b1) begin
      report_error($sformatf("STATUS %h right after a map write, expected bit 1", status));
    end
    wait_map_applied();
    expect_read(ADDR_DRAIN_MAP, data, OKAY);
    wait_core(100);
    swap_map = data;
    quiet();

    // Lane enable
    $display("[7] LANE_EN");
    traffic_on = 1'b1;
    expect_write(ADDR_LANE_EN, 32'hffff_fff7, 4'hf, OKAY);
    lane_en_now = LANE_MASK & 8'hf7;
    wait_config();
    wait_core(4);
    if (ing_ready[3] !== 1'b0 || ing_ready[2] !== 1'b1) begin
      report_error("ing3_ready not low or ing2_ready not high after disabling lane 3");
    end
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK & 8'hf7), OKAY);
    wait_core(100);
    expect_write(ADDR_LANE_EN, 32'hffff_ffff, 4'hf, OKAY);
    lane_en_now = LANE_MASK;
    wait_config();
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK), OKAY);
    wait_core(10);
    if (ing_ready[3] !== 1'b1) begin
      report_error("ing3_ready low after enabling lane 3");
    end
    quiet();

    // Sticky lane error from a record cut short by its batch end
    $display("[8] LANE_ERR");
    expect_read(ADDR_LANE_ERR, 32'h00, OKAY);
    send_beat(4, 128'h85, 16, 1'b1);
    wait_core(40);
    expect_read(ADDR_LANE_ERR, 32'h10, OKAY);
    expect_write(ADDR_LANE_ERR, 32'h01, 4'hf, OKAY);
    expect_read(ADDR_LANE_ERR, 32'h10, OKAY);
    expect_write(ADDR_LANE_ERR, 32'h10, 4'h0, OKAY);
    expect_read(ADDR_LANE_ERR, 32'h10, OKAY);
    expect_write(ADDR_LANE_ERR, 32'h10, 4'hf, OKAY);
    expect_read(ADDR_LANE_ERR, 32'h00, OKAY);

    // MBIST start refused while lanes hold words
    $display("[9] MBIST refused by a busy lane");
    send_batch(0, 2);
    wait_core(20);
    fork
      begin
        expect_write(ADDR_MBIST_CTRL, 32'd1, 4'h1, OKAY);
      end
      begin
        while (req_ready[0] !== 1'b0) begin
          @(negedge core_clk);
        end
        // Allow one cycle more for the lane's registered ingest hold
        wait_core(1);
        expect_closed = 1'b1;
        wait_core(11);
        expect_closed = 1'b0;
      end
    join
    wait_core(30);
    expect_read(ADDR_MBIST_STATUS, 32'h8, OKAY);
    if (req_ready[0] !== 1'b1 || ing_ready[0] !== 1'b1) begin
      report_error("ports not open again after a refused MBIST start");
    end

    // Drain every stream, then run MBIST
    $display("[10] drain all streams");
    data = reset_map();
    write_map(data, 4'hf, data);
    wait_map_applied();
    drain_everything();
    check_avail();
    expect_read(ADDR_LANE_IDLE, 32'(LANE_MASK), OKAY);

    $display("[11] MBIST run");
    fork
      begin
        run_mbist(status, cycles);
      end
      begin
        while (req_ready[0] !== 1'b0) begin
          @(negedge core_clk);
        end
        wait_core(20);
        expect_closed = 1'b1;
        expect_write(ADDR_MBIST_CTRL, 32'd1, 4'h1, OKAY);
        wait_core(22000);
        expect_closed = 1'b0;
      end
    join
    $display("    MBIST_STATUS %h, MBIST_CYCLES %0d, %0d operations broadcast", status, cycles, march_ops);
    if (march_ops != 9 * 2560) begin
      report_error($sformatf("%0d MBIST operations, expected %0d", march_ops, 9 * 2560));
    end
    if (status[3:0] !== {1'b0, |expect_fail, 2'b10}) begin
      report_error($sformatf("MBIST_STATUS %h, expected done with fail %0b", status, |expect_fail));
    end
    if (cycles < 23040 || cycles > 30000) begin
      report_error($sformatf("MBIST_CYCLES %0d outside 23040 to 30000", cycles));
    end
    axi_read(ADDR_MBIST_FAIL0, data, resp);
    fail[31:0] = data;
    axi_read(ADDR_MBIST_FAIL1, data, resp);
    fail[63:32] = data;
    axi_read(ADDR_MBIST_FAIL2, data, resp);
    fail[71:64] = data[7:0];
    if (data[31:8] !== 24'd0) begin
      report_error("MBIST_FAIL2 upper bits set");
    end
    $display("    fail bits %h", fail);
    if (fail !== expect_fail) begin
      report_error($sformatf("fail bits %h, expected %h", fail, expect_fail));
    end
    expect_read(ADDR_STATUS, 32'd0, OKAY);
    expect_read(ADDR_LANE_IDLE, 32'(LANE_MASK), OKAY);
    wait_core(10);
    check_avail();
    traffic_on = 1'b1;
    fill_lanes(4);
    wait_core(200);
    quiet();

    // Core reset alone after a remap, long enough for register accesses
    $display("[12] core reset alone after a remap");
    traffic_on = 1'b1;
    write_map(swap_map, 4'hf, swap_map);
    wait_map_applied();
    send_beat(1, 128'h85, 16, 1'b1);
    fill_lanes(4);
    wait_core(10);
    core_reset_watch = 1'b1;
    check_on = 1'b0;
    record_on = 1'b0;
    offer_all = 1'b1;
    fork
      pulse_core_reset(60);
      begin
        wait_core(8);
        expect_read(ADDR_STATUS, 32'h1, OKAY);
        expect_read(ADDR_DRAIN_MAP, swap_map, OKAY);
        expect_write(ADDR_LANE_EN, 32'h0, 4'hf, SLVERR);
        expect_write(ADDR_DRAIN_MAP, reset_map(), 4'hf, SLVERR);
        expect_write(ADDR_LANE_ERR, 32'hff, 4'hf, SLVERR);
        expect_write(ADDR_MBIST_CTRL, 32'h1, 4'hf, SLVERR);
      end
    join
    map_now = swap_map;
    wait_core(1);
    check_on = 1'b1;
    record_on = 1'b1;
    wait_core(3);
    offer_all = 1'b0;
    check_reopen();
    core_reset_watch = 1'b0;
    expect_read(ADDR_DRAIN_MAP, swap_map, OKAY);
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK), OKAY);
    expect_read(ADDR_LANE_ERR, 32'h0, OKAY);
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    expect_read(ADDR_MBIST_STATUS, 32'h0, OKAY);
    expect_read(ADDR_MBIST_CYCLES, 32'h0, OKAY);
    fill_lanes(4);
    wait_core(200);
    quiet();

    // Core reset alone at its minimum length, mid-traffic
    $display("[13] core reset alone, 4 cycles, mid-traffic");
    traffic_on = 1'b1;
    fill_lanes(4);
    core_reset_mid_traffic(4, swap_map);
    fill_lanes(4);
    wait_core(200);
    quiet();

    // A beat offered during a core reset is held off and taken once the link opens
    fork
      pulse_core_reset(4);
      begin
        wait_core(6);
        if (ing_ready[5] !== 1'b0) begin
          report_error("ing5_ready high during a core reset");
        end
        send_beat(5, 128'h06, 16, 1'b1);
      end
    join
    wait_core(40);
    check_avail();
    drain_everything();

    // Reset the control side alone, with traffic going on and reads returning the core copy
    $display("[14] control reset alone, mid-traffic");
    fill_lanes(6);
    traffic_on = 1'b1;
    wait_core(20);
    ctl_reset_watch = 1'b1;
    pulse_ctl_reset(2);
    expect_read(ADDR_DRAIN_MAP, swap_map, OKAY);
    ctl_reset_watch = 1'b0;
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK), OKAY);
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    wait_core(100);

    // A later core reset keeps the map that the host set before the control reset
    $display("[15] core reset after a control reset");
    core_reset_mid_traffic(4, swap_map);
    expect_read(ADDR_DRAIN_MAP, swap_map, OKAY);
    fill_lanes(4);
    wait_core(200);
    quiet();

    // Both resets together mid-traffic, after a remap
    $display("[16] both resets together, mid-traffic");
    write_map(swap_map, 4'hf, swap_map);
    wait_map_applied();
    fill_lanes(4);
    traffic_on = 1'b1;
    wait_core(30);
    core_reset_watch = 1'b1;
    ctl_reset_watch = 1'b1;
    check_on = 1'b0;
    record_on = 1'b0;
    fork
      pulse_core_reset(4);
      pulse_ctl_reset(2);
    join
    map_now = reset_map();
    wait_core(1);
    check_on = 1'b1;
    record_on = 1'b1;
    check_reopen();
    core_reset_watch = 1'b0;
    ctl_reset_watch = 1'b0;
    expect_read(ADDR_DRAIN_MAP, reset_map(), OKAY);
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK), OKAY);
    expect_read(ADDR_MBIST_STATUS, 32'h0, OKAY);
    expect_read(ADDR_MBIST_FAIL0, 32'h0, OKAY);
    fill_lanes(4);
    wait_core(200);
    quiet();

    // Reset the core in each cycle of a LANE_EN write, where OKAY means that the value holds after the reload
    $display("[17] core reset across a LANE_EN write event");
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [1:0]  write_resp;
      axi_read(ADDR_LANE_EN, old_value, resp);
      value = old_value ^ 32'h20;
      fork
        axi_write(ADDR_LANE_EN, value, 4'hf, write_resp);
        begin
          wait_core(offset);
          core_reset_watch = 1'b1;
          pulse_core_reset(4);
        end
      join
      wait_core(20);
      core_reset_watch = 1'b0;
      wait_config();
      axi_read(ADDR_LANE_EN, new_value, resp);
      if ((write_resp == OKAY && new_value !== (value & 32'(LANE_MASK))) || (write_resp == SLVERR && new_value !== old_value)
          || (write_resp != OKAY && write_resp != SLVERR)) begin
        report_error($sformatf("offset %0d: LANE_EN %h after a write of %h with bresp %0d (was %h)",
                               offset, new_value, value, write_resp, old_value));
      end
      $display("    offset %0d: bresp %0d, LANE_EN %h", offset, write_resp, new_value);
      lane_en_now = new_value[7:0];
    end
    expect_write(ADDR_LANE_EN, 32'hff, 4'hf, OKAY);
    lane_en_now = LANE_MASK;
    wait_config();

    // Reset the control side in each cycle of a write, which drops the transfer, and use the slave again
    $display("[18] control reset across a LANE_ERR write");
    for (int offset = 0; offset < 12; offset++) begin
      logic [1:0] write_resp;
      fork
        axi_write(ADDR_LANE_ERR, 32'h0, 4'hf, write_resp);
        begin
          wait_core(offset);
          axi_abort = 1'b1;
          pulse_ctl_reset(2);
          axi_abort = 1'b0;
        end
      join
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      expect_read(ADDR_ID, 32'h5246_0100 + LANES, OKAY);
      expect_write(ADDR_LANE_ERR, 32'h0, 4'hf, OKAY);
    end
    expect_read(ADDR_LANE_EN, 32'(LANE_MASK), OKAY);
    fill_lanes(2);
    traffic_on = 1'b1;
    wait_core(200);
    quiet();

    $display("%0d requests taken, %0d words and %0d empty responses checked", taken, responses, empty_responses);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "rfd_top unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule

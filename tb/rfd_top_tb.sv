// rfd_top testbench
`timescale 1ns/1ps

module rfd_top_tb;

  localparam int LINKS = 8;
  localparam int PORTS = 8;
  localparam int STREAMS = 8;
  localparam int LATENCY = 6;
  localparam int ING_DEPTH = 4096;
  localparam int EXP_DEPTH = 2048;
  localparam int MAX_BATCHES = 512;
  localparam int INFLIGHT_DEPTH = 16;
  localparam int NO_LANE = 15;
  localparam int OPEN_BOUND = 16;
  localparam int POS_STREAM = 1;
  localparam int SKIP_BIT = 137;
  localparam int PREFIX_BIT = 138;
  localparam int ERROR_BIT = 134;
  localparam int QUIET_LIMIT = 200;
  localparam int DRAIN_CODER = -1;
  localparam int DRAIN_IDLE = -2;
  localparam int FAULT_STOPPED = 1 << 8;
  localparam int FAULT_AVAIL = 1 << 9;
  localparam int FAULT_LANE_ERR = 1 << 10;

  // Beats beyond the next batch's own that a lane may take, with nothing drained, after the
  // last beat of a batch whose end is the fourth unread one of a stream
  localparam int FOURTH_END_BEATS = 12;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LANE_EN = 12'h008;
  localparam logic [11:0] REG_LANE_IDLE = 12'h00C;
  localparam logic [11:0] REG_LANE_ERR = 12'h010;
  localparam logic [11:0] REG_DRAIN_MAP = 12'h014;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h018;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h01C;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h020;
  localparam logic [11:0] REG_MBIST_FAIL0 = 12'h024;
  localparam logic [11:0] REG_MBIST_FAIL1 = 12'h028;
  localparam logic [11:0] REG_MBIST_FAIL2 = 12'h02C;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DROPPED = 16;

  // Clocks and resets
  real         period_ns;
  logic        core_clk;
  logic        ctl_clk;
  logic        core_rst_n;
  logic        ctl_rst_n;
  int unsigned edge_count;

  // Hold scan off
  logic        scan_en;
  logic [71:0] scan_in;
  wire  [71:0] scan_out;

  // Ingest links
  logic [LINKS-1:0] ing_valid;
  wire  [LINKS-1:0] ing_ready;
  logic [127:0]     ing_data [LINKS];
  logic [4:0]       ing_bytes [LINKS];
  logic [LINKS-1:0] ing_last;

  // Drain ports
  logic [PORTS-1:0] drn_req_valid;
  logic [2:0]       drn_req_stream [PORTS];
  wire  [PORTS-1:0] drn_req_ready;
  wire  [PORTS-1:0] drn_rsp_valid;
  wire  [127:0]     drn_rsp_data [PORTS];
  wire  [4:0]       drn_rsp_count [PORTS];
  wire  [PORTS-1:0] drn_rsp_last;
  wire  [PORTS-1:0] drn_rsp_error;
  wire  [7:0]       drn_avail [PORTS];

  // AXI4-Lite
  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  rfd_top dut (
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
    .drn0_req_valid(drn_req_valid[0]),
    .drn0_req_stream(drn_req_stream[0]),
    .drn0_req_ready(drn_req_ready[0]),
    .drn0_rsp_valid(drn_rsp_valid[0]),
    .drn0_rsp_data(drn_rsp_data[0]),
    .drn0_rsp_count(drn_rsp_count[0]),
    .drn0_rsp_last(drn_rsp_last[0]),
    .drn0_rsp_error(drn_rsp_error[0]),
    .drn0_avail(drn_avail[0]),
    .drn1_req_valid(drn_req_valid[1]),
    .drn1_req_stream(drn_req_stream[1]),
    .drn1_req_ready(drn_req_ready[1]),
    .drn1_rsp_valid(drn_rsp_valid[1]),
    .drn1_rsp_data(drn_rsp_data[1]),
    .drn1_rsp_count(drn_rsp_count[1]),
    .drn1_rsp_last(drn_rsp_last[1]),
    .drn1_rsp_error(drn_rsp_error[1]),
    .drn1_avail(drn_avail[1]),
    .drn2_req_valid(drn_req_valid[2]),
    .drn2_req_stream(drn_req_stream[2]),
    .drn2_req_ready(drn_req_ready[2]),
    .drn2_rsp_valid(drn_rsp_valid[2]),
    .drn2_rsp_data(drn_rsp_data[2]),
    .drn2_rsp_count(drn_rsp_count[2]),
    .drn2_rsp_last(drn_rsp_last[2]),
    .drn2_rsp_error(drn_rsp_error[2]),
    .drn2_avail(drn_avail[2]),
    .drn3_req_valid(drn_req_valid[3]),
    .drn3_req_stream(drn_req_stream[3]),
    .drn3_req_ready(drn_req_ready[3]),
    .drn3_rsp_valid(drn_rsp_valid[3]),
    .drn3_rsp_data(drn_rsp_data[3]),
    .drn3_rsp_count(drn_rsp_count[3]),
    .drn3_rsp_last(drn_rsp_last[3]),
    .drn3_rsp_error(drn_rsp_error[3]),
    .drn3_avail(drn_avail[3]),
    .drn4_req_valid(drn_req_valid[4]),
    .drn4_req_stream(drn_req_stream[4]),
    .drn4_req_ready(drn_req_ready[4]),
    .drn4_rsp_valid(drn_rsp_valid[4]),
    .drn4_rsp_data(drn_rsp_data[4]),
    .drn4_rsp_count(drn_rsp_count[4]),
    .drn4_rsp_last(drn_rsp_last[4]),
    .drn4_rsp_error(drn_rsp_error[4]),
    .drn4_avail(drn_avail[4]),
    .drn5_req_valid(drn_req_valid[5]),
    .drn5_req_stream(drn_req_stream[5]),
    .drn5_req_ready(drn_req_ready[5]),
    .drn5_rsp_valid(drn_rsp_valid[5]),
    .drn5_rsp_data(drn_rsp_data[5]),
    .drn5_rsp_count(drn_rsp_count[5]),
    .drn5_rsp_last(drn_rsp_last[5]),
    .drn5_rsp_error(drn_rsp_error[5]),
    .drn5_avail(drn_avail[5]),
    .drn6_req_valid(drn_req_valid[6]),
    .drn6_req_stream(drn_req_stream[6]),
    .drn6_req_ready(drn_req_ready[6]),
    .drn6_rsp_valid(drn_rsp_valid[6]),
    .drn6_rsp_data(drn_rsp_data[6]),
    .drn6_rsp_count(drn_rsp_count[6]),
    .drn6_rsp_last(drn_rsp_last[6]),
    .drn6_rsp_error(drn_rsp_error[6]),
    .drn6_avail(drn_avail[6]),
    .drn7_req_valid(drn_req_valid[7]),
    .drn7_req_stream(drn_req_stream[7]),
    .drn7_req_ready(drn_req_ready[7]),
    .drn7_rsp_valid(drn_rsp_valid[7]),
    .drn7_rsp_data(drn_rsp_data[7]),
    .drn7_rsp_count(drn_rsp_count[7]),
    .drn7_rsp_last(drn_rsp_last[7]),
    .drn7_rsp_error(drn_rsp_error[7]),
    .drn7_avail(drn_avail[7]),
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

  // Case data
  string        case_name;
  logic [143:0] load_buffer [ING_DEPTH];
  logic [143:0] ing_mem [LINKS][ING_DEPTH];
  int           ing_len [LINKS];
  int           ing_batches [LINKS];
  int           ing_batch_start [LINKS][MAX_BATCHES+1];
  logic [31:0]  info_buffer [16];
  logic [31:0]  info [LINKS][13];
  logic [143:0] exp_mem [LINKS][STREAMS][EXP_DEPTH];
  int           exp_len [LINKS][STREAMS];
  int           exp_batches [LINKS][STREAMS];
  int           exp_batch_start [LINKS][STREAMS][MAX_BATCHES+1];
  string        batch_note [LINKS][MAX_BATCHES];

  // Ingest drivers
  bit feed_on [LINKS];
  int feed_next [LINKS];
  int feed_stop [LINKS];
  int feed_offered [LINKS];
  int feed_gap [LINKS];
  bit feed_ready_seen [LINKS];
  int feed_first_edge [LINKS];
  int feed_last_edge [LINKS];
  int feed_count [LINKS];
  int feed_batch [LINKS];
  int batch_taken_edge [LINKS][MAX_BATCHES];

  // Drain coders
  int port_lane [PORTS];
  bit coder_on [PORTS];
  bit coder_shuffle;
  int blocked_stream;
  int slow_stream;
  int slow_gap;
  int slow_next [PORTS];
  int slow_left [PORTS];
  int coder_next [PORTS];
  int stream_order [LINKS][STREAMS];
  int req_hold [PORTS];
  bit req_ready_seen [PORTS];
  int inflight_edge [PORTS][INFLIGHT_DEPTH];
  int inflight_lane [PORTS][INFLIGHT_DEPTH];
  int inflight_stream [PORTS][INFLIGHT_DEPTH];
  int inflight_head [PORTS];
  int inflight_count [PORTS];
  int stream_inflight [PORTS][STREAMS];
  int hammer_stream;
  bit rsp_ignore;
  int latency_max;
  int unsigned last_request_edge;

  // Expected streams
  int exp_ptr [LINKS][STREAMS];
  int exp_stop [LINKS][STREAMS];
  bit exp_skipping [LINKS][STREAMS];
  int words_checked;
  int empty_responses;
  int skipped_words;
  int lane_faults [LINKS];

  // Lane count, read from ID
  logic [31:0] id_expected;
  logic [7:0]  lane_mask;
  logic [31:0] map_reset;

  // Register expectations
  logic [7:0]  lane_enabled;
  bit          lane_check;
  logic [31:0] map_next;
  logic [31:0] reg_map;
  logic [7:0]  reg_lane_en;
  bit          map_armed;
  bit          map_settling;

  // Reset monitors
  bit          core_in_reset;
  int unsigned core_low_edge;
  int unsigned core_high_edge;
  bit          core_opening;
  bit          open_check_ports;
  logic [7:0]  ing_opened;
  logic [7:0]  req_opened;
  bit          ctl_in_reset;
  int unsigned ctl_low_edge;
  int unsigned ctl_high_edge;
  bit          ctl_was_reset;

  // AXI master
  bit          write_start;
  bit          write_busy;
  bit          write_aw_done;
  bit          write_w_done;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_result;
  int unsigned write_aw_edge;
  int unsigned write_b_edge;
  bit          read_start;
  bit          read_busy;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int          read_result;
  int unsigned read_ar_edge;
  int unsigned read_r_edge;
  bit          awready_seen;
  bit          wready_seen;
  bit          arready_seen;
  bit          bvalid_seen;
  bit          rvalid_seen;
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;

  // MBIST port watch
  bit          mbist_watch;
  bit          mbist_closed_seen;
  bit          mbist_open_seen;
  int unsigned mbist_close_edge;
  int unsigned mbist_open_edge;

  // Keep loop bounds in variables. Verilator unrolls loops with constant bounds and
  // inlines every task, which made the bench too large to compile.
  int          lane_total;
  int          link_total;
  int          port_total;
  int          stream_total;
  int          stream_inflight_limit;

  // Run control
  string       test_name;
  int unsigned watchdog_edges;
  int          error_count;
  string       first_error;
  bit [31:0]   random_state;

  // Report errors
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 40) $display("[%0d] ERROR %s", edge_count, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d errors in run %s", edge_count, error_count, test_name);
      $display("BENCH FAIL %s", first_error);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void abort(string message);
    fail(message);
    finish_run();
  endfunction

  // Draw pseudo-random numbers
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_next() % limit);
  endfunction

  // Load one case
  task automatic load_hex(string path, int depth);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) abort($sformatf("cannot open %s", path));
    $fclose(handle);
    for (int i = 0; i < depth; i++) load_buffer[i] = '1;
    $readmemh(path, load_buffer);
  endtask

  task automatic load_case(string name);
    string path;
    string counts;
    int lines;
    int batch;
    $display("[%0d] loading case %s", edge_count, name);
    case_name = name;
    for (int l = 0; l < lane_total; l++) begin

      // Read ingest beats
      path = $sformatf("tests/cases/%s.lane%0d.ing.hex", name, l);
      load_hex(path, ING_DEPTH);
      lines = -1;
      batch = 0;
      ing_batch_start[l][0] = 0;
      for (int i = 0; i < ING_DEPTH; i++) begin
        if (load_buffer[i][143]) abort($sformatf("%s ends without its end line", path));
        if (load_buffer[i][136]) begin
          lines = i;
          break;
        end
        ing_mem[l][i] = load_buffer[i];
        if (load_buffer[i][133]) begin
          if (batch >= MAX_BATCHES) abort($sformatf("%s has over %0d batches", path, MAX_BATCHES));
          batch++;
          ing_batch_start[l][batch] = i + 1;
        end
      end
      if (lines < 0) abort($sformatf("%s is longer than %0d lines", path, ING_DEPTH));
      ing_len[l] = lines;
      ing_batches[l] = batch;

      // Read counts
      path = $sformatf("tests/cases/%s.lane%0d.info.hex", name, l);
      for (int i = 0; i < 16; i++) info_buffer[i] = '1;
      begin
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) abort($sformatf("cannot open %s", path));
        $fclose(handle);
      end
      $readmemh(path, info_buffer);
      for (int i = 0; i < 13; i++) info[l][i] = info_buffer[i];
      if (info[l][0] != ing_len[l]) begin
        abort($sformatf("%s gives %0d beats, the ingest file holds %0d", path, info[l][0], ing_len[l]));
      end
      if (info[l][2] != ing_batches[l]) begin
        abort($sformatf("%s gives %0d batches, the ingest file holds %0d", path, info[l][2], ing_batches[l]));
      end

      // Read the batch notes, where the case has them
      path = $sformatf("tests/cases/%s.lane%0d.txt", name, l);
      for (int b = 0; b < ing_batches[l]; b++) batch_note[l][b] = "";
      begin
        int handle;
        int b;
        string text;
        handle = $fopen(path, "r");
        b = 0;
        if (handle != 0) begin
          while (b < ing_batches[l] && $fgets(text, handle) > 0) begin
            if (text.len() > 0 && text.getc(text.len() - 1) == "\n") text = text.substr(0, text.len() - 2);
            batch_note[l][b] = text;
            b++;
          end
          $fclose(handle);
        end
      end

      // Read expected streams
      for (int s = 0; s < stream_total; s++) begin
        path = $sformatf("tests/cases/%s.lane%0d.s%0d.hex", name, l, s);
        load_hex(path, EXP_DEPTH);
        lines = -1;
        batch = 0;
        exp_batch_start[l][s][0] = 0;
        for (int i = 0; i < EXP_DEPTH; i++) begin
          if (load_buffer[i][143]) abort($sformatf("%s ends without its end line", path));
          if (load_buffer[i][136]) begin
            lines = i;
            break;
          end
          exp_mem[l][s][i] = load_buffer[i];

          // Expect the error flag at the end of a skipped batch
          if (load_buffer[i][SKIP_BIT]) exp_mem[l][s][i][ERROR_BIT] = 1'b1;
          if (load_buffer[i][133] || load_buffer[i][137]) begin
            if (batch >= MAX_BATCHES) abort($sformatf("%s has over %0d batches", path, MAX_BATCHES));
            batch++;
            exp_batch_start[l][s][batch] = i + 1;
          end
        end
        if (lines < 0) abort($sformatf("%s is longer than %0d lines", path, EXP_DEPTH));
        if (lines != int'(info[l][5+s])) begin
          abort($sformatf("%s holds %0d lines, the info file gives %0d", path, lines, info[l][5+s]));
        end
        if (batch != ing_batches[l]) begin
          abort($sformatf("%s ends %0d batches, the ingest file %0d", path, batch, ing_batches[l]));
        end
        exp_len[l][s] = lines;
        exp_batches[l][s] = batch;
      end
    end
    counts = "";
    for (int l = 0; l < lane_total; l++) counts = {counts, $sformatf(" %0d", ing_len[l])};
    $display("[%0d] case %s: beats per lane%s", edge_count, name, counts);
  endtask

  // Repeat the loaded batches. POS is skipped in every repeat, because the history
  // then holds the positions of the pass before.
  function automatic void repeat_case(int copies);
    int length;
    int batches;
    int line;
    for (int l = 0; l < lane_total; l++) begin
      length = ing_len[l];
      batches = ing_batches[l];
      if (copies * length > ING_DEPTH || copies * batches > MAX_BATCHES) abort($sformatf("lane %0d: %0d copies do not fit", l, copies));
      for (int c = 1; c < copies; c++) begin
        for (int i = 0; i < length; i++) ing_mem[l][c * length + i] = ing_mem[l][i];
        for (int b = 1; b <= batches; b++) ing_batch_start[l][c * batches + b] = c * length + ing_batch_start[l][b];
      end
      ing_len[l] = copies * length;
      ing_batches[l] = copies * batches;

      // Copy the expected lines
      for (int s = 0; s < stream_total; s++) begin
        if (copies * exp_len[l][s] > EXP_DEPTH) abort($sformatf("lane %0d stream %0d: %0d copies do not fit", l, s, copies));
        line = exp_len[l][s];
        for (int c = 1; c < copies; c++) begin
          for (int b = 0; b < batches; b++) begin
            if (s == POS_STREAM) begin
              exp_mem[l][s][line] = 144'd1 << SKIP_BIT;
              exp_mem[l][s][line][ERROR_BIT] = exp_mem[l][s][exp_batch_start[l][s][b+1] - 1][ERROR_BIT];
              line++;
            end else begin
              for (int i = exp_batch_start[l][s][b]; i < exp_batch_start[l][s][b+1]; i++) begin
                exp_mem[l][s][line] = exp_mem[l][s][i];
                line++;
              end
            end
            exp_batch_start[l][s][c * batches + b + 1] = line;
          end
        end
        exp_len[l][s] = line;
        exp_batches[l][s] = copies * batches;
      end
    end
    $display("[%0d] case %s repeated %0d times", edge_count, case_name, copies);
  endfunction

  // Plan traffic of a range of batches
  function automatic void plan_lane(int l, int first, int last);
    if (last >= ing_batches[l]) last = ing_batches[l] - 1;
    if (first > last) begin
      feed_next[l] = ing_len[l];
      feed_stop[l] = ing_len[l];
      for (int s = 0; s < stream_total; s++) begin
        exp_ptr[l][s] = exp_len[l][s];
        exp_stop[l][s] = exp_len[l][s];
        exp_skipping[l][s] = 1'b0;
      end
      return;
    end
    feed_next[l] = ing_batch_start[l][first];
    feed_stop[l] = ing_batch_start[l][last+1];
    feed_batch[l] = first;
    feed_on[l] = 1'b1;
    for (int s = 0; s < stream_total; s++) begin
      exp_ptr[l][s] = exp_batch_start[l][s][first];
      exp_stop[l][s] = exp_batch_start[l][s][last+1];
      exp_skipping[l][s] = 1'b0;
    end
  endfunction

  // Extend the planned traffic by further batches
  function automatic void extend_lane(int l, int last);
    if (last >= ing_batches[l]) last = ing_batches[l] - 1;
    feed_stop[l] = ing_batch_start[l][last+1];
    for (int s = 0; s < stream_total; s++) exp_stop[l][s] = exp_batch_start[l][s][last+1];
  endfunction

  function automatic void plan_all(int first, int last);
    for (int l = 0; l < lane_total; l++) plan_lane(l, first, last);
  endfunction

  function automatic bit feeds_done();
    for (int l = 0; l < lane_total; l++) begin
      if (feed_next[l] < feed_stop[l] || ing_valid[l]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit lane_drained(int l);
    for (int s = 0; s < stream_total; s++) begin
      if (exp_ptr[l][s] < exp_stop[l][s] || exp_skipping[l][s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit streams_done();
    for (int l = 0; l < lane_total; l++) begin
      if (!lane_drained(l)) return 1'b0;
    end
    for (int p = 0; p < port_total; p++) begin
      if (inflight_count[p] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string progress_text();
    string text;
    int beats;
    beats = 0;
    for (int l = 0; l < lane_total; l++) beats += feed_count[l];
    text = $sformatf("%0d beats in, %0d words checked, %0d empty responses", beats, words_checked, empty_responses);
    for (int l = 0; l < lane_total; l++) begin
      if (!lane_drained(l)) text = {text, $sformatf(", lane %0d waits", l)};
    end
    return text;
  endfunction

  // Drive one ingest beat
  function automatic void offer_beat(int l);
    logic [143:0] line;
    line = ing_mem[l][feed_next[l]];
    ing_valid[l] = 1'b1;
    ing_data[l] = line[127:0];
    ing_bytes[l] = line[132:128];
    ing_last[l] = line[133];
    feed_offered[l] = feed_next[l];
  endfunction

  function automatic void feed_cycle(int l, int unsigned now);
    bit moved;
    moved = ing_valid[l] && feed_ready_seen[l];
    if (moved) begin
      if (feed_first_edge[l] < 0) feed_first_edge[l] = now;
      feed_last_edge[l] = now;
      feed_count[l]++;
      feed_next[l] = feed_offered[l] + 1;
      if (ing_mem[l][feed_offered[l]][133] && feed_batch[l] < MAX_BATCHES) begin
        batch_taken_edge[l][feed_batch[l]] = now;
        feed_batch[l]++;
      end
      if (lane_check && !lane_enabled[l]) fail($sformatf("lane %0d took a beat while disabled", l));
    end
    feed_ready_seen[l] = ing_ready[l];
    if (ing_valid[l] && !moved) return;
    if (feed_on[l] && feed_next[l] < feed_stop[l] && !(feed_gap[l] > 0 && random_below(100) < feed_gap[l])) begin
      offer_beat(l);
    end else begin
      ing_valid[l] = 1'b0;
    end
  endfunction

  // Check one drain response
  function automatic void check_skipped_error(int p, int l, int s, logic last, logic error);
    logic expected;
    expected = last & exp_mem[l][s][exp_ptr[l][s]][ERROR_BIT];
    if (error !== expected) begin
      lane_faults[l] |= 1 << s;
      fail($sformatf("port %0d lane %0d stream %0d line %0d: error flag %0d in a skipped batch (last %0d), expected %0d",
                     p, l, s, exp_ptr[l][s], error, last, expected));
    end
  endfunction

  // Check a word of a flagged batch against the bytes of the records before the fault. The
  // word may hold more bytes than the line, and the batch goes on as a skipped one.
  function automatic void check_prefix(int p, int l, int s, logic [127:0] data, logic [4:0] count, logic last, logic error);
    logic [143:0] line;
    logic [127:0] mask;
    int needed;
    bit cut_short;
    line = exp_mem[l][s][exp_ptr[l][s]];
    needed = int'(line[132:128]);
    mask = (needed >= 16) ? '1 : (128'd1 << (8 * needed)) - 128'd1;
    if (int'(count) < needed || (data & mask) !== line[127:0] || error !== last || (last !== 1'b1 && count != 5'd16)) begin
      lane_faults[l] |= 1 << s;
      fail($sformatf("port %0d lane %0d stream %0d line %0d: got count %0d last %0d error %0d data %h, expected the intact bytes %h (count %0d) of a flagged batch",
                     p, l, s, exp_ptr[l][s], count, last, error, data, line[127:0], needed));
    end
    exp_ptr[l][s]++;
    words_checked++;
    if (last !== 1'b1) return;

    // Step over the rest of the flagged batch
    cut_short = 1'b0;
    while (exp_ptr[l][s] < exp_stop[l][s] && exp_mem[l][s][exp_ptr[l][s]][PREFIX_BIT]) begin
      cut_short = 1'b1;
      exp_ptr[l][s]++;
    end
    if (cut_short) begin
      lane_faults[l] |= 1 << s;
      fail($sformatf("port %0d lane %0d stream %0d: the flagged batch ends before the bytes of the records ahead of its fault", p, l, s));
    end
    exp_ptr[l][s]++;
  endfunction

  function automatic void check_word(int p, int l, int s, logic [127:0] data, logic [4:0] count, logic last, logic error);
    logic [143:0] line;
    if (exp_skipping[l][s]) begin
      skipped_words++;
      check_skipped_error(p, l, s, last, error);
      if (last === 1'b1) begin
        exp_skipping[l][s] = 1'b0;
        exp_ptr[l][s]++;
      end
      return;
    end
    if (exp_ptr[l][s] >= exp_stop[l][s]) begin
      lane_faults[l] |= 1 << s;
      fail($sformatf("port %0d lane %0d stream %0d: word beyond the expected end (count %0d last %0d data %h)",
                     p, l, s, count, last, data));
      return;
    end
    line = exp_mem[l][s][exp_ptr[l][s]];
    if (line[PREFIX_BIT]) begin
      check_prefix(p, l, s, data, count, last, error);
      return;
    end
    if (line[137]) begin
      skipped_words++;
      check_skipped_error(p, l, s, last, error);
      if (last === 1'b1) exp_ptr[l][s]++;
      else exp_skipping[l][s] = 1'b1;
      return;
    end
    if (data !== line[127:0] || count !== line[132:128] || last !== line[133] || error !== line[ERROR_BIT]) begin
      lane_faults[l] |= 1 << s;
      fail($sformatf("port %0d lane %0d stream %0d line %0d: got count %0d last %0d error %0d data %h, expected count %0d last %0d error %0d data %h",
                     p, l, s, exp_ptr[l][s], count, last, error, data, line[132:128], line[133], line[ERROR_BIT], line[127:0]));
    end
    exp_ptr[l][s]++;
    words_checked++;
  endfunction

  // Space the requests of the slow stream
  function automatic bit stream_open(int p, int s);
    if (s == blocked_stream) return 1'b0;
    return s != slow_stream || int'(edge_count) >= slow_next[p];
  endfunction

  // Pick the next stream to request
  function automatic int choose_stream(int p);
    int l;
    int s;
    l = port_lane[p];
    if (l >= lane_total) return -1;
    for (int k = 0; k < stream_total; k++) begin
      if (coder_shuffle) begin
        s = stream_order[l][k];
        if (drn_avail[p][s] && stream_open(p, s)) begin
          if (stream_inflight[p][s] < stream_inflight_limit) return s;
          return -1;
        end
      end else begin
        s = (coder_next[p] + k) % STREAMS;
        if (drn_avail[p][s] && stream_inflight[p][s] < stream_inflight_limit && stream_open(p, s)) begin
          coder_next[p] = (s + 1) % STREAMS;
          return s;
        end
      end
    end
    return -1;
  endfunction

  function automatic void clear_inflight(int p);
    inflight_head[p] = 0;
    inflight_count[p] = 0;
    for (int s = 0; s < stream_total; s++) stream_inflight[p][s] = 0;
  endfunction

  function automatic void drain_cycle(int p, int unsigned now);
    bit taken;
    int slot;
    int l;
    int s;

    // Expect the error flag only with a batch end, once the ports are out of reset
    if (!rsp_ignore && drn_rsp_error[p] === 1'b1 && !(drn_rsp_valid[p] === 1'b1 && drn_rsp_last[p] === 1'b1)) begin
      fail($sformatf("port %0d: error flag without a batch end (valid %0d last %0d)", p, drn_rsp_valid[p], drn_rsp_last[p]));
    end

    // Match the response to the request six edges back
    if (inflight_count[p] > 0 && inflight_edge[p][inflight_head[p]] + LATENCY == int'(now)) begin
      l = inflight_lane[p][inflight_head[p]];
      s = inflight_stream[p][inflight_head[p]];
      inflight_head[p] = (inflight_head[p] + 1) % INFLIGHT_DEPTH;
      inflight_count[p]--;
      stream_inflight[p][s]--;
      if (drn_rsp_valid[p]) begin
        if (latency_max < LATENCY) latency_max = LATENCY;
        check_word(p, l, s, drn_rsp_data[p], drn_rsp_count[p], drn_rsp_last[p], drn_rsp_error[p]);
      end else begin
        empty_responses++;
      end
    end else if (drn_rsp_valid[p] && !rsp_ignore) begin
      if (inflight_count[p] > 0) begin
        fail($sformatf("port %0d: response %0d edges after the oldest open request, expected %0d",
                       p, int'(now) - inflight_edge[p][inflight_head[p]], LATENCY));
        if (latency_max < int'(now) - inflight_edge[p][inflight_head[p]]) begin
          latency_max = int'(now) - inflight_edge[p][inflight_head[p]];
        end
      end else begin
        fail($sformatf("port %0d: response with no open request", p));
      end
    end

    // Record a request taken at this edge
    taken = drn_req_valid[p] && req_ready_seen[p];
    if (taken) begin
      l = port_lane[p];
      s = int'(drn_req_stream[p]);
      if (l >= lane_total) fail($sformatf("port %0d took a request while it serves no lane", p));
      if (inflight_count[p] >= INFLIGHT_DEPTH) abort($sformatf("port %0d: request queue overflow", p));
      slot = (inflight_head[p] + inflight_count[p]) % INFLIGHT_DEPTH;
      inflight_edge[p][slot] = int'(now);
      inflight_lane[p][slot] = l;
      inflight_stream[p][slot] = s;
      inflight_count[p]++;
      stream_inflight[p][s]++;
      if (req_hold[p] == s) req_hold[p] = -1;
      last_request_edge = now;
    end
    req_ready_seen[p] = drn_req_ready[p];
    if (drn_req_valid[p] && !taken) return;

    // Raise the next request
    s = -1;
    if (req_hold[p] >= 0) begin
      s = req_hold[p];
    end else if (hammer_stream >= 0 && drn_req_ready[p] && port_lane[p] < lane_total && inflight_count[p] < INFLIGHT_DEPTH - 2) begin
      s = hammer_stream;
    end else if (coder_on[p] && drn_req_ready[p] && port_lane[p] < lane_total && inflight_count[p] < INFLIGHT_DEPTH - 2) begin
      s = choose_stream(p);
    end
    if (s >= 0) begin
      drn_req_valid[p] = 1'b1;
      drn_req_stream[p] = 3'(s);
      if (s == slow_stream) begin
        slow_left[p]--;
        if (slow_left[p] <= 0) begin
          slow_next[p] = int'(now) + slow_gap / 2 + random_below(slow_gap);
          slow_left[p] = 1 + random_below(4);
        end
      end
    end else begin
      drn_req_valid[p] = 1'b0;
    end
  endfunction

  // Start AXI4-Lite transfers
  function automatic void raise_write();
    write_start = 1'b0;
    write_busy = 1'b1;
    write_aw_done = 1'b0;
    write_w_done = 1'b0;
    write_result = -1;
    axi_awvalid = 1'b1;
    axi_awaddr = write_addr;
    axi_wvalid = 1'b1;
    axi_wdata = write_data;
    axi_wstrb = write_strobe;
  endfunction

  function automatic void raise_read();
    read_start = 1'b0;
    read_busy = 1'b1;
    read_result = -1;
    axi_arvalid = 1'b1;
    axi_araddr = read_addr;
  endfunction

  function automatic void write_begin(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (write_start || write_busy) abort("AXI write started while one is open");
    write_addr = address;
    write_data = data;
    write_strobe = strobe;
    write_result = -1;
    if (ctl_clk && ctl_rst_n) raise_write();
    else write_start = 1'b1;
  endfunction

  function automatic void read_begin(logic [11:0] address);
    if (read_start || read_busy) abort("AXI read started while one is open");
    read_addr = address;
    read_result = -1;
    if (ctl_clk && ctl_rst_n) raise_read();
    else read_start = 1'b1;
  endfunction

  // Drop AXI4-Lite transfers for a control reset
  function automatic void axi_drop();
    if (write_busy || write_start) write_result = RESP_DROPPED;
    if (read_busy || read_start) read_result = RESP_DROPPED;
    write_busy = 1'b0;
    write_start = 1'b0;
    read_busy = 1'b0;
    read_start = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endfunction

  function automatic void axi_cycle(int unsigned now);
    bit aw_moved;
    bit w_moved;
    bit b_moved;
    bit ar_moved;
    bit r_moved;
    aw_moved = axi_awvalid && awready_seen;
    w_moved = axi_wvalid && wready_seen;
    b_moved = bvalid_seen && axi_bready;
    ar_moved = axi_arvalid && arready_seen;
    r_moved = rvalid_seen && axi_rready;
    if (!ctl_rst_n) begin
      axi_drop();
    end else begin

      // Close write phases
      if (b_moved) begin
        if (!write_busy || !write_aw_done || !write_w_done) begin
          fail("AXI write response without an open write");
        end else begin
          write_result = int'(bresp_seen);
          write_b_edge = now;
          write_busy = 1'b0;
        end
      end
      if (aw_moved) begin
        axi_awvalid = 1'b0;
        write_aw_done = 1'b1;
        write_aw_edge = now;
      end
      if (w_moved) begin
        axi_wvalid = 1'b0;
        write_w_done = 1'b1;
      end

      // Close read phases
      if (r_moved) begin
        if (!read_busy || axi_arvalid) begin
          fail("AXI read data without an open read");
        end else begin
          read_result = int'(rresp_seen);
          read_data = rdata_seen;
          read_r_edge = now;
          read_busy = 1'b0;
        end
      end
      if (ar_moved) begin
        axi_arvalid = 1'b0;
        read_ar_edge = now;
      end

      axi_bready = 1'b1;
      axi_rready = 1'b1;
      if (write_start) raise_write();
      if (read_start) raise_read();
    end
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    arready_seen = axi_arready;
    bvalid_seen = axi_bvalid;
    bresp_seen = axi_bresp;
    rvalid_seen = axi_rvalid;
    rresp_seen = axi_rresp;
    rdata_seen = axi_rdata;
  endfunction

  // Watch the resets
  function automatic void core_reset_monitor(int unsigned now);
    bit closed;
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_low_edge = now;
        core_opening = 1'b0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_high_edge = now;
      core_opening = (now >= core_low_edge + 4);
      ing_opened = '0;
      req_opened = '0;
    end
    closed = (core_in_reset && now >= core_low_edge + 3) || (!core_in_reset && core_opening && now == core_high_edge);
    if (closed) begin
      if (ing_ready != '0) fail($sformatf("ingest ready %b in core reset", ing_ready));
      if (drn_req_ready != '0) fail($sformatf("drain request ready %b in core reset", drn_req_ready));
    end
    if (core_opening && !core_in_reset && now > core_high_edge) begin
      ing_opened = ing_opened | ing_ready;
      req_opened = req_opened | drn_req_ready;
      if (now == core_high_edge + OPEN_BOUND) begin
        core_opening = 1'b0;
        for (int l = 0; l < lane_total; l++) begin
          if (lane_enabled[l] && !ing_opened[l]) fail($sformatf("ing%0d_ready not up %0d cycles after core reset", l, OPEN_BOUND));
        end
        if (open_check_ports) begin
          for (int p = 0; p < port_total; p++) begin
            if (port_lane[p] < lane_total && !req_opened[p]) begin
              fail($sformatf("drn%0d_req_ready not up %0d cycles after core reset", p, OPEN_BOUND));
            end
          end
        end
      end
    end
  endfunction

  function automatic void ctl_reset_monitor(int unsigned now);
    bit closed;
    if (!ctl_rst_n) begin
      if (!ctl_in_reset) begin
        ctl_in_reset = 1'b1;
        ctl_low_edge = now;
      end
    end else if (ctl_in_reset) begin
      ctl_in_reset = 1'b0;
      ctl_high_edge = now;
      ctl_was_reset = 1'b1;
    end
    closed = (ctl_in_reset && now >= ctl_low_edge + 4) || (!ctl_in_reset && ctl_was_reset && now <= ctl_high_edge + 2);
    if (closed && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail($sformatf("AXI ready or valid output high in control reset (aw %b w %b ar %b b %b r %b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  endfunction

  // Watch ports
  function automatic void port_monitor(int unsigned now);
    bit closed;
    if (map_armed && write_aw_done) begin
      if (drn_req_ready == '0) begin
        for (int p = 0; p < port_total; p++) port_lane[p] = int'(map_next[4*p +: 4]);
        map_armed = 1'b0;
        $display("[%0d] drain ports closed, bench map now %h", now, map_next);
      end
    end
    if (!map_armed && !map_settling && !core_in_reset) begin
      for (int p = 0; p < port_total; p++) begin
        if (port_lane[p] >= lane_total && (drn_req_ready[p] || drn_avail[p] != 0)) begin
          fail($sformatf("port %0d serves no lane but shows req_ready %b avail %b", p, drn_req_ready[p], drn_avail[p]));
        end
      end
    end
    if (lane_check) begin
      for (int l = 0; l < lane_total; l++) begin
        if (!lane_enabled[l] && ing_ready[l]) fail($sformatf("ing%0d_ready high while the lane is disabled", l));
      end
    end
    for (int l = lane_total; l < link_total; l++) begin
      if (ing_ready[l]) fail($sformatf("ing%0d_ready high on a link without a lane", l));
    end
    if (mbist_watch) begin
      closed = (ing_ready == '0) && (drn_req_ready == '0);
      if (!mbist_closed_seen && closed) begin
        mbist_closed_seen = 1'b1;
        mbist_close_edge = now;
      end else if (mbist_closed_seen && !mbist_open_seen && !closed) begin
        mbist_open_seen = 1'b1;
        mbist_open_edge = now;
      end
    end
  endfunction

  // Advance one core cycle
  function automatic void bench_cycle();
    int unsigned now;
    now = edge_count;
    if (now >= watchdog_edges) abort($sformatf("watchdog at %0d cycles: %s", now, progress_text()));
    if (now % 10000 == 0) $display("[%0d] %s", now, progress_text());
    core_reset_monitor(now);
    if (ctl_clk) ctl_reset_monitor(now);
    for (int l = 0; l < lane_total; l++) feed_cycle(l, now);
    for (int p = 0; p < port_total; p++) drain_cycle(p, now);
    if (ctl_clk) axi_cycle(now);
    port_monitor(now);
  endfunction

  // Run the models once a cycle. The sequence waits on the event, so it always acts
  // after the models within the same falling edge.
  event cycle_done;

  always @(negedge core_clk) begin
    bench_cycle();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic sync_ctl();
    tick();
    while (!ctl_clk) tick();
  endtask

  // Wait for AXI4-Lite transfers
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output int result);
    int waited;
    write_begin(address, data, strobe);
    waited = 0;
    while ((write_start || write_busy) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000) abort($sformatf("AXI write to %h got no response", address));
    result = write_result;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output int result);
    int waited;
    read_begin(address);
    waited = 0;
    while ((read_start || read_busy) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000) abort($sformatf("AXI read of %h got no response", address));
    data = read_data;
    result = read_result;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, int expected, string what);
    int result;
    axi_write(address, data, 4'hF, result);
    if (result != expected) fail($sformatf("%s: write of %h to %h got response %0d, expected %0d", what, data, address, result, expected));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    int result;
    axi_read(address, data, result);
    if (result != RESP_OKAY) fail($sformatf("%s: read of %h got response %0d", what, address, result));
    else if ((data & mask) != (expected & mask)) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected & mask));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    int result;
    axi_read(address, data, result);
    if (result != RESP_OKAY) fail($sformatf("read of %h got response %0d", address, result));
  endtask

  // Stop every source for a core reset
  function automatic void stop_sources();
    for (int l = 0; l < lane_total; l++) begin
      ing_valid[l] = 1'b0;
      feed_on[l] = 1'b0;
    end
    for (int p = 0; p < port_total; p++) begin
      drn_req_valid[p] = 1'b0;
      req_hold[p] = -1;
      clear_inflight(p);
    end
  endfunction

  function automatic void set_map(logic [31:0] value);
    for (int p = 0; p < port_total; p++) port_lane[p] = int'(value[4*p +: 4]);
  endfunction

  function automatic logic [31:0] map_value();
    logic [31:0] value;
    for (int p = 0; p < port_total; p++) value[4*p +: 4] = 4'(port_lane[p]);
    return value;
  endfunction

  function automatic void coders(bit on);
    for (int p = 0; p < port_total; p++) coder_on[p] = on;
  endfunction

  // Draw a one-to-one map that serves every lane
  function automatic logic [31:0] random_map();
    int order [PORTS];
    int j;
    int swap;
    logic [31:0] value;
    for (int p = 0; p < port_total; p++) order[p] = p < lane_total ? p : NO_LANE;
    for (int p = port_total - 1; p > 0; p--) begin
      j = random_below(p + 1);
      swap = order[p];
      order[p] = order[j];
      order[j] = swap;
    end
    for (int p = 0; p < port_total; p++) value[4*p +: 4] = 4'(order[p]);
    return value;
  endfunction

  // Serve lane 7 - p on port p
  function automatic logic [31:0] reversed_map();
    logic [31:0] value;
    for (int p = 0; p < port_total; p++) value[4*p +: 4] = (PORTS - 1 - p < lane_total) ? 4'(PORTS - 1 - p) : 4'(NO_LANE);
    return value;
  endfunction

  // Drop the lanes that do not exist from a map
  function automatic logic [31:0] existing_map(logic [31:0] value);
    for (int p = 0; p < port_total; p++) if (int'(value[4*p +: 4]) >= lane_total) value[4*p +: 4] = 4'(NO_LANE);
    return value;
  endfunction

  // Wait for the ports after a reset
  task automatic wait_open();
    int waited;
    waited = 0;
    while (waited < 64) begin
      bit open;
      open = 1'b1;
      for (int l = 0; l < lane_total; l++) if (lane_enabled[l] && !ing_ready[l]) open = 1'b0;
      for (int p = 0; p < port_total; p++) if (port_lane[p] < lane_total && !drn_req_ready[p]) open = 1'b0;
      if (open) break;
      tick();
      waited++;
    end
    if (waited >= 64) abort("ports did not open after reset");
  endtask

  task automatic reset_both();
    sync_ctl();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    axi_drop();
    stop_sources();
    rsp_ignore = 1'b1;
    ticks(8);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    rsp_ignore = 1'b0;
    reg_map = map_reset;
    reg_lane_en = lane_mask;
    set_map(map_reset);
    lane_enabled = lane_mask;
    $display("[%0d] both resets released", edge_count);
    wait_open();
  endtask

  // Pulse the core reset and restart all lanes from their first batch
  task automatic core_reset_restart(int length, int last_batch);
    core_rst_n = 1'b0;
    stop_sources();
    rsp_ignore = 1'b1;
    ticks(length);
    core_rst_n = 1'b1;
    rsp_ignore = 1'b0;
    set_map(reg_map);
    lane_enabled = reg_lane_en;
    restart_lanes(last_batch, 1'b0);
  endtask

  function automatic void restart_lanes(int last_batch, bit probe);
    for (int l = 0; l < lane_total; l++) begin
      if (lane_enabled[l]) plan_lane(l, 0, last_batch);
      else plan_lane(l, 1, 0);
      if (feed_on[l] && feed_next[l] < feed_stop[l]) offer_beat(l);
    end
    if (probe) begin
      for (int p = 0; p < port_total; p++) begin
        if (port_lane[p] < lane_total) begin
          req_hold[p] = 0;
          drn_req_valid[p] = 1'b1;
          drn_req_stream[p] = 3'd0;
        end
      end
    end
  endfunction

  task automatic run_until_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!(feeds_done() && streams_done()) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) abort($sformatf("%s not done after %0d cycles: %s", what, limit, progress_text()));
    $display("[%0d] %s done: %s", edge_count, what, progress_text());
  endtask

  // Check an idle design
  task automatic check_quiet(logic [7:0] errors, string what);
    ticks(12);
    for (int p = 0; p < port_total; p++) begin
      if (drn_avail[p] != 0) fail($sformatf("%s: port %0d avail %b with every stream read out", what, p, drn_avail[p]));
    end
    read_expect(REG_LANE_IDLE, {24'd0, lane_mask}, '1, {what, ", LANE_IDLE"});
    read_expect(REG_LANE_ERR, {24'd0, errors}, '1, {what, ", LANE_ERR"});
  endtask

  // Change the map with the coders paused
  task automatic map_quiet(logic [31:0] value);
    int waited;
    logic [31:0] status;
    coders(1'b0);
    waited = 0;
    while (waited < 64) begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < port_total; p++) if (inflight_count[p] != 0 || drn_req_valid[p]) busy = 1'b1;
      if (!busy) break;
      tick();
      waited++;
    end
    map_settling = 1'b1;
    write_expect(REG_DRAIN_MAP, value, RESP_OKAY, "map change");
    reg_map = value;
    waited = 0;
    do begin
      read_value(REG_STATUS, status);
      waited++;
    end while (status[1] && waited < 32);
    if (status[1]) fail("STATUS bit 1 stays set after a map change");
    set_map(value);
    map_settling = 1'b0;
    read_expect(REG_DRAIN_MAP, value, '1, "map read back");
    coders(1'b1);
  endtask

  // Run MBIST and collect its result
  task automatic mbist_start_and_wait(output logic [31:0] status, output int own_cycles, input bit offer);
    logic [31:0] value;
    int waited;
    int unsigned start;
    bit running_seen;
    bit second_start;
    int polls;
    mbist_watch = 1'b1;
    mbist_closed_seen = 1'b0;
    mbist_open_seen = 1'b0;
    running_seen = 1'b0;
    own_cycles = -1;
    write_expect(REG_MBIST_CTRL, 32'h1, RESP_OKAY, "MBIST start");
    start = edge_count;
    $display("[%0d] MBIST started", start);

    // Offer traffic once the ports are closed
    waited = 0;
    while (!mbist_closed_seen && waited < 200) begin
      tick();
      waited++;
    end
    if (!mbist_closed_seen) abort("ports did not close after the MBIST start");
    if (offer) begin
      plan_all(0, 1);
      req_hold[0] = 0;
    end

    // Poll the status
    polls = 0;
    second_start = 1'b0;
    do begin
      read_value(REG_MBIST_STATUS, status);
      polls++;
      if (status[0]) running_seen = 1'b1;
      if (offer && running_seen && !second_start && edge_count > start + 1000) begin
        second_start = 1'b1;
        $display("[%0d] MBIST start written again while running", edge_count);
        write_expect(REG_MBIST_CTRL, 32'h1, RESP_OKAY, "MBIST start while running");
      end
      if (polls % 256 == 8 && !status[1] && !status[3]) begin
        read_expect(REG_STATUS, 32'h4, 32'h5, "STATUS while MBIST runs");
      end
    end while (!status[1] && !status[3] && edge_count < start + 40000);
    if (!status[1] && !status[3]) abort("MBIST did not finish within 40000 cycles");
    waited = 0;
    while (!mbist_open_seen && waited < 200) begin
      tick();
      waited++;
    end
    mbist_watch = 1'b0;
    if (!mbist_open_seen) abort("ports did not open after MBIST");
    if (!status[3] && !running_seen) fail("MBIST_STATUS bit 0 never seen during the run");
    own_cycles = int'(mbist_open_edge - mbist_close_edge);
    $display("[%0d] MBIST status %h, ports closed for %0d cycles", edge_count, status, own_cycles);
  endtask

  // Print the BIST map result
  task automatic mbist_report(logic [71:0] fails);
    string line;
    $display("lane  m0 m1 m2 m3 m4 m5 m6 m7 m8");
    for (int l = 0; l < lane_total; l++) begin
      line = $sformatf("%4d ", l);
      for (int m = 0; m < 9; m++) line = {line, fails[9*l + m] ? "  F" : "  P"};
      $display("%s", line);
    end
  endtask

  task automatic mbist_check(logic [71:0] expected, bit traffic_after);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] fail2;
    logic [71:0] fails;
    int own_cycles;

    read_expect(REG_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS before a run");
    read_expect(REG_MBIST_CYCLES, 32'h0, '1, "MBIST_CYCLES before a run");
    mbist_start_and_wait(status, own_cycles, traffic_after);
    if (status[3]) fail("MBIST start refused on an idle design");
    if (status[0] || !status[1]) fail($sformatf("MBIST_STATUS %h after the run, expected done", status));
    if (status[2] != (expected != 0)) fail($sformatf("MBIST_STATUS bit 2 is %b, expected %b", status[2], expected != 0));

    // Read the result
    read_value(REG_MBIST_CYCLES, cycles);
    read_value(REG_MBIST_FAIL0, fail0);
    read_value(REG_MBIST_FAIL1, fail1);
    read_value(REG_MBIST_FAIL2, fail2);
    fails = {fail2[7:0], fail1, fail0};
    if (fail2[31:8] != 0) fail($sformatf("MBIST_FAIL2 %h has bits above 71", fail2));
    if ((fails >> (9 * lane_total)) != 0) fail($sformatf("MBIST fail bits %h set at or above bit %0d", fails, 9 * lane_total));
    mbist_report(fails);
    if (fails != expected) fail($sformatf("MBIST fail bits %h, expected %h", fails, expected));
    $display("MBIST_CYCLES %0d, ports closed %0d cycles", cycles, own_cycles);
    if (cycles > 30000) fail($sformatf("MBIST_CYCLES %0d over 30000", cycles));
    if (int'(cycles) - own_cycles > 20 || own_cycles - int'(cycles) > 20) begin
      fail($sformatf("MBIST_CYCLES %0d and the %0d cycles with closed ports differ by more than 20", cycles, own_cycles));
    end
    $display("FIGURE mbist_cycles %0d", cycles);
  endtask

  // Step faults
  localparam int STEP_CYCLES = 2560;
  localparam int STEP_MARGIN = 200;
  bit          step_faults_on;
  logic [71:0] step_fault;

  // Choose the faulty macros of this cycle
  always @(negedge core_clk) begin
    int offset;
    int step;
    step_fault = '0;
    if (step_faults_on && mbist_closed_seen) begin
      offset = int'(edge_count - mbist_close_edge);
      step = offset / STEP_CYCLES;
      if (step < 9 && offset % STEP_CYCLES >= STEP_MARGIN && offset % STEP_CYCLES < STEP_CYCLES - STEP_MARGIN) begin
        for (int l = 0; l < LINKS; l++) begin
          for (int m = 0; m < 9; m++) step_fault[9*l + m] = (l % 2 == 0) == (m == step);
        end
      end
    end
    fakeram_256x64_faults::on = step_faults_on;
    fakeram_256x64_faults::fault = step_fault;
    fakeram7_256x32_faults::on = step_faults_on;
    fakeram7_256x32_faults::fault = step_fault;
  end

  // Find the fail bit of the macro that a path names, or -1
  function automatic int bist_bit(string path);
    int lane;
    int macro;
    int position;
    lane = -1;
    macro = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") lane = int'(path.getc(i + 7)) - 48;
      if (path.substr(i, i + 6) == "g_bank[") macro = 2 * (int'(path.getc(i + 7)) - 48);
    end
    position = -1;
    for (int i = 0; i + 7 < path.len(); i++) if (path.substr(i, i + 7) == "u_sram_h") position = i;
    if (macro >= 0 && position >= 0) macro = macro + 1;
    for (int i = 0; i + 8 < path.len(); i++) if (path.substr(i, i + 8) == "u_history") macro = 8;
    if (lane < 0 || lane >= LINKS || macro < 0 || macro > 8) return -1;
    return 9 * lane + macro;
  endfunction

  // Runs
  real         worst_per_record;
  int          worst_excess;
  int          case_cycles;

  // Feed every batch of a case back to back and hold each lane to the throughput rule. The
  // span from the first beat to the last takes in every batch end but the last.
  task automatic measure_throughput(string name, bit drain_feeding);
    real per_record;
    real total;
    int measured;
    int excess;
    int waited;
    int unsigned start;
    string how;
    load_case(name);
    reset_both();
    for (int l = 0; l < lane_total; l++) begin
      feed_first_edge[l] = -1;
      feed_last_edge[l] = -1;
      feed_count[l] = 0;
    end
    coders(drain_feeding);
    plan_all(0, MAX_BATCHES);
    start = edge_count;

    // Read nothing until every beat is in
    waited = 0;
    while (!drain_feeding && !feeds_done() && waited < 20000) begin
      tick();
      waited++;
    end
    if (waited >= 20000) abort($sformatf("%s: beats still waiting after %0d cycles with nothing drained: %s", name, waited, progress_text()));
    coders(1'b1);
    run_until_drained(60000, name);
    case_cycles = edge_count - start;

    // Compare each lane with the rule
    total = 0.0;
    for (int l = 0; l < lane_total; l++) begin
      measured = feed_last_edge[l] - feed_first_edge[l] + 1;
      per_record = real'(measured) / real'(info[l][1]);
      excess = measured - int'(info[l][3]);
      if (excess > worst_excess) worst_excess = excess;
      total += per_record;
      $display("%s lane %0d: %0d beats in %0d batches, %0d records, %0d cycles, rule %0d, %0.2f cycles per record",
               name, l, feed_count[l], ing_batches[l], info[l][1], measured, info[l][3], per_record);
      if (excess > 0) begin
        fail($sformatf("%s lane %0d: %0d cycles for %0d batches, %0d beyond the rule of %0d", name, l, measured, ing_batches[l], excess, info[l][3]));
      end
      if (per_record > 28.0) fail($sformatf("%s lane %0d: %0.2f cycles per record, over 28", name, l, per_record));
    end
    if (total / lane_total > worst_per_record) worst_per_record = total / lane_total;
    how = "drained while fed";
    if (!drain_feeding) how = "drained after the last beat";
    $display("[%0d] %s: %0.2f cycles per record over %0d lanes, %s", edge_count, name, total / lane_total, lane_total, how);
    check_quiet(8'h00, name);
  endtask

  // Read a number that follows its name in a batch note, or -1
  function automatic int note_number(string note, string name);
    int value;
    string key;
    key = {" ", name, " "};
    for (int i = 0; i + key.len() <= note.len(); i++) begin
      if (note.substr(i, i + key.len() - 1) == key && $sscanf(note.substr(i + key.len(), note.len() - 1), "%d", value) == 1) begin
        return value;
      end
    end
    return -1;
  endfunction

  int          batch_rule [LINKS][MAX_BATCHES];
  int          short_excess;

  // Feed the one-record batches of a case in groups, each back to back with the drain port
  // reading, and hold the span from the group's first beat to the last beat of each batch
  // to the rule of the batches so far. Keep the groups short, because such batches make
  // more words and batch ends than the port reads at one a cycle, and a stream that holds
  // four batch ends stalls the lane whatever the rule.
  task automatic measure_short_batches(string name, int group);
    int batches;
    int last;
    int stop;
    int rule_sum;
    int span;
    int excess;
    int previous;
    int group_excess;
    int lane_cycles [LINKS];
    int lane_rule [LINKS];
    bit lane_failed;
    string cycles_text;
    string rule_text;
    load_case(name);
    reset_both();
    coders(1'b1);

    // Take the rule of each batch from its note
    batches = 0;
    for (int l = 0; l < lane_total; l++) begin
      rule_sum = 0;
      for (int b = 0; b < ing_batches[l]; b++) begin
        batch_rule[l][b] = note_number(batch_note[l][b], "rule");
        if (batch_rule[l][b] < 0) abort($sformatf("%s lane %0d batch %0d: no rule in the note '%s'", name, l, b, batch_note[l][b]));
        rule_sum += batch_rule[l][b];
      end
      if (rule_sum != int'(info[l][3])) abort($sformatf("%s lane %0d: batch rules add up to %0d, the info file gives %0d", name, l, rule_sum, info[l][3]));
      if (ing_batches[l] > batches) batches = ing_batches[l];
      lane_cycles[l] = 0;
      lane_rule[l] = 0;
    end

    for (int first = 0; first < batches; first += group) begin
      last = first + group - 1;
      for (int l = 0; l < lane_total; l++) feed_first_edge[l] = -1;
      plan_all(first, last);
      run_until_drained(20000, $sformatf("%s batches %0d to %0d", name, first, last));

      // Compare each batch with the rule
      for (int l = 0; l < lane_total; l++) begin
        if (first >= ing_batches[l]) continue;
        stop = (last < ing_batches[l]) ? last : ing_batches[l] - 1;
        rule_sum = 0;
        previous = feed_first_edge[l] - 1;
        cycles_text = "";
        rule_text = "";
        lane_failed = 1'b0;
        group_excess = -1000000;
        for (int b = first; b <= stop; b++) begin
          rule_sum += batch_rule[l][b];
          span = batch_taken_edge[l][b] - feed_first_edge[l] + 1;
          excess = span - rule_sum;
          cycles_text = {cycles_text, $sformatf(" %0d", batch_taken_edge[l][b] - previous)};
          rule_text = {rule_text, $sformatf(" %0d", batch_rule[l][b])};
          previous = batch_taken_edge[l][b];
          if (excess > worst_excess) worst_excess = excess;
          if (excess > short_excess) short_excess = excess;
          if (excess > group_excess) group_excess = excess;
          if (excess > 0 && !lane_failed) begin
            lane_failed = 1'b1;
            fail($sformatf("%s lane %0d: last beat of batch %0d taken %0d cycles after the first beat of batch %0d, %0d beyond the rule of %0d",
                           name, l, b, span, first, excess, rule_sum));
          end
        end
        lane_cycles[l] += span;
        lane_rule[l] += rule_sum;
        $display("%s lane %0d batches %0d to %0d: cycles a batch%s, rule%s, worst %0d beyond the rule", name, l, first, stop,
                 cycles_text, rule_text, group_excess);
      end
    end

    for (int l = 0; l < lane_total; l++) begin
      $display("%s lane %0d: %0d batches, %0d cycles, rule %0d, %0.2f cycles a batch against %0.2f", name, l, ing_batches[l],
               lane_cycles[l], lane_rule[l], real'(lane_cycles[l]) / real'(ing_batches[l]), real'(lane_rule[l]) / real'(ing_batches[l]));
    end
    check_quiet(8'h00, name);
  endtask

  // Send one-record batches of 45 bytes, eight back to back, batches of 3 to 8 beats in groups
  // of four, and eight batches of fixed fields alone back to back. The last come at a beat a
  // cycle, so the header still holds three whole batches when the next one arrives, and every
  // beat of that batch but its last must be taken at once.
  task automatic run_short_batches();
    short_excess = -1000000;
    measure_short_batches("tiny", 8);
    measure_short_batches("small", 4);
    measure_short_batches("bare", 8);
    $display("[%0d] short batches: worst %0d cycles beyond the rule", edge_count, short_excess);
  endtask

  // Measure one batch of 48 records, batches of 16, single-record batches and short batches
  // (45-byte records, 3 to 8 beats, and fixed fields alone at a beat a cycle), and give the worst
  task automatic run_workload();
    int cycles;
    worst_per_record = 0.0;
    worst_excess = -1000000;
    measure_throughput("workload", 1'b1);
    cycles = case_cycles;
    measure_throughput("batches", 1'b1);
    measure_throughput("singles", 1'b0);
    run_short_batches();
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE cycles_per_record %0.2f", worst_per_record);
    $display("FIGURE rule_excess_cycles %0d", worst_excess);
    $display("FIGURE drain_latency_cycles %0d", latency_max);
  endtask

  task automatic run_mbist();
    load_case("short");
    reset_both();
    read_expect(REG_ID, id_expected, '1, "ID");
    coders(1'b1);
    mbist_check(72'h0, 1'b1);
    run_until_drained(20000, "traffic after MBIST");
    check_quiet(8'h00, "after MBIST");
  endtask

  task automatic run_stuck();
    string path;
    int lane;
    int macro;
    if (!$value$plusargs("stuck_path=%s", path)) abort("run stuck needs +stuck_path");
    lane = bist_bit(path) / 9;
    macro = bist_bit(path) % 9;
    if (bist_bit(path) < 0 || lane >= lane_total) abort($sformatf("cannot place %s in the BIST map", path));
    $display("[%0d] stuck bit in lane %0d macro %0d, fail bit %0d", edge_count, lane, macro, 9*lane + macro);
    load_case("short");
    reset_both();
    mbist_check(72'h1 << (9*lane + macro), 1'b0);
  endtask

  task automatic run_stuck_all();
    string path;
    logic [71:0] expected;
    if (!$value$plusargs("stuck_path=%s", path)) abort("run stuck_all needs +stuck_path");
    if (path != "u_macro") abort($sformatf("run stuck_all needs +stuck_path=u_macro, got %s", path));
    expected = '0;
    for (int i = 0; i < 9 * lane_total; i++) expected[i] = 1'b1;
    $display("[%0d] stuck bit in every macro, fail bits 0 to %0d", edge_count, 9 * lane_total - 1);
    load_case("short");
    reset_both();
    mbist_check(expected, 1'b0);
  endtask

  // Fault each macro during part of the MBIST run, in even lanes only while the step of the
  // macro runs and in odd lanes only while another step runs. Every macro of an even lane
  // must fail and every macro of an odd lane pass. The window of step m is taken from the
  // cycle in which the ports close, with a margin for the start sequence at each end.
  task automatic run_stuck_steps();
    logic [71:0] expected;
    load_case("short");
    reset_both();
    expected = '0;
    for (int l = 0; l < lane_total; l += 2) expected[9*l +: 9] = '1;
    $display("[%0d] MBIST with faults in even lanes inside their steps, in odd lanes outside", edge_count);
    step_fault = '0;
    step_faults_on = 1'b1;
    mbist_check(expected, 1'b0);
    ticks(2);
    step_faults_on = 1'b0;
  endtask

  task automatic run_edge();
    int j;
    int swap;
    load_case("edge");
    reset_both();

    // Drain in a shuffled order
    coder_shuffle = 1'b1;
    for (int l = 0; l < lane_total; l++) begin
      for (int s = 0; s < stream_total; s++) stream_order[l][s] = STREAMS - 1 - s;
      if (l > 0) begin
        for (int s = stream_total - 1; s > 0; s--) begin
          j = random_below(s + 1);
          swap = stream_order[l][s];
          stream_order[l][s] = stream_order[l][j];
          stream_order[l][j] = swap;
        end
      end
      $display("lane %0d drain order %0d %0d %0d %0d %0d %0d %0d %0d", l, stream_order[l][0], stream_order[l][1],
               stream_order[l][2], stream_order[l][3], stream_order[l][4], stream_order[l][5], stream_order[l][6], stream_order[l][7]);
      feed_gap[l] = (l % 2 == 1) ? 15 : 0;
    end
    coders(1'b1);
    plan_all(0, MAX_BATCHES);
    run_until_drained(200000, "edge");
    check_quiet(8'h00, "edge");
  endtask

  task automatic run_malformed();
    int result;
    int pairs;
    int first;
    logic [7:0] errors;
    logic [7:0] left;
    string what;
    load_case("malformed");
    reset_both();
    coders(1'b1);
    pairs = 0;
    for (int l = 0; l < lane_total; l++) if (ing_batches[l] / 2 > pairs) pairs = ing_batches[l] / 2;

    // Run each malformed batch and the good batch after it
    for (int pair = 0; pair < pairs; pair++) begin
      first = 2 * pair;
      errors = '0;
      for (int l = 0; l < lane_total; l++) begin
        plan_lane(l, first, first);
        if (first < ing_batches[l]) errors[l] = exp_mem[l][0][exp_batch_start[l][0][first]][SKIP_BIT];
      end
      if (errors != lane_mask) fail($sformatf("batch %0d of the case is malformed only in lanes %b", first, errors));
      what = $sformatf("malformed batch %0d", first);
      run_until_drained(20000, what);
      check_quiet(errors, what);

      // Write with no strobes and with zeros once
      if (pair == 0) begin
        axi_write(REG_LANE_ERR, 32'hFF, 4'h0, result);
        if (result != RESP_OKAY) fail($sformatf("LANE_ERR write without strobes got response %0d", result));
        read_expect(REG_LANE_ERR, {24'd0, errors}, '1, "LANE_ERR after a write without strobes");
        write_expect(REG_LANE_ERR, 32'h0, RESP_OKAY, "LANE_ERR write of zeros");
        read_expect(REG_LANE_ERR, {24'd0, errors}, '1, "LANE_ERR after a write of zeros");
      end

      // Clear one lane, then the rest
      left = errors & ~(8'h1 << (pair % lane_total));
      write_expect(REG_LANE_ERR, 32'h1 << (pair % lane_total), RESP_OKAY, $sformatf("LANE_ERR clear lane %0d", pair % lane_total));
      read_expect(REG_LANE_ERR, {24'd0, left}, '1, $sformatf("LANE_ERR after clearing lane %0d", pair % lane_total));
      write_expect(REG_LANE_ERR, 32'hFFFF_FFFF, RESP_OKAY, "LANE_ERR clear all");
      read_expect(REG_LANE_ERR, 32'h0, '1, "LANE_ERR after clearing all");

      // Expect no error from the good batch
      for (int l = 0; l < lane_total; l++) begin
        plan_lane(l, first + 1, first + 1);
        if (first + 1 < ing_batches[l] && exp_mem[l][0][exp_batch_start[l][0][first + 1]][SKIP_BIT]) begin
          fail($sformatf("batch %0d of lane %0d is malformed, expected a good batch", first + 1, l));
        end
      end
      what = $sformatf("good batch %0d", first + 1);
      run_until_drained(20000, what);
      check_quiet(8'h00, what);
    end
    $display("[%0d] %0d batch pairs, %0d words discarded in malformed batches", edge_count, pairs, skipped_words);
  endtask

  // Count the malformed batches and failures of each fault kind
  int          kind_total [string];
  int          kind_failed [string];

  function automatic string note_kind(string note);
    for (int i = 0; i < note.len(); i++) if (note.getc(i) == " ") return note.substr(0, i - 1);
    if (note.len() == 0) return "unnoted";
    return note;
  endfunction

  function automatic string joined(string text, string item);
    if (text.len() == 0) return item;
    return {text, ", ", item};
  endfunction

  function automatic string fault_text(int faults);
    string text;
    text = "";
    for (int s = 0; s < stream_total; s++) if (faults[s]) text = joined(text, $sformatf("stream %0d", s));
    if ((faults & FAULT_STOPPED) != 0) text = joined(text, "stopped");
    if ((faults & FAULT_AVAIL) != 0) text = joined(text, "avail");
    if ((faults & FAULT_LANE_ERR) != 0) text = joined(text, "LANE_ERR");
    return text;
  endfunction

  function automatic bit batch_flagged(int l, int b);
    if (b >= ing_batches[l]) return 1'b0;
    return exp_mem[l][0][exp_batch_start[l][0][b+1] - 1][SKIP_BIT];
  endfunction

  function automatic string drain_name(int mode);
    string text;
    if (mode == DRAIN_CODER) text = "drain on avail";
    else if (mode == DRAIN_IDLE) text = "drain idle while fed";
    else text = $sformatf("stream %0d requested every cycle while fed", mode);
    if (feed_gap[0] > 0) text = {text, ", gaps between the beats"};
    return text;
  endfunction

  // Wait until the lanes have taken every beat, or also drained every stream, and give up
  // when no beat and no word moves for QUIET_LIMIT cycles
  task automatic wait_lanes(bit feeds_only, output bit moving);
    int quiet;
    int previous;
    int progress;
    quiet = 0;
    previous = -1;
    while (!(feeds_done() && (feeds_only || streams_done())) && quiet < QUIET_LIMIT) begin
      tick();
      progress = words_checked + skipped_words;
      for (int l = 0; l < lane_total; l++) progress += feed_count[l];
      if (progress == previous) quiet++;
      else quiet = 0;
      previous = progress;
    end
    moving = quiet < QUIET_LIMIT;
  endtask

  // Send batches first to last back to back to every lane that has them, drain them as the
  // mode asks and check LANE_ERR. A lane that stops is reported and all lanes are reset, so
  // that the next batches can run.
  task automatic run_fault_batch(int first, int last, int mode, string what);
    bit moving;
    logic [7:0] expected;
    logic [31:0] value;
    string waiting;
    string batches;
    int stop;
    expected = '0;
    for (int l = 0; l < lane_total; l++) begin
      plan_lane(l, first, last);
      for (int b = first; b <= last; b++) expected[l] |= batch_flagged(l, b);
    end
    batches = $sformatf("batch %0d", first);
    if (last > first) batches = $sformatf("batches %0d and %0d", first, last);

    // Hold the drain until every beat is in
    if (mode != DRAIN_CODER) coders(1'b0);
    if (mode >= 0) hammer_stream = mode;
    wait_lanes(1'b1, moving);
    hammer_stream = -1;
    coders(1'b1);
    if (moving) wait_lanes(1'b0, moving);

    // Report the lanes that stopped
    if (!moving) begin
      for (int l = 0; l < lane_total; l++) begin
        if (first >= ing_batches[l] || (lane_drained(l) && feed_next[l] >= feed_stop[l] && !ing_valid[l])) continue;
        waiting = "";
        for (int s = 0; s < stream_total; s++) if (exp_ptr[l][s] < exp_stop[l][s] || exp_skipping[l][s]) waiting = {waiting, $sformatf(" %0d", s)};
        stop = (last < ing_batches[l]) ? last : ing_batches[l] - 1;
        lane_faults[l] |= FAULT_STOPPED;
        fail($sformatf("%s: lane %0d stopped in %s (%s) with %0d of %0d beats taken, ing_ready %b, streams waiting for a batch end:%s",
                       what, l, batches, batch_note[l][first], feed_next[l] - ing_batch_start[l][first],
                       ing_batch_start[l][stop+1] - ing_batch_start[l][first], ing_ready[l], waiting));
      end
      core_reset_restart(4, -1);
      wait_open();
      return;
    end

    // Check avail and LANE_ERR once every stream is read out
    ticks(12);
    for (int p = 0; p < port_total; p++) begin
      if (port_lane[p] < lane_total && drn_avail[p] != 0) begin
        lane_faults[port_lane[p]] |= FAULT_AVAIL;
        fail($sformatf("%s: port %0d avail %b after %s of lane %0d are read out", what, p, drn_avail[p], batches, port_lane[p]));
      end
    end
    read_value(REG_LANE_ERR, value);
    for (int l = 0; l < lane_total; l++) begin
      if (value[l] !== expected[l]) begin
        lane_faults[l] |= FAULT_LANE_ERR;
        fail($sformatf("%s: LANE_ERR bit %0d is %0d after %s (%s), expected %0d", what, l, value[l], batches, batch_note[l][first], expected[l]));
      end
    end
    if (value != 0) write_expect(REG_LANE_ERR, 32'hFF, RESP_OKAY, {what, ", LANE_ERR clear"});
  endtask

  // Run each malformed batch of the loaded case and the good batch after it in every lane,
  // back to back when together is set. Alternate runs every odd pair apart, with the drain
  // idle while the malformed batch goes in.
  task automatic run_fault_case(string what, int mode, bit together, bit alternate);
    int steps;
    int failed;
    int total;
    string note;
    string kind;
    string how;
    steps = 0;
    for (int l = 0; l < lane_total; l++) if ((ing_batches[l] + 1) / 2 > steps) steps = (ing_batches[l] + 1) / 2;
    kind_total.delete();
    kind_failed.delete();
    failed = 0;
    total = 0;
    how = drain_name(mode);
    if (together) how = {how, ", each pair back to back"};
    if (alternate) how = {how, ", odd pairs apart with the drain idle"};
    $display("[%0d] %s: %0d batch pairs a lane, %s", edge_count, what, steps, how);
    for (int step = 0; step < steps; step++) begin
      for (int l = 0; l < lane_total; l++) lane_faults[l] = 0;
      if (alternate && step % 2 == 1) begin
        run_fault_batch(2 * step, 2 * step, DRAIN_IDLE, what);
        run_fault_batch(2 * step + 1, 2 * step + 1, DRAIN_CODER, what);
      end else if (together) begin
        run_fault_batch(2 * step, 2 * step + 1, mode, what);
      end else begin
        run_fault_batch(2 * step, 2 * step, mode, what);
        run_fault_batch(2 * step + 1, 2 * step + 1, DRAIN_CODER, what);
      end

      // Count the pair under the kind of its malformed batch
      for (int l = 0; l < lane_total; l++) begin
        if (2 * step >= ing_batches[l] || !batch_flagged(l, 2 * step)) continue;
        note = batch_note[l][2 * step];
        kind = note_kind(note);
        total++;
        kind_total[kind] = kind_total.exists(kind) ? kind_total[kind] + 1 : 1;
        if (!kind_failed.exists(kind)) kind_failed[kind] = 0;
        if (lane_faults[l] != 0) begin
          failed++;
          kind_failed[kind]++;
          $display("[%0d] %s: lane %0d batch %0d failed (%s): %s", edge_count, what, l, 2 * step, fault_text(lane_faults[l]), note);
        end
      end
      if (step % 20 == 19) $display("[%0d] %s: %0d of %0d pairs, %0d malformed batches failed so far", edge_count, what, step + 1, steps, failed);
    end

    // Sum up by kind
    foreach (kind_total[name]) begin
      $display("%s: %s, %0d malformed batches, %0d failed", what, name, kind_total[name], kind_failed[name]);
    end
    $display("[%0d] %s: %0d of %0d malformed batches failed", edge_count, what, failed, total);
  endtask

  // Sweep every fault kind over the record offsets and the distances to the batch end
  task automatic run_malformed_sweep();
    load_case("sweep");
    reset_both();
    coders(1'b1);
    run_fault_case("sweep", DRAIN_CODER, 1'b1, 1'b1);
    check_quiet(8'h00, "sweep");
  endtask

  // Check the bytes of the records ahead of a fault under each drain pattern, then with each
  // pair back to back and with gaps between the beats
  task automatic run_malformed_prefix();
    int modes [6];
    string what;
    modes = '{0, 1, 2, DRAIN_IDLE, DRAIN_CODER, DRAIN_CODER};
    load_case("prefix");
    foreach (modes[i]) begin
      reset_both();
      coders(1'b1);
      what = $sformatf("prefix pass %0d", i + 1);
      if (i == 5) for (int l = 0; l < lane_total; l++) feed_gap[l] = 30;
      run_fault_case(what, modes[i], i == 4, 1'b0);
    end
    for (int l = 0; l < lane_total; l++) feed_gap[l] = 0;
    check_quiet(8'h00, "prefix");
  endtask

  // Write the map under traffic
  task automatic map_write(logic [31:0] data, logic [3:0] strobe, logic [31:0] merged, bit legal, string what);
    int result;
    int waited;
    logic [31:0] previous_map;
    previous_map = map_value();
    if (legal) begin
      map_next = merged;
      map_armed = 1'b1;
      map_settling = 1'b1;
    end
    axi_write(REG_DRAIN_MAP, data, strobe, result);
    if (legal) begin
      if (result != RESP_OKAY) fail($sformatf("%s: map write %h got response %0d", what, data, result));
      waited = 0;
      while (map_armed && waited < 200) begin
        tick();
        waited++;
      end
      if (map_armed) begin
        fail($sformatf("%s: drain ports never all closed for the map change", what));
        map_armed = 1'b0;
        set_map(merged);
      end

      // Read back once the new map is in effect
      wait_status_settled(what);
      map_settling = 1'b0;
      read_expect(REG_DRAIN_MAP, merged, '1, what);
    end else begin
      map_armed = 1'b0;
      if (result != RESP_SLVERR) fail($sformatf("%s: map write %h got response %0d, expected SLVERR", what, data, result));
      read_expect(REG_DRAIN_MAP, previous_map, '1, what);
    end
    $display("[%0d] %s: map %h", edge_count, what, map_value());
  endtask

  task automatic run_drainmap();
    logic [31:0] partial;
    logic [31:0] value;
    int spare;
    load_case("short");
    reset_both();
    read_expect(REG_DRAIN_MAP, map_reset, '1, "DRAIN_MAP reset value");
    coders(1'b1);
    plan_all(0, 0);
    ticks(20 + random_below(20));

    // Reverse the map
    map_write(reversed_map(), 4'hF, reversed_map(), 1'b1, "reversed map");
    run_until_drained(20000, "first batch, reversed map");

    // Leave ports 1 and 4 without a lane
    for (int l = 0; l < lane_total; l++) extend_lane(l, 1);
    ticks(10);
    partial = existing_map(32'h251F_70F3);
    map_write(partial, 4'hF, partial, 1'b1, "ports 1 and 4 without a lane");
    ticks(100);

    // Refuse illegal maps
    value = partial;
    value[7:4] = 4'(lane_total);
    map_write(value, 4'hF, partial, 1'b0, $sformatf("lane %0d on port 1", lane_total));
    for (int code = 14; code > lane_total; code--) begin
      value = partial;
      value[19:16] = 4'(code);
      map_write(value, 4'hF, partial, 1'b0, $sformatf("code %0d on port 4", code));
    end
    value = partial;
    value[7:4] = value[3:0];
    map_write(value, 4'hF, partial, 1'b0, $sformatf("lane %0d on ports 0 and 1", value[3:0]));
    value = map_reset;
    value[3:0] = 4'd1;
    map_write(value, 4'hF, partial, 1'b0, "lane 1 on ports 0 and 1");
    map_write(32'h0000_0022, 4'h1, partial, 1'b0, "lane 2 on ports 0 and 1 by strobe");

    // Give port 1 the lowest lane that no port serves
    spare = -1;
    for (int l = lane_total - 1; l >= 0; l--) begin
      bit served;
      served = 1'b0;
      for (int p = 0; p < port_total; p++) if (int'(partial[4*p +: 4]) == l) served = 1'b1;
      if (!served) spare = l;
    end
    if (spare < 0) abort($sformatf("map %h serves every lane, so no lane is left for port 1", partial));
    value = {partial[31:8], 4'(spare), 4'hF};
    map_write({24'hAA_AAAA, 4'(spare), 4'hF}, 4'h1, value, 1'b1, $sformatf("port 1 to lane %0d by strobe", spare));
    ticks(100);

    // Serve every lane again
    map_write(map_reset, 4'hF, map_reset, 1'b1, "identity map");
    run_until_drained(20000, "second batch");
    check_quiet(8'h00, "drain map");
  endtask

  // Start MBIST a given number of cycles after the first beat is offered
  task automatic race_point(int offset, output int outcome);
    logic [31:0] status;
    int result;
    int unsigned deadline;
    int unsigned start;
    core_reset_restart(4, -1);
    wait_open();
    sync_ctl();
    if (offset % 2 == 1) tick();
    plan_all(0, 0);
    start = edge_count;
    ticks(offset);
    mbist_watch = 1'b1;
    mbist_closed_seen = 1'b0;
    mbist_open_seen = 1'b0;
    write_begin(REG_MBIST_CTRL, 32'h1, 4'hF);
    while (write_start || write_busy) tick();
    if (write_result != RESP_OKAY) fail($sformatf("MBIST start at offset %0d got response %0d", offset, write_result));
    deadline = edge_count + 40000;
    do begin
      read_value(REG_MBIST_STATUS, status);
    end while (!status[1] && !status[3] && edge_count < deadline);
    mbist_watch = 1'b0;
    $display("[%0d] start at %0d: ports closed at %0d", edge_count, offset, int'(mbist_close_edge - start));
    if (status[3] && !status[1] && !status[0]) begin
      outcome = 0;
      run_until_drained(20000, $sformatf("offset %0d refused, first batch", offset));
      for (int l = 0; l < lane_total; l++) extend_lane(l, 1);
      run_until_drained(20000, $sformatf("offset %0d refused, second batch", offset));
    end else if (status[1] && !status[3] && !status[0]) begin
      outcome = 1;
      if (status[2]) fail($sformatf("offset %0d: MBIST found a failing macro", offset));
      if (!feeds_done() || !streams_done()) begin
        fail($sformatf("offset %0d: MBIST ran while a lane still held data: %s", offset, progress_text()));
      end

      // Probe every stream for words left behind
      for (int s = 0; s < stream_total; s++) begin
        bit holding;
        for (int p = 0; p < port_total; p++) if (port_lane[p] < lane_total) req_hold[p] = s;
        do begin
          tick();
          holding = 1'b0;
          for (int p = 0; p < port_total; p++) if (req_hold[p] >= 0) holding = 1'b1;
        end while (holding);
      end
      ticks(LATENCY + 2);
      for (int p = 0; p < port_total; p++) begin
        if (drn_avail[p] != 0) fail($sformatf("offset %0d: port %0d avail %b after MBIST", offset, p, drn_avail[p]));
      end

      // Code the first batch again against a cleared history
      plan_all(0, 0);
      run_until_drained(20000, $sformatf("offset %0d after MBIST", offset));
    end else begin
      outcome = -1;
      fail($sformatf("offset %0d: MBIST_STATUS %h", offset, status));
    end
  endtask

  task automatic run_mbist_race();
    int unsigned start;
    int last_beat;
    int drained;
    int outcome;
    int clean_runs;
    int refused;
    load_case("short");
    reset_both();
    coders(1'b1);

    // Measure the first batch alone
    sync_ctl();
    start = edge_count;
    plan_all(0, 0);
    run_until_drained(20000, "calibration");
    drained = int'(edge_count - start);
    $display("[%0d] last request %0d cycles after the first offer", edge_count, int'(last_request_edge - start));
    last_beat = 0;
    for (int l = 0; l < lane_total; l++) if (feed_last_edge[l] - int'(start) > last_beat) last_beat = feed_last_edge[l] - int'(start);
    $display("[%0d] last beat %0d cycles and last response %0d cycles after the first offer", edge_count, last_beat, drained);

    // Sweep the start around the last beat
    refused = 0;
    clean_runs = 0;
    for (int offset = last_beat - 12; offset <= last_beat + 6; offset++) begin
      race_point(offset, outcome);
      $display("[%0d] start at %0d: %s", edge_count, offset, outcome == 1 ? "ran" : outcome == 0 ? "refused" : "bad");
      if (outcome == 0) refused++;
      if (outcome == 1) clean_runs++;
    end

    // Sweep the start around the last drain requests
    for (int offset = last_beat + 7; offset <= drained + 4 && clean_runs < 2; offset++) begin
      race_point(offset, outcome);
      $display("[%0d] start at %0d: %s", edge_count, offset, outcome == 1 ? "ran" : outcome == 0 ? "refused" : "bad");
      if (outcome == 0) refused++;
      if (outcome == 1) clean_runs++;
    end
    $display("[%0d] %0d starts refused, %0d ran", edge_count, refused, clean_runs);
    if (clean_runs == 0) fail("no MBIST start in the sweep ran");
    check_quiet(8'h00, "MBIST race");
  endtask

  // Start traffic again when the last pass is done
  task automatic ensure_traffic();
    if (feeds_done() && streams_done()) begin
      core_reset_restart(4, 1);
      wait_open();
    end
  endtask

  task automatic wait_coders_idle();
    int waited;
    waited = 0;
    while (waited < 64) begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < port_total; p++) if (inflight_count[p] != 0 || drn_req_valid[p]) busy = 1'b1;
      if (!busy) break;
      tick();
      waited++;
    end
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while ((write_start || write_busy || read_start || read_busy) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000) abort("AXI transfer got no response");
  endtask

  function automatic logic [31:0] new_random_map();
    logic [31:0] value;
    do value = random_map(); while (value == map_value());
    return value;
  endfunction

  // Check the registers that a core reset touches
  task automatic check_after_core_reset(string what);
    ticks(24);
    read_expect(REG_STATUS, 32'h0, 32'h7, {what, ", STATUS"});
    read_expect(REG_DRAIN_MAP, reg_map, '1, {what, ", DRAIN_MAP"});
    read_expect(REG_LANE_EN, {24'd0, reg_lane_en}, '1, {what, ", LANE_EN"});
    read_expect(REG_LANE_ERR, 32'h0, '1, {what, ", LANE_ERR"});
    read_expect(REG_MBIST_STATUS, 32'h0, '1, {what, ", MBIST_STATUS"});
    read_expect(REG_MBIST_CYCLES, 32'h0, '1, {what, ", MBIST_CYCLES"});
  endtask

  // Pulse the core reset alone, with an access in the first cycle after it
  task automatic reset_core_alone(int phase);
    string what;
    what = $sformatf("core reset in ctl phase %0d", phase);
    ensure_traffic();
    ticks(10 + random_below(90));
    sync_ctl();
    if (phase == 1) tick();
    $display("[%0d] %s, %s", edge_count, what, progress_text());
    core_rst_n = 1'b0;
    stop_sources();
    rsp_ignore = 1'b1;
    ticks(4);
    core_rst_n = 1'b1;
    rsp_ignore = 1'b0;
    set_map(reg_map);
    restart_lanes(1, 1'b1);
    read_begin(REG_ID);
    write_begin(REG_LANE_ERR, 32'hFF, 4'hF);
    wait_axi_idle();
    if (read_result != RESP_OKAY || read_data != id_expected) begin
      fail($sformatf("%s: ID read right after it gave %h response %0d", what, read_data, read_result));
    end
    if (write_result != RESP_OKAY && write_result != RESP_SLVERR) fail($sformatf("%s: write right after it got response %0d", what, write_result));
    run_until_drained(20000, what);
    check_after_core_reset(what);
  endtask

  // Pulse the core reset in each cycle around a map write
  task automatic reset_core_around_write(int offset);
    string what;
    logic [31:0] old_map;
    logic [31:0] written;
    logic [31:0] expected;
    int i;
    what = $sformatf("core reset %0d cycles after a map write", offset);
    ensure_traffic();
    ticks(10 + random_below(60));
    coders(1'b0);
    wait_coders_idle();
    old_map = map_value();
    written = new_random_map();
    open_check_ports = 1'b0;
    map_settling = 1'b1;
    sync_ctl();
    $display("[%0d] %s, map %h to %h", edge_count, what, old_map, written);
    i = 0;
    while (i <= offset + 4 || write_busy || write_start) begin
      if (i == 0) write_begin(REG_DRAIN_MAP, written, 4'hF);
      if (i == offset) begin
        core_rst_n = 1'b0;
        stop_sources();
        rsp_ignore = 1'b1;
      end
      if (i == offset + 4) begin
        core_rst_n = 1'b1;
        rsp_ignore = 1'b0;
        restart_lanes(1, 1'b0);
      end
      tick();
      i++;
      if (i > 2000) abort($sformatf("%s: no write response", what));
    end
    if (write_result == RESP_OKAY) expected = written;
    else if (write_result == RESP_SLVERR) expected = old_map;
    else begin
      fail($sformatf("%s: write response %0d", what, write_result));
      expected = old_map;
    end
    $display("[%0d] %s: write response %0d", edge_count, what, write_result);
    reg_map = expected;
    set_map(expected);
    check_after_core_reset(what);
    map_settling = 1'b0;
    open_check_ports = 1'b1;
    coders(1'b1);
    run_until_drained(20000, what);
  endtask

  // Pulse the control reset alone under traffic
  task automatic reset_ctl_alone();
    string what;
    what = "control reset";
    ensure_traffic();
    ticks(10 + random_below(90));
    sync_ctl();
    $display("[%0d] %s, %s", edge_count, what, progress_text());
    ctl_rst_n = 1'b0;
    axi_drop();
    ticks(4);
    ctl_rst_n = 1'b1;
    read_begin(REG_ID);
    write_begin(REG_LANE_ERR, 32'hFF, 4'hF);
    wait_axi_idle();
    if (read_result != RESP_OKAY || read_data != id_expected) begin
      fail($sformatf("%s: ID read right after it gave %h response %0d", what, read_data, read_result));
    end
    if (write_result != RESP_OKAY) fail($sformatf("%s: LANE_ERR write right after it got response %0d", what, write_result));
    reg_map = map_value();
    reg_lane_en = lane_enabled;
    read_expect(REG_DRAIN_MAP, map_value(), '1, {what, ", DRAIN_MAP from the core copy"});
    read_expect(REG_LANE_EN, {24'd0, lane_enabled}, '1, {what, ", LANE_EN from the core copy"});
    run_until_drained(20000, what);
  endtask

  // Pulse the control reset in each control cycle around a map write
  task automatic reset_ctl_around_write(int delay);
    string what;
    logic [31:0] old_map;
    logic [31:0] written;
    logic [31:0] readback;
    int result;
    what = $sformatf("control reset %0d control cycles after a map write", delay);
    ensure_traffic();
    ticks(10 + random_below(60));
    coders(1'b0);
    wait_coders_idle();
    old_map = map_value();
    written = new_random_map();
    map_settling = 1'b1;
    sync_ctl();
    $display("[%0d] %s, map %h to %h", edge_count, what, old_map, written);
    for (int i = 0; i <= 2 * delay + 4; i++) begin
      if (i == 0) write_begin(REG_DRAIN_MAP, written, 4'hF);
      if (i == 2 * delay) begin
        ctl_rst_n = 1'b0;
        axi_drop();
      end
      if (i == 2 * delay + 4) ctl_rst_n = 1'b1;
      tick();
    end
    wait_axi_idle();
    ticks(24);
    axi_read(REG_DRAIN_MAP, readback, result);
    if (result != RESP_OKAY) fail($sformatf("%s: DRAIN_MAP read got response %0d", what, result));
    $display("[%0d] %s: write response %0d, map reads %h", edge_count, what, write_result, readback);
    if (write_result == RESP_OKAY && readback != written) fail($sformatf("%s: write taken but map reads %h", what, readback));
    if (write_result == RESP_SLVERR && readback != old_map) fail($sformatf("%s: write refused but map reads %h", what, readback));
    if (readback != written && readback != old_map) fail($sformatf("%s: map reads %h", what, readback));
    if (readback == written) set_map(written);
    reg_map = map_value();
    reg_lane_en = lane_enabled;
    read_expect(REG_STATUS, 32'h0, 32'h7, {what, ", STATUS"});
    map_settling = 1'b0;
    coders(1'b1);
    run_until_drained(20000, what);
  endtask

  // Pulse both resets together
  task automatic reset_both_aligned(int phase);
    string what;
    what = $sformatf("both resets, core reset %0d cycles after the control reset", phase);
    ensure_traffic();
    map_quiet(new_random_map());
    reg_map = map_value();
    ticks(10 + random_below(60));
    sync_ctl();
    $display("[%0d] %s, %s", edge_count, what, progress_text());
    for (int i = 0; i <= 4 + phase; i++) begin
      if (i == 0) begin
        ctl_rst_n = 1'b0;
        axi_drop();
      end
      if (i == phase) begin
        core_rst_n = 1'b0;
        stop_sources();
        rsp_ignore = 1'b1;
      end
      if (i == 4) begin
        ctl_rst_n = 1'b1;
        read_begin(REG_ID);
        write_begin(REG_LANE_ERR, 32'hFF, 4'hF);
      end
      if (i == 4 + phase) begin
        core_rst_n = 1'b1;
        rsp_ignore = 1'b0;
        reg_map = map_reset;
        reg_lane_en = lane_mask;
        lane_enabled = lane_mask;
        set_map(map_reset);
        restart_lanes(1, 1'b1);
      end
      if (i < 4 + phase) tick();
    end
    wait_axi_idle();
    if (read_result != RESP_OKAY || read_data != id_expected) begin
      fail($sformatf("%s: ID read right after it gave %h response %0d", what, read_data, read_result));
    end
    if (write_result != RESP_OKAY && write_result != RESP_SLVERR) fail($sformatf("%s: write right after it got response %0d", what, write_result));
    run_until_drained(20000, what);
    check_after_core_reset(what);
  endtask

  // Write during a long core reset
  task automatic reset_core_with_writes();
    string what;
    logic [31:0] status;
    int waited;
    int top;
    logic [7:0] enables;
    what = "long core reset with writes";
    top = lane_total - 1;
    enables = lane_mask & ~(8'h1 << top);
    ensure_traffic();
    map_quiet(reversed_map());
    reg_map = reversed_map();

    // Leave a refused MBIST result behind
    coders(1'b0);
    ticks(60);
    write_expect(REG_MBIST_CTRL, 32'h1, RESP_OKAY, "MBIST start with data held");
    waited = 0;
    do begin
      read_value(REG_MBIST_STATUS, status);
      waited++;
    end while (!status[1] && !status[3] && waited < 64);
    if (status[3:0] != 4'b1000) fail($sformatf("MBIST_STATUS %h after a start with data held, expected refused", status));
    coders(1'b1);
    run_until_drained(20000, "after the refused MBIST");

    // Disable the top lane
    write_expect(REG_LANE_EN, {24'd0, enables}, RESP_OKAY, $sformatf("LANE_EN %h", enables));
    waited = 0;
    do begin
      read_value(REG_STATUS, status);
      waited++;
    end while (status[1] && waited < 32);
    reg_lane_en = enables;
    lane_enabled = enables;
    lane_check = 1'b1;

    // Write while the core side is in reset
    $display("[%0d] %s", edge_count, what);
    core_rst_n = 1'b0;
    stop_sources();
    rsp_ignore = 1'b1;
    ticks(8);
    read_expect(REG_STATUS, 32'h1, 32'h1, {what, ", STATUS in reset"});
    write_expect(REG_DRAIN_MAP, map_reset, RESP_SLVERR, {what, ", DRAIN_MAP"});
    write_expect(REG_LANE_EN, 32'hFF, RESP_SLVERR, {what, ", LANE_EN"});
    write_expect(REG_LANE_ERR, 32'hFF, RESP_SLVERR, {what, ", LANE_ERR"});
    write_expect(REG_MBIST_CTRL, 32'h1, RESP_SLVERR, {what, ", MBIST_CTRL"});
    read_expect(REG_STATUS, 32'h1, 32'h1, {what, ", STATUS late in reset"});
    core_rst_n = 1'b1;
    rsp_ignore = 1'b0;
    set_map(reg_map);
    restart_lanes(1, 1'b1);
    check_after_core_reset(what);
    run_until_drained(20000, $sformatf("%s, lane %0d disabled", what, top));

    // Enable the top lane again
    lane_check = 1'b0;
    write_expect(REG_LANE_EN, 32'hFF, RESP_OKAY, "LANE_EN FF");
    waited = 0;
    do begin
      read_value(REG_STATUS, status);
      waited++;
    end while (status[1] && waited < 32);
    lane_check = 1'b0;
    reg_lane_en = lane_mask;
    lane_enabled = lane_mask;
    plan_lane(top, 0, 1);
    run_until_drained(20000, $sformatf("%s, lane %0d", what, top));
  endtask

  task automatic run_reset();
    load_case("short");
    reset_both();
    coders(1'b1);
    plan_all(0, 1);

    // Pulse the core reset alone
    reset_core_alone(0);
    reset_core_alone(1);
    for (int offset = 0; offset < 10; offset++) reset_core_around_write(offset);

    // Keep a swapped map over a core reset
    map_quiet(reversed_map());
    reg_map = reversed_map();
    run_until_drained(20000, "swapped map");
    reset_core_alone(0);

    // Reset the control side, then keep the host's map over a core reset
    reset_ctl_alone();
    reset_core_alone(1);
    for (int delay = 0; delay < 5; delay++) reset_ctl_around_write(delay);

    // Pulse both resets
    reset_both_aligned(0);
    reset_both_aligned(1);
    reset_core_with_writes();
    check_quiet(8'h00, "reset");
  endtask

  task automatic wait_status_settled(string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_value(REG_STATUS, status);
      waited++;
    end while (status[1] && waited < 32);
    if (status[1]) fail($sformatf("%s: STATUS bit 1 stays set", what));
  endtask

  task automatic run_registers();
    int result;
    logic [31:0] data;
    logic [11:0] other [6];
    logic [11:0] read_only [8];
    logic [31:0] read_only_value [8];
    logic [7:0] enables;
    load_case("short");
    reset_both();

    // Read reset values
    read_expect(REG_ID, id_expected, '1, "ID");
    read_expect(12'h001, id_expected, '1, "ID at byte 1");
    read_expect(12'h003, id_expected, '1, "ID at byte 3");
    read_expect(REG_STATUS, 32'h0, '1, "STATUS");
    read_expect(REG_LANE_EN, {24'd0, lane_mask}, '1, "LANE_EN");
    read_expect(REG_LANE_IDLE, {24'd0, lane_mask}, '1, "LANE_IDLE");
    read_expect(REG_LANE_ERR, 32'h0, '1, "LANE_ERR");
    read_expect(REG_DRAIN_MAP, map_reset, '1, "DRAIN_MAP");
    read_expect(REG_MBIST_CTRL, 32'h0, '1, "MBIST_CTRL");
    read_expect(REG_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS");
    read_expect(REG_MBIST_CYCLES, 32'h0, '1, "MBIST_CYCLES");
    read_expect(REG_MBIST_FAIL0, 32'h0, '1, "MBIST_FAIL0");
    read_expect(REG_MBIST_FAIL1, 32'h0, '1, "MBIST_FAIL1");
    read_expect(REG_MBIST_FAIL2, 32'h0, '1, "MBIST_FAIL2");

    // Refuse other offsets
    other = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (other[i]) begin
      axi_read(other[i], data, result);
      if (result != RESP_SLVERR) fail($sformatf("read of offset %h got response %0d", other[i], result));
      axi_write(other[i], 32'hFFFF_FFFF, 4'hF, result);
      if (result != RESP_SLVERR) fail($sformatf("write of offset %h got response %0d", other[i], result));
    end

    // Refuse writes to read-only registers
    read_only = '{REG_ID, REG_STATUS, REG_LANE_IDLE, REG_MBIST_STATUS, REG_MBIST_CYCLES, REG_MBIST_FAIL0, REG_MBIST_FAIL1, REG_MBIST_FAIL2};
    read_only_value = '{id_expected, 32'h0, {24'd0, lane_mask}, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    foreach (read_only[i]) begin
      write_expect(read_only[i], 32'hFFFF_FFFF, RESP_SLVERR, "read-only register");
      read_expect(read_only[i], read_only_value[i], '1, "read-only register after a write");
    end

    // Write zero to MBIST_CTRL and unused LANE_EN bits
    write_expect(REG_MBIST_CTRL, 32'h0, RESP_OKAY, "MBIST_CTRL 0");
    ticks(40);
    read_expect(REG_MBIST_STATUS, 32'h0, '1, "MBIST_STATUS after writing 0");
    write_expect(REG_LANE_EN, 32'hFFFF_FFFF, RESP_OKAY, "LANE_EN all ones");
    wait_status_settled("LANE_EN all ones");
    read_expect(REG_LANE_EN, {24'd0, lane_mask}, '1, "LANE_EN unused bits");

    // Disable two lanes under traffic
    coders(1'b1);
    plan_all(0, 1);
    ticks(20);
    enables = 8'hDB & lane_mask;
    write_expect(REG_LANE_EN, 32'hDB, RESP_OKAY, "LANE_EN DB");
    wait_status_settled("LANE_EN DB");
    lane_enabled = enables;
    lane_check = 1'b1;
    read_expect(REG_LANE_EN, {24'd0, enables}, '1, "LANE_EN DB read back");
    axi_write(REG_LANE_EN, 32'h0, 4'h0, result);
    if (result != RESP_OKAY) fail($sformatf("LANE_EN write without strobes got response %0d", result));
    wait_status_settled("LANE_EN without strobes");
    read_expect(REG_LANE_EN, {24'd0, enables}, '1, "LANE_EN after a write without strobes");
    ticks(300);
    for (int l = 0; l < lane_total; l++) begin
      if (!enables[l] && feed_next[l] >= feed_stop[l]) fail($sformatf("disabled lane %0d took all its beats", l));
    end
    lane_check = 1'b0;
    write_expect(REG_LANE_EN, 32'hFF, RESP_OKAY, "LANE_EN FF");
    wait_status_settled("LANE_EN FF");
    lane_enabled = lane_mask;
    run_until_drained(20000, "lane enable");

    // Read and write one register in the same cycle
    sync_ctl();
    write_begin(REG_LANE_EN, 32'h0F, 4'hF);
    read_begin(REG_LANE_EN);
    wait_axi_idle();
    if (read_ar_edge == write_aw_edge) begin
      if (read_data != {24'd0, lane_mask}) fail($sformatf("read in the cycle of a write returned %h, expected the old %h", read_data, lane_mask));
    end else begin
      $display("[%0d] read taken at %0d and write at %0d, not in one cycle", edge_count, read_ar_edge, write_aw_edge);
    end
    if (write_result != RESP_OKAY) fail($sformatf("LANE_EN 0F got response %0d", write_result));
    wait_status_settled("LANE_EN 0F");
    read_expect(REG_LANE_EN, {24'd0, 8'h0F & lane_mask}, '1, "LANE_EN 0F");

    // Enable one lane at a time
    for (int l = 0; l < lane_total; l++) begin
      enables = 8'h1 << l;
      lane_check = 1'b0;
      write_expect(REG_LANE_EN, {24'd0, enables}, RESP_OKAY, $sformatf("LANE_EN %h", enables));
      wait_status_settled($sformatf("LANE_EN %h", enables));
      read_expect(REG_LANE_EN, {24'd0, enables}, '1, $sformatf("LANE_EN %h read back", enables));
      lane_enabled = enables;
      lane_check = 1'b1;
      ticks(8);
      if (ing_ready[l] !== 1'b1) fail($sformatf("ing%0d_ready low with LANE_EN %h", l, enables));
    end
    lane_check = 1'b0;
    write_expect(REG_LANE_EN, 32'hFF, RESP_OKAY, "LANE_EN FF");
    wait_status_settled("LANE_EN FF");
    lane_enabled = lane_mask;
    read_expect(REG_LANE_EN, {24'd0, lane_mask}, '1, "LANE_EN FF read back");
    check_quiet(8'h00, "registers");
  endtask

  task automatic run_backpressure();
    int waited;
    load_case("workload");
    reset_both();

    // Fill the streams with nothing drained
    coders(1'b0);
    plan_all(0, MAX_BATCHES);
    ticks(1500);
    for (int l = 0; l < lane_total; l++) begin
      if (feed_count[l] >= ing_len[l]) fail($sformatf("lane %0d took every beat with nothing drained", l));
      if (ing_ready[l]) fail($sformatf("ing%0d_ready high with a stream full", l));
    end
    for (int p = 0; p < port_total; p++) begin
      if (port_lane[p] < lane_total && drn_avail[p] != 8'hFF) fail($sformatf("port %0d avail %b with every stream holding words", p, drn_avail[p]));
    end
    read_expect(REG_LANE_IDLE, 32'h0, '1, "LANE_IDLE with every lane stalled");
    $display("[%0d] lanes stalled: %s", edge_count, progress_text());

    // Drain with pauses
    for (int l = 0; l < lane_total; l++) feed_gap[l] = 20;
    waited = 0;
    while (!(feeds_done() && streams_done()) && waited < 100000) begin
      if (waited % 40 == 0) begin
        for (int p = 0; p < port_total; p++) coder_on[p] = random_below(100) < 70;
      end
      tick();
      waited++;
    end
    coders(1'b1);
    run_until_drained(20000, "backpressure");
    check_quiet(8'h00, "backpressure");

    // Hold each stream in turn against the batch-end limit
    load_case("edge");
    repeat_case(2);
    for (int s = 0; s < stream_total; s++) fill_one_stream(s, 7, 0, 0);

    // Hold the streams that fill 128 words against the word limit
    load_case("workload");
    repeat_case(3);
    fill_one_stream(0, 2, 0, 0);
    fill_one_stream(3, 2, 0, 0);
    for (int s = 5; s < stream_total; s++) fill_one_stream(s, 0, 0, 0);
  endtask

  // Drain every stream but one until the lanes stall, then drain that one in bursts of one
  // to four requests about release_gap cycles apart, so that the lanes stall and resume many
  // times. The first request of the held stream comes delay cycles later than it would.
  task automatic fill_one_stream(int held, int last_batch, int release_gap, int delay);
    string what;
    int quiet;
    int waited;
    int beats;
    int previous;
    what = $sformatf("%s batches 0 to %0d, stream %0d held", case_name, last_batch, held);
    if (delay == 1) what = {what, ", released a cycle later"};
    if (delay > 1) what = {what, $sformatf(", released %0d cycles later", delay)};
    reset_both();
    blocked_stream = held;
    coders(1'b1);
    plan_all(0, last_batch);

    // Wait until no lane takes a beat for 100 cycles
    quiet = 0;
    waited = 0;
    previous = -1;
    while (quiet < 100 && waited < 20000) begin
      tick();
      waited++;
      beats = 0;
      for (int l = 0; l < lane_total; l++) beats += feed_count[l];
      if (beats == previous) quiet++;
      else quiet = 0;
      previous = beats;
    end
    $display("[%0d] %s: stalled after %0d cycles, %s", edge_count, what, waited - quiet, progress_text());

    // Check the stall and the other streams
    for (int l = 0; l < lane_total; l++) begin
      if (feed_next[l] >= feed_stop[l] && !ing_valid[l]) fail($sformatf("%s: lane %0d took every beat", what, l));
      if (ing_ready[l]) fail($sformatf("%s: ing%0d_ready high", what, l));
      for (int s = 0; s < stream_total; s++) begin
        if (s != held && exp_ptr[l][s] == 0) fail($sformatf("%s: lane %0d stream %0d drained nothing", what, l, s));
      end
    end
    for (int p = 0; p < port_total; p++) begin
      if (port_lane[p] < lane_total && drn_avail[p] != 8'h1 << held) begin
        fail($sformatf("%s: port %0d avail %b, expected only stream %0d", what, p, drn_avail[p], held));
      end
    end
    read_expect(REG_LANE_IDLE, 32'h0, '1, {what, ", LANE_IDLE"});

    // Drain the held stream
    ticks(delay);
    blocked_stream = -1;
    slow_stream = (release_gap > 0) ? held : -1;
    slow_gap = release_gap;
    run_until_drained(40000, what);
    slow_stream = -1;
    check_quiet(8'h00, what);
  endtask

  // Hold each stream until the long batch after four held batch ends stops the lanes,
  // which leaves a word waiting at the held stream's head while two more fill behind it
  task automatic run_stall();
    int gap;
    if (!$value$plusargs("release_gap=%d", gap)) gap = 16;
    load_case("stall");
    for (int s = 0; s < stream_total; s++) fill_one_stream(s, MAX_BATCHES, gap, 0);
  endtask

  // Records built in the bench
  logic [7:0]  record_buffer [8192];
  int          record_length;
  logic [7:0]  field_buffer [STREAMS][4096];
  int          field_length [STREAMS];
  logic [31:0] history_model [256];
  int          last_taken [LINKS];

  // Count last beats taken
  always @(posedge core_clk) begin
    for (int l = 0; l < link_total; l++) if (ing_valid[l] && ing_ready[l] && ing_last[l]) last_taken[l]++;
  end

  function automatic void record_put(logic [31:0] value, int size);
    for (int i = 0; i < size; i++) begin
      record_buffer[record_length] = value[8*i +: 8];
      record_length++;
    end
  endfunction

  function automatic void field_put(int s, logic [31:0] value, int size);
    for (int i = 0; i < size; i++) begin
      field_buffer[s][field_length[s]] = value[8*i +: 8];
      field_length[s]++;
    end
  endfunction

  function automatic void varint_put(int s, logic [31:0] difference);
    logic [31:0] zigzag;
    logic [7:0] value;
    zigzag = (difference << 1) ^ {32{difference[31]}};
    do begin
      value = {1'b0, zigzag[6:0]};
      zigzag = zigzag >> 7;
      if (zigzag != 0) value[7] = 1'b1;
      field_put(s, {24'd0, value}, 1);
    end while (zigzag != 0);
  endfunction

  // Append one record without tags and its stream bytes
  function automatic void add_untagged_record(logic [31:0] ref_id, logic [31:0] position, int name_length, int cigar_ops, int seq_length);
    logic [31:0] block_size;
    logic [31:0] mate_ref;
    logic [31:0] mate_position;
    logic [31:0] template_length;
    logic [31:0] value;
    int start;
    block_size = 32'(32 + name_length + 4 * cigar_ops + (seq_length + 1) / 2 + seq_length);
    mate_ref = ref_id + 32'(random_below(2));
    mate_position = position + 32'(random_below(2000)) - 32'd1000;
    template_length = 32'(random_below(1200)) - 32'd600;
    start = record_length;

    // Write the fixed fields
    record_put(block_size, 4);
    record_put(ref_id, 4);
    record_put(position, 4);
    record_put(32'(name_length), 1);
    record_put(32'(random_below(61)), 1);
    record_put(32'(random_below(65536)), 2);
    record_put(32'(cigar_ops), 2);
    record_put(32'(random_below(4096)), 2);
    record_put(32'(seq_length), 4);
    record_put(mate_ref, 4);
    record_put(mate_position, 4);
    record_put(template_length, 4);
    for (int i = 0; i < 8; i++) field_put(0, {24'd0, record_buffer[start + i]}, 1);
    for (int i = 12; i < 24; i++) field_put(0, {24'd0, record_buffer[start + i]}, 1);
    varint_put(1, position - history_model[ref_id[7:0]]);
    history_model[ref_id[7:0]] = position;
    field_put(2, mate_ref, 4);
    varint_put(2, mate_position - position);
    field_put(2, template_length, 4);

    // Write the sections
    for (int i = 0; i < name_length; i++) begin
      value = (i == name_length - 1) ? 32'd0 : 32'h41 + 32'(random_below(26));
      record_put(value, 1);
      field_put(3, value, 1);
    end
    for (int i = 0; i < cigar_ops; i++) begin
      value = {28'(1 + random_below(150)), 4'(random_below(9))};
      record_put(value, 4);
      field_put(4, value, 4);
    end
    for (int i = 0; i < (seq_length + 1) / 2; i++) begin
      value = 32'(random_below(256));
      record_put(value, 1);
      field_put(5, value, 1);
    end
    for (int i = 0; i < seq_length; i++) begin
      value = 32'(random_below(94));
      record_put(value, 1);
      field_put(6, value, 1);
    end
  endfunction

  // Cut the batch into beats and the streams into expected words
  function automatic void close_untagged_batch(int l);
    logic [143:0] line;
    int beats;
    int count;
    int words;
    beats = (record_length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      line = '0;
      count = record_length - 16 * b;
      if (count > 16) count = 16;
      for (int i = 0; i < count; i++) line[8*i +: 8] = record_buffer[16*b + i];
      line[132:128] = 5'(count);
      line[133] = (b == beats - 1);
      ing_mem[l][ing_len[l]] = line;
      ing_len[l]++;
    end
    ing_batches[l]++;
    ing_batch_start[l][ing_batches[l]] = ing_len[l];
    record_length = 0;
    for (int s = 0; s < stream_total; s++) begin
      words = field_length[s] / 16;
      for (int w = 0; w <= words; w++) begin
        line = '0;
        count = (w < words) ? 16 : field_length[s] - 16 * words;
        for (int i = 0; i < count; i++) line[8*i +: 8] = field_buffer[s][16*w + i];
        line[132:128] = 5'(count);
        line[133] = (w == words);
        exp_mem[l][s][exp_len[l][s]] = line;
        exp_len[l][s]++;
      end
      exp_batches[l][s]++;
      exp_batch_start[l][s][exp_batches[l][s]] = exp_len[l][s];
      field_length[s] = 0;
    end
  endfunction

  function automatic void build_untagged_case(int l, int batches);
    logic [31:0] refs [4];
    int records;
    refs = '{32'd0, 32'd1, 32'd257, 32'hFFFF_FFFF};
    case_name = "untagged";
    for (int i = 0; i < 256; i++) history_model[i] = '0;
    record_length = 0;
    ing_len[l] = 0;
    ing_batches[l] = 0;
    ing_batch_start[l][0] = 0;
    for (int s = 0; s < stream_total; s++) begin
      field_length[s] = 0;
      exp_len[l][s] = 0;
      exp_batches[l][s] = 0;
      exp_batch_start[l][s][0] = 0;
    end

    // Vary the records, with four in batch 2 so that FIXED ends on a whole word
    for (int b = 0; b < batches; b++) begin
      records = (b == 2) ? 4 : 1 + random_below(3);
      for (int r = 0; r < records; r++) begin
        add_untagged_record(refs[random_below(4)], 32'(random_below(1000000)), 1 + random_below(24), random_below(5), random_below(48));
      end
      close_untagged_batch(l);
    end
    $display("[%0d] lane %0d: %0d untagged batches, %0d beats, TAGS lines %0d", edge_count, l, batches, ing_len[l], exp_len[l][7]);
  endfunction

  task automatic run_avail_only();
    int lane;
    int port;
    int batches;
    int quiet;
    int waited;
    int previous;
    int limit;
    lane = 1;
    port = 1;
    batches = 8;
    reset_both();
    build_untagged_case(lane, batches);
    for (int s = 0; s < stream_total; s++) begin
      for (int i = 0; i < exp_len[lane][s]; i++) begin
        if (s == 7 && exp_mem[lane][s][i][133:0] != {1'b1, 133'd0}) abort($sformatf("TAGS line %0d is not a zero-byte end", i));
      end
    end
    for (int l = 0; l < link_total; l++) last_taken[l] = 0;

    // Fill the batch-end queues with nothing drained
    coders(1'b0);
    plan_lane(lane, 0, batches - 1);
    quiet = 0;
    waited = 0;
    previous = -1;
    while (quiet < 300 && waited < 20000) begin
      tick();
      waited++;
      if (feed_count[lane] == previous) quiet++;
      else quiet = 0;
      previous = feed_count[lane];
    end
    $display("[%0d] lane %0d stalled with %0d of %0d last beats taken, avail %b", edge_count, lane, last_taken[lane], batches, drn_avail[port]);
    if (last_taken[lane] < 4) fail($sformatf("lane %0d stalled after %0d last beats, below the four batch ends a stream holds", lane, last_taken[lane]));

    // Count the beats after the last beat of batch 3, against batch 4 and the bound beyond it
    limit = ing_batch_start[lane][5] - ing_batch_start[lane][4] + FOURTH_END_BEATS;
    $display("[%0d] lane %0d took %0d beats after the last beat of batch 3, at most %0d allowed", edge_count, lane,
             feed_next[lane] - ing_batch_start[lane][4], limit);
    if (feed_next[lane] - ing_batch_start[lane][4] > limit) begin
      fail($sformatf("lane %0d took %0d beats after the last beat of batch 3 with four batch ends held, over %0d", lane,
                     feed_next[lane] - ing_batch_start[lane][4], limit));
    end
    if (last_taken[lane] >= batches) fail($sformatf("lane %0d took all %0d last beats with nothing drained", lane, batches));
    if (ing_ready[lane]) fail($sformatf("ing%0d_ready high with four batch ends held", lane));
    if (drn_avail[port] != 8'hFF) fail($sformatf("port %0d avail %b with batch ends held in every stream", port, drn_avail[port]));

    // Drain on avail alone
    coders(1'b1);
    run_until_drained(20000, "untagged batches");
    $display("[%0d] %0d last beats taken, %0d TAGS ends read, %0d empty responses", edge_count, last_taken[lane], exp_ptr[lane][7], empty_responses);
    if (last_taken[lane] != batches) fail($sformatf("lane %0d took %0d last beats, expected %0d", lane, last_taken[lane], batches));
    check_quiet(8'h00, "avail_only");
  endtask

  // Records of chosen shape
  int          shaped_count;

  // Append one record with the given section lengths and a B:C array tag of array_length
  // values (none for 0), and its stream bytes. The bytes of every field and section are
  // nonzero and change from record to record and along each section, so that a byte lost
  // in a packer's staging slots shows in the drained words.
  function automatic void add_shaped_record(logic [31:0] ref_id, logic [31:0] position, logic [31:0] mate_position,
                                            int name_length, int cigar_ops, int seq_length, int array_length);
    logic [31:0] block_size;
    logic [31:0] mate_ref;
    logic [31:0] template_length;
    logic [31:0] value;
    int tag_length;
    int start;
    tag_length = (array_length > 0) ? 8 + array_length : 0;
    block_size = 32'(32 + name_length + 4 * cigar_ops + (seq_length + 1) / 2 + seq_length + tag_length);
    mate_ref = ref_id ^ 32'h0302_0100;
    template_length = -32'(200 + shaped_count);
    start = record_length;

    // Write the fixed fields
    record_put(block_size, 4);
    record_put(ref_id, 4);
    record_put(position, 4);
    record_put(32'(name_length), 1);
    record_put(32'(1 + shaped_count % 60), 1);
    record_put(32'h4681 + 32'(shaped_count), 2);
    record_put(32'(cigar_ops), 2);
    record_put(32'h0163, 2);
    record_put(32'(seq_length), 4);
    record_put(mate_ref, 4);
    record_put(mate_position, 4);
    record_put(template_length, 4);
    for (int i = 0; i < 8; i++) field_put(0, {24'd0, record_buffer[start + i]}, 1);
    for (int i = 12; i < 24; i++) field_put(0, {24'd0, record_buffer[start + i]}, 1);
    varint_put(1, position - history_model[ref_id[7:0]]);
    history_model[ref_id[7:0]] = position;
    field_put(2, mate_ref, 4);
    varint_put(2, mate_position - position);
    field_put(2, template_length, 4);

    // Write the sections
    for (int i = 0; i < name_length; i++) begin
      value = (i == name_length - 1) ? 32'd0 : 32'h41 + 32'(i % 26);
      record_put(value, 1);
      field_put(3, value, 1);
    end
    for (int i = 0; i < cigar_ops; i++) begin
      value = {8'(8'h01 + i % 7), 8'(8'h40 + i % 150), 8'(8'h21 + i % 200), 8'(8'h10 + i % 9)};
      record_put(value, 4);
      field_put(4, value, 4);
    end
    for (int i = 0; i < (seq_length + 1) / 2; i++) begin
      value = 32'h11 + 32'(i % 200);
      record_put(value, 1);
      field_put(5, value, 1);
    end
    for (int i = 0; i < seq_length; i++) begin
      value = 32'h02 + 32'(i % 60);
      record_put(value, 1);
      field_put(6, value, 1);
    end

    // Write the tag XB:B:C
    if (array_length > 0) begin
      record_put(32'h4342_4258, 4);
      field_put(7, 32'h4342_4258, 4);
      record_put(32'(array_length), 4);
      field_put(7, 32'(array_length), 4);
      for (int i = 0; i < array_length; i++) begin
        value = 32'h30 + 32'(i % 200);
        record_put(value, 1);
        field_put(7, value, 1);
      end
    end
    shaped_count++;
  endfunction

  // Build the batches of one spill round in every lane. The held stream first takes four
  // batch ends, so that the next word it closes waits at the head of its packer. The batch
  // after them closes a second word behind that one and spills the rest of an append into
  // the third staging slot, in its last append together with the batch end (at_end) or in
  // the middle of a section. The spill is the longest that the stream can make: 15 bytes
  // in a walker stream (12 in CIGAR and 4 in SEQ at a batch end), 12 in MATE and 4 in POS.
  // FIXED starts every batch at the same fill, so its round holds the stream against the
  // word limit instead, which the third word of its third batch meets, and spills 12 bytes.
  function automatic void build_spill_case(int held, bit at_end);
    case_name = at_end ? "spill at a batch end" : "spill";
    record_length = 0;
    for (int l = 0; l < lane_total; l++) begin
      ing_len[l] = 0;
      ing_batches[l] = 0;
      ing_batch_start[l][0] = 0;
      for (int s = 0; s < stream_total; s++) begin
        field_length[s] = 0;
        exp_len[l][s] = 0;
        exp_batches[l][s] = 0;
        exp_batch_start[l][s][0] = 0;
      end
      for (int i = 0; i < 256; i++) history_model[i] = '0;
      shaped_count = 0;

      // Fill FIXED with 126 words, two of them the partial words of batch ends, then with
      // two words of the third batch
      if (held == 0) begin
        for (int r = 0; r < 97; r++) add_shaped_record(1, 32'(100 * r), 32'(100 * r + 40), 1, 0, 0, 0);
        close_untagged_batch(l);
        for (int r = 0; r < 3; r++) add_shaped_record(1, 32'(10000 + 100 * r), 32'(10040 + 100 * r), 1, 0, 0, 0);
        close_untagged_batch(l);
        for (int r = 0; r < 3; r++) add_shaped_record(1, 32'(20000 + 100 * r), 32'(20040 + 100 * r), 1, 0, 0, 0);
        add_shaped_record(32'h0403_0205, 32'd30000, 32'd30040, 1, 257, 0, 0);
        for (int r = 0; r < 3; r++) add_shaped_record(1, 32'(40000 + 100 * r), 32'(40040 + 100 * r), 1, 0, 0, 0);
        close_untagged_batch(l);
      end else begin

        // Queue four batch ends
        for (int b = 0; b < 4; b++) begin
          add_shaped_record(7, 32'(1000 + 10 * b), 32'(1030 + 10 * b), 1, 0, 0, 0);
          close_untagged_batch(l);
        end

        // Spill into the third slot. The record of 45 bytes ahead of the NAME moves it to
        // offset 1 of a beat.
        case (held)
          1: begin
            for (int r = 0; r < 6; r++) add_shaped_record(3, (r % 2 == 0) ? 32'h1000_0000 : 32'd0, 32'd20, 1, 0, 0, 0);
            add_shaped_record(3, 32'd10, 32'd30, 1, 0, 0, 0);
            add_shaped_record(3, 32'h1000_000A, 32'h1000_0020, 1, 0, 0, 0);
          end
          2: begin
            add_shaped_record(4, 32'd5000, 32'd5010, 1, 0, 0, 0);
            add_shaped_record(4, 32'd5100, 32'd5110, 1, 0, 0, 0);
            add_shaped_record(4, 32'd5200, 32'h1000_1450, 1, 0, 0, 0);
            add_shaped_record(4, 32'd5300, 32'd5300 - 32'h1000_0000, 1, 0, 0, 0);
          end
          3: begin
            add_shaped_record(5, 32'd6000, 32'd6040, 0, 1, 3, 0);
            add_shaped_record(5, 32'd6100, 32'd6140, at_end ? 47 : 60, 0, 0, 0);
          end
          4: add_shaped_record(5, 32'd6000, 32'd6040, at_end ? 16 : 13, at_end ? 11 : 13, 0, 0);
          5: begin
            if (at_end) begin
              add_shaped_record(5, 32'd6000, 32'd6040, 1, 0, 60, 0);
              add_shaped_record(5, 32'd6100, 32'd6140, 12, 0, 11, 0);
            end else begin
              add_shaped_record(5, 32'd6000, 32'd6040, 13, 0, 100, 0);
            end
          end
          6: add_shaped_record(5, 32'd6000, 32'd6040, 5, 0, 47, 0);
          default: add_shaped_record(5, 32'd6000, 32'd6040, 13, 0, 0, 39);
        endcase
        if (!at_end) add_shaped_record(5, 32'd6200, 32'd6240, 20, 2, 30, 0);
        close_untagged_batch(l);
      end

      // Keep beats waiting behind the stall
      for (int r = 0; r < 3; r++) add_shaped_record(6, 32'(7000 + 100 * r), 32'(7040 + 100 * r), 20, 2, 30, 0);
      close_untagged_batch(l);
    end
  endfunction

  // Spill into the third staging slot of every packer while its head word waits. A batch
  // end spilled there is released in two runs, one cycle apart, because the slot's end flag
  // is read only in the cycle that moves the slot up.
  task automatic run_stall_spill();
    for (int s = 3; s < stream_total; s++) begin
      build_spill_case(s, 1'b1);
      fill_one_stream(s, MAX_BATCHES, 0, 0);
      fill_one_stream(s, MAX_BATCHES, 0, 1);
    end
    for (int s = 0; s < 6; s++) begin
      build_spill_case(s, 1'b0);
      fill_one_stream(s, MAX_BATCHES, 0, 0);
    end
  endtask

  // Drain as fast as the ports allow
  bit          race_paused;
  bit          race_stopped;
  int          race_burst_percent;
  int          race_next [PORTS];
  int          race_burst [PORTS];
  bit          race_driven [PORTS];
  bit          race_low [PORTS];
  bit          race_ready [PORTS];
  int          race_edge [PORTS][INFLIGHT_DEPTH];
  bit          race_flag [PORTS][INFLIGHT_DEPTH];
  int          race_head [PORTS];
  int          race_count [PORTS];
  int          race_requests;
  int          race_low_requests;
  int          race_low_words;
  int          race_high_empty;

  function automatic void race_clear();
    race_paused = 1'b0;
    race_stopped = 1'b0;
    race_requests = 0;
    race_low_requests = 0;
    race_low_words = 0;
    race_high_empty = 0;
    for (int p = 0; p < port_total; p++) begin
      race_next[p] = 0;
      race_burst[p] = 0;
      race_driven[p] = 1'b0;
      race_low[p] = 1'b0;
      race_ready[p] = 1'b0;
      race_head[p] = 0;
      race_count[p] = 0;
    end
  endfunction

  // Pick a stream with its avail bit low, or -1
  function automatic int race_low_stream(int p);
    int start;
    int s;
    start = random_below(STREAMS);
    for (int k = 0; k < stream_total; k++) begin
      s = (start + k) % STREAMS;
      if (!drn_avail[p][s]) return s;
    end
    return -1;
  endfunction

  // Drive one request a port each cycle, after the coders have run
  function automatic void race_cycle(int unsigned now);
    int s;
    int slot;
    for (int p = 0; p < port_total; p++) begin

      // Sort the response of this edge
      if (race_count[p] > 0 && race_edge[p][race_head[p]] + LATENCY == int'(now)) begin
        if (race_flag[p][race_head[p]] && drn_rsp_valid[p]) race_low_words++;
        if (!race_flag[p][race_head[p]] && !drn_rsp_valid[p]) race_high_empty++;
        race_head[p] = (race_head[p] + 1) % INFLIGHT_DEPTH;
        race_count[p]--;
      end

      // Note a request taken at this edge
      if (race_driven[p] && race_ready[p]) begin
        slot = (race_head[p] + race_count[p]) % INFLIGHT_DEPTH;
        race_edge[p][slot] = int'(now);
        race_flag[p][slot] = race_low[p];
        race_count[p]++;
        race_requests++;
        if (race_low[p]) race_low_requests++;
      end
      race_ready[p] = drn_req_ready[p];

      // Choose the next request
      s = -1;
      if (!race_paused && !race_stopped && drn_req_ready[p] && port_lane[p] < lane_total) begin
        if (race_burst[p] == 0 && random_below(100) < race_burst_percent) race_burst[p] = 2 + random_below(6);
        if (race_burst[p] > 0) begin
          race_burst[p]--;
          s = race_low_stream(p);
        end
        for (int k = 0; k < stream_total && s < 0; k++) begin
          if (drn_avail[p][(race_next[p] + k) % STREAMS]) begin
            s = (race_next[p] + k) % STREAMS;
            race_next[p] = (s + 1) % STREAMS;
          end
        end
      end
      race_driven[p] = (s >= 0);
      race_low[p] = (s >= 0) && !drn_avail[p][s];
      drn_req_valid[p] = (s >= 0);
      if (s >= 0) drn_req_stream[p] = 3'(s);
    end
  endfunction

  function automatic bit words_left();
    for (int l = 0; l < lane_total; l++) if (!lane_drained(l)) return 1'b1;
    return 1'b0;
  endfunction

  // Run one case with the aggressive coder, pausing it for part of every period
  task automatic race_case(string name, int limit);
    int waited;
    load_case(name);
    reset_both();
    coders(1'b0);
    race_clear();
    plan_all(0, MAX_BATCHES);
    waited = 0;
    while ((!feeds_done() || words_left()) && waited < limit) begin
      tick();
      waited++;
      race_paused = (waited % 600) >= 450;
      race_cycle(edge_count);
    end
    if (waited >= limit) abort($sformatf("%s not drained after %0d cycles: %s", name, limit, progress_text()));

    // Let the last requests return
    race_stopped = 1'b1;
    for (int i = 0; i < LATENCY + 2; i++) begin
      tick();
      race_cycle(edge_count);
    end
    if (!streams_done()) fail($sformatf("%s: requests still open after the coder stopped", name));
    $display("[%0d] %s: %0d requests, %0d on a low avail bit, %0d of those got a word, %0d empty on a high bit",
             edge_count, name, race_requests, race_low_requests, race_low_words, race_high_empty);
    $display("[%0d] %s done: %s", edge_count, name, progress_text());
    if (race_low_requests == 0) fail($sformatf("%s: no request on a low avail bit", name));
    check_quiet(8'h00, name);
  endtask

  task automatic run_read_race();
    if (!$value$plusargs("burst_percent=%d", race_burst_percent)) race_burst_percent = 10;
    race_case("workload", 100000);
    race_case("edge", 200000);
  endtask

  // Configure, reset the control side, then the core side
  task automatic run_reset_sequence();
    logic [31:0] swapped;
    logic [7:0] enables;
    int disabled;
    int waited;
    bit port0_avail_seen;
    bit port1_avail_seen;
    int taken_before;
    load_case("short");
    reset_both();
    disabled = 2;
    taken_before = feed_count[disabled];
    swapped = map_reset;
    swapped[3:0] = 4'd1;
    swapped[7:4] = 4'd0;
    enables = lane_mask & ~(8'h1 << disabled);

    // Swap ports 0 and 1 and disable one lane
    write_expect(REG_DRAIN_MAP, swapped, RESP_OKAY, "DRAIN_MAP with ports 0 and 1 swapped");
    write_expect(REG_LANE_EN, {24'd0, enables}, RESP_OKAY, $sformatf("LANE_EN %h", enables));
    wait_status_settled("host configuration");
    set_map(swapped);
    reg_map = swapped;
    reg_lane_en = enables;
    lane_enabled = enables;
    lane_check = 1'b1;
    read_expect(REG_DRAIN_MAP, swapped, '1, "DRAIN_MAP as set");
    read_expect(REG_LANE_EN, {24'd0, enables}, '1, "LANE_EN as set");

    // Pulse the control reset alone, two control cycles
    sync_ctl();
    $display("[%0d] control reset alone", edge_count);
    ctl_rst_n = 1'b0;
    axi_drop();
    ticks(4);
    ctl_rst_n = 1'b1;
    read_expect(REG_DRAIN_MAP, swapped, '1, "DRAIN_MAP after the control reset");
    read_expect(REG_LANE_EN, {24'd0, enables}, '1, "LANE_EN after the control reset");
    read_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after the control reset");
    ticks(40);

    // Pulse the core reset alone, four core cycles
    $display("[%0d] core reset alone", edge_count);
    core_rst_n = 1'b0;
    stop_sources();
    rsp_ignore = 1'b1;
    ticks(4);
    core_rst_n = 1'b1;
    rsp_ignore = 1'b0;
    wait_open();
    $display("[%0d] ports open after the core reset", edge_count);
    read_expect(REG_DRAIN_MAP, swapped, '1, "DRAIN_MAP after the core reset");
    read_expect(REG_LANE_EN, {24'd0, enables}, '1, "LANE_EN after the core reset");
    read_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after the core reset");

    // Send a batch into lane 1 and offer one to the disabled lane
    coders(1'b1);
    plan_lane(1, 0, 0);
    plan_lane(disabled, 0, 0);
    port0_avail_seen = 1'b0;
    port1_avail_seen = 1'b0;
    waited = 0;
    while (!(feed_next[1] >= feed_stop[1] && !ing_valid[1] && lane_drained(1) && inflight_count[0] == 0) && waited < 20000) begin
      tick();
      waited++;
      if (drn_avail[0] != 0) port0_avail_seen = 1'b1;
      if (drn_avail[1] != 0 && !port1_avail_seen) begin
        port1_avail_seen = 1'b1;
        fail($sformatf("port 1 avail %b while its lane 0 has no data", drn_avail[1]));
      end
    end
    if (waited >= 20000) abort($sformatf("lane 1 batch not drained from port 0: %s", progress_text()));
    if (!port0_avail_seen) fail("port 0 never showed avail for lane 1");
    if (feed_count[disabled] != taken_before)
      fail($sformatf("disabled lane %0d took %0d beats", disabled, feed_count[disabled] - taken_before));
    $display("[%0d] lane 1 drained from port 0, lane %0d took %0d beats: %s", edge_count, disabled,
             feed_count[disabled] - taken_before, progress_text());

    // Enable the lane again and drain its batch
    lane_check = 1'b0;
    write_expect(REG_LANE_EN, {24'd0, lane_mask}, RESP_OKAY, "LANE_EN all lanes");
    wait_status_settled("LANE_EN all lanes");
    lane_enabled = lane_mask;
    reg_lane_en = lane_mask;
    run_until_drained(20000, $sformatf("lane %0d after enable", disabled));
    check_quiet(8'h00, "reset_sequence");
  endtask

  // Derive the reset values from the lane count
  function automatic void set_lane_count(int count);
    lane_total = count;
    lane_mask = 8'((1 << count) - 1);
    id_expected = 32'h5246_0100 + 32'(count);
    for (int p = 0; p < port_total; p++) map_reset[4*p +: 4] = (p < count) ? 4'(p) : 4'(NO_LANE);
  endfunction

  // Read the lane count with the core side held in reset
  task automatic read_lanes();
    logic [31:0] id;
    int result;
    ticks(8);
    ctl_rst_n = 1'b1;
    axi_read(REG_ID, id, result);
    if (result != RESP_OKAY) abort($sformatf("ID read got response %0d", result));
    if (id[31:16] != 16'h5246 || id[15:8] != 8'h01 || id[7:4] != 4'h0 || id[3:0] == 4'h0 || int'(id[3:0]) > link_total) begin
      abort($sformatf("ID reads %h", id));
    end
    set_lane_count(int'(id[3:0]));
    $display("[%0d] ID %h: %0d lanes, DRAIN_MAP reset value %h", edge_count, id, lane_total, map_reset);

    // Offer a beat that must never be taken on each link without a lane
    for (int l = lane_total; l < link_total; l++) begin
      ing_valid[l] = 1'b1;
      ing_data[l] = {4{32'hA5C3_0000 | 32'(l)}};
      ing_bytes[l] = 5'd16;
      ing_last[l] = 1'b1;
    end
  endtask

  // Set up the bench
  task automatic init_bench();
    int seed;
    rsp_ignore = 1'b1;
    lane_total = LINKS;
    link_total = LINKS;
    port_total = PORTS;
    stream_total = STREAMS;
    set_lane_count(LINKS);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    ing_valid = '0;
    ing_last = '0;
    drn_req_valid = '0;
    for (int l = 0; l < lane_total; l++) begin
      ing_data[l] = '0;
      ing_bytes[l] = '0;
      feed_on[l] = 1'b0;
      feed_next[l] = 0;
      feed_stop[l] = 0;
      feed_offered[l] = 0;
      feed_gap[l] = 0;
      feed_ready_seen[l] = 1'b0;
      feed_first_edge[l] = -1;
      feed_last_edge[l] = -1;
      feed_count[l] = 0;
      feed_batch[l] = 0;
      ing_len[l] = 0;
      ing_batches[l] = 0;
      for (int s = 0; s < stream_total; s++) begin
        exp_ptr[l][s] = 0;
        exp_stop[l][s] = 0;
        exp_skipping[l][s] = 1'b0;
        exp_len[l][s] = 0;
        stream_order[l][s] = s;
      end
    end
    for (int p = 0; p < port_total; p++) begin
      drn_req_stream[p] = '0;
      port_lane[p] = p;
      coder_on[p] = 1'b0;
      coder_next[p] = 0;
      req_hold[p] = -1;
      req_ready_seen[p] = 1'b0;
      clear_inflight(p);
    end
    coder_shuffle = 1'b0;
    hammer_stream = -1;
    blocked_stream = -1;
    slow_stream = -1;
    slow_gap = 0;
    for (int p = 0; p < port_total; p++) begin
      slow_next[p] = 0;
      slow_left[p] = 1;
    end
    rsp_ignore = 1'b1;
    latency_max = 0;
    last_request_edge = 0;
    words_checked = 0;
    empty_responses = 0;
    skipped_words = 0;
    lane_enabled = lane_mask;
    lane_check = 1'b0;
    map_next = map_reset;
    map_armed = 1'b0;
    map_settling = 1'b0;
    reg_map = map_reset;
    reg_lane_en = lane_mask;
    core_in_reset = 1'b0;
    core_low_edge = 0;
    core_high_edge = 0;
    core_opening = 1'b0;
    open_check_ports = 1'b1;
    ing_opened = '0;
    req_opened = '0;
    ctl_in_reset = 1'b0;
    ctl_low_edge = 0;
    ctl_high_edge = 0;
    ctl_was_reset = 1'b0;
    write_start = 1'b0;
    write_busy = 1'b0;
    write_aw_done = 1'b0;
    write_w_done = 1'b0;
    write_result = -1;
    write_aw_edge = 0;
    write_b_edge = 0;
    read_start = 1'b0;
    read_busy = 1'b0;
    read_data = '0;
    read_result = -1;
    read_ar_edge = 0;
    read_r_edge = 0;
    awready_seen = 1'b0;
    wready_seen = 1'b0;
    arready_seen = 1'b0;
    bvalid_seen = 1'b0;
    rvalid_seen = 1'b0;
    bresp_seen = '0;
    rresp_seen = '0;
    rdata_seen = '0;
    mbist_watch = 1'b0;
    mbist_closed_seen = 1'b0;
    mbist_open_seen = 1'b0;
    step_faults_on = 1'b0;
    step_fault = '0;
    error_count = 0;
    first_error = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("inflight=%d", stream_inflight_limit)) stream_inflight_limit = 4;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
  endtask

  // Select the run
  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": watchdog_edges = 80000;
      "mbist": watchdog_edges = 60000;
      "stuck": watchdog_edges = 60000;
      "stuck_all": watchdog_edges = 100000;
      "stuck_steps": watchdog_edges = 60000;
      "mbist_race": watchdog_edges = 200000;
      "edge": watchdog_edges = 550000;
      "read_race": watchdog_edges = 300000;
      "malformed": watchdog_edges = 720000;
      "malformed_sweep": watchdog_edges = 300000;
      "malformed_prefix": watchdog_edges = 300000;
      default: watchdog_edges = 120000;
    endcase
    #1;
    $display("[%0d] run %s, core clock %0.3f ns", edge_count, test_name, period_ns);
    read_lanes();
    case (test_name)
      "workload": run_workload();
      "short_batches": begin
        worst_excess = -1000000;
        run_short_batches();
      end
      "mbist": run_mbist();
      "stuck": run_stuck();
      "stuck_all": begin
        run_stuck_all();
        run_stuck_steps();
      end
      "stuck_steps": run_stuck_steps();
      "edge": begin
        run_edge();
        run_read_race();
      end
      "malformed": begin
        run_malformed();
        run_malformed_sweep();
        run_malformed_prefix();
      end
      "malformed_sweep": run_malformed_sweep();
      "malformed_prefix": run_malformed_prefix();
      "drainmap": run_drainmap();
      "mbist_race": run_mbist_race();
      "reset": begin
        run_reset();
        run_reset_sequence();
      end
      "registers": run_registers();
      "backpressure": begin
        run_backpressure();
        run_avail_only();
      end
      "stall": begin
        run_stall();
        run_stall_spill();
      end
      "stall_spill": run_stall_spill();
      "avail_only": run_avail_only();
      "read_race": run_read_race();
      "reset_sequence": run_reset_sequence();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Drive the clocks
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

endmodule

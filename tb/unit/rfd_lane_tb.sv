// Lane testbench on the case vectors
`timescale 1ns/1ps

module rfd_lane_tb;

  localparam int BEATS_MAX = 8192;
  localparam int LINES_MAX = 4096;
  localparam int LATENCY = 4;

  bit clk = 0;
  always #0.5 clk = ~clk;

  logic         core_rst_n = 0;
  logic         ing_valid = 0;
  wire          ing_ready;
  logic [127:0] ing_data = 0;
  logic [4:0]   ing_bytes = 0;
  logic         ing_last = 0;
  logic         drn_req_valid = 0;
  logic [2:0]   drn_req_stream = 0;
  wire          drn_rsp_valid;
  wire [127:0]  drn_rsp_data;
  wire [4:0]    drn_rsp_count;
  wire          drn_rsp_last;
  wire          drn_rsp_error;
  wire [7:0]    drn_avail;
  wire [8:0]    bist_fail;
  wire          sta_idle;
  wire          sta_error;
  wire [7:0]    scan_out;

  rfd_lane u_lane (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_bytes(ing_bytes),
    .ing_last(ing_last),
    .ing_hold(1'b0),
    .drn_req_valid(drn_req_valid),
    .drn_req_stream(drn_req_stream),
    .drn_rsp_valid(drn_rsp_valid),
    .drn_rsp_data(drn_rsp_data),
    .drn_rsp_count(drn_rsp_count),
    .drn_rsp_last(drn_rsp_last),
    .drn_rsp_error(drn_rsp_error),
    .drn_avail(drn_avail),
    .bist_active(1'b0),
    .bist_macro(4'd0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_check(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .sta_idle(sta_idle),
    .sta_error(sta_error),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Vectors of one lane
  logic [143:0] beats [BEATS_MAX];
  logic [143:0] lines [8][LINES_MAX];
  logic [31:0]  info [13];
  int           beat_total;
  int           line_total [8];

  int           cycle = 0;
  int           errors = 0;
  int           run_errors;
  int           misses = 0;
  string        miss_list = "";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_lane(input string name, input int lane, output bit ok);
    string prefix;
    ok = 1;
    prefix = $sformatf("tests/cases/%s.lane%0d", name, lane);
    for (int i = 0; i < BEATS_MAX; i++) beats[i] = 'x;
    for (int i = 0; i < 13; i++) info[i] = 'x;
    $readmemh({prefix, ".ing.hex"}, beats);
    $readmemh({prefix, ".info.hex"}, info);
    beat_total = -1;
    for (int i = 0; i < BEATS_MAX; i++) begin
      if (beats[i] === 144'd1 << 136) begin
        beat_total = i;
        break;
      end
    end
    if (beat_total < 0 || $isunknown(info[12])) begin
      $display("ERROR lane: %s.ing.hex or .info.hex missing or without its end line", prefix);
      ok = 0;
      return;
    end
    for (int k = 0; k < 8; k++) begin
      logic [143:0] stream_lines [LINES_MAX];
      for (int i = 0; i < LINES_MAX; i++) stream_lines[i] = 'x;
      $readmemh($sformatf("%s.s%0d.hex", prefix, k), stream_lines);
      line_total[k] = -1;
      for (int i = 0; i < LINES_MAX; i++) begin
        lines[k][i] = stream_lines[i];
        if (line_total[k] < 0 && stream_lines[i] === 144'd1 << 136) line_total[k] = i;
      end
      if (line_total[k] < 0 || line_total[k] != info[5 + k]) begin
        $display("ERROR lane: %s.s%0d.hex missing, without its end line or not matching the info file", prefix, k);
        ok = 0;
      end
    end
  endtask

  // Ingest side
  int  feed_index;
  int  feed_first;
  int  feed_last;
  bit  took = 0;

  always @(posedge clk) took <= ing_valid & ing_ready;

  task automatic drive_beat();
    ing_data = beats[feed_index][127:0];
    ing_bytes = beats[feed_index][132:128];
    ing_last = beats[feed_index][133];
    ing_valid = 1;
  endtask

  // Drain side
  int  next_line [8];
  bit  skipping [8];
  int  inflight [8];
  int  request_stream [$];
  bit  request_valid [$];
  int  round;
  int  batch_ends;
  int  error_pulses;
  int  bad_responses;

  always @(posedge clk) if (core_rst_n && sta_error) error_pulses++;

  // Count the cycles lost inside the lane while a batch is open
  int  starved;
  int  scatter_held;
  int  header_held;
  bit  open_batch;
  bit  show_stalls = $test$plusargs("stalls");
  logic [7:0] space_before;
  always @(posedge clk) space_before <= u_lane.u_scatter.next_space;
  int  walker_first;
  int  walker_last;
  always @(posedge clk) begin
    if (core_rst_n && u_lane.u_walker.in_valid && u_lane.u_walker.in_ready) begin
      if (walker_first < 0) walker_first = cycle;
      walker_last = cycle;
    end
  end
  always @(posedge clk) begin
    if (core_rst_n && open_batch) begin
      if (!u_lane.u_walker.in_valid && u_lane.u_walker.in_ready) starved++;
      if (!u_lane.sc_ready) begin
        scatter_held++;
        if (show_stalls) $display("lane: cycle %0d scatter not ready, packer space %b a cycle before", cycle, space_before);
      end
      if (u_lane.u_header.size_block || u_lane.u_header.mate_block) header_held++;
    end
  end
  always @(posedge clk) if (core_rst_n && u_lane.batch_end) batch_ends++;

  // Watch the descriptor queue
  // A third record descriptor needs a capture while the walker still holds
  // the descriptor four records back, so three whole records and 24 bytes, at
  // least 132 bytes, would lie between the walker and the header's input. At
  // a take, the stages from the walker's current beat to the header's first
  // hold at most seven beats, which puts a capture at most 127 bytes past the
  // walker's beat. An end marker is not a record, and it can fill the third
  // entry behind two descriptors, so the bound is on descriptors alone.
  bit  queue_check = $test$plusargs("queue_check");
  int  queue_most;
  int  descriptor_most;
  int  marker_most;
  int  descriptor_two_first;
  int  descriptor_two_cycles;
  int  descriptor_three_first;
  int  full_first;
  int  full_cycles;
  int  full_times;
  int  full_markers;
  int  capture_lead_most;
  int  capture_reach_most;
  int  take_held_most;
  int  captures;
  int  frees;
  int  entries_before;
  always @(posedge clk) begin
    int entries;
    int markers;
    int descriptors;
    int held;
    int lead;
    int reach;
    int released;
    if (core_rst_n) begin
      entries = $countones(u_lane.u_header.u_desc_queue.valid_q);
      markers = 0;
      for (int i = 0; i < 3; i++) begin
        if (u_lane.u_header.u_desc_queue.valid_q[i] && u_lane.u_header.u_desc_queue.data_q[i][91]) markers++;
      end
      descriptors = entries - markers;
      held = u_lane.u_header.stage1_valid_q + u_lane.u_header.stage2_valid_q + u_lane.u_header.stage3_valid_q +
             u_lane.u_walker.queue_count_q + u_lane.u_walker.far_valid_q + u_lane.u_walker.near_valid_q +
             u_lane.u_walker.current_valid_q;
      released = u_lane.u_walker.store_free + (u_lane.u_walker.store_flush && !u_lane.u_walker.head_marker) +
                 u_lane.u_header.desc_discard;
      lead = captures - frees - released;
      reach = 16 * held + u_lane.u_header.size_byte;

      // count descriptors and markers
      if (entries > queue_most) queue_most = entries;
      if (descriptors > descriptor_most) descriptor_most = descriptors;
      if (markers > marker_most) marker_most = markers;
      if (descriptors == 2) begin
        if (descriptor_two_first < 0) descriptor_two_first = cycle;
        descriptor_two_cycles++;
      end
      if (descriptors == 3 && descriptor_three_first < 0) descriptor_three_first = cycle;
      if (entries == 3) begin
        if (full_first < 0) full_first = cycle;
        full_cycles++;
        if (entries_before != 3) begin
          full_times++;
          if (markers != 0) full_markers++;
        end
      end
      entries_before = entries;

      // measure the capture against the walker
      if (u_lane.u_header.take && held > take_held_most) take_held_most = held;
      if (u_lane.u_header.size_event) begin
        if (lead > capture_lead_most) capture_lead_most = lead;
        if (reach > capture_reach_most) capture_reach_most = reach;
      end

      // count the records across batch ends
      // The next batch's first record can be captured before the batch end,
      // and a cut record's descriptor is flushed after it, so the counts run
      // over the whole lane.
      captures += u_lane.u_header.size_event;
      frees += released;
    end
  end

  function automatic void check_response(input int stream);
    logic [143:0] expected;
    if (next_line[stream] >= line_total[stream]) begin
      $display("ERROR lane: stream %0d response beyond the %0d expected lines (count %0d last %0d)", stream,
               line_total[stream], drn_rsp_count, drn_rsp_last);
      run_errors++;
      return;
    end
    expected = lines[stream][next_line[stream]];
    if (expected[137]) begin
      if (drn_rsp_last) next_line[stream]++;
      return;
    end
    if (drn_rsp_data !== expected[127:0] || drn_rsp_count !== expected[132:128] || drn_rsp_last !== expected[133]) begin
      if (bad_responses < 10) begin
        $display("ERROR lane: stream %0d line %0d got count %0d last %0d data %032x", stream, next_line[stream],
                 drn_rsp_count, drn_rsp_last, drn_rsp_data);
        $display("            expected count %0d last %0d data %032x", expected[132:128], expected[133], expected[127:0]);
      end
      bad_responses++;
      run_errors++;
    end
    next_line[stream]++;
  endfunction

  function automatic bit drained();
    for (int k = 0; k < 8; k++) if (next_line[k] < line_total[k]) return 0;
    return 1;
  endfunction

  // Check the descriptor queue against its bound
  task automatic check_queue(input string name, input int lane);
    string two;
    string three;
    string full;
    two = (descriptor_two_first < 0) ? "never" :
          $sformatf("from cycle %0d for %0d cycles", descriptor_two_first, descriptor_two_cycles);
    three = (descriptor_three_first < 0) ? "never" : $sformatf("at cycle %0d", descriptor_three_first);
    full = (full_first < 0) ? "never" :
           $sformatf("%0d times from cycle %0d for %0d cycles, %0d of them with a marker", full_times, full_first,
                     full_cycles, full_markers);
    $display("lane: %s lane %0d: descriptor queue peak %0d descriptors, %0d markers, %0d of 3 entries in all", name, lane,
             descriptor_most, marker_most, queue_most);
    $display("lane: %s lane %0d: two descriptors held %s, three held %s, three entries in all %s", name, lane, two,
             three, full);
    $display("lane: %s lane %0d: a capture came at most %0d records and %0d bytes ahead of the walker, %0d beats held at a take",
             name, lane, capture_lead_most, capture_reach_most, take_held_most);
    if (descriptor_three_first >= 0) begin
      $display("ERROR lane: the descriptor queue held three record descriptors at cycle %0d", descriptor_three_first);
      run_errors++;
    end
    if (capture_lead_most > 3 || take_held_most > 7) begin
      $display("ERROR lane: a capture ran %0d records ahead with %0d beats held, over the bound of 3 and 7",
               capture_lead_most, take_held_most);
      run_errors++;
    end
    if (descriptor_most < 2 || capture_reach_most < 127) begin
      $display("ERROR lane: the run fell short of the bound, a peak of %0d of 2 descriptors and %0d of 127 bytes",
               descriptor_most, capture_reach_most);
      run_errors++;
    end
    if (captures != frees) begin
      $display("ERROR lane: %0d records captured, %0d descriptors used, flushed or discarded", captures, frees);
      run_errors++;
    end
  endtask

  // Run one lane of one case
  task automatic run_lane(input string name, input int lane);
    bit ok;
    int start;
    int idle_seen;
    int end_cycle;
    int span;
    int to_end;
    bit queue_run;
    bit pause_drain;
    logic [15:0] pause_seed;
    int pause_left;
    int drain_left;
    load_lane(name, lane, ok);
    if (!ok) begin
      errors++;
      misses++;
      miss_list = {miss_list, $sformatf(" %s.lane%0d(files)", name, lane)};
      return;
    end
    run_errors = 0;
    error_pulses = 0;
    batch_ends = 0;
    bad_responses = 0;
    feed_index = 0;
    feed_first = -1;
    feed_last = -1;
    end_cycle = -1;
    round = 0;
    request_stream = {};
    request_valid = {};
    starved = 0;
    walker_first = -1;
    walker_last = -1;
    scatter_held = 0;
    header_held = 0;
    open_batch = 0;
    queue_run = queue_check || name == "queue";
    pause_drain = name == "queue" && lane % 2 == 1;
    pause_seed = 16'hACE1 + lane;
    pause_left = 0;
    drain_left = 0;
    queue_most = 0;
    descriptor_most = 0;
    marker_most = 0;
    descriptor_two_first = -1;
    descriptor_two_cycles = 0;
    descriptor_three_first = -1;
    full_first = -1;
    full_cycles = 0;
    full_times = 0;
    full_markers = 0;
    entries_before = 0;
    capture_lead_most = 0;
    capture_reach_most = 0;
    take_held_most = 0;
    captures = 0;
    frees = 0;
    for (int k = 0; k < 8; k++) begin
      next_line[k] = 0;
      inflight[k] = 0;
    end

    // reset
    @(negedge clk);
    core_rst_n = 0;
    ing_valid = 0;
    drn_req_valid = 0;
    repeat (4) @(negedge clk);
    core_rst_n = 1;
    repeat (2) @(negedge clk);
    start = cycle;

    while (1) begin
      @(negedge clk);

      // ingest
      if (took) begin
        open_batch = 1;
        if (feed_first < 0) feed_first = cycle;
        feed_last = cycle;
        feed_index++;
      end
      if (feed_index < beat_total) begin
        if (!ing_valid || took) drive_beat();
      end else begin
        ing_valid = 0;
      end

      // responses to requests made LATENCY cycles ago
      if (request_stream.size() >= LATENCY) begin
        int stream;
        bit valid;
        stream = request_stream.pop_front();
        valid = request_valid.pop_front();
        if (valid) begin
          inflight[stream]--;
          if (drn_rsp_valid) check_response(stream);
        end else if (drn_rsp_valid) begin
          $display("ERROR lane: response without a request");
          run_errors++;
        end
      end

      // hold the drain in pauses of 1 to 64 cycles, so that the scatter stalls
      if (pause_drain) begin
        pause_seed = {pause_seed[14:0], pause_seed[15] ^ pause_seed[13] ^ pause_seed[12] ^ pause_seed[10]};
        if (pause_left > 0) begin
          pause_left--;
        end else if (drain_left > 0) begin
          drain_left--;
        end else begin
          pause_left = 1 + pause_seed[5:0];
          drain_left = 1 + pause_seed[13:8];
        end
      end

      // next request, round robin over the streams that show data
      drn_req_valid = 0;
      for (int j = 0; j < 8; j++) begin
        int k;
        k = (round + j) % 8;
        if (pause_left == 0 && drn_avail[k] && inflight[k] < 2 && next_line[k] < line_total[k]) begin
          drn_req_valid = 1;
          drn_req_stream = k[2:0];
          inflight[k]++;
          round = k + 1;
          break;
        end
      end
      request_stream.push_back(drn_req_stream);
      request_valid.push_back(drn_req_valid);

      if (end_cycle < 0 && batch_ends == info[2]) begin
        end_cycle = cycle;
        open_batch = 0;
      end
      if (feed_index >= beat_total && drained() && sta_idle) break;
      if (cycle - start > 200000) begin
        $display("ERROR lane: %s lane %0d time-out, beats %0d of %0d, lines %0d %0d %0d %0d %0d %0d %0d %0d", name, lane,
                 feed_index, beat_total, next_line[0], next_line[1], next_line[2], next_line[3], next_line[4],
                 next_line[5], next_line[6], next_line[7]);
        run_errors++;
        break;
      end
    end
    drn_req_valid = 0;

    // report
    if (error_pulses != info[4]) begin
      $display("ERROR lane: %0d error pulses, %0d malformed records expected", error_pulses, info[4]);
      run_errors++;
    end
    span = feed_last - feed_first + 1;
    to_end = end_cycle - feed_first;
    if (info[2] == 1) begin
      $display("lane: %s lane %0d: %0d beats, %0d records, rule %0d cycles, ingest took %0d cycles, first beat to batch end %0d cycles%s",
               name, lane, info[0], info[1], info[3], span, to_end, (span > info[3]) ? " OVER THE RULE" : "");
      if (span > info[3]) run_errors++;
    end else begin
      $display("lane: %s lane %0d: %0d beats, %0d records, %0d batches, ingest took %0d cycles, first beat to last batch end %0d cycles",
               name, lane, info[0], info[1], info[2], span, to_end);
    end
    $display("lane: %s lane %0d: walker input took %0d cycles, was empty %0d cycles, scatter not ready %0d, header held for room %0d",
             name, lane, walker_last - walker_first + 1, starved, scatter_held, header_held);
    if (queue_run) check_queue(name, lane);
    if (run_errors == 0) begin
      $display("lane: %s lane %0d pass", name, lane);
    end else begin
      $display("lane: %s lane %0d FAIL, %0d errors", name, lane, run_errors);
      errors += run_errors;
      misses++;
      miss_list = {miss_list, $sformatf(" %s.lane%0d", name, lane)};
    end
  endtask

  initial begin : main
    string cases [5] = '{"workload", "edge", "malformed", "short", "queue"};
    string only;
    bit have_only;
    have_only = $value$plusargs("case=%s", only);
    foreach (cases[c]) begin
      if (have_only && cases[c] != only) continue;
      for (int lane = 0; lane < 8; lane++) run_lane(cases[c], lane);
    end
    if (errors == 0) $display("lane: PASS");
    else $display("lane: FAIL, %0d errors in%s", errors, miss_list);
    $finish;
  end

endmodule

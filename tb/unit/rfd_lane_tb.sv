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

  // Batch ends behind a flush
  // Each sequence waits for an idle lane, then sends batch A, whose last
  // record ends at its byte 36, a malformed batch B of 1 to 48 bytes, a
  // well-formed batch C and a well-formed batch D. The walker ends A at the
  // header end, so its flush drops A's last descriptor and marker while B,
  // which needs no descriptor, can already end.
  typedef logic [7:0] byte_list [$];

  localparam int FLUSH_SHAPES = 17;
  localparam int FLUSH_LENGTH_MOST = 48;

  logic [143:0] flush_beats [$];
  int           flush_gaps [$];
  bit           flush_waits [$];
  int           flush_beat_sequence [$];
  string        flush_batch_notes [$];
  int           flush_sequences;
  int           flush_flagged;
  int           flush_batches;

  logic [7:0]   batch_bytes [$];
  logic [7:0]   batch_streams [8][$];
  bit           batch_flagged;
  logic [31:0]  model_history [256];

  logic [7:0]   expected_bytes [8][$];
  int           expected_length [8][$];
  bit           expected_flag [8][$];
  int           expected_batch [8][$];
  int           stream_got [8];
  bit           stream_bad [8];
  int           stream_batches [8];
  int           flush_errors;
  int           flush_error_ends;
  int           flush_clean_ends;

  // Pack little-endian numbers
  function automatic void put_word(ref logic [7:0] data [$], input logic [31:0] value, input int size);
    for (int i = 0; i < size; i++) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [31:0] read_word(input logic [7:0] data [$], input int offset);
    return {data[offset + 3], data[offset + 2], data[offset + 1], data[offset]};
  endfunction

  // Append a varint of the zigzag of a difference
  function automatic void put_varint(ref logic [7:0] data [$], input logic [31:0] difference);
    logic [31:0] code;
    code = {difference[30:0], 1'b0} ^ {32{difference[31]}};
    while (code >= 32'h80) begin
      data.push_back({1'b1, code[6:0]});
      code = code >> 7;
    end
    data.push_back(code[7:0]);
  endfunction

  // Build one record
  // A name length of 0 leaves the name out, and tag set 0 gives no tags.
  function automatic byte_list make_record(input int ref_id, input logic [31:0] pos, input int name_length,
                                           input int operations, input int bases, input int tag_set);
    logic [7:0] data [$];
    logic [7:0] body [$];
    for (int i = 0; i + 1 < name_length; i++) body.push_back(8'h41 + $urandom_range(0, 25));
    if (name_length > 0) body.push_back(8'h00);
    for (int i = 0; i < operations; i++) put_word(body, {$urandom_range(1, 200), 4'($urandom_range(0, 8))}, 4);
    for (int i = 0; i < (bases + 1) / 2; i++) body.push_back($urandom_range(0, 255));
    for (int i = 0; i < bases; i++) body.push_back($urandom_range(2, 41));
    if (tag_set >= 1) begin
      body.push_back("N");
      body.push_back("M");
      body.push_back("C");
      body.push_back($urandom_range(0, 9));
    end
    if (tag_set >= 2) begin
      body.push_back("M");
      body.push_back("D");
      body.push_back("Z");
      for (int i = 0; i < 4; i++) body.push_back(8'h30 + $urandom_range(0, 9));
      body.push_back(8'h00);
      body.push_back("X");
      body.push_back("S");
      body.push_back("s");
      put_word(body, $urandom_range(0, 65535), 2);
    end
    put_word(data, 32 + body.size(), 4);
    put_word(data, ref_id, 4);
    put_word(data, pos, 4);
    data.push_back(name_length[7:0]);
    data.push_back($urandom_range(0, 60));
    put_word(data, $urandom_range(0, 65535), 2);
    put_word(data, operations, 2);
    put_word(data, $urandom_range(0, 65535), 2);
    put_word(data, bases, 4);
    put_word(data, ref_id, 4);
    put_word(data, pos + $urandom_range(0, 600) - 300, 4);
    put_word(data, $urandom_range(0, 1000) - 500, 4);
    return {data, body};
  endfunction

  // Size a record exactly
  function automatic byte_list sized_record(input int ref_id, input logic [31:0] pos, input int length);
    int name_length;
    name_length = length - 36 - 4 - (3 + 5) - 4;
    if (name_length < 0) begin
      $display("ERROR lane: flush: no record of %0d bytes", length);
      return make_record(ref_id, pos, 0, 0, 0, 0);
    end
    return make_record(ref_id, pos, name_length, 1, 5, 1);
  endfunction

  // Append a whole record to the batch and to its expected streams
  task automatic add_record(input byte_list record);
    int start;
    logic [31:0] block_size;
    logic [31:0] ref_id;
    logic [31:0] pos;
    int name_length;
    int cigar_length;
    int bases;
    int sections [4];
    int offset;
    start = batch_bytes.size();
    foreach (record[i]) batch_bytes.push_back(record[i]);
    if (batch_flagged) return;

    // append the header streams
    block_size = read_word(record, 0);
    ref_id = read_word(record, 4);
    pos = read_word(record, 8);
    for (int i = 0; i < 8; i++) batch_streams[0].push_back(record[i]);
    for (int i = 12; i < 24; i++) batch_streams[0].push_back(record[i]);
    put_varint(batch_streams[1], pos - model_history[ref_id[7:0]]);
    model_history[ref_id[7:0]] = pos;
    for (int i = 24; i < 28; i++) batch_streams[2].push_back(record[i]);
    put_varint(batch_streams[2], read_word(record, 28) - pos);
    for (int i = 32; i < 36; i++) batch_streams[2].push_back(record[i]);

    // append the sections and tags
    name_length = record[12];
    cigar_length = 4 * {record[17], record[16]};
    bases = read_word(record, 20);
    sections = '{name_length, cigar_length, (bases + 1) / 2, bases};
    offset = 36;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < sections[k]; i++) batch_streams[3 + k].push_back(record[offset + i]);
      offset += sections[k];
    end
    for (int i = offset; i < 4 + block_size; i++) batch_streams[7].push_back(record[i]);
  endtask

  // Append a malformed tail, which flags the batch
  task automatic add_fault(input byte_list data);
    foreach (data[i]) batch_bytes.push_back(data[i]);
    batch_flagged = 1;
  endtask

  // Write the batch in the layout of the case files
  // The reference model can then check the expected streams with
  // +flush_dump=PREFIX, which writes PREFIX.ing.hex and PREFIX.s0.hex to s7.
  int  flush_files [9];
  bit  flush_dumping = 0;

  function automatic void dump_batch(input int beats);
    for (int b = flush_beats.size() - beats; b < flush_beats.size(); b++) $fdisplay(flush_files[8], "%036x", flush_beats[b]);
    for (int k = 0; k < 8; k++) begin
      int size;
      size = expected_length[k][expected_length[k].size() - 1];
      for (int at = 0; at < size || (!batch_flagged && at == size); at += 16) begin
        logic [143:0] line;
        int count;
        line = '0;
        count = (size - at > 16) ? 16 : size - at;
        for (int i = 0; i < count; i++) line[8*i +: 8] = expected_bytes[k][expected_bytes[k].size() - size + at + i];
        line[132:128] = count;
        if (batch_flagged) line[138] = 1;
        else if (count < 16) line[133] = 1;
        $fdisplay(flush_files[k], "%036x", line);
      end
      if (batch_flagged) $fdisplay(flush_files[k], "%036x", 144'd1 << 137);
    end
  endfunction

  // Close the batch into beats and expected streams
  task automatic close_batch(input int gap, input bit wait_idle, input int number, input string note);
    int beats;
    beats = (batch_bytes.size() + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] data;
      int count;
      data = '0;
      count = 0;
      for (int i = 0; i < 16 && 16 * b + i < batch_bytes.size(); i++) begin
        data[8*i +: 8] = batch_bytes[16 * b + i];
        count++;
      end
      flush_beats.push_back({10'd0, b == beats - 1, 5'(count), data});
      flush_gaps.push_back(b == 0 ? gap : 0);
      flush_waits.push_back(b == 0 && wait_idle);
      flush_beat_sequence.push_back(number);
    end
    for (int k = 0; k < 8; k++) begin
      foreach (batch_streams[k][i]) expected_bytes[k].push_back(batch_streams[k][i]);
      expected_length[k].push_back(batch_streams[k].size());
      expected_flag[k].push_back(batch_flagged);
      expected_batch[k].push_back(flush_batches);
      batch_streams[k] = {};
    end
    if (batch_flagged) note = {note, ", malformed"};
    flush_batch_notes.push_back($sformatf("sequence %0d %s, %0d bytes", number, note, batch_bytes.size()));
    if (flush_dumping) dump_batch(beats);
    if (batch_flagged) begin
      flush_flagged++;
      for (int i = 0; i < 256; i++) model_history[i] = 0;
    end
    flush_batches++;
    batch_bytes = {};
    batch_flagged = 0;
  endtask

  // Build one sequence of A, B, C and D
  // Shape 0 sends A as its last record alone, and shape 1 + o places that
  // record at offset o of its beat behind one or two records.
  task automatic add_sequence(input int number, input bit cut, input int shape, input int length, input bit bad_size,
                              input int gap_before, input int gap_after);
    int ref_id;
    logic [31:0] pos;
    byte_list record;
    byte_list tail;
    string note;
    ref_id = number % 7 + 256 * (number % 3);
    pos = $urandom_range(0, 32'h3FFF_FFFF);

    // lead A's last record
    if (shape > 0) begin
      int offset;
      offset = shape - 1;
      if (offset % 2 == 0) begin
        add_record(sized_record(ref_id + 1, pos + 100, 64 + offset));
      end else begin
        add_record(make_record(ref_id + 2, pos + 200, 0, 0, 0, 0));
        add_record(sized_record(ref_id + 1, pos + 100, 60 + offset));
      end
    end

    // end A at a header end
    if (cut) begin
      record = make_record(ref_id, pos, 6, 2, 9, 2);
      record = record[0:35];
      add_fault(record);
    end else begin
      add_record(make_record(ref_id, pos, 0, 0, 0, 0));
    end
    note = $sformatf("A %s, %s", cut ? "cut at byte 36" : "ends in a record of 36 bytes",
                     shape == 0 ? "one record" : $sformatf("last record at offset %0d", shape - 1));
    close_batch(0, 1, number, note);

    // cut B before its end or give it a short block_size
    if (bad_size) begin
      tail = make_record(ref_id + 3, pos + 300, 0, 0, 0, 0);
      tail[0] = $urandom_range(0, 31);
      tail[1] = 0;
      for (int i = 36; i < length; i++) tail.push_back($urandom_range(0, 255));
    end else begin
      tail = make_record(ref_id + 3, pos + 300, 9, 3, 14, 2);
    end
    tail = tail[0:length - 1];
    add_fault(tail);
    close_batch(gap_before, 0, number, $sformatf("B %s, %0d bytes", bad_size ? "block_size under 32" : "cut", length));

    // follow with two well-formed batches
    add_record(make_record(ref_id + 4, pos + 400, 11, 2, 20, 2));
    add_record(make_record(ref_id, pos + 500, 0, 0, 0, 0));
    close_batch(gap_after, 0, number, "C");
    add_record(make_record(ref_id + 4, pos + 900, 5, 1, 7, 1));
    close_batch(0, 0, number, "D");
    flush_sequences++;
  endtask

  // Check one response of the flush sequences
  function automatic void check_flush_response(input int stream);
    int length;
    int batch;
    bit flagged;
    if (expected_length[stream].size() == 0) begin
      if (flush_errors < 20) $display("ERROR lane: flush: stream %0d response after its last batch", stream);
      flush_errors++;
      return;
    end
    length = expected_length[stream][0];
    flagged = expected_flag[stream][0];
    batch = expected_batch[stream][0];

    // compare the bytes in place
    if (drn_rsp_count > 16 || (!drn_rsp_last && drn_rsp_count != 16) || (drn_rsp_last && drn_rsp_count == 16) ||
        (!drn_rsp_last && drn_rsp_error) || (drn_rsp_data >> (8 * drn_rsp_count)) != 0) begin
      stream_bad[stream] = 1;
      if (flush_errors < 20)
        $display("ERROR lane: flush: stream %0d of %s: count %0d last %0d error %0d data %032x", stream,
                 flush_batch_notes[batch], drn_rsp_count, drn_rsp_last, drn_rsp_error, drn_rsp_data);
      flush_errors++;
    end
    for (int i = 0; i < drn_rsp_count && i < 16; i++) begin
      int at;
      at = stream_got[stream] + i;
      if (at < length ? drn_rsp_data[8*i +: 8] !== expected_bytes[stream][at] : !flagged) begin
        if (!stream_bad[stream] && flush_errors < 20)
          $display("ERROR lane: flush: stream %0d of %s: byte %0d is %02x, expected %s", stream,
                   flush_batch_notes[batch], at, drn_rsp_data[8*i +: 8],
                   at < length ? $sformatf("%02x", expected_bytes[stream][at]) : $sformatf("the end at %0d", length));
        if (!stream_bad[stream]) flush_errors++;
        stream_bad[stream] = 1;
      end
    end
    stream_got[stream] += drn_rsp_count;
    if (!drn_rsp_last) return;

    // close the batch in this stream
    if (drn_rsp_error !== flagged || stream_got[stream] < length) begin
      if (flush_errors < 20)
        $display("ERROR lane: flush: stream %0d of %s: batch end with error %0d after %0d bytes, expected error %0d after %0d",
                 stream, flush_batch_notes[batch], drn_rsp_error, stream_got[stream], flagged, length);
      flush_errors++;
    end
    if (drn_rsp_error) flush_error_ends++;
    else flush_clean_ends++;
    for (int i = 0; i < length; i++) void'(expected_bytes[stream].pop_front());
    void'(expected_length[stream].pop_front());
    void'(expected_flag[stream].pop_front());
    void'(expected_batch[stream].pop_front());
    stream_got[stream] = 0;
    stream_bad[stream] = 0;
    stream_batches[stream]++;
  endfunction

  function automatic bit read_out(input int batches);
    for (int k = 0; k < 8; k++) if (stream_batches[k] != batches) return 0;
    return 1;
  endfunction

  function automatic bit flush_drained();
    for (int k = 0; k < 8; k++) if (expected_length[k].size() != 0) return 0;
    return 1;
  endfunction

  // Show the walker and header around the sequence being traced
  bit  flush_tracing = 0;
  always @(posedge clk) begin
    if (flush_tracing) begin
      $display("trace %0d: take %0d last %0d | hdr desc_push %0d marker_push %0d desc_valid %0d end %0d | wk step %0d stall %0d finish %0d kind %0d store %0d head_marker %0d flush %0d store_flush %0d free %0d pop %0d | end_valid %0d batch_end %0d err %0d",
               cycle, ing_valid & ing_ready, ing_last, u_lane.u_header.desc_push, u_lane.u_header.marker_push,
               u_lane.u_walker.desc_valid, u_lane.u_walker.desc_end, u_lane.u_walker.step, u_lane.u_walker.stall,
               u_lane.u_walker.finish, u_lane.u_walker.kind_q, u_lane.u_walker.store_count_q,
               u_lane.u_walker.head_marker, u_lane.u_walker.flush_q, u_lane.u_walker.store_flush,
               u_lane.u_walker.store_free, u_lane.u_walker.pop, u_lane.u_walker.end_valid_q, u_lane.batch_end,
               sta_error);
    end
  end

  // Run the flush sequences
  task automatic run_flush();
    int only;
    bit have_only;
    int trace;
    bit full;
    string dump;
    int index;
    int gap_pair;
    int feed;
    int gap_left;
    int idle_wait;
    int start;
    int quiet;
    int progress;
    int not_idle;
    int flagged_ends;
    int requests;
    int empty_responses;
    int sequence_now;
    int sent_batches;

    have_only = $value$plusargs("flush_sequence=%d", only);
    if (!$value$plusargs("flush_trace=%d", trace)) trace = -1;
    full = $test$plusargs("flush_full");
    flush_dumping = $value$plusargs("flush_dump=%s", dump);
    if (flush_dumping) begin
      flush_files[8] = $fopen({dump, ".ing.hex"}, "w");
      for (int k = 0; k < 8; k++) flush_files[k] = $fopen($sformatf("%s.s%0d.hex", dump, k), "w");
    end
    void'($urandom(32'h5233_3100));
    flush_beats = {};
    flush_gaps = {};
    flush_waits = {};
    flush_beat_sequence = {};
    flush_batch_notes = {};
    flush_sequences = 0;
    flush_flagged = 0;
    flush_batches = 0;
    batch_bytes = {};
    batch_flagged = 0;
    for (int i = 0; i < 256; i++) model_history[i] = 0;
    for (int k = 0; k < 8; k++) begin
      batch_streams[k] = {};
      expected_bytes[k] = {};
      expected_length[k] = {};
      expected_flag[k] = {};
      expected_batch[k] = {};
      stream_got[k] = 0;
      stream_bad[k] = 0;
      stream_batches[k] = 0;
      inflight[k] = 0;
    end
    flush_errors = 0;
    flush_error_ends = 0;
    flush_clean_ends = 0;

    // build every sequence, with gaps of none and of 1 to 4 cycles
    // Every combination gets no gaps and one other pair of gaps in turn, or
    // every pair with +flush_full.
    index = 0;
    gap_pair = 0;
    for (int cut = 0; cut < 2; cut++) begin
      for (int shape = 0; shape < FLUSH_SHAPES; shape++) begin
        for (int length = 1; length <= FLUSH_LENGTH_MOST; length++) begin
          for (int pair = 0; pair < 25; pair++) begin
            int gaps;
            if (!full && pair != 0) begin
              if (pair != 1) continue;
              gap_pair = gap_pair % 24 + 1;
              gaps = gap_pair;
            end else begin
              gaps = pair;
            end
            if (!have_only || index == only)
              add_sequence(index, cut, shape, length, (shape + length / 3) % 2 == 1, gaps / 5, gaps % 5);
            index++;
          end
        end
      end
    end
    $display("lane: flush: %0d sequences, %0d batches (%0d malformed), %0d beats", flush_sequences, flush_batches,
             flush_flagged, flush_beats.size());
    if (flush_dumping) begin
      for (int k = 0; k < 9; k++) begin
        $fdisplay(flush_files[k], "%036x", 144'd1 << 136);
        $fclose(flush_files[k]);
      end
      flush_dumping = 0;
    end

    // reset
    @(negedge clk);
    core_rst_n = 0;
    ing_valid = 0;
    drn_req_valid = 0;
    repeat (4) @(negedge clk);
    core_rst_n = 1;
    repeat (2) @(negedge clk);
    error_pulses = 0;
    request_stream = {};
    request_valid = {};
    round = 0;
    feed = 0;
    gap_left = -1;
    idle_wait = 0;
    not_idle = 0;
    start = cycle;
    quiet = 0;
    progress = 0;
    requests = 0;
    empty_responses = 0;
    sequence_now = -1;
    sent_batches = 0;

    while (1) begin
      @(negedge clk);
      quiet++;

      // ingest, holding the first beat of a batch for its gap or for an idle lane
      if (took) begin
        if (ing_last) sent_batches++;
        feed++;
        gap_left = -1;
        quiet = 0;
      end
      if (feed < flush_beats.size() && (!ing_valid || took)) begin
        if (gap_left < 0) begin
          gap_left = flush_gaps[feed];
          idle_wait = 0;
        end
        if (flush_waits[feed] && !sta_idle && idle_wait < 300) begin
          idle_wait++;
          if (idle_wait == 300 && read_out(sent_batches)) begin
            if (not_idle < 5)
              $display("ERROR lane: flush: lane not idle 300 cycles before sequence %0d, every stream read out (walker store %0d, flushing %0d)",
                       flush_beat_sequence[feed], u_lane.u_walker.store_count_q, u_lane.u_walker.flush_q);
            not_idle++;
          end
          ing_valid = 0;
        end else if (gap_left > 0) begin
          gap_left--;
          ing_valid = 0;
        end else begin
          ing_data = flush_beats[feed][127:0];
          ing_bytes = flush_beats[feed][132:128];
          ing_last = flush_beats[feed][133];
          ing_valid = 1;
          if (flush_beat_sequence[feed] != sequence_now) begin
            sequence_now = flush_beat_sequence[feed];
            flush_tracing = sequence_now == trace;
            if (sequence_now % 400 == 0)
              $display("lane: flush: sequence %0d of %0d at cycle %0d, %0d errors so far", sequence_now, index,
                       cycle - start, flush_errors);
          end
        end
      end else if (feed >= flush_beats.size()) begin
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
          if (drn_rsp_valid) begin
            check_flush_response(stream);
            quiet = 0;
          end else begin
            empty_responses++;
          end
        end else if (drn_rsp_valid) begin
          $display("ERROR lane: flush: response without a request");
          flush_errors++;
        end
      end

      // request every stream that shows data, round robin
      drn_req_valid = 0;
      for (int j = 0; j < 8; j++) begin
        int k;
        k = (round + j) % 8;
        if (drn_avail[k] && inflight[k] < 2) begin
          drn_req_valid = 1;
          drn_req_stream = k[2:0];
          inflight[k]++;
          round = k + 1;
          requests++;
          break;
        end
      end
      request_stream.push_back(drn_req_stream);
      request_valid.push_back(drn_req_valid);

      if (feed >= flush_beats.size() && flush_drained() && sta_idle && request_stream.size() == LATENCY &&
          inflight.sum() == 0) break;
      if (quiet > 2000) begin
        $display("ERROR lane: flush: nothing moved for 2000 cycles at beat %0d of %0d (sequence %0d), batch ends read %0d %0d %0d %0d %0d %0d %0d %0d of %0d",
                 feed, flush_beats.size(), feed < flush_beats.size() ? flush_beat_sequence[feed] : -1,
                 stream_batches[0], stream_batches[1], stream_batches[2], stream_batches[3], stream_batches[4],
                 stream_batches[5], stream_batches[6], stream_batches[7], flush_batches);
        flush_errors++;
        break;
      end
    end
    drn_req_valid = 0;
    flush_tracing = 0;

    // report
    if (error_pulses != flush_flagged) begin
      $display("ERROR lane: flush: %0d error pulses, %0d malformed batches sent", error_pulses, flush_flagged);
      flush_errors++;
    end
    flush_errors += not_idle;
    $display("lane: flush: %0d cycles, %0d requests (%0d found the stream empty), %0d flagged and %0d clean batch ends read, %0d error pulses",
             cycle - start, requests, empty_responses, flush_error_ends, flush_clean_ends, error_pulses);
    if (flush_errors == 0) begin
      $display("lane: flush pass");
    end else begin
      $display("lane: flush FAIL, %0d errors", flush_errors);
      errors += flush_errors;
      misses++;
      miss_list = {miss_list, " flush"};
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
    if (!have_only || only == "flush") run_flush();
    if (errors == 0) $display("lane: PASS");
    else $display("lane: FAIL, %0d errors in%s", errors, miss_list);
    $finish;
  end

endmodule

// Scatter and banks unit testbench
`timescale 1ns / 1ps

module rfd_backend_tb;

  localparam LATENCY = 4;
  localparam SERVICE_LIMIT = 40;

  // Clock and reset
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Scatter inputs
  logic [7:0]    app_valid = '0;
  logic [1023:0] app_data = '0;
  logic [31:0]   app_offset = '0;
  logic [39:0]   app_count = '0;
  logic          batch_end = 1'b0;
  logic          batch_error = 1'b0;
  wire           sc_ready;
  wire           sc_empty;

  // Word queue
  wire [7:0]     wq_valid;
  wire [1023:0]  wq_data;
  wire [7:0]     wq_end;
  wire [39:0]    wq_count;
  wire [7:0]     wq_error;
  wire [7:0]     wq_ready;

  // Drain port
  logic          drn_req_valid = 1'b0;
  logic [2:0]    drn_req_stream = '0;
  wire           drn_rsp_valid;
  wire [127:0]   drn_rsp_data;
  wire [4:0]     drn_rsp_count;
  wire           drn_rsp_last;
  wire           drn_rsp_error;
  wire [7:0]     drn_avail;
  wire           bk_empty;

  // MBIST
  logic          bist_active = 1'b0;
  logic [3:0]    bist_macro = '0;
  logic          bist_ce = 1'b0;
  logic          bist_we = 1'b0;
  logic [7:0]    bist_addr = '0;
  logic          bist_data = 1'b0;
  logic          bist_check = 1'b0;
  logic          bist_clear = 1'b0;
  wire [7:0]     bist_fail;

  rfd_scatter u_scatter (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .app_valid(app_valid),
    .app_data(app_data),
    .app_offset(app_offset),
    .app_count(app_count),
    .batch_end(batch_end),
    .batch_error(batch_error),
    .sc_ready(sc_ready),
    .sc_empty(sc_empty),
    .wq_valid(wq_valid),
    .wq_data(wq_data),
    .wq_end(wq_end),
    .wq_count(wq_count),
    .wq_error(wq_error),
    .wq_ready(wq_ready)
  );

  rfd_banks u_banks (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .wq_valid(wq_valid),
    .wq_data(wq_data),
    .wq_end(wq_end),
    .wq_count(wq_count),
    .wq_error(wq_error),
    .wq_ready(wq_ready),
    .drn_req_valid(drn_req_valid),
    .drn_req_stream(drn_req_stream),
    .drn_rsp_valid(drn_rsp_valid),
    .drn_rsp_data(drn_rsp_data),
    .drn_rsp_count(drn_rsp_count),
    .drn_rsp_last(drn_rsp_last),
    .drn_rsp_error(drn_rsp_error),
    .drn_avail(drn_avail),
    .bk_empty(bk_empty),
    .bist_active(bist_active),
    .bist_macro(bist_macro),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Reference queues, one per stream
  logic [127:0] expect_data [8][$];
  int           expect_count [8][$];
  bit           expect_last [8][$];
  longint       expect_time [8][$];
  byte unsigned partial [8][$];

  // Request history for the fixed latency
  bit           history_valid [0:15];
  int           history_stream [0:15];

  longint cycle = 0;
  int     errors = 0;
  int     shown = 0;

  // Drain modes: 0 none, 1 random requester, 2 coder on avail
  int     drain_mode = 0;
  int     coder_next = 0;
  bit     checks_on = 1'b1;
  bit     service_check = 1'b0;
  bit     show_stalls = 1'b0;
  int     expect_fail = -1;
  bit [7:0] fail_expected = '0;

  // Counters for the report
  int     responses_full = 0;
  int     responses_partial = 0;
  int     responses_zero = 0;
  int     responses_empty = 0;
  int     ends_on_boundary = 0;
  int     tb_words [8];
  int     accepted_words [8];
  int     accepted_ends [8];
  bit     last_was_full [8];

  always @(posedge core_clk) cycle <= cycle + 1;

  // Optional per-cycle print from a given cycle on
  longint watch_from = -1;

  always @(negedge core_clk) begin
    if (watch_from >= 0 && cycle >= watch_from && cycle < watch_from + 60) begin
      $display("watch %0d: sc_ready %0d sc_empty %0d app %02h end %0d wq_valid %02h wq_ready %02h wq_end %02h avail %02h req %0d/%0d rsp %0d", cycle, sc_ready, sc_empty, app_valid, batch_end, wq_valid, wq_ready, wq_end, drn_avail, drn_req_valid, drn_req_stream, drn_rsp_valid);
    end
  end


  task automatic fail(input string message);
    errors++;
    if (shown < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      shown++;
    end
  endtask

  // Model one append
  function automatic void model_append(input int s, input logic [127:0] data, input int offset, input int count);
    logic [127:0] word;
    for (int i = 0; i < count; i++) begin
      partial[s].push_back(data[8*(offset+i) +: 8]);
      if (partial[s].size() == 16) begin
        word = '0;
        for (int k = 0; k < 16; k++) word[8*k +: 8] = partial[s][k];
        partial[s].delete();
        expect_data[s].push_back(word);
        expect_count[s].push_back(16);
        expect_last[s].push_back(1'b0);
        expect_time[s].push_back(cycle);
      end
    end
  endfunction

  // Model a batch end on every stream
  function automatic void model_batch_end();
    logic [127:0] word;
    for (int s = 0; s < 8; s++) begin
      word = '0;
      for (int k = 0; k < partial[s].size(); k++) word[8*k +: 8] = partial[s][k];
      expect_data[s].push_back(word);
      expect_count[s].push_back(partial[s].size());
      expect_last[s].push_back(1'b1);
      expect_time[s].push_back(cycle);
      partial[s].delete();
    end
  endfunction

  function automatic void model_clear();
    for (int s = 0; s < 8; s++) begin
      expect_data[s].delete();
      expect_count[s].delete();
      expect_last[s].delete();
      expect_time[s].delete();
    end
  endfunction

  function automatic int model_entries();
    int total = 0;
    for (int s = 0; s < 8; s++) total += expect_data[s].size();
    return total;
  endfunction

  // Check outputs and drive the drain port in the middle of every cycle
  always @(negedge core_clk) begin
    int slot;
    int past;
    int s;
    int bank;
    bit [3:0] bank_used;
    bit [3:0] header_used;
    bit recent;

    slot = int'(cycle % 16);
    past = int'((cycle + 16 - LATENCY) % 16);

    if (rst_n && checks_on) begin
      // Response against the request four cycles earlier
      if (drn_rsp_valid && !history_valid[past]) begin
        fail("response without a request four cycles earlier");
      end
      if (history_valid[past]) begin
        s = history_stream[past];
        if (drn_rsp_valid) begin
          if (expect_data[s].size() == 0) begin
            fail($sformatf("stream %0d answered with nothing expected", s));
          end else begin
            logic [127:0] want;
            int want_count;
            bit want_last;
            want = expect_data[s].pop_front();
            want_count = expect_count[s].pop_front();
            want_last = expect_last[s].pop_front();
            void'(expect_time[s].pop_front());
            if (drn_rsp_data !== want || drn_rsp_count !== want_count[4:0] || drn_rsp_last !== want_last) begin
              fail($sformatf("stream %0d got %032h count %0d last %0d, expected %032h count %0d last %0d", s, drn_rsp_data, drn_rsp_count, drn_rsp_last, want, want_count, want_last));
            end
            if (want_count == 16) responses_full++;
            else if (want_count == 0) responses_zero++;
            else responses_partial++;
            if (want_last && want_count == 0 && last_was_full[s]) ends_on_boundary++;
            last_was_full[s] = !want_last;
          end
        end else begin
          responses_empty++;
          if (service_check && expect_time[s].size() != 0 && expect_time[s][0] < cycle - SERVICE_LIMIT) begin
            recent = 1'b0;
            for (int d = LATENCY + 1; d < LATENCY + 5; d++) begin
              if (history_valid[(cycle + 16 - d) % 16] && history_stream[(cycle + 16 - d) % 16] == s) recent = 1'b1;
            end
            if (!recent) fail($sformatf("stream %0d not served %0d cycles after its entry was complete", s, cycle - expect_time[s][0]));
          end
        end
      end

      // Avail never shows a stream that holds nothing
      if (!bist_active) begin
        for (int k = 0; k < 8; k++) begin
          if (drn_avail[k] && expect_data[k].size() == 0) fail($sformatf("avail %0d with nothing expected", k));
        end
      end

      // Accepted words, at most one header and one walker word per bank
      bank_used = '0;
      header_used = '0;
      for (int k = 0; k < 8; k++) begin
        if (wq_valid[k] && wq_ready[k]) begin
          if (wq_end[k]) accepted_ends[k]++;
          if (!(wq_end[k] && wq_count[5*k +: 5] == 0)) begin
            bank = (tb_words[k] + k) % 4;
            if (k < 3) begin
              if (header_used[bank]) fail($sformatf("two header words for bank %0d", bank));
              header_used[bank] = 1'b1;
            end else begin
              if (bank_used[bank]) fail($sformatf("two walker words for bank %0d", bank));
              bank_used[bank] = 1'b1;
            end
            tb_words[k]++;
            accepted_words[k]++;
          end
        end
      end

      if (sc_ready && bist_active) fail("scatter ready during MBIST is not expected in this bench");
    end

    // Drain requester
    drn_req_valid = 1'b0;
    drn_req_stream = '0;
    if (rst_n && !bist_active) begin
      if (drain_mode == 1 && $urandom_range(99) < 85) begin
        drn_req_valid = 1'b1;
        if ($urandom_range(1) == 1 && drn_avail != 0) begin
          do drn_req_stream = 3'($urandom_range(7)); while (!drn_avail[drn_req_stream]);
        end else begin
          drn_req_stream = 3'($urandom_range(7));
        end
      end else if (drain_mode == 2 && drn_avail != 0) begin
        for (int k = 0; k < 8; k++) begin
          if (!drn_req_valid && drn_avail[(coder_next + k) % 8]) begin
            drn_req_valid = 1'b1;
            drn_req_stream = 3'((coder_next + k) % 8);
          end
        end
        coder_next = (drn_req_stream + 1) % 8;
      end
    end
    history_valid[slot] = drn_req_valid;
    history_stream[slot] = drn_req_stream;
  end

  // Present appends and a batch end for this cycle, and update the model
  task automatic present(input bit [7:0] valid, input logic [1023:0] data, input logic [31:0] offset, input logic [39:0] count, input bit flush);
    app_valid = valid;
    app_data = data;
    app_offset = offset;
    app_count = count;
    batch_end = flush;
    for (int s = 0; s < 8; s++) begin
      if (valid[s]) model_append(s, data[128*s +: 128], offset[4*s +: 4], count[5*s +: 5]);
    end
    if (flush) model_batch_end();
  endtask

  task automatic idle_inputs();
    app_valid = '0;
    batch_end = 1'b0;
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Random appends, offsets and counts on every stream
  task automatic random_traffic(input int cycles, input int append_percent, input int end_per_mille);
    bit [7:0]      valid;
    logic [1023:0] data;
    logic [31:0]   offset;
    logic [39:0]   count;
    int            o;
    int            c;
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      if (!sc_ready) begin
        idle_inputs();
        continue;
      end
      valid = '0;
      data = '0;
      offset = '0;
      count = '0;
      for (int s = 0; s < 8; s++) begin
        data[128*s +: 128] = random_beat();
        if ($urandom_range(99) < append_percent) begin
          valid[s] = 1'b1;
          o = $urandom_range(15);
          if ($urandom_range(3) == 0) o = 0;
          c = $urandom_range(16 - o, 1);
          if ($urandom_range(3) == 0) c = 16 - o;
          offset[4*s +: 4] = 4'(o);
          count[5*s +: 5] = 5'(c);
        end
      end
      present(valid, data, offset, count, $urandom_range(999) < end_per_mille);
    end
    @(negedge core_clk);
    idle_inputs();
  endtask

  // Close the batch on every stream
  task automatic flush_batch();
    do begin
      @(negedge core_clk);
      idle_inputs();
    end while (!sc_ready);
    present(8'd0, '0, '0, '0, 1'b1);
    @(negedge core_clk);
    idle_inputs();
  endtask

  // Wait until the lane is empty or the limit passes
  task automatic drain_all(input int limit, input string phase);
    int n = 0;
    drain_mode = 2;
    while (n < limit && !(model_entries() == 0 && bk_empty && sc_empty)) begin
      @(negedge core_clk);
      idle_inputs();
      n++;
    end
    repeat (8) @(negedge core_clk);
    if (model_entries() != 0 || !bk_empty || !sc_empty) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d entries left, bk_empty %0d sc_empty %0d", phase, limit, model_entries(), bk_empty, sc_empty));
    end
    drain_mode = 0;
  endtask

  // One append on one stream
  task automatic single_append(input int s, input int offset, input int count, input bit flush);
    logic [1023:0] data;
    logic [31:0]   offsets;
    logic [39:0]   counts;
    do begin
      @(negedge core_clk);
      idle_inputs();
    end while (!sc_ready);
    data = '0;
    offsets = '0;
    counts = '0;
    data[128*s +: 128] = random_beat();
    offsets[4*s +: 4] = 4'(offset);
    counts[5*s +: 5] = 5'(count);
    present(count == 0 ? 8'd0 : 8'd1 << s, data, offsets, counts, flush);
  endtask

  // Record workload: the walker's beats with the header products two cycles after byte 35
  typedef struct {
    bit [7:0]      valid;
    logic [1023:0] data;
    logic [31:0]   offset;
    logic [39:0]   count;
    bit            flush;
  } cycle_plan_t;

  cycle_plan_t plan [$];

  function automatic void plan_add(input int index, input int s, input logic [127:0] data, input int offset, input int count);
    cycle_plan_t empty_cycle;
    cycle_plan_t entry;
    empty_cycle.valid = '0;
    empty_cycle.data = '0;
    empty_cycle.offset = '0;
    empty_cycle.count = '0;
    empty_cycle.flush = 1'b0;
    while (plan.size() <= index) plan.push_back(empty_cycle);
    if (count == 0) return;
    // Change a copy; Verilator cannot write a part of a field in place
    entry = plan[index];
    if (entry.valid[s]) begin
      $display("ERROR plan: two appends to stream %0d in one cycle", s);
      errors++;
    end
    entry.valid[s] = 1'b1;
    entry.data[128*s +: 128] = data;
    entry.offset[4*s +: 4] = 4'(offset);
    entry.count[5*s +: 5] = 5'(count);
    plan[index] = entry;
  endfunction

  // Build one batch of records; returns the cycles the rule allows
  function automatic int plan_batch(input int records, input bit minimum);
    byte unsigned stream_bytes [$];
    int           owner [$];
    bit           boundary [$];
    int           header_end [$];
    int           base;
    int           name_length;
    int           cigar_length;
    int           seq_length;
    int           qual_length;
    int           tag_total;
    int           tag_length;
    int           start_cycle;
    int           index;
    int           first;
    int           beat_start;
    int           beat_end;
    int           segment_cycle;
    int           segment_first [16][8];
    int           segment_length [16][8];
    int           seen;
    int           boundaries;
    logic [127:0] beat;

    // Lay out the batch bytes with the stream of each byte
    for (int r = 0; r < records; r++) begin
      base = stream_bytes.size();
      header_end.push_back(base + 35);
      if (minimum) begin
        name_length = 0;
        cigar_length = 0;
        seq_length = 0;
        qual_length = 0;
        tag_total = 0;
      end else begin
        name_length = $urandom_range(30, 20);
        cigar_length = 4 * $urandom_range(3, 1);
        qual_length = 150;
        seq_length = 75;
        tag_total = 350 - 36 - name_length - cigar_length - seq_length - qual_length;
      end
      for (int i = 0; i < 36; i++) begin
        stream_bytes.push_back(8'($urandom()));
        owner.push_back(-1);
        boundary.push_back(i == 0);
      end
      for (int i = 0; i < name_length; i++) begin
        stream_bytes.push_back(8'($urandom()));
        owner.push_back(3);
        boundary.push_back(i == 0);
      end
      for (int i = 0; i < cigar_length; i++) begin
        stream_bytes.push_back(8'($urandom()));
        owner.push_back(4);
        boundary.push_back(i == 0);
      end
      for (int i = 0; i < seq_length; i++) begin
        stream_bytes.push_back(8'($urandom()));
        owner.push_back(5);
        boundary.push_back(i == 0);
      end
      for (int i = 0; i < qual_length; i++) begin
        stream_bytes.push_back(8'($urandom()));
        owner.push_back(6);
        boundary.push_back(i == 0);
      end
      while (tag_total > 0) begin
        tag_length = (tag_total < 20) ? tag_total : $urandom_range(16, 7);
        if (tag_total - tag_length < 7) tag_length = tag_total;
        for (int i = 0; i < tag_length; i++) begin
          stream_bytes.push_back(8'($urandom()));
          owner.push_back(7);
          boundary.push_back(i == 0);
        end
        tag_total -= tag_length;
      end
    end

    // Walk the beats, one boundary a cycle
    start_cycle = plan.size();
    index = start_cycle;
    first = 0;
    for (beat_start = 0; beat_start < stream_bytes.size(); beat_start += 16) begin
      beat_end = (beat_start + 16 < stream_bytes.size()) ? beat_start + 16 : stream_bytes.size();
      beat = '0;
      for (int i = beat_start; i < beat_end; i++) beat[8*(i-beat_start) +: 8] = stream_bytes[i];
      boundaries = 0;
      for (int i = beat_start; i < beat_end; i++) if (boundary[i]) boundaries++;
      // Bytes after the j-th boundary of the beat go out in cycle j - 1
      for (int k = 0; k < 16; k++) begin
        for (int t = 0; t < 8; t++) begin
          segment_first[k][t] = -1;
          segment_length[k][t] = 0;
        end
      end
      seen = 0;
      for (int i = beat_start; i < beat_end; i++) begin
        if (boundary[i]) seen++;
        segment_cycle = (seen > 0) ? seen - 1 : 0;
        if (owner[i] >= 0) begin
          if (segment_first[segment_cycle][owner[i]] < 0) segment_first[segment_cycle][owner[i]] = i - beat_start;
          segment_length[segment_cycle][owner[i]]++;
        end
      end
      for (int k = 0; k < 16; k++) begin
        for (int t = 0; t < 8; t++) begin
          if (segment_length[k][t] != 0) plan_add(index + k, t, beat, segment_first[k][t], segment_length[k][t]);
        end
      end
      plan_add(index, 0, '0, 0, 0);
      index += (boundaries > 1) ? boundaries : 1;
      // Header products of records whose byte 35 is in this beat
      for (int r = first; r < header_end.size(); r++) begin
        if (header_end[r] >= beat_start && header_end[r] < beat_end) begin
          logic [127:0] fixed;
          logic [127:0] tail;
          logic [127:0] pos;
          logic [127:0] mate;
          fixed = random_beat();
          tail = random_beat();
          pos = random_beat();
          mate = random_beat();
          plan_add(index, 0, fixed, 0, 16);
          plan_add(index + 1, 0, tail, 0, 4);
          plan_add(index + 1, 1, pos, 0, $urandom_range(5, 1));
          plan_add(index + 1, 2, mate, 0, $urandom_range(13, 9));
          first = r + 1;
        end
      end
    end
    plan_add(index + 1, 0, '0, 0, 0);
    begin
      cycle_plan_t entry;
      entry = plan[plan.size() - 1];
      entry.flush = 1'b1;
      plan[plan.size() - 1] = entry;
    end
    return plan.size() - start_cycle;
  endfunction

  // Play the plan, advancing only while the scatter is ready
  task automatic play_plan(output int stalls, output int end_stalls);
    int n = 0;
    stalls = 0;
    end_stalls = 0;
    while (n < plan.size()) begin
      @(negedge core_clk);
      if (!sc_ready) begin
        idle_inputs();
        if (n > 0 && plan[n-1].flush) end_stalls++;
        else stalls++;
        if (show_stalls) begin
          $display("stall cycle %0d plan %0d closed %0d%0d%0d%0d%0d%0d%0d%0d wq_valid %02h wq_ready %02h wq_end %02h", cycle, n,
            u_scatter.g_stream[0].u_packer.closed, u_scatter.g_stream[1].u_packer.closed, u_scatter.g_stream[2].u_packer.closed, u_scatter.g_stream[3].u_packer.closed,
            u_scatter.g_stream[4].u_packer.closed, u_scatter.g_stream[5].u_packer.closed, u_scatter.g_stream[6].u_packer.closed, u_scatter.g_stream[7].u_packer.closed,
            wq_valid, wq_ready, wq_end);
        end
        continue;
      end
      present(plan[n].valid, plan[n].data, plan[n].offset, plan[n].count, plan[n].flush);
      n++;
    end
    @(negedge core_clk);
    idle_inputs();
    plan.delete();
  endtask

  // Short MBIST sequence on every bank macro
  task automatic bist_run(output bit [7:0] fail_seen);
    @(negedge core_clk);
    bist_active = 1'b1;
    bist_clear = 1'b1;
    @(negedge core_clk);
    bist_clear = 1'b0;
    for (int m = 0; m < 8; m++) begin
      bist_macro = 4'(m);
      for (int value = 0; value < 2; value++) begin
        for (int a = 0; a < 256; a += 17) begin
          @(negedge core_clk);
          bist_ce = 1'b1;
          bist_we = 1'b1;
          bist_addr = 8'(a);
          bist_data = value[0];
          bist_check = 1'b0;
        end
        for (int a = 0; a < 256; a += 17) begin
          @(negedge core_clk);
          bist_ce = 1'b1;
          bist_we = 1'b0;
          bist_addr = 8'(a);
          bist_data = value[0];
          bist_check = 1'b1;
        end
      end
      @(negedge core_clk);
      bist_ce = 1'b0;
      bist_check = 1'b0;
    end
    repeat (6) @(negedge core_clk);
    fail_seen = bist_fail;
    bist_active = 1'b0;
    bist_macro = '0;
  endtask

  initial begin
    int  seed;
    bit [7:0] fail_seen;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watch=%d", watch_from)) watch_from = -1;
    show_stalls = $test$plusargs("show_stalls");
    void'($urandom(seed));
    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = -1;
    fail_expected = (expect_fail >= 0 && expect_fail < 8) ? (8'd1 << expect_fail) : 8'd0;
    $display("rfd_backend_tb: seed %0d", seed);

    for (int i = 0; i < 16; i++) begin
      history_valid[i] = 1'b0;
      history_stream[i] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      tb_words[s] = 0;
      accepted_words[s] = 0;
      accepted_ends[s] = 0;
      last_was_full[s] = 1'b0;
    end

    // Reset
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    if (!sc_ready || !sc_empty || !bk_empty || drn_avail != 0) fail("state after reset");

    if ($test$plusargs("mbist_only")) begin
      $display("phase mbist only: stuck read bit expected on macro %0d", expect_fail);
      random_traffic(300, 50, 0);
      single_append(0, 0, 0, 1'b1);
      @(negedge core_clk);
      idle_inputs();
      repeat (40) @(negedge core_clk);
      checks_on = 1'b0;
      bist_run(fail_seen);
      model_clear();
      if (fail_seen != fail_expected) fail($sformatf("bist_fail %02h, expected %02h", fail_seen, fail_expected));
      if (!bk_empty || drn_avail != 0) fail("streams not empty after MBIST");
      $display("phase mbist only: bist_fail %02h", fail_seen);
      if (errors == 0) $display("PASS rfd_backend_tb");
      else $display("FAIL rfd_backend_tb: %0d errors", errors);
      $finish;
    end else begin
      run_phases();
    end
  end

  // Every phase of the normal run
  task automatic run_phases();
    int  stalls;
    int  end_stalls;
    int  rule;
    int  blocked;
    bit [7:0] fail_seen;

    // Random traffic with a random requester
    $display("phase random: 20000 cycles of random appends, batch ends and requests");
    drain_mode = 1;
    service_check = 1'b1;
    random_traffic(20000, 40, 20);
    random_traffic(5000, 90, 5);
    flush_batch();
    service_check = 1'b0;
    drain_all(20000, "random");
    $display("phase random: %0d errors so far", errors);

    // Directed ends on a word boundary and zero-byte ends
    $display("phase boundary: words that end exactly on a boundary (cycle %0d)", cycle);
    single_append(5, 0, 16, 1'b1);
    single_append(6, 3, 8, 1'b0);
    single_append(6, 0, 8, 1'b1);
    single_append(7, 0, 0, 1'b1);
    single_append(2, 1, 15, 1'b0);
    single_append(2, 0, 16, 1'b0);
    single_append(2, 0, 1, 1'b1);
    @(negedge core_clk);
    idle_inputs();
    drain_all(2000, "boundary");

    // Full stream: no reads, NAME takes 16 bytes a cycle
    $display("phase full: stream 3 fills to 128 words with no reads");
    for (int s = 0; s < 8; s++) accepted_words[s] = 0;
    blocked = 0;
    for (int n = 0; n < 400 && blocked < 50; n++) begin
      @(negedge core_clk);
      if (!sc_ready) begin
        idle_inputs();
        blocked++;
        continue;
      end
      blocked = 0;
      begin
        logic [1023:0] data;
        data = '0;
        data[3*128 +: 128] = random_beat();
        present(8'd1 << 3, data, 32'd0, 40'd16 << 15, 1'b0);
      end
    end
    @(negedge core_clk);
    idle_inputs();
    repeat (10) @(negedge core_clk);
    if (accepted_words[3] != 128) fail($sformatf("stream 3 took %0d words while full, expected 128", accepted_words[3]));
    if (sc_ready) fail("scatter still ready with stream 3 full");
    if (!drn_avail[3]) fail("stream 3 full but not available");
    $display("phase full: stream 3 took %0d words, scatter held %0d more", accepted_words[3], expect_data[3].size() - accepted_words[3]);
    drain_all(4000, "full");

    // Four batch ends: no reads, ends pile up
    $display("phase ends: batch ends with no reads");
    for (int s = 0; s < 8; s++) accepted_ends[s] = 0;
    for (int e = 0; e < 8; e++) begin
      blocked = 0;
      do begin
        @(negedge core_clk);
        idle_inputs();
        blocked++;
      end while (!sc_ready && blocked < 30);
      if (!sc_ready) break;
      begin
        logic [1023:0] data;
        data = '0;
        for (int s = 0; s < 8; s++) data[128*s +: 128] = random_beat();
        present(8'h3c, data, 32'd0, {5'd0, 5'd0, 5'd7, 5'd16, 5'd3, 5'd9, 5'd0, 5'd0}, 1'b1);
      end
    end
    @(negedge core_clk);
    idle_inputs();
    repeat (20) @(negedge core_clk);
    for (int s = 0; s < 8; s++) begin
      if (accepted_ends[s] != 4) fail($sformatf("stream %0d holds %0d batch ends, expected 4", s, accepted_ends[s]));
    end
    if (sc_ready) fail("scatter ready with four batch ends held on every stream");
    drain_all(2000, "ends");

    // MBIST with words left in the banks
    $display("phase mbist: run with words in every stream");
    random_traffic(300, 50, 0);
    single_append(0, 0, 0, 1'b1);
    @(negedge core_clk);
    idle_inputs();
    repeat (40) @(negedge core_clk);
    if (!sc_empty) fail("scatter not empty before MBIST");
    if (bk_empty) fail("banks empty before MBIST, the clearing is not exercised");
    checks_on = 1'b0;
    bist_run(fail_seen);
    model_clear();
    repeat (3) @(negedge core_clk);
    checks_on = 1'b1;
    if (fail_seen != fail_expected) fail($sformatf("bist_fail %02h, expected %02h", fail_seen, fail_expected));
    if (!bk_empty || drn_avail != 0) fail($sformatf("streams not empty after MBIST: bk_empty %0d avail %02h", bk_empty, drn_avail));
    drain_mode = 1;
    repeat (40) @(negedge core_clk);
    drain_mode = 0;
    $display("phase mbist: bist_fail %02h", fail_seen);
    drain_mode = 1;
    service_check = 1'b1;
    random_traffic(3000, 40, 20);
    flush_batch();
    service_check = 1'b0;
    drain_all(8000, "after mbist");

    // Sustained workload: 350-byte records, coder reading on avail
    $display("phase sustained: batches of 40 records of 350 bytes");
    drain_mode = 2;
    rule = 0;
    for (int b = 0; b < 5; b++) rule += plan_batch(40, 1'b0);
    play_plan(stalls, end_stalls);
    $display("phase sustained: %0d cycles by the rule, %0d stall cycles, %0d after batch ends", rule, stalls, end_stalls);
    if (stalls != 0) fail($sformatf("sustained workload stalled %0d cycles", stalls));
    drain_all(8000, "sustained");

    // Minimum records back to back
    $display("phase minimum: batches of 200 records of 36 bytes");
    drain_mode = 2;
    rule = 0;
    for (int b = 0; b < 3; b++) rule += plan_batch(200, 1'b1);
    play_plan(stalls, end_stalls);
    $display("phase minimum: %0d cycles by the rule, %0d stall cycles, %0d after batch ends", rule, stalls, end_stalls);
    if (stalls != 0) fail($sformatf("minimum records stalled %0d cycles", stalls));
    drain_all(8000, "minimum");

    // Report
    $display("responses: %0d full, %0d partial, %0d zero-byte, %0d ends on a word boundary, %0d empty", responses_full, responses_partial, responses_zero, ends_on_boundary, responses_empty);
    if (responses_partial == 0 || responses_zero == 0 || ends_on_boundary == 0) fail("a response kind was never seen");
    if (errors == 0) begin
      $display("PASS rfd_backend_tb");
    end else begin
      $display("FAIL rfd_backend_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // Time-out
  initial begin
    #2000000;
    $display("FAIL rfd_backend_tb: time-out");
    $finish;
  end

endmodule

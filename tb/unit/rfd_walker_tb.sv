// Walker unit testbench
`timescale 1ns/1ps

module rfd_walker_tb;

  typedef struct packed {
    logic        end_mark;
    logic        bad;
    logic [7:0]  name;
    logic [17:0] cigar;
    logic [31:0] seq;
    logic [31:0] qual;
    logic [33:0] tags;
  } desc_t;

  // Pacing modes
  localparam int PACE_STEADY = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_LATE = 2;

  logic         core_clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic         in_last;
  logic         desc_valid;
  logic         desc_pop;
  logic         desc_end;
  logic         desc_bad;
  logic [7:0]   desc_name;
  logic [17:0]  desc_cigar;
  logic [31:0]  desc_seq;
  logic [31:0]  desc_qual;
  logic [33:0]  desc_tags;
  logic         out_ready;
  logic [4:0]   app_valid;
  logic [127:0] app_data;
  logic [19:0]  app_offset;
  logic [24:0]  app_count;
  logic         end_valid;
  logic         end_ack;
  logic         err_pulse;
  logic         idle;

  rfd_walker u_dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bytes(in_bytes),
    .in_last(in_last),
    .desc_valid(desc_valid),
    .desc_pop(desc_pop),
    .desc_end(desc_end),
    .desc_bad(desc_bad),
    .desc_name(desc_name),
    .desc_cigar(desc_cigar),
    .desc_seq(desc_seq),
    .desc_qual(desc_qual),
    .desc_tags(desc_tags),
    .out_ready(out_ready),
    .app_valid(app_valid),
    .app_data(app_data),
    .app_offset(app_offset),
    .app_count(app_count),
    .end_valid(end_valid),
    .end_ack(end_ack),
    .err_pulse(err_pulse),
    .idle(idle)
  );

  // Clock
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // Batch under test and its expected results
  byte unsigned batch[$];
  // Keep streams in fixed arrays, since Verilator 5.046 miscompiles push_back on an array of queues
  localparam int STREAM_LIMIT = 262144;

  byte unsigned expect_stream[5][0:STREAM_LIMIT-1];
  int           expect_length[5];
  byte unsigned got_stream[5][0:STREAM_LIMIT-1];
  int           got_length[5];
  byte unsigned vector_bytes[5][0:STREAM_LIMIT-1];
  int           vector_length[5];
  int           prefix_length[5];
  int           boundary_list[$];
  int           tag_starts[$];
  desc_t        desc_list[$];
  int           desc_beat[$];
  bit           expect_error;
  string        expect_reason;
  int           rule_cycles;
  bit           vector_expect;
  bit           vector_skip;
  int           beat_count;

  // Batches in flight
  // A batch is queued once the one before the batch in flight has ended, so
  // two slots are enough.
  localparam int SLOTS = 2;
  localparam int BATCH_LIMIT = 65536;
  localparam int BEAT_LIMIT = BATCH_LIMIT / 16;
  localparam int DESC_LIMIT = 2048;

  byte unsigned slot_bytes[SLOTS][0:BATCH_LIMIT-1];
  int           slot_size[SLOTS];
  int           slot_beats[SLOTS];
  byte unsigned slot_expect[SLOTS][5][0:BATCH_LIMIT-1];
  int           slot_expect_length[SLOTS][5];
  int           slot_prefix_length[SLOTS][5];
  desc_t        slot_desc[SLOTS][0:DESC_LIMIT-1];
  int           slot_desc_beat[SLOTS][0:DESC_LIMIT-1];
  int           slot_desc_delay[SLOTS][0:DESC_LIMIT-1];
  int           slot_desc_count[SLOTS];
  int           slot_marker_delay[SLOTS];
  bit           slot_bad[SLOTS];
  bit           slot_error[SLOTS];
  string        slot_reason[SLOTS];
  int           slot_rule[SLOTS];
  string        slot_test[SLOTS];
  int           slot_queued_at[SLOTS];
  int           slot_present[SLOTS][0:BEAT_LIMIT-1];
  int           slot_presented[SLOTS];
  bit           slot_marker_sent[SLOTS];
  int           slot_first_accept[SLOTS];
  int           slot_current_first[SLOTS];
  int           slot_current_last[SLOTS];
  int           slot_busy[SLOTS];
  int           slot_last_accept[SLOTS];

  // Run state
  int           pace;
  int           cycle;
  bit           active;
  int           queued;
  int           ended;
  int           ended_at;
  int           feed_id;
  int           beat_next;
  bit           presented;
  int           release_id;
  int           release_next;
  desc_t        desc_fifo[$];
  int           beat_owner[$];
  int           current_owner;
  bit           end_seen;
  bit           end_ready_seen;
  bit           finish_before;
  int           first_end;
  int           err_count;

  // Results
  int           failures;
  int           batches_run;
  int           records_run;
  int           rule_total;
  int           measured_total;
  int           excess_worst;
  int           latency_worst;
  int           cut_marker_batches;
  int           cut_flush_batches;
  int           overlap_beats;
  int           end_wait_cycles;
  int           last_wait_cycles;
  int           overlap_batches;
  bit           overlap_seen;
  string        test_name;
  bit           trace;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL %s batch %0d: %s", test_name, batches_run, message);
    end
  endtask

  task automatic fail_batch(input int id, input string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL %s batch %0d: %s", slot_test[id % SLOTS], id, message);
    end
  endtask

  // Little-endian reads from the batch
  function automatic longint unsigned read32(input int at);
    return {32'd0, batch[at+3], batch[at+2], batch[at+1], batch[at]};
  endfunction

  function automatic int unsigned read16(input int at);
    return {16'd0, batch[at+1], batch[at]};
  endfunction

  // Walk the tags of one record, as the record layout defines them
  string walk_fault;

  task automatic walk_tags(input int start, input longint stop);
    longint offset;
    longint value;
    longint count;
    longint size;
    int at;
    byte unsigned kind;
    byte unsigned sub;
    bit found;
    offset = longint'(start);
    tag_starts.delete();
    walk_fault = "";
    while (offset < stop && walk_fault == "") begin
      at = int'(offset);
      tag_starts.push_back(at);
      value = offset + 3;
      if (stop - offset < 3) begin
        walk_fault = "tag runs past the record end";
        break;
      end
      kind = batch[at + 2];
      if (kind == "A" || kind == "c" || kind == "C") begin
        offset = value + 1;
      end else if (kind == "s" || kind == "S") begin
        offset = value + 2;
      end else if (kind == "i" || kind == "I" || kind == "f") begin
        offset = value + 4;
      end else if (kind == "Z" || kind == "H") begin
        found = 0;
        for (int k = at + 3; longint'(k) < stop; k++) begin
          if (batch[k] == 8'd0) begin
            found = 1;
            offset = longint'(k) + 1;
            break;
          end
        end
        if (!found) begin
          walk_fault = "string without NUL before the record end";
        end
      end else if (kind == "B") begin
        if (stop - value < 1) begin
          walk_fault = "tag runs past the record end";
        end else begin
          sub = batch[at + 3];
          if (sub == "c" || sub == "C") begin
            size = 1;
          end else if (sub == "s" || sub == "S") begin
            size = 2;
          end else if (sub == "i" || sub == "I" || sub == "f") begin
            size = 4;
          end else begin
            size = 0;
            walk_fault = "unknown B subtype";
          end
          if (walk_fault == "" && stop - value < 5) begin
            walk_fault = "tag runs past the record end";
          end
          if (walk_fault == "") begin
            count = longint'(read32(at + 4));
            offset = value + 5 + count * size;
          end
        end
      end else begin
        walk_fault = "unknown tag type";
      end
      if (walk_fault == "" && offset > stop) begin
        walk_fault = "tag runs past the record end";
      end
    end
  endtask

  // Split the batch into streams, boundaries and descriptors
  task automatic parse_batch();
    int offset;
    int start;
    int left;
    longint block_size;
    longint stop;
    longint sections[4];
    longint tags_length;
    int section_start;
    bit pushing;
    for (int s = 0; s < 5; s++) begin
      expect_length[s] = 0;
      prefix_length[s] = 0;
    end
    boundary_list.delete();
    desc_list.delete();
    desc_beat.delete();
    expect_error = 0;
    expect_reason = "";
    pushing = 1;
    offset = 0;
    while (offset < batch.size()) begin
      start = offset;
      left = batch.size() - start;
      if (!expect_error) begin
        boundary_list.push_back(start);
        for (int s = 0; s < 5; s++) begin
          prefix_length[s] = expect_length[s];
        end
      end

      // Push a descriptor when byte 23 is in the batch
      if (pushing && left >= 24) begin
        desc_t entry;
        entry.end_mark = 1'b0;
        block_size = longint'(read32(start));
        sections[0] = longint'(batch[start + 12]);
        sections[1] = 4 * read16(start + 16);
        sections[2] = (longint'(read32(start + 20)) + 1) / 2;
        sections[3] = longint'(read32(start + 20));
        tags_length = block_size - 32 - sections[0] - sections[1] - sections[2] - sections[3];
        entry.bad = (block_size < 32) || (tags_length < 0);
        entry.name = sections[0][7:0];
        entry.cigar = sections[1][17:0];
        entry.seq = sections[2][31:0];
        entry.qual = sections[3][31:0];
        entry.tags = entry.bad ? 34'd0 : tags_length[33:0];
        desc_list.push_back(entry);
        desc_beat.push_back((start + 23) / 16);
        if (entry.bad) begin
          pushing = 0;
        end
      end

      if (left < 4) begin
        if (!expect_error) begin
          expect_error = 1;
          expect_reason = "record cut by the batch end";
        end
        break;
      end
      block_size = longint'(read32(start));
      stop = longint'(start) + 4 + block_size;
      if (block_size < 32) begin
        if (!expect_error) begin
          expect_error = 1;
          expect_reason = "block_size under 32";
        end
        break;
      end
      if (left < 24) begin
        if (!expect_error) begin
          expect_error = 1;
          expect_reason = "record cut by the batch end";
        end
        break;
      end
      sections[0] = longint'(batch[start + 12]);
      sections[1] = 4 * read16(start + 16);
      sections[2] = (longint'(read32(start + 20)) + 1) / 2;
      sections[3] = longint'(read32(start + 20));
      tags_length = block_size - 32 - sections[0] - sections[1] - sections[2] - sections[3];
      if (tags_length < 0) begin
        if (!expect_error) begin
          expect_error = 1;
          expect_reason = "sections longer than the record";
        end
        break;
      end
      if (stop > longint'(batch.size())) begin
        if (!expect_error) begin
          expect_error = 1;
          expect_reason = "record cut by the batch end";
        end
        break;
      end
      if (expect_error) begin
        offset = int'(stop);
        continue;
      end

      // Append the sections
      section_start = start + 36;
      for (int s = 0; s < 4; s++) begin
        if (sections[s] != 0) begin
          boundary_list.push_back(section_start);
          for (int k = 0; longint'(k) < sections[s]; k++) begin
            expect_stream[s][expect_length[s]] = batch[section_start + k];
            expect_length[s]++;
          end
        end
        section_start += int'(sections[s]);
      end

      // Append the tags
      walk_tags(section_start, stop);
      if (walk_fault != "") begin
        expect_error = 1;
        expect_reason = walk_fault;
        offset = int'(stop);
        continue;
      end
      foreach (tag_starts[k]) begin
        boundary_list.push_back(tag_starts[k]);
      end
      for (int k = section_start; longint'(k) < stop; k++) begin
        expect_stream[4][expect_length[4]] = batch[k];
        expect_length[4]++;
      end
      offset = int'(stop);
    end

    // Count the rule cycles
    begin
      int counts[$];
      beat_count = (batch.size() + 15) / 16;
      for (int k = 0; k < beat_count; k++) begin
        counts.push_back(0);
      end
      foreach (boundary_list[k]) begin
        counts[boundary_list[k] / 16]++;
      end
      rule_cycles = 0;
      foreach (counts[k]) begin
        rule_cycles += (counts[k] > 1) ? counts[k] : 1;
      end
    end
  endtask

  // Record builders
  byte unsigned record_tags[$];
  byte unsigned record[$];

  task automatic tag_head(input byte unsigned kind);
    record_tags.push_back("X" + byte'($urandom_range(0, 1)));
    record_tags.push_back("A" + byte'($urandom_range(0, 25)));
    record_tags.push_back(kind);
  endtask

  task automatic add_fixed(input byte unsigned kind);
    int size;
    tag_head(kind);
    size = (kind == "s" || kind == "S") ? 2 : ((kind == "i" || kind == "I" || kind == "f") ? 4 : 1);
    for (int k = 0; k < size; k++) begin
      record_tags.push_back(byte'($urandom));
    end
  endtask

  task automatic add_string(input byte unsigned kind, input int length, input bit terminated);
    tag_head(kind);
    for (int k = 0; k < length; k++) begin
      record_tags.push_back(byte'($urandom_range(1, 255)));
    end
    if (terminated) begin
      record_tags.push_back(8'd0);
    end
  endtask

  task automatic add_array(input byte unsigned sub, input longint count, input int data_bytes);
    tag_head("B");
    record_tags.push_back(sub);
    for (int k = 0; k < 4; k++) begin
      record_tags.push_back(byte'(count >> (8 * k)));
    end
    for (int k = 0; k < data_bytes; k++) begin
      record_tags.push_back(byte'($urandom));
    end
  endtask

  task automatic add_array_full(input byte unsigned sub, input int count);
    int size;
    size = (sub == "s" || sub == "S") ? 2 : ((sub == "i" || sub == "I" || sub == "f") ? 4 : 1);
    add_array(sub, longint'(count), count * size);
  endtask

  task automatic add_random_tag();
    int pick;
    byte unsigned fixed_kinds[8];
    byte unsigned subs[7];
    fixed_kinds = '{"A", "c", "C", "s", "S", "i", "I", "f"};
    subs = '{"c", "C", "s", "S", "i", "I", "f"};
    pick = $urandom_range(0, 9);
    if (pick < 6) begin
      add_fixed(fixed_kinds[$urandom_range(0, 7)]);
    end else if (pick < 8) begin
      add_string(($urandom_range(0, 1) != 0) ? "Z" : "H", $urandom_range(0, 40), 1);
    end else begin
      add_array_full(subs[$urandom_range(0, 6)], $urandom_range(0, 12));
    end
  endtask

  // Put a record with the given sections and the tags built so far into the batch
  task automatic put_record(input int name_length, input int cigar_ops, input int bases, input int cut_tags);
    int body;
    int block_size;
    body = name_length + 4 * cigar_ops + (bases + 1) / 2 + bases + record_tags.size() - cut_tags;
    block_size = 32 + body;
    record.delete();
    for (int k = 0; k < 4; k++) begin
      record.push_back(byte'(block_size >> (8 * k)));
    end
    for (int k = 0; k < 8; k++) begin
      record.push_back(byte'($urandom));
    end
    record.push_back(byte'(name_length));
    record.push_back(byte'($urandom));
    record.push_back(byte'($urandom));
    record.push_back(byte'($urandom));
    record.push_back(byte'(cigar_ops));
    record.push_back(byte'(cigar_ops >> 8));
    record.push_back(byte'($urandom));
    record.push_back(byte'($urandom));
    for (int k = 0; k < 4; k++) begin
      record.push_back(byte'(bases >> (8 * k)));
    end
    for (int k = 0; k < 12; k++) begin
      record.push_back(byte'($urandom));
    end
    for (int k = 0; k < name_length; k++) begin
      record.push_back((k == name_length - 1) ? 8'd0 : byte'($urandom_range(33, 126)));
    end
    for (int k = 0; k < 4 * cigar_ops + (bases + 1) / 2 + bases; k++) begin
      record.push_back(byte'($urandom));
    end
    for (int k = 0; k < record_tags.size() - cut_tags; k++) begin
      record.push_back(record_tags[k]);
    end
    record_tags.delete();
    foreach (record[k]) begin
      batch.push_back(record[k]);
    end
  endtask

  // Put a short-read style record with random tags
  task automatic put_random_record();
    int tag_total;
    tag_total = $urandom_range(0, 6);
    for (int k = 0; k < tag_total; k++) begin
      add_random_tag();
    end
    put_record($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 30), $urandom_range(0, 4), ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 160), 0);
  endtask

  // Queue one batch behind the batch in flight
  task automatic run_batch();
    int slot;
    parse_batch();
    if (trace) begin
      $display("batch %0d of %0d bytes, %0d boundaries, %0d descriptors, expected %0d %0d %0d %0d %0d, rule %0d, %s", queued, batch.size(), boundary_list.size(), desc_list.size(),
               expect_length[0], expect_length[1], expect_length[2], expect_length[3], expect_length[4], rule_cycles, expect_reason);
    end
    wait_ended(queued - 1);

    // Copy the batch and its expectations into a free slot
    slot = queued % SLOTS;
    slot_size[slot] = batch.size();
    slot_beats[slot] = beat_count;
    foreach (batch[k]) begin
      slot_bytes[slot][k] = batch[k];
    end
    for (int s = 0; s < 5; s++) begin
      slot_expect_length[slot][s] = expect_length[s];
      slot_prefix_length[slot][s] = prefix_length[s];
      for (int k = 0; k < expect_length[s]; k++) begin
        slot_expect[slot][s][k] = expect_stream[s][k];
      end
    end
    slot_desc_count[slot] = desc_list.size();
    slot_bad[slot] = 0;
    foreach (desc_list[k]) begin
      slot_desc[slot][k] = desc_list[k];
      slot_desc_beat[slot][k] = desc_beat[k];
      slot_bad[slot] |= desc_list[k].bad;
      if (pace == PACE_STEADY) begin
        slot_desc_delay[slot][k] = 2;
      end else if (pace == PACE_LATE) begin
        slot_desc_delay[slot][k] = $urandom_range(0, 12);
      end else begin
        slot_desc_delay[slot][k] = $urandom_range(0, 2);
      end
    end
    slot_marker_delay[slot] = (pace == PACE_STEADY) ? 2 : ((pace == PACE_LATE) ? $urandom_range(0, 12) : $urandom_range(0, 2));
    slot_error[slot] = vector_expect ? vector_skip : expect_error;
    slot_reason[slot] = expect_reason;
    slot_rule[slot] = rule_cycles;
    slot_test[slot] = test_name;
    slot_queued_at[slot] = cycle;
    slot_presented[slot] = 0;
    slot_marker_sent[slot] = 0;
    slot_first_accept[slot] = -1;
    slot_current_first[slot] = -1;
    slot_current_last[slot] = -1;
    slot_busy[slot] = 0;
    queued++;
  endtask

  // Wait until the given number of batches have ended
  task automatic wait_ended(input int count);
    int slot;
    int start;
    while (ended < count) begin
      @(posedge core_clk);
      slot = ended % SLOTS;
      start = (slot_queued_at[slot] > ended_at) ? slot_queued_at[slot] : ended_at;
      if (ended < queued && cycle - start > 40 * slot_beats[slot] + 400) begin
        fail_batch(ended, $sformatf("no batch end (beat %0d of %0d)", (feed_id == ended) ? beat_next : slot_beats[slot], slot_beats[slot]));
        recover();
      end
    end
  endtask

  task automatic finish_batches();
    wait_ended(queued);
  endtask

  // Reset the walker after a hang and drop the batches in flight
  task automatic recover();
    active = 0;
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    batches_run += queued - ended;
    ended = queued;
    ended_at = cycle;
    feed_id = queued;
    release_id = queued;
    release_next = 0;
    beat_next = 0;
    presented = 0;
    desc_fifo.delete();
    beat_owner.delete();
    end_seen = 0;
    end_ready_seen = 0;
    finish_before = 0;
    err_count = 0;
    for (int s = 0; s < 5; s++) begin
      got_length[s] = 0;
    end
    active = 1;
  endtask

  // Let every batch end, then check that the walker goes idle
  // Idle needs an empty descriptor store, so a descriptor left behind by a
  // batch end is caught here.
  task automatic settle(input string after);
    int wait_cycles;
    finish_batches();
    wait_cycles = 0;
    while (!idle && wait_cycles < 60) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (!idle) begin
      fail_batch(queued - 1, $sformatf("not idle 60 cycles after %s (store count %0d, flushing %0d)", after, u_dut.store_count_q, u_dut.flush_q));
    end
    if (desc_fifo.size() != 0 || release_id != queued) begin
      fail_batch(queued - 1, $sformatf("%0d descriptor queue entries left after %s", desc_fifo.size(), after));
    end
  endtask

  task automatic check_batch(input int id);
    int slot;
    bit error_now;
    slot = id % SLOTS;
    error_now = slot_error[slot];
    if (error_now) begin
      if (err_count != 1) begin
        fail_batch(id, $sformatf("%0d error pulses for one malformed record (%s)", err_count, slot_reason[slot]));
      end
      for (int s = 0; s < 5; s++) begin
        if (got_length[s] < slot_prefix_length[slot][s]) begin
          fail_batch(id, $sformatf("stream %0d lost records before the malformed one (%0d of %0d bytes)", s + 3, got_length[s], slot_prefix_length[slot][s]));
        end else begin
          for (int k = 0; k < slot_prefix_length[slot][s]; k++) begin
            if (got_stream[s][k] != slot_expect[slot][s][k]) begin
              fail_batch(id, $sformatf("stream %0d byte %0d before the malformed record differs", s + 3, k));
              break;
            end
          end
        end
      end
    end else begin
      if (err_count != 0) begin
        fail_batch(id, $sformatf("%0d error pulses on a good batch", err_count));
      end
      for (int s = 0; s < 5; s++) begin
        if (got_length[s] != slot_expect_length[slot][s]) begin
          fail_batch(id, $sformatf("stream %0d has %0d bytes, expected %0d", s + 3, got_length[s], slot_expect_length[slot][s]));
        end else begin
          for (int k = 0; k < slot_expect_length[slot][s]; k++) begin
            if (got_stream[s][k] != slot_expect[slot][s][k]) begin
              fail_batch(id, $sformatf("stream %0d byte %0d is %02x, expected %02x", s + 3, k, got_stream[s][k], slot_expect[slot][s][k]));
              break;
            end
          end
        end
      end

      // Hold the beat cycles to the rule
      if (pace == PACE_STEADY) begin
        int measured;
        measured = slot_busy[slot];
        rule_total += slot_rule[slot];
        measured_total += measured;
        if (measured - slot_rule[slot] > excess_worst) begin
          excess_worst = measured - slot_rule[slot];
        end
        if (measured > slot_rule[slot]) begin
          fail_batch(id, $sformatf("%0d beat cycles against %0d by the rule", measured, slot_rule[slot]));
        end
        if (first_end - slot_first_accept[slot] - slot_rule[slot] > latency_worst) begin
          latency_worst = first_end - slot_first_accept[slot] - slot_rule[slot];
        end
      end
    end
  endtask

  // Cycle-by-cycle driver and monitor
  // Batches follow each other without a gap, so the walker takes beats of
  // the next batch while an end waits. A batch's last beat is held until the
  // end before has been taken, as the header holds it until release_batch.
  always @(posedge core_clk) begin
    int slot;
    bit ready_next;
    cycle++;
    if (active) begin

      // Take the handshakes of the last cycle
      if (in_valid && in_ready) begin
        slot = feed_id % SLOTS;
        if (slot_first_accept[slot] < 0) begin
          slot_first_accept[slot] = cycle - 1;
        end
        slot_last_accept[slot] = cycle - 1;
        if (end_valid && !end_ack) begin
          overlap_beats++;
          overlap_seen = 1;
        end
        beat_owner.push_back(feed_id);
        beat_next++;
        presented = 0;
        if (beat_next == slot_beats[slot]) begin
          feed_id++;
          beat_next = 0;
        end
      end
      if (trace && desc_pop) begin
        $display("cycle %0d descriptor pop, %0d queued", cycle - 1, desc_fifo.size());
      end
      if (trace && err_pulse) begin
        $display("cycle %0d error pulse", cycle - 1);
      end
      if (desc_pop) begin
        if (!desc_valid || desc_fifo.size() == 0) begin
          fail_batch(ended, "descriptor popped while none is valid");
        end else begin
          void'(desc_fifo.pop_front());
        end
      end

      // Count the cycles that the walker spends on beats
      // A beat that waits in the current stage for the end of the batch before
      // is not counted, and neither is an empty stage while the held last beat
      // is still on its way, which takes four cycles from the input.
      if (u_dut.current_valid_q && !(end_valid && !end_ack)) begin
        slot = current_owner % SLOTS;
        if (slot_current_first[slot] < 0) begin
          slot_current_first[slot] = cycle - 1;
        end
        slot_current_last[slot] = cycle - 1;
        slot_busy[slot]++;
      end else if (u_dut.current_valid_q) begin
        if (pace == PACE_STEADY) end_wait_cycles++;
      end else if (!end_valid && ended < queued && slot_current_first[ended % SLOTS] >= 0) begin
        slot = ended % SLOTS;
        if (!(feed_id == ended && beat_next == slot_beats[slot] - 1) && !(feed_id > ended && slot_last_accept[slot] > cycle - 5)) begin
          slot_busy[slot]++;
        end else begin
          if (pace == PACE_STEADY) last_wait_cycles++;
        end
      end
      if (u_dut.current_take) begin
        if (beat_owner.size() == 0) begin
          fail_batch(ended, "a beat reached the current stage without being taken");
        end else begin
          current_owner = beat_owner.pop_front();
        end
      end

      // Check the end against the steps and appends of the next batch
      // Once the scatter has been ready since the end was raised, the last
      // appends of the batch have gone, and any further one belongs to the next.
      if (u_dut.step && end_valid && !end_ack) begin
        fail_batch(ended, "the walker stepped into the next batch before end_ack");
      end
      if ((app_valid != 5'd0) && end_seen && end_ready_seen) begin
        fail_batch(ended, "append of the next batch before the batch end");
      end
      if ((app_valid != 5'd0) && !out_ready) begin
        fail_batch(ended, "append while out_ready is low");
      end
      for (int s = 0; s < 5; s++) begin
        if (app_valid[s]) begin
          int offset;
          int count;
          offset = int'(app_offset[4*s +: 4]);
          count = int'(app_count[5*s +: 5]);
          if (trace) begin
            $display("cycle %0d stream %0d offset %0d count %0d", cycle - 1, s + 3, offset, count);
          end
          if (count < 1 || count > 16 || offset + count > 16) begin
            fail_batch(ended, $sformatf("stream %0d append offset %0d count %0d", s + 3, offset, count));
          end else begin
            for (int k = offset; k < offset + count; k++) begin
              got_stream[s][got_length[s]] = app_data[8*k +: 8];
              got_length[s]++;
            end
          end
        end
      end
      if (err_pulse) begin
        err_count++;
      end

      // Take the batch end
      if (finish_before && !end_valid) begin
        fail_batch(ended, "no end in the cycle after the step that finished the batch");
      end
      finish_before = u_dut.finish;
      if (end_valid && !end_seen) begin
        end_seen = 1;
        first_end = cycle - 1;
        if (ended >= queued || feed_id == ended) begin
          fail_batch(ended, "batch end before every beat was taken");
        end
      end
      if (end_seen && out_ready) begin
        end_ready_seen = 1;
      end
      if (end_valid && end_ack) begin
        if (trace) begin
          $display("cycle %0d batch %0d end taken", cycle - 1, ended);
        end
        if (ended < queued) begin
          check_batch(ended);
        end
        if (overlap_seen) begin
          overlap_batches++;
        end
        overlap_seen = 0;
        ended++;
        ended_at = cycle;
        batches_run = ended;
        end_seen = 0;
        end_ready_seen = 0;
        err_count = 0;
        for (int s = 0; s < 5; s++) begin
          got_length[s] = 0;
        end
      end

      // Present the next beat
      if (feed_id < queued) begin
        slot = feed_id % SLOTS;
        if (!presented && (beat_next < slot_beats[slot] - 1 || feed_id == ended) && (pace == PACE_STEADY || $urandom_range(0, 3) != 0)) begin
          presented = 1;
          slot_present[slot][beat_next] = cycle;
          slot_presented[slot] = beat_next + 1;
          in_valid <= 1'b1;
          for (int k = 0; k < 16; k++) begin
            in_data[8*k +: 8] <= (16 * beat_next + k < slot_size[slot]) ? slot_bytes[slot][16 * beat_next + k] : 8'd0;
          end
          in_last <= beat_next == slot_beats[slot] - 1;
          in_bytes <= (beat_next == slot_beats[slot] - 1) ? 5'(slot_size[slot] - 16 * beat_next) : 5'd16;
        end else if (!presented) begin
          in_valid <= 1'b0;
        end
      end else begin
        in_valid <= 1'b0;
      end

      // Release descriptors in order once their byte 23 has been presented
      // Under steady and random pacing every descriptor and the end marker are
      // out two cycles after the last beat, as from the header. Late pacing
      // lets them trail the batch end, which the walker's flush must wait for.
      while (release_id < queued) begin
        bit due;
        bit last_shown;
        slot = release_id % SLOTS;
        last_shown = slot_presented[slot] == slot_beats[slot];
        if (release_next < slot_desc_count[slot]) begin
          int beat;
          beat = slot_desc_beat[slot][release_next];
          due = beat < slot_presented[slot] && slot_present[slot][beat] + slot_desc_delay[slot][release_next] <= cycle;
          if (pace != PACE_LATE && last_shown && slot_present[slot][slot_beats[slot] - 1] + 2 <= cycle) begin
            due = 1;
          end

          // Hold the next batch to one descriptor, and none after a bad one
          // Steady pacing leaves this out, so that no descriptor comes late and
          // the beat cycles can be held to the rule.
          if (pace != PACE_STEADY && release_id > ended && (release_next > 0 || slot_bad[ended % SLOTS])) begin
            due = 0;
          end
          if (!due) begin
            break;
          end
          desc_fifo.push_back(slot_desc[slot][release_next]);
          if (trace) begin
            $display("cycle %0d batch %0d descriptor %0d ready", cycle, release_id, release_next);
          end
          release_next++;
        end else begin
          desc_t marker;
          due = last_shown && slot_present[slot][slot_beats[slot] - 1] + slot_marker_delay[slot] <= cycle;
          if (!due) begin
            break;
          end
          marker = '0;
          marker.end_mark = 1'b1;
          desc_fifo.push_back(marker);
          if (trace) begin
            $display("cycle %0d batch %0d end marker ready", cycle, release_id);
          end
          slot_marker_sent[slot] = 1;
          release_id++;
          release_next = 0;
        end
      end
      desc_valid <= desc_fifo.size() != 0;
      if (desc_fifo.size() != 0) begin
        desc_end <= desc_fifo[0].end_mark;
        desc_bad <= desc_fifo[0].bad;
        desc_name <= desc_fifo[0].name;
        desc_cigar <= desc_fifo[0].cigar;
        desc_seq <= desc_fifo[0].seq;
        desc_qual <= desc_fifo[0].qual;
        desc_tags <= desc_fifo[0].tags;
      end

      // Pace the scatter and the batch end
      // The end is taken only with out_ready and once its marker is out, as
      // the lane's batch end needs the scatter ready and the header done.
      ready_next = (pace == PACE_STEADY) || ($urandom_range(0, 4) != 0);
      out_ready <= ready_next;
      end_ack <= end_valid && !(end_valid && end_ack) && ready_next && ended < queued && slot_marker_sent[ended % SLOTS] &&
                 ((pace == PACE_STEADY) || ($urandom_range(0, 2) == 0));
    end else begin
      in_valid <= 1'b0;
      desc_valid <= 1'b0;
      end_ack <= 1'b0;
      out_ready <= 1'b1;
    end
  end

  // Directed and random batches
  task automatic test_straddle();
    test_name = "straddle";
    $display("test %s", test_name);
    for (int extra = 1; extra < 16; extra += 2) begin
      batch.delete();
      for (int r = 0; r < 16; r++) begin
        add_fixed("i");
        add_string("Z", extra, 1);
        put_record(extra, 1, 2 + extra, 0);
      end
      run_batch();
    end
  endtask

  task automatic test_empty();
    test_name = "empty";
    $display("test %s", test_name);
    for (int mask = 0; mask < 32; mask++) begin
      batch.delete();
      for (int r = 0; r < 9; r++) begin
        if (mask[4]) begin
          add_fixed("C");
        end
        put_record(mask[0] ? r + 1 : 0, mask[1] ? 1 : 0, mask[2] ? r + 1 : 0, 0);
      end
      run_batch();
    end
    batch.delete();
    for (int r = 0; r < 40; r++) begin
      put_record(0, 0, 0, 0);
    end
    run_batch();
  endtask

  task automatic test_tags();
    byte unsigned kinds[8];
    byte unsigned subs[7];
    kinds = '{"A", "c", "C", "s", "S", "i", "I", "f"};
    subs = '{"c", "C", "s", "S", "i", "I", "f"};
    test_name = "tags";
    $display("test %s", test_name);
    for (int shift = 0; shift < 16; shift++) begin
      batch.delete();
      foreach (kinds[k]) begin
        add_fixed(kinds[k]);
      end
      add_string("Z", 0, 1);
      add_string("H", 6, 1);
      foreach (subs[k]) begin
        add_array_full(subs[k], 0);
        add_array_full(subs[k], 1 + k);
      end
      put_record(shift, 0, 0, 0);
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < 12; k++) begin
          add_random_tag();
        end
        put_record(r + shift, 0, 1, 0);
      end
      run_batch();
    end
  endtask

  task automatic test_long();
    test_name = "long";
    $display("test %s", test_name);
    for (int shift = 0; shift < 16; shift++) begin
      batch.delete();
      add_string("Z", 200 + shift, 1);
      add_array_full("i", 100 + shift);
      add_array_full("s", 7 + shift);
      add_string("H", 14 + shift, 1);
      put_record(shift + 1, 2, 300 + shift, 0);
      add_array_full("C", 16 * shift + 3);
      put_record(5, 0, 1000 + 7 * shift, 0);
      run_batch();
    end
  endtask

  task automatic test_random(input int total);
    test_name = "random";
    $display("test %s (%0d batches)", test_name, total);
    for (int b = 0; b < total; b++) begin
      batch.delete();
      for (int r = $urandom_range(1, 12); r > 0; r--) begin
        put_random_record();
      end
      run_batch();
    end
  endtask

  task automatic test_malformed();
    int start;
    int keep;
    test_name = "malformed";
    $display("test %s", test_name);
    for (int variant = 0; variant < 9; variant++) begin
      for (int shift = 0; shift < 16; shift += 3) begin
        batch.delete();
        for (int r = 0; r < shift % 4; r++) begin
          put_random_record();
        end
        start = batch.size();
        add_fixed("c");
        case (variant)

          // Cut by the batch end inside the tags
          0: begin
            add_string("Z", 20, 1);
            put_record(shift + 1, 1, 10, 0);
            for (int k = 0; k < 1 + shift; k++) begin
              void'(batch.pop_back());
            end
          end

          // Unknown tag type
          1: begin
            add_fixed("X");
            put_record(shift, 0, 3, 0);
          end

          // Unknown array subtype
          2: begin
            add_array("q", 2, 2);
            put_record(shift, 0, 3, 0);
          end

          // String without NUL before the record end
          3: begin
            add_string("Z", 30 + shift, 0);
            put_record(shift, 0, 3, 0);
          end

          // Fixed-size value running past the record end
          4: begin
            add_fixed("i");
            put_record(shift, 0, 3, 1 + shift % 3);
          end

          // Array count that overflows 32 bits once multiplied
          5: begin
            add_array("I", 64'h40000001, 8);
            put_record(shift, 0, 3, 0);
          end

          // Block size under 32
          6: begin
            put_record(shift, 0, 3, 0);
            batch[start] = 8'd24;
            batch[start + 1] = 8'd0;
            batch[start + 2] = 8'd0;
            batch[start + 3] = 8'd0;
          end

          // Sections longer than the record
          7: begin
            put_record(shift, 0, 3, 0);
            batch[start + 12] = 8'd200;
          end

          // Cut by the batch end inside the fixed fields
          default: begin
            put_record(shift + 2, 0, 0, 0);
            keep = 1 + 2 * shift;
            while (batch.size() > start + keep) begin
              void'(batch.pop_back());
            end
          end
        endcase
        if (variant != 0 && variant != 8) begin
          for (int r = 0; r < 2; r++) begin
            put_random_record();
          end
        end
        run_batch();
        if (!expect_error) begin
          fail($sformatf("malformed variant %0d built a good batch", variant));
        end

        // Follow with a good batch
        batch.delete();
        for (int r = 0; r < 3; r++) begin
          put_random_record();
        end
        run_batch();
      end
    end
  endtask

  // Cut the last record inside its fixed fields or just after them
  // A record with fewer than 24 bytes in the batch has no descriptor, and the
  // walker must end the batch at the end marker. With 24 to 35 bytes its
  // descriptor is left over and must be flushed before the next batch. Half
  // of the cut batches are followed at once by a good batch, the others by a
  // wait for idle.
  task automatic test_cut();
    int start;
    int shape;
    test_name = "cut";
    $display("test %s", test_name);
    for (int keep = 1; keep <= 40; keep++) begin
      for (int offset = 0; offset < 16; offset++) begin
        batch.delete();
        if (offset != 0 || keep % 2 == 0) begin
          put_record((offset + 12) % 16, 0, 0, 0);
        end
        start = batch.size();
        add_fixed("C");
        put_record(3, 1, 6, 0);
        while (batch.size() > start + keep) begin
          void'(batch.pop_back());
        end
        run_batch();
        if (!expect_error) begin
          fail($sformatf("cut after %0d bytes built a good batch", keep));
        end
        if (keep < 24) begin
          cut_marker_batches++;
        end else begin
          cut_flush_batches++;
        end
        if ((keep + offset) % 2 == 0) begin
          settle($sformatf("a record cut after %0d bytes", keep));
        end

        // Follow with a good batch
        batch.delete();
        for (int r = $urandom_range(1, 2); r > 0; r--) begin
          put_random_record();
        end
        run_batch();
      end
    end

    // Run short batches back to back, so that ends and flushes follow closely
    for (int k = 0; k < 96; k++) begin
      batch.delete();
      shape = $urandom_range(0, 3);
      if (shape == 0) begin
        put_record(0, 0, 0, 0);
      end else if (shape == 1) begin
        put_record(0, 0, 0, 0);
        while (batch.size() > 1 + k % 15) begin
          void'(batch.pop_back());
        end
      end else if (shape == 2) begin
        put_record(0, 0, 0, 0);
        start = batch.size();
        put_record(0, 0, 0, 0);
        while (batch.size() > start + 24 + k % 12) begin
          void'(batch.pop_back());
        end
      end else begin
        put_random_record();
      end
      run_batch();
    end
    settle("the short batches");
  endtask

  // Replay the reference vectors of one case
  logic [143:0] vector_beats [0:65535];
  logic [143:0] vector_stream [5][0:65535];
  logic [31:0]  vector_info [0:15];

  task automatic test_vectors(input string directory, input string name);
    int line;
    int stream_line[5];
    int mismatches;
    int lane_rule;
    test_name = name;
    for (int lane = 0; lane < 8; lane++) begin
      $display("vectors %s lane %0d", name, lane);
      for (int k = 0; k <= 65535; k++) begin
        vector_beats[k] = 144'd0;
      end
      $readmemh($sformatf("%s/%s.lane%0d.ing.hex", directory, name, lane), vector_beats);
      $readmemh($sformatf("%s/%s.lane%0d.info.hex", directory, name, lane), vector_info);
      for (int s = 0; s < 5; s++) begin
        for (int k = 0; k <= 65535; k++) begin
          vector_stream[s][k] = 144'd0;
        end
        $readmemh($sformatf("%s/%s.lane%0d.s%0d.hex", directory, name, lane, s + 3), vector_stream[s]);
        stream_line[s] = 0;
      end
      // Stop on a file that could not be read
      if (!vector_beats[0][136] && vector_beats[0][132:128] == 5'd0) begin
        fail($sformatf("no beats read for %s lane %0d", name, lane));
        $display("FAIL rfd_walker_tb: vector files missing");
        $fatal(1, "vector files missing");
      end
      line = 0;
      lane_rule = 0;
      while (!vector_beats[line][136]) begin

        // Gather one batch of beats
        batch.delete();
        while (1) begin
          for (int k = 0; k < vector_beats[line][132:128]; k++) begin
            batch.push_back(vector_beats[line][8*k +: 8]);
          end
          line++;
          if (vector_beats[line - 1][133]) begin
            break;
          end
        end

        // Gather the expected bytes of each stream for this batch
        vector_skip = 0;
        for (int s = 0; s < 5; s++) begin
          vector_length[s] = 0;
          if (vector_stream[s][stream_line[s]][137]) begin
            vector_skip = 1;
            stream_line[s]++;
          end else begin
            while (!vector_stream[s][stream_line[s]][136]) begin
              for (int k = 0; k < vector_stream[s][stream_line[s]][132:128]; k++) begin
                vector_bytes[s][vector_length[s]] = vector_stream[s][stream_line[s]][8*k +: 8];
                vector_length[s]++;
              end
              stream_line[s]++;
              if (vector_stream[s][stream_line[s] - 1][133]) begin
                break;
              end
            end
          end
        end

        // Cross-check the bench parser with the model
        parse_batch();
        if (vector_skip != expect_error) begin
          fail($sformatf("bench parser and model disagree on a malformed batch (%s)", expect_reason));
        end
        if (!vector_skip) begin
          mismatches = 0;
          for (int s = 0; s < 5; s++) begin
            if (vector_length[s] != expect_length[s]) begin
              mismatches++;
            end else begin
              for (int k = 0; k < vector_length[s]; k++) begin
                if (vector_bytes[s][k] != expect_stream[s][k]) begin
                  mismatches++;
                end
              end
            end
          end
          if (mismatches != 0) begin
            fail("bench parser and model disagree on the streams");
          end
          for (int s = 0; s < 5; s++) begin
            expect_length[s] = vector_length[s];
            for (int k = 0; k < vector_length[s]; k++) begin
              expect_stream[s][k] = vector_bytes[s][k];
            end
          end
        end
        vector_expect = 1;
        lane_rule += rule_cycles;
        run_batch();
        vector_expect = 0;
      end
      $display("vectors %s lane %0d: %0d beats of %0d, rule cycles %0d of %0d", name, lane, line, vector_info[0], lane_rule, vector_info[3]);
      if (line != int'(vector_info[0])) begin
        fail($sformatf("%0d beats replayed, the model lists %0d", line, vector_info[0]));
      end
      if (lane_rule != int'(vector_info[3])) begin
        fail($sformatf("rule cycles %0d, model says %0d", lane_rule, vector_info[3]));
      end
    end
    finish_batches();
  endtask

  // Run the tests, or only the one named by +test
  string test_only;

  function automatic bit selected(input string name);
    return test_only == "" || test_only == name;
  endfunction

  task automatic run_all(input int random_batches);
    if (selected("straddle")) test_straddle();
    if (selected("empty")) test_empty();
    if (selected("tags")) test_tags();
    if (selected("long")) test_long();
    if (selected("malformed")) test_malformed();
    if (selected("cut")) test_cut();
    if (selected("random")) test_random(random_batches);
    finish_batches();
  endtask

  initial begin
    string vectors;
    int seed;
    int random_batches;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_only)) begin
      test_only = "";
    end
    if (!$value$plusargs("random=%d", random_batches)) begin
      random_batches = 300;
    end
    void'($urandom(seed));
    failures = 0;
    batches_run = 0;
    queued = 0;
    ended = 0;
    ended_at = 0;
    feed_id = 0;
    beat_next = 0;
    presented = 0;
    release_id = 0;
    release_next = 0;
    current_owner = 0;
    end_seen = 0;
    end_ready_seen = 0;
    finish_before = 0;
    err_count = 0;
    overlap_beats = 0;
    end_wait_cycles = 0;
    last_wait_cycles = 0;
    overlap_batches = 0;
    overlap_seen = 0;
    cut_marker_batches = 0;
    cut_flush_batches = 0;
    for (int s = 0; s < 5; s++) begin
      got_length[s] = 0;
    end
    rule_total = 0;
    measured_total = 0;
    excess_worst = 0;
    latency_worst = 0;
    vector_expect = 0;
    active = 0;
    cycle = 0;
    in_valid = 1'b0;
    in_data = 128'd0;
    in_bytes = 5'd0;
    in_last = 1'b0;
    desc_valid = 1'b0;
    desc_end = 1'b0;
    desc_bad = 1'b0;
    desc_name = 8'd0;
    desc_cigar = 18'd0;
    desc_seq = 32'd0;
    desc_qual = 32'd0;
    desc_tags = 34'd0;
    out_ready = 1'b1;
    end_ack = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    active = 1;

    // Run every test at full rate, then with random pacing, then with late descriptors
    pace = PACE_STEADY;
    $display("pacing: steady");
    run_all(random_batches);
    pace = PACE_RANDOM;
    $display("pacing: random");
    run_all(random_batches);
    pace = PACE_LATE;
    $display("pacing: late descriptors");
    run_all(random_batches / 4);

    // Replay the reference vectors when they are there
    if ($value$plusargs("vectors=%s", vectors) && selected("vectors")) begin
      pace = PACE_STEADY;
      $display("pacing: steady, vectors from %s", vectors);
      test_vectors(vectors, "edge");
      test_vectors(vectors, "workload");
      test_vectors(vectors, "malformed");
      test_vectors(vectors, "short");
      pace = PACE_RANDOM;
      $display("pacing: random, vectors from %s", vectors);
      test_vectors(vectors, "edge");
      test_vectors(vectors, "malformed");
    end

    // Check that the walker goes idle
    finish_batches();
    repeat (10) @(posedge core_clk);
    if (!idle) begin
      fail("not idle after the last batch");
    end
    if (desc_fifo.size() != 0) begin
      fail($sformatf("%0d descriptor queue entries never popped", desc_fifo.size()));
    end

    // Check that the next batch's beats came in while ends waited
    if (overlap_beats == 0) begin
      fail("no beat of a next batch was taken while a batch end waited");
    end

    $display("batches %0d, rule cycles %0d, beat cycles %0d at full rate, worst excess %0d, worst end latency beyond the rule %0d",
             batches_run, rule_total, measured_total, excess_worst, latency_worst);
    $display("beat cycles left out at full rate: %0d waiting for the end before, %0d waiting for a held last beat",
             end_wait_cycles, last_wait_cycles);
    $display("cut batches %0d without a descriptor, %0d with a descriptor to flush", cut_marker_batches, cut_flush_batches);
    $display("next batch beats taken while an end waited %0d, at %0d batch ends", overlap_beats, overlap_batches);
    $display("rule_excess_cycles %0d", excess_worst);
    if (failures == 0) begin
      $display("PASS rfd_walker_tb");
    end else begin
      $display("FAIL rfd_walker_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule

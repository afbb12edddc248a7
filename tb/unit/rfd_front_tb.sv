// Front end unit testbench
`timescale 1ns/1ps

module rfd_front_tb;

  localparam int BATCHES_MAX = 64;
  localparam int FULL_RATE_SLACK = 0;

  bit clk = 0;
  bit rst_n = 0;

  always #0.5 clk = ~clk;

  // Stimulus
  logic         ing_valid = 0;
  wire          ing_ready;
  logic [127:0] ing_data = 0;
  logic [4:0]   ing_bytes = 0;
  logic         ing_last = 0;
  logic         ing_hold = 0;
  logic         app_ready = 0;
  logic         sink_random = 1;

  // Between the units
  wire          ingest_valid;
  wire          ingest_ready;
  wire [127:0]  ingest_data;
  wire [4:0]    ingest_bytes;
  wire          ingest_last;
  wire          ingest_empty;
  wire          split_valid;
  wire          split_ready;
  wire [127:0]  split_data;
  wire [4:0]    split_bytes;
  wire          split_last;
  wire          split_start;
  wire [3:0]    split_offset;
  wire          split_trunc;
  wire          split_idle;
  wire          beat_valid;
  wire          beat_ready;
  wire [127:0]  beat_data;
  wire [4:0]    beat_bytes;
  wire          beat_last;
  wire          desc_valid;
  wire          desc_pop;
  wire          desc_end;
  wire          desc_bad;
  wire [7:0]    desc_name;
  wire [17:0]   desc_cigar;
  wire [31:0]   desc_seq;
  wire [31:0]   desc_qual;
  wire [33:0]   desc_tags;
  wire          fixed_valid;
  wire [127:0]  fixed_data;
  wire [4:0]    fixed_count;
  wire          pos_event;
  wire          pos_write;
  wire [7:0]    pos_ref;
  wire [31:0]   pos_value;
  wire          pos_release;
  wire          mate_event;
  wire [31:0]   mate_ref;
  wire [31:0]   mate_next;
  wire [31:0]   mate_pos;
  wire [31:0]   mate_tlen;
  wire          mate_release;
  wire [1:0]    pos_tag;
  wire [1:0]    mate_tag;
  wire [1:0]    end_tag;
  wire          header_done;
  wire          header_idle;
  wire          header_error;
  wire          pos_valid;
  wire [127:0]  pos_data;
  wire [4:0]    pos_count;
  wire          mate_valid;
  wire [127:0]  mate_data;
  wire [4:0]    mate_count;
  wire          delta_done;
  wire          delta_idle;
  wire          bist_fail;
  wire          release_batch;

  rfd_ingest u_ingest (
    .core_clk(clk), .rst_n(rst_n),
    .ing_valid(ing_valid), .ing_ready(ing_ready), .ing_data(ing_data), .ing_bytes(ing_bytes),
    .ing_last(ing_last), .ing_hold(ing_hold),
    .out_valid(ingest_valid), .out_ready(ingest_ready), .out_data(ingest_data),
    .out_bytes(ingest_bytes), .out_last(ingest_last), .empty(ingest_empty)
  );

  rfd_splitter u_splitter (
    .core_clk(clk), .rst_n(rst_n),
    .in_valid(ingest_valid), .in_ready(ingest_ready), .in_data(ingest_data),
    .in_bytes(ingest_bytes), .in_last(ingest_last),
    .out_valid(split_valid), .out_ready(split_ready), .out_data(split_data),
    .out_bytes(split_bytes), .out_last(split_last), .out_start(split_start),
    .out_offset(split_offset), .out_trunc(split_trunc), .idle(split_idle)
  );

  rfd_header u_header (
    .core_clk(clk), .rst_n(rst_n),
    .in_valid(split_valid), .in_ready(split_ready), .in_data(split_data),
    .in_bytes(split_bytes), .in_last(split_last), .in_start(split_start),
    .in_offset(split_offset), .in_trunc(split_trunc),
    .out_valid(beat_valid), .out_ready(beat_ready), .out_data(beat_data),
    .out_bytes(beat_bytes), .out_last(beat_last),
    .desc_valid(desc_valid), .desc_pop(desc_pop), .desc_end(desc_end), .desc_bad(desc_bad), .desc_name(desc_name),
    .desc_cigar(desc_cigar), .desc_seq(desc_seq), .desc_qual(desc_qual), .desc_tags(desc_tags),
    .app_ready(app_ready), .fixed_valid(fixed_valid), .fixed_data(fixed_data), .fixed_count(fixed_count),
    .pos_event(pos_event), .pos_write(pos_write), .pos_ref(pos_ref), .pos_value(pos_value),
    .pos_tag(pos_tag), .pos_release(pos_release),
    .mate_event(mate_event), .mate_ref(mate_ref), .mate_next(mate_next), .mate_pos(mate_pos),
    .mate_tlen(mate_tlen), .mate_tag(mate_tag), .mate_release(mate_release),
    .end_tag(end_tag), .release_batch(release_batch), .done(header_done), .idle(header_idle),
    .err_pulse(header_error)
  );

  rfd_delta u_delta (
    .core_clk(clk), .rst_n(rst_n),
    .pos_event(pos_event), .pos_write(pos_write), .pos_ref(pos_ref), .pos_value(pos_value), .pos_tag(pos_tag),
    .mate_event(mate_event), .mate_ref(mate_ref), .mate_next(mate_next), .mate_pos(mate_pos),
    .mate_tlen(mate_tlen), .mate_tag(mate_tag),
    .end_tag(end_tag), .release_batch(release_batch), .history_clear(1'b0), .app_ready(app_ready),
    .pos_valid(pos_valid), .pos_data(pos_data), .pos_count(pos_count), .pos_release(pos_release),
    .mate_valid(mate_valid), .mate_data(mate_data), .mate_count(mate_count), .mate_release(mate_release),
    .done(delta_done), .idle(delta_idle),
    .bist_active(1'b0), .bist_macro(4'd0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0),
    .bist_data(1'b0), .bist_check(1'b0), .bist_clear(1'b0), .bist_fail(bist_fail)
  );

  // Walker stand-in state
  int          done_batch = 0;
  int          rx_offset = 0;
  int          desc_index = 0;
  int          desc_wait = 0;
  bit          end_valid = 0;
  bit          marker_taken = 0;
  bit          need_pop;
  bit          need_marker;
  int          out_first = 0;
  int          out_last_cycle = 0;

  // Batches and their expected results
  typedef byte unsigned bytes_t[$];
  typedef struct {
    bit              bad;
    int unsigned     name;
    int unsigned     cigar;
    longint unsigned seq;
    longint unsigned qual;
    longint unsigned tags;
    int unsigned     byte23;
  } desc_t;

  bytes_t      batch_bytes [BATCHES_MAX];
  string       batch_name [BATCHES_MAX];
  bit          batch_full_rate [BATCHES_MAX];
  int          batch_count = 0;
  int          errors = 0;
  int          full_rate_most = 0;

  desc_t       exp_desc [BATCHES_MAX][$];
  bytes_t      exp_fixed [BATCHES_MAX][$];
  bytes_t      exp_pos [BATCHES_MAX][$];
  bytes_t      exp_mate [BATCHES_MAX][$];
  bit          exp_malformed [BATCHES_MAX];
  int unsigned history [256];
  int unsigned hits;
  int          exp_header_errors = 0;
  int unsigned misses;

  function automatic int unsigned get32(ref bytes_t b, input int at);
    return {b[at+3], b[at+2], b[at+1], b[at]};
  endfunction

  function automatic void put32(ref bytes_t b, input int unsigned value);
    for (int i = 0; i < 4; i++) b.push_back(byte'(value >> (8*i)));
  endfunction

  function automatic bytes_t varint(input int unsigned difference);
    bytes_t code;
    int unsigned zigzag;
    zigzag = (difference << 1) ^ ({32{difference[31]}});
    while (zigzag >= 32'h80) begin
      code.push_back(byte'(zigzag[6:0] | 8'h80));
      zigzag = zigzag >> 7;
    end
    code.push_back(byte'(zigzag));
    return code;
  endfunction

  // Follow the header rules of the reference model over one batch
  function automatic void expect_batch(input int index);
    bytes_t b;
    int offset;
    int length;
    b = batch_bytes[index];
    length = b.size();
    offset = 0;
    exp_malformed[index] = 0;
    while (offset < length) begin
      int left;
      int unsigned block_size;
      int unsigned pos;
      int unsigned entry;
      longint signed tags;
      desc_t d;
      bytes_t fixed1;
      bytes_t fixed2;
      bytes_t mate;
      bytes_t code;
      left = length - offset;
      if (left < 4) begin
        exp_malformed[index] = 1;
        exp_header_errors++;
        break;
      end
      block_size = get32(b, offset);
      d.byte23 = offset + 23;
      d.name = b[offset+12];
      d.cigar = 4 * {b[offset+17], b[offset+16]};
      d.qual = get32(b, offset + 20);
      d.seq = (d.qual + 1) / 2;
      tags = longint'(block_size) - 32 - d.name - d.cigar - d.seq - d.qual;
      d.tags = tags;
      d.bad = (block_size < 32) || (tags < 0);
      if (block_size < 32) begin
        exp_malformed[index] = 1;
        if (left >= 24) begin
          exp_desc[index].push_back(d);
          exp_header_errors++;
        end
        break;
      end
      if (left < 24) begin
        exp_malformed[index] = 1;
        exp_header_errors++;
        break;
      end
      exp_desc[index].push_back(d);

      // history
      pos = get32(b, offset + 8);
      entry = b[offset+4];
      if (history[entry] == 0) misses++;
      else hits++;
      code = varint(pos - history[entry]);
      history[entry] = pos;
      if (d.bad) exp_header_errors++;
      if (d.bad || offset + 4 + block_size > length) begin
        exp_malformed[index] = 1;
        break;
      end

      // appends
      for (int i = 0; i < 8; i++) fixed1.push_back(b[offset+i]);
      for (int i = 12; i < 20; i++) fixed1.push_back(b[offset+i]);
      for (int i = 20; i < 24; i++) fixed2.push_back(b[offset+i]);
      exp_fixed[index].push_back(fixed1);
      exp_fixed[index].push_back(fixed2);
      exp_pos[index].push_back(code);
      for (int i = 24; i < 28; i++) mate.push_back(b[offset+i]);
      mate = {mate, varint(get32(b, offset + 28) - pos)};
      for (int i = 32; i < 36; i++) mate.push_back(b[offset+i]);
      exp_mate[index].push_back(mate);
      offset = offset + 4 + block_size;
    end
  endfunction

  // Record builders
  int unsigned refs [6] = '{0, 1, 2, 258, 32'hFFFF_FFFF, 255};
  int unsigned last_pos = 1000;

  function automatic void add_record(ref bytes_t b, input int unsigned block_size, input int unsigned ref_id,
                                     input int unsigned name, input int unsigned cigar, input int unsigned bases);
    int unsigned pos;
    pos = last_pos + ($urandom % 400) - 100;
    if ($urandom % 8 == 0) pos = $urandom;
    last_pos = pos;
    put32(b, block_size);
    put32(b, ref_id);
    put32(b, pos);
    b.push_back(byte'(name));
    b.push_back(byte'($urandom));
    b.push_back(byte'($urandom));
    b.push_back(byte'($urandom));
    b.push_back(byte'(cigar));
    b.push_back(byte'(cigar >> 8));
    b.push_back(byte'($urandom));
    b.push_back(byte'($urandom));
    put32(b, bases);
    put32(b, ($urandom % 4 == 0) ? 32'hFFFF_FFFF : refs[$urandom % 6]);
    put32(b, ($urandom % 3 == 0) ? $urandom : pos + ($urandom % 1000) - 500);
    put32(b, ($urandom % 2 == 0) ? $urandom % 600 : -($urandom % 600));
    for (int unsigned i = 36; i < 4 + block_size; i++) b.push_back(byte'($urandom));
  endfunction

  function automatic void add_good(ref bytes_t b, input int unsigned body);
    int unsigned name;
    int unsigned cigar;
    int unsigned bases;
    int unsigned rest;
    name = (body == 0) ? 0 : $urandom % ((body < 40 ? body : 40) + 1);
    rest = body - name;
    cigar = $urandom % (rest / 4 + 1);
    if (cigar > 3) cigar = $urandom % 4;
    if (4 * cigar > rest) cigar = 0;
    rest = rest - 4 * cigar;
    bases = $urandom % (2 * rest / 3 + 1);
    while (bases + (bases + 1) / 2 > rest) bases--;
    add_record(b, 32 + body, refs[$urandom % 6], name, cigar, bases);
  endfunction

  function automatic int unsigned random_body();
    case ($urandom % 5)
      0: return 0;
      1: return $urandom % 16;
      2: return $urandom % 64;
      3: return $urandom % 330;
      default: return 200 + $urandom % 150;
    endcase
  endfunction

  function automatic void new_batch(input string name, input bit full_rate);
    batch_name[batch_count] = name;
    batch_full_rate[batch_count] = full_rate;
    batch_count++;
  endfunction

  // Build the batches
  task automatic build_batches();
    bytes_t b;

    // minimum records back to back, full rate
    for (int i = 0; i < 24; i++) add_record(b, 32, refs[i % 6], 0, 0, 0);
    batch_bytes[batch_count] = b;
    new_batch("minimum records, full rate", 1);

    // one history entry back to back
    b = {};
    for (int i = 0; i < 12; i++) add_record(b, 32, (i % 4 == 3) ? 32'd258 : 32'd2, 0, 0, 0);
    batch_bytes[batch_count] = b;
    new_batch("same refID back to back", 1);

    // mixed lengths, full rate
    b = {};
    for (int i = 0; i < 40; i++) add_good(b, random_body());
    batch_bytes[batch_count] = b;
    new_batch("mixed records, full rate", 1);

    // every start offset and straddle
    b = {};
    for (int i = 0; i < 17; i++) add_good(b, 13);
    batch_bytes[batch_count] = b;
    new_batch("every start offset", 0);

    // one record
    b = {};
    add_good(b, 20);
    batch_bytes[batch_count] = b;
    new_batch("one record", 0);

    // random batches
    for (int n = 0; n < 8; n++) begin
      b = {};
      for (int i = 0; i < 1 + $urandom % 20; i++) add_good(b, random_body());
      batch_bytes[batch_count] = b;
      new_batch("random records", n < 2);
    end

    // sections longer than the record, then more records
    b = {};
    for (int i = 0; i < 3; i++) add_good(b, random_body());
    add_record(b, 40, 2, 5, 0, 20);
    for (int i = 0; i < 4; i++) add_record(b, 32, 2, 0, 0, 0);
    batch_bytes[batch_count] = b;
    new_batch("sections longer than the record", 0);
    b = {};
    for (int i = 0; i < 4; i++) add_record(b, 32, refs[i % 3], 0, 0, 0);
    batch_bytes[batch_count] = b;
    new_batch("history after a bad descriptor", 0);

    // l_seq near 2^32
    b = {};
    add_good(b, 30);
    add_record(b, 60, 1, 0, 0, 32'hFFFF_FFFF);
    add_good(b, 30);
    batch_bytes[batch_count] = b;
    new_batch("l_seq 0xFFFFFFFF", 1);

    // block_size under 32
    b = {};
    add_good(b, 10);
    add_record(b, 24, 0, 0, 0, 0);
    b.delete(b.size() - 4);
    for (int i = 0; i < 4; i++) add_record(b, 32, 0, 0, 0, 0);
    batch_bytes[batch_count] = b;
    new_batch("block_size 24", 0);

    // cut by the batch end at several points
    for (int cut = 1; cut < 40; cut = cut + 6) begin
      b = {};
      for (int i = 0; i < 3; i++) add_good(b, random_body());
      add_record(b, 32, 1, 0, 0, 0);
      for (int i = 0; i < 36 - cut; i++) b.pop_back();
      batch_bytes[batch_count] = b;
      new_batch($sformatf("record cut at byte %0d", cut), 0);
    end

    // good batches after the faults
    for (int n = 0; n < 4; n++) begin
      b = {};
      for (int i = 0; i < 6 + $urandom % 10; i++) add_good(b, random_body());
      batch_bytes[batch_count] = b;
      new_batch("random records", n == 0);
    end

    foreach (history[i]) history[i] = 0;
    for (int i = 0; i < batch_count; i++) expect_batch(i);
  endtask

  // Feed the beats
  int          feed_batch = 0;
  int          feed_offset = 0;
  int          feed_first [BATCHES_MAX];
  int          feed_last_cycle [BATCHES_MAX];
  int          cycle = 0;
  bit          took = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_beat();
    int length;
    length = batch_bytes[feed_batch].size() - feed_offset;
    if (length > 16) length = 16;
    for (int i = 0; i < 16; i++) ing_data[8*i +: 8] = (i < length) ? batch_bytes[feed_batch][feed_offset + i] : 8'h00;
    ing_bytes = (length == 16) ? 5'd16 : length[4:0];
    ing_last = (feed_offset + 16 >= batch_bytes[feed_batch].size());
  endtask

  // Drive on the falling edge, so that the rising edge sees settled inputs
  initial begin : feed
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    build_batches();
    $display("front: %0d batches built, history hits %0d, misses %0d", batch_count, hits, misses);
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    while (feed_batch < batch_count) begin
      @(negedge clk);
      if (took) begin
        if (feed_offset == 0) feed_first[feed_batch] = cycle;
        feed_offset = feed_offset + 16;
        if (feed_offset >= batch_bytes[feed_batch].size()) begin
          feed_last_cycle[feed_batch] = cycle;
          feed_offset = 0;
          feed_batch++;
        end
      end
      if (feed_batch >= batch_count) begin
        ing_valid = 0;
      end else if (!ing_valid || took) begin
        if (!batch_full_rate[feed_batch] && ($urandom % 4 == 0)) begin
          ing_valid = 0;
        end else begin
          load_beat();
          ing_valid = 1;
        end
      end
    end
  end

  always @(posedge clk) took <= ing_valid & ing_ready;

  // Hold the link now and then, and check that ready drops a cycle later
  bit hold_q = 0;
  always @(negedge clk) ing_hold = (feed_batch < batch_count) && !batch_full_rate[feed_batch] && ($urandom % 8 == 0);
  always @(posedge clk) begin
    if (hold_q && ing_ready) begin
      $display("ERROR front: ing_ready high in the cycle after ing_hold");
      errors++;
    end
    hold_q <= ing_hold;
  end

  // Output readiness
  always @(posedge clk) begin
    if (done_batch < batch_count && batch_full_rate[done_batch]) begin
      app_ready <= 1;
      sink_random <= 1;
    end else begin
      app_ready <= ($urandom % 5 != 0);
      sink_random <= ($urandom % 4 != 0);
    end
  end

  // Walker stand-in: hold the beat with byte 23 until its descriptor is popped
  // The end marker is popped as soon as it is due, as the walker pops ahead of use.
  always @* begin
    need_pop = 0;
    need_marker = 0;
    if (done_batch < batch_count && !marker_taken) begin
      if (desc_index < exp_desc[done_batch].size()) begin
        need_pop = beat_valid && !end_valid && (exp_desc[done_batch][desc_index].byte23 < rx_offset + 16);
      end else begin
        need_marker = 1;
      end
    end
  end

  assign desc_pop = (need_pop | need_marker) & desc_valid;
  assign beat_ready = sink_random & !end_valid & !(need_pop & !desc_valid);
  assign release_batch = end_valid & header_done & delta_done & app_ready;

  always @(posedge clk) begin
    if (rst_n) begin
      if (need_pop && !desc_valid) begin
        desc_wait <= desc_wait + 1;
        if (desc_wait == 2) begin
          $display("ERROR front: batch %0d descriptor %0d later than 2 cycles after its beat", done_batch, desc_index);
          errors++;
        end
      end

      // check the end marker behind the last descriptor
      if (desc_pop && need_marker) begin
        if (desc_end !== 1'b1) begin
          $display("ERROR front: batch %0d entry %0d is a descriptor where the end marker was due", done_batch, desc_index);
          errors++;
        end else if (desc_bad !== 1'b0 || desc_name !== 8'd0 || desc_cigar !== 18'd0 || desc_seq !== 32'd0 ||
                     desc_qual !== 32'd0 || desc_tags !== 34'd0) begin
          $display("ERROR front: batch %0d end marker with fields set: bad %0d name %0d cigar %0d seq %0d qual %0d tags %0d",
                   done_batch, desc_bad, desc_name, desc_cigar, desc_seq, desc_qual, desc_tags);
          errors++;
        end
        marker_taken <= 1;
      end
      if (desc_pop && need_pop && desc_end !== 1'b0) begin
        $display("ERROR front: batch %0d end marker in place of descriptor %0d", done_batch, desc_index);
        errors++;
      end
      if (desc_pop && need_pop) begin
        desc_t d;
        d = exp_desc[done_batch][desc_index];
        if (desc_bad !== d.bad || (!d.bad && (desc_name !== d.name[7:0] || desc_cigar !== d.cigar[17:0] ||
            desc_seq !== d.seq[31:0] || desc_qual !== d.qual[31:0] || desc_tags !== d.tags[33:0]))) begin
          $display("ERROR front: batch %0d descriptor %0d: bad %0d name %0d cigar %0d seq %0d qual %0d tags %0d, expected bad %0d name %0d cigar %0d seq %0d qual %0d tags %0d",
                   done_batch, desc_index, desc_bad, desc_name, desc_cigar, desc_seq, desc_qual, desc_tags,
                   d.bad, d.name, d.cigar, d.seq, d.qual, d.tags);
          errors++;
        end
        desc_index <= desc_index + 1;
        desc_wait <= 0;
      end
      if (beat_valid && beat_ready) begin
        if (rx_offset == 0) out_first <= cycle;
        if (beat_last) begin
          out_last_cycle <= cycle;
          end_valid <= 1;
          rx_offset <= 0;
        end else begin
          rx_offset <= rx_offset + 16;
        end
      end
      if (release_batch) begin
        check_batch_end();
        if (!marker_taken && !(desc_pop && need_marker)) begin
          $display("ERROR front: batch %0d released without its end marker", done_batch);
          errors++;
        end
        marker_taken <= 0;
        end_valid <= 0;
        desc_index <= 0;
        desc_wait <= 0;
        done_batch <= done_batch + 1;
      end
    end
  end

  // Appends
  int fixed_index = 0;
  int pos_index = 0;
  int mate_index = 0;

  function automatic int compare_append(input string stream, input int batch, input int index, input bytes_t expected,
                                        input logic [127:0] data, input logic [4:0] count);
    if (count != expected.size()) begin
      $display("ERROR front: batch %0d %s append %0d count %0d, expected %0d", batch, stream, index, count, expected.size());
      return 1;
    end
    for (int i = 0; i < count; i++) begin
      if (data[8*i +: 8] !== expected[i]) begin
        $display("ERROR front: batch %0d %s append %0d byte %0d is %02x, expected %02x", batch, stream, index, i,
                 data[8*i +: 8], expected[i]);
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if ((fixed_valid | pos_valid | mate_valid) & !app_ready) begin
        $display("ERROR front: append while the scatter is not ready");
        errors++;
      end
      if (fixed_valid && !exp_malformed[done_batch]) begin
        if (fixed_index < exp_fixed[done_batch].size())
          errors += compare_append("FIXED", done_batch, fixed_index, exp_fixed[done_batch][fixed_index], fixed_data, fixed_count);
        else begin
          $display("ERROR front: batch %0d FIXED append %0d not expected", done_batch, fixed_index);
          errors++;
        end
        fixed_index++;
      end
      if (pos_valid && !exp_malformed[done_batch]) begin
        if (pos_index < exp_pos[done_batch].size())
          errors += compare_append("POS", done_batch, pos_index, exp_pos[done_batch][pos_index], pos_data, pos_count);
        else begin
          $display("ERROR front: batch %0d POS append %0d not expected", done_batch, pos_index);
          errors++;
        end
        pos_index++;
      end
      if (mate_valid && !exp_malformed[done_batch]) begin
        if (mate_index < exp_mate[done_batch].size())
          errors += compare_append("MATE", done_batch, mate_index, exp_mate[done_batch][mate_index], mate_data, mate_count);
        else begin
          $display("ERROR front: batch %0d MATE append %0d not expected", done_batch, mate_index);
          errors++;
        end
        mate_index++;
      end
    end
  end

  function automatic void check_batch_end();
    int beats;
    int taken;
    if (!exp_malformed[done_batch]) begin
      if (fixed_index != exp_fixed[done_batch].size() || pos_index != exp_pos[done_batch].size() ||
          mate_index != exp_mate[done_batch].size()) begin
        $display("ERROR front: batch %0d appends FIXED %0d POS %0d MATE %0d, expected %0d %0d %0d", done_batch,
                 fixed_index, pos_index, mate_index, exp_fixed[done_batch].size(), exp_pos[done_batch].size(),
                 exp_mate[done_batch].size());
        errors++;
      end
    end
    if (desc_index != exp_desc[done_batch].size()) begin
      $display("ERROR front: batch %0d popped %0d descriptors, expected %0d", done_batch, desc_index, exp_desc[done_batch].size());
      errors++;
    end
    beats = (batch_bytes[done_batch].size() + 15) / 16;
    taken = out_last_cycle - out_first + 1;

    // Hold full-rate batches to their beat count
    // The header takes the next batches while a batch ends, so a batch after
    // the first gets no cycle more than the first.
    if (batch_full_rate[done_batch] && (taken < beats || taken > beats + ((done_batch == 0) ? 0 : FULL_RATE_SLACK))) begin
      $display("ERROR front: batch %0d took %0d cycles for %0d beats at full rate, %0d allowed", done_batch, taken, beats,
               beats + ((done_batch == 0) ? 0 : FULL_RATE_SLACK));
      errors++;
    end
    if (batch_full_rate[done_batch] && taken - beats > full_rate_most) full_rate_most = taken - beats;
    $display("front: batch %0d (%s) %0d bytes, %0d records, %s, %0d beats in %0d cycles at the walker input%s", done_batch,
             batch_name[done_batch], batch_bytes[done_batch].size(), exp_desc[done_batch].size(),
             exp_malformed[done_batch] ? "malformed" : "checked", beats, taken,
             batch_full_rate[done_batch] ? $sformatf(", %0d beyond at full rate", taken - beats) : "");
    fixed_index = 0;
    pos_index = 0;
    mate_index = 0;
  endfunction

  // Trace the handshakes with +trace
  bit trace_on = 0;
  initial trace_on = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace_on && cycle < 400) begin
      $display("%0d: ing %b%b sp %b%b st%b o%0d l%b beat %b%b l%b desc %b%b need %b rx %0d fx %b pos %b mate %b end %b hd %b dd %b rel %b",
               cycle, ing_valid, ing_ready, split_valid, split_ready, split_start, split_offset, split_last,
               beat_valid, beat_ready, beat_last, desc_valid, desc_pop, need_pop, rx_offset, fixed_valid, pos_valid,
               mate_valid, end_valid, header_done, delta_done, release_batch);
    end
  end

  // Count error pulses
  int header_errors = 0;
  always @(posedge clk) if (rst_n && header_error) header_errors++;

  // Finish
  initial begin : finish
    int idle_cycles;
    wait (batch_count > 0);
    wait (done_batch == batch_count);
    idle_cycles = 0;
    repeat (10) begin
      @(posedge clk);
      if (ingest_empty && split_idle && header_idle && delta_idle) idle_cycles++;
    end
    if (idle_cycles == 0) begin
      $display("ERROR front: units not idle after the last batch");
      errors++;
    end
    if (desc_valid) begin
      $display("ERROR front: descriptor queue not empty after the last batch (end marker %0d)", desc_end);
      errors++;
    end
    $display("front: full-rate batches took at most %0d cycles beyond their beats, %0d allowed after the first",
             full_rate_most, FULL_RATE_SLACK);
    $display("front: %0d header error pulses, %0d expected", header_errors, exp_header_errors);
    if (header_errors != exp_header_errors) errors++;
    if (errors == 0) $display("front: PASS, %0d batches", batch_count);
    else $display("front: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #2000000;
    $display("ERROR front: time-out at batch %0d", done_batch);
    $display("front: FAIL, time-out");
    $finish;
  end

endmodule

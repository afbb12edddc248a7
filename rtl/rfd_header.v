// Record header unit
module rfd_header (
  input          core_clk,
  input          rst_n,

  input          in_valid,
  output         in_ready,
  input  [127:0] in_data,
  input  [4:0]   in_bytes,
  input          in_last,
  input          in_start,
  input  [3:0]   in_offset,
  input          in_trunc,

  output         out_valid,
  input          out_ready,
  output [127:0] out_data,
  output [4:0]   out_bytes,
  output         out_last,

  output         desc_valid,
  input          desc_pop,
  output         desc_end,
  output         desc_bad,
  output [7:0]   desc_name,
  output [17:0]  desc_cigar,
  output [31:0]  desc_seq,
  output [31:0]  desc_qual,
  output [33:0]  desc_tags,

  input          app_ready,
  output         fixed_valid,
  output [127:0] fixed_data,
  output [4:0]   fixed_count,

  output         pos_event,
  output         pos_write,
  output [7:0]   pos_ref,
  output [31:0]  pos_value,
  output [1:0]   pos_tag,
  input          pos_release,

  output         mate_event,
  output [31:0]  mate_ref,
  output [31:0]  mate_next,
  output [31:0]  mate_pos,
  output [31:0]  mate_tlen,
  output [1:0]   mate_tag,
  input          mate_release,

  output [1:0]   end_tag,
  input          release_batch,
  output         done,
  output         idle,
  output         err_pulse
);

  localparam POS_CREDITS = 3'd4;
  localparam DESC_CREDITS = 3'd4;
  localparam MATE_CREDITS = 2'd3;

  // Batch tags
  // take_tag_q names the batch at the input and end_tag_q the batch that ends
  // next. The other tags and the flags per tag follow the batches between.
  reg  [1:0]   take_tag_q;
  reg  [1:0]   end_tag_q;
  reg  [1:0]   marker_tag_q;
  reg  [3:0]   bad_seen_q;
  reg  [3:0]   error_pending_q;

  // Record position
  reg          in_batch_q;
  reg  [3:0]   offset_q;
  reg  [1:0]   count_q;
  reg          size_pending_q;
  reg          mate_pending_q;

  // Beats before the walker, three stages deep so that a descriptor is pushed
  // before the walker holds the beat with the record's byte 23. Stage 1 also
  // holds the last beat taken, ahead of the window.
  reg  [55:0]  window2_q;
  reg          stage1_valid_q;
  reg  [127:0] stage1_data_q;
  reg  [4:0]   stage1_bytes_q;
  reg          stage1_last_q;
  reg          stage2_valid_q;
  reg  [127:0] stage2_data_q;
  reg  [4:0]   stage2_bytes_q;
  reg          stage2_last_q;
  reg          stage3_valid_q;
  reg  [127:0] stage3_data_q;
  reg  [4:0]   stage3_bytes_q;
  reg          stage3_last_q;

  // Captured fields, record bytes 0 to 7 and 12 to 23, and pos
  reg  [159:0] fixed_q;
  reg  [31:0]  pos_q;
  reg          capture_q;
  reg  [1:0]   capture_tag_q;
  reg          pos_write_q;
  reg          mate_capture_q;
  reg  [1:0]   mate_tag_q;
  reg  [95:0]  mate_fields_q;
  reg          fixed_wait_q;

  // Descriptor arithmetic
  reg  [32:0]  sum_bases_q;
  reg  [34:0]  sum_rest_q;
  reg          sum_valid_q;
  reg  [1:0]   sum_tag_q;

  // Credits and outputs
  reg  [2:0]   pos_credit_q;
  reg  [2:0]   desc_credit_q;
  reg  [1:0]   mate_credit_q;
  reg          fixed_second_q;
  reg  [31:0]  fixed_second_data_q;
  reg          done_q;
  reg          err_q;

  wire [383:0] window;
  reg  [191:0] fields;
  reg  [95:0]  mate_fields;
  wire [1:0]   waiting;
  wire         dropped;
  wire         size_here;
  wire         mate_here;
  wire [3:0]   size_byte;
  wire [3:0]   mate_byte;
  wire         size_inside;
  wire         mate_inside;
  wire         size_block;
  wire         mate_block;
  wire         stage2_load;
  wire         stage3_load;
  wire         stage2_free;
  wire         stage1_free;
  wire         take;
  wire         size_event;
  wire         mate_event_now;
  wire [31:0]  size;
  wire [7:0]   name;
  wire [15:0]  cigar;
  wire [31:0]  bases;
  wire [34:0]  tags_long;
  wire         bad;
  wire         bad_ahead;
  wire         desc_room;
  wire         marker_pending;
  wire         marker_first;
  wire         desc_push;
  wire         desc_hold;
  wire         desc_discard;
  wire         marker_push;
  wire         bad_push;
  wire         cut_early;
  wire [3:0]   error_set;
  wire [3:0]   error_now;
  wire [90:0]  desc_entry;
  wire [91:0]  desc_head;
  wire         desc_empty;
  wire         desc_full;
  wire         fixed_pending;
  wire         fixed_room;
  wire         fixed_push;
  wire [161:0] fixed_head;
  wire         fixed_head_valid;
  wire         fixed_empty;
  wire         fixed_full;
  wire         fixed_ready;
  wire         fixed_take;
  wire         fixed_pop;
  wire         fixed_left;
  integer      k;

  // Join the last three beats
  assign window = {in_data, stage1_data_q, window2_q, 72'd0};

  // Select bytes 0 to 23 and 24 to 35
  always @* begin
    fields = window[191:0];
    mate_fields = window[95:0];
    for (k = 0; k < 16; k = k + 1) begin
      if (offset_q == k[3:0]) begin
        fields = window[8*((k >= 9) ? k : k + 16) +: 192];
        mate_fields = window[8*((k <= 12) ? k + 24 : k + 8) +: 96];
      end
    end
  end

  // Find the beats that end each part
  assign size_here = size_pending_q & (count_q == ((offset_q >= 4'd9) ? 2'd2 : 2'd1));
  assign mate_here = mate_pending_q & (count_q == ((offset_q >= 4'd13) ? 2'd3 : 2'd2));
  assign size_byte = offset_q + 4'd7;
  assign mate_byte = offset_q + 4'd3;
  assign size_inside = !in_last | ({1'b0, size_byte} < in_bytes);
  assign mate_inside = !in_last | ({1'b0, mate_byte} < in_bytes);

  // Count the whole batches that wait for their batch end
  assign waiting = take_tag_q - end_tag_q;
  assign dropped = bad_seen_q[take_tag_q];

  // Hold a beat that has no room for its results
  // Captures stop after a bad descriptor, so the credits are ignored then. A
  // capture also waits while the last record's FIXED bytes wait for room in
  // their queue, because they are still in the capture register.
  assign size_block = size_here & !dropped & ((pos_credit_q == POS_CREDITS) | (desc_credit_q >= DESC_CREDITS) | fixed_wait_q);
  assign mate_block = mate_here & !dropped & (mate_credit_q == MATE_CREDITS);

  // Advance the beat pipeline
  // A last beat waits while three batches wait for their ends, so that a tag
  // never names two batches.
  assign stage3_load = stage2_valid_q & (!stage3_valid_q | out_ready);
  assign stage2_free = !stage2_valid_q | stage3_load;
  assign stage2_load = stage1_valid_q & stage2_free;
  assign stage1_free = !stage1_valid_q | stage2_load;
  assign in_ready = stage1_free & !(in_last & (waiting == 2'd3)) & !size_block & !mate_block;
  assign take = in_valid & in_ready;
  assign size_event = take & size_here & size_inside & !dropped;
  assign mate_event_now = take & mate_here & mate_inside & !dropped;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= take | (stage1_valid_q & !stage2_load);
      stage2_valid_q <= stage2_load | (stage2_valid_q & !stage3_load);
      stage3_valid_q <= stage3_load | (stage3_valid_q & !out_ready);
    end
  end

  always @(posedge core_clk) begin
    if (take) begin
      stage1_data_q <= in_data;
      stage1_bytes_q <= in_bytes;
      stage1_last_q <= in_last;
      window2_q <= stage1_data_q[127:72];
    end
    if (stage2_load) begin
      stage2_data_q <= stage1_data_q;
      stage2_bytes_q <= stage1_bytes_q;
      stage2_last_q <= stage1_last_q;
    end
    if (stage3_load) begin
      stage3_data_q <= stage2_data_q;
      stage3_bytes_q <= stage2_bytes_q;
      stage3_last_q <= stage2_last_q;
    end
  end

  // Track the record
  always @(posedge core_clk) begin
    if (!rst_n) begin
      in_batch_q <= 1'b0;
      offset_q <= 4'd0;
      count_q <= 2'd0;
      size_pending_q <= 1'b0;
      mate_pending_q <= 1'b0;
    end else if (take) begin
      in_batch_q <= !in_last;
      if (in_last) begin
        size_pending_q <= 1'b0;
        mate_pending_q <= 1'b0;
      end else if (in_start) begin
        offset_q <= in_offset;
        count_q <= 2'd1;
        size_pending_q <= 1'b1;
        mate_pending_q <= 1'b1;
      end else begin
        if (count_q != 2'd3) begin
          count_q <= count_q + 2'd1;
        end
        if (size_here) begin
          size_pending_q <= 1'b0;
        end
        if (mate_here) begin
          mate_pending_q <= 1'b0;
        end
      end
    end
  end

  // Step the batch tags
  always @(posedge core_clk) begin
    if (!rst_n) begin
      take_tag_q <= 2'd0;
      end_tag_q <= 2'd0;
    end else begin
      if (take & in_last) begin
        take_tag_q <= take_tag_q + 2'd1;
      end
      if (release_batch) begin
        end_tag_q <= end_tag_q + 2'd1;
      end
    end
  end

  // Capture the fixed fields
  // A record's history write is decided here and travels with its POS
  // fields. A bad descriptor of its batch can still be in the sum stage, and
  // it counts already.
  assign bad_ahead = sum_valid_q & bad & (sum_tag_q == take_tag_q);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      mate_capture_q <= 1'b0;
    end else begin
      capture_q <= size_event;
      mate_capture_q <= mate_event_now;
    end
  end

  always @(posedge core_clk) begin
    if (size_event) begin
      fixed_q <= {fields[191:96], fields[63:0]};
      pos_q <= fields[95:64];
      pos_write_q <= (fields[31:5] != 27'd0) & !bad_ahead;
      capture_tag_q <= take_tag_q;
    end
    if (mate_event_now) begin
      mate_fields_q <= mate_fields;
      mate_tag_q <= take_tag_q;
    end
  end

  // Name the captured fields
  assign size = fixed_q[31:0];
  assign name = fixed_q[71:64];
  assign cigar = fixed_q[111:96];
  assign bases = fixed_q[159:128];

  // Sum the section lengths
  always @(posedge core_clk) begin
    if (capture_q) begin
      sum_bases_q <= {1'b0, bases} + {2'd0, bases[31:1]} + {32'd0, bases[0]};
      sum_rest_q <= {3'd0, size} - {27'd0, name} - {17'd0, cigar, 2'd0} - 35'd32;
      sum_tag_q <= capture_tag_q;
    end
  end

  // Take the tags length and push the descriptor
  // The descriptor reads the capture register, which the next capture can
  // change two cycles after its own. A descriptor that finds no room stays in
  // the sum stage, and every descriptor credit is taken then: it waits behind
  // a full queue, or behind an end marker that a full queue held back, so no
  // capture can change the fields under it. A descriptor of a batch that has
  // had a bad one is discarded.
  assign tags_long = sum_rest_q - {2'd0, sum_bases_q};
  assign bad = (size[31:5] == 27'd0) | tags_long[34];
  assign desc_room = !desc_full | desc_pop;
  assign marker_pending = marker_tag_q != take_tag_q;
  assign marker_first = marker_pending & (marker_tag_q != sum_tag_q);
  assign desc_discard = sum_valid_q & bad_seen_q[sum_tag_q];
  assign desc_hold = sum_valid_q & !desc_discard & (!desc_room | marker_first);
  assign desc_push = sum_valid_q & !desc_discard & !desc_hold;
  assign bad_push = desc_push & bad;
  assign desc_entry = {bad, name, cigar, bases, tags_long[33:0]};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= capture_q | desc_hold;
    end
  end

  // Queue an end marker behind the batch's last descriptor
  // The walker reads the marker as the end of the batch's descriptors, so a
  // record cut before its descriptor does not hold it, and it discards what
  // is left of the batch up to the marker. A marker waits for a descriptor
  // of its own batch in the capture and sum stages, and one of a later batch
  // there waits for the marker.
  assign marker_push = marker_pending & desc_room & !(capture_q & (capture_tag_q == marker_tag_q)) &
                       !(sum_valid_q & !desc_discard & (sum_tag_q == marker_tag_q));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      marker_tag_q <= 2'd0;
    end else if (marker_push) begin
      marker_tag_q <= marker_tag_q + 2'd1;
    end
  end

  // Queue the descriptors without the SEQ length, which follows from l_seq
  rfd_header_queue #(
    .WIDTH(92),
    .DEPTH(3)
  ) u_desc_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(desc_push | marker_push),
    .push_data(marker_push ? {1'b1, 91'd0} : {1'b0, desc_entry}),
    .pop(desc_pop),
    .head_valid(desc_valid),
    .head_data(desc_head),
    .empty(desc_empty),
    .full(desc_full)
  );

  // Flag a record cut before its descriptor
  assign cut_early = take & in_last & in_trunc & !dropped & (in_start | (size_pending_q & !size_event));

  // Keep the faults of each batch
  // A bad descriptor stops the captures of its batch. Its flag is set two
  // cycles after the fields are captured, and the history write of the next
  // record sees the descriptor in the sum stage. The error of a batch is
  // raised once that batch is the one that ends next, so that it flags its
  // own batch end.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      assign error_set[slot] = (cut_early & (take_tag_q == slot)) | (bad_push & (sum_tag_q == slot));
    end
  endgenerate

  assign error_now = error_pending_q | error_set;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      bad_seen_q <= 4'd0;
      error_pending_q <= 4'd0;
      err_q <= 1'b0;
    end else begin
      err_q <= error_now[end_tag_q];
      error_pending_q <= error_now & ~(4'd1 << end_tag_q);
      if (bad_push) begin
        bad_seen_q[sum_tag_q] <= 1'b1;
      end
      if (take & in_last) begin
        bad_seen_q[take_tag_q + 2'd1] <= 1'b0;
      end
    end
  end

  // Move FIXED from the capture register to its queue
  assign fixed_pending = capture_q | fixed_wait_q;
  assign fixed_room = !fixed_full | fixed_pop;
  assign fixed_push = fixed_pending & fixed_room;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      fixed_wait_q <= 1'b0;
    end else begin
      fixed_wait_q <= fixed_pending & !fixed_room;
    end
  end

  rfd_header_queue #(
    .WIDTH(162),
    .DEPTH(2)
  ) u_fixed_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(fixed_push),
    .push_data({capture_tag_q, fixed_q}),
    .pop(fixed_pop),
    .head_valid(fixed_head_valid),
    .head_data(fixed_head),
    .empty(fixed_empty),
    .full(fixed_full)
  );

  // Send FIXED as 16 bytes, then 4
  // A record's FIXED bytes go once its batch is the one that ends next. The
  // last 4 move aside when the first 16 are taken, and they go ahead of the
  // next record's.
  assign fixed_ready = fixed_head_valid & (fixed_head[161:160] == end_tag_q) & !fixed_second_q;
  assign fixed_take = (fixed_ready | fixed_second_q) & app_ready;
  assign fixed_pop = fixed_take & !fixed_second_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      fixed_second_q <= 1'b0;
    end else if (fixed_pop) begin
      fixed_second_q <= 1'b1;
    end else if (fixed_take) begin
      fixed_second_q <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (fixed_pop) begin
      fixed_second_data_q <= fixed_head[159:128];
    end
  end

  // Count room in every result queue
  // A descriptor credit is also taken by each end marker and given back by a
  // descriptor that a bad one before it discards.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      pos_credit_q <= 3'd0;
      desc_credit_q <= 3'd0;
      mate_credit_q <= 2'd0;
    end else begin
      pos_credit_q <= pos_credit_q + {2'd0, size_event} - {2'd0, pos_release};
      desc_credit_q <= desc_credit_q + {2'd0, size_event} + {2'd0, marker_push} - {2'd0, desc_pop} - {2'd0, desc_discard};
      mate_credit_q <= mate_credit_q + {1'd0, mate_event_now} - {1'd0, mate_release};
    end
  end

  // Report the batch end
  // The header is done with the batch that ends next once its end marker is
  // queued and no FIXED bytes of it are left after this cycle. The marker
  // follows every capture of the batch.
  assign fixed_left = (fixed_head_valid & (fixed_head[161:160] == end_tag_q)) | (fixed_second_q & !fixed_take) |
                      (fixed_pending & (capture_tag_q == end_tag_q));

  always @(posedge core_clk) begin
    if (!rst_n | release_batch) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (marker_tag_q != end_tag_q) & !fixed_left & !(mate_capture_q & (mate_tag_q == end_tag_q));
    end
  end

  assign out_valid = stage3_valid_q;
  assign out_data = stage3_data_q;
  assign out_bytes = stage3_bytes_q;
  assign out_last = stage3_last_q;

  assign desc_end = desc_head[91];
  assign desc_bad = desc_head[90];
  assign desc_name = desc_head[89:82];
  assign desc_cigar = {desc_head[81:66], 2'd0};
  assign desc_seq = {1'b0, desc_head[65:35]} + {31'd0, desc_head[34]};
  assign desc_qual = desc_head[65:34];
  assign desc_tags = desc_head[33:0];

  assign fixed_valid = fixed_take;
  assign fixed_data = fixed_second_q ? {96'd0, fixed_second_data_q} : fixed_head[127:0];
  assign fixed_count = fixed_second_q ? 5'd4 : 5'd16;

  assign pos_event = capture_q;
  assign pos_write = pos_write_q;
  assign pos_ref = fixed_q[39:32];
  assign pos_value = pos_q;
  assign pos_tag = capture_tag_q;

  assign mate_event = mate_capture_q;
  assign mate_ref = mate_fields_q[31:0];
  assign mate_next = mate_fields_q[63:32];
  assign mate_tlen = mate_fields_q[95:64];
  assign mate_tag = mate_tag_q;
  // The next record's fields come at least a beat after byte 35 of this one
  assign mate_pos = pos_q;

  assign end_tag = end_tag_q;
  assign done = done_q;
  assign idle = !in_batch_q & (waiting == 2'd0) & !stage1_valid_q & !stage2_valid_q & !stage3_valid_q & !capture_q & !sum_valid_q &
                !mate_capture_q & !fixed_wait_q & fixed_empty & !fixed_second_q & desc_empty;
  assign err_pulse = err_q;

endmodule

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
  input          pos_release,

  output         mate_event,
  output [31:0]  mate_ref,
  output [31:0]  mate_next,
  output [31:0]  mate_pos,
  output [31:0]  mate_tlen,
  input          mate_release,

  output         drop,
  input          release_batch,
  output         done,
  output         idle,
  output         err_pulse
);

  localparam POS_CREDITS = 3'd4;
  localparam DESC_CREDITS = 3'd4;
  localparam MATE_CREDITS = 3'd2;

  // Record position
  reg          in_batch_q;
  reg          ended_q;
  reg          drop_q;
  reg          drop_next_q;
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
  reg          capture_next_q;
  reg          pos_write_q;
  reg          mate_capture_q;
  reg          mate_next_q;
  reg  [95:0]  mate_fields_q;

  // Results of the next batch's first record, held until the batch end
  reg          pos_held_q;
  reg          mate_held_q;
  reg          release_q;
  reg          marker_pending_q;

  // Descriptor arithmetic
  reg  [32:0]  sum_bases_q;
  reg  [34:0]  sum_rest_q;
  reg          sum_valid_q;
  reg          sum_next_q;

  // Credits and outputs
  reg  [2:0]   pos_credit_q;
  reg  [2:0]   desc_credit_q;
  reg  [2:0]   mate_credit_q;
  reg          fixed_first_q;
  reg          fixed_second_q;
  reg  [31:0]  fixed_second_data_q;
  reg          done_q;
  reg          err_q;

  wire [383:0] window;
  reg  [191:0] fields;
  reg  [95:0]  mate_fields;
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
  wire         next_side;
  wire         next_block;
  wire         pos_fire;
  wire         mate_fire;
  wire [31:0]  size;
  wire [7:0]   name;
  wire [15:0]  cigar;
  wire [31:0]  bases;
  wire [34:0]  tags_long;
  wire         bad;
  wire         desc_push;
  wire         desc_hold;
  wire         desc_discard;
  wire         marker_push;
  wire         bad_now;
  wire         bad_next;
  wire         cut_early;
  wire [90:0]  desc_entry;
  wire [91:0]  desc_head;
  wire         desc_empty;
  wire         desc_full;
  wire         fixed_take;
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

  // Take the next batch while this one ends
  // After the last beat the header goes on into the next batch, but captures
  // at most one record of it before the batch end, and only once the end
  // marker is queued and the batch is known to be well formed. That record's
  // FIXED, POS and MATE results are held until the batch end, so that they
  // follow it in every stream. The next batch's own last beat waits.
  assign next_side = ended_q & !release_batch;
  assign next_block = (ended_q & (drop_q | marker_pending_q)) | pos_held_q | (capture_q & capture_next_q);

  // Hold a beat that has no room for its results
  // Captures stop after a bad descriptor, so the credits are ignored then.
  // FIXED needs no credit. The captured fields are its first 16 bytes, and
  // the next capture waits until they have been taken.
  assign size_block = size_here & (next_block | (!drop_q & (fixed_first_q | (pos_credit_q == POS_CREDITS) | (desc_credit_q == DESC_CREDITS))));
  assign mate_block = mate_here & !drop_q & (mate_credit_q == MATE_CREDITS);

  // Advance the beat pipeline
  assign stage3_load = stage2_valid_q & (!stage3_valid_q | out_ready);
  assign stage2_free = !stage2_valid_q | stage3_load;
  assign stage2_load = stage1_valid_q & stage2_free;
  assign stage1_free = !stage1_valid_q | stage2_load;
  assign in_ready = stage1_free & !(ended_q & in_last) & !size_block & !mate_block;
  assign take = in_valid & in_ready;
  assign size_event = take & size_here & size_inside & !drop_q;
  assign mate_event_now = take & mate_here & mate_inside & !drop_q;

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
      ended_q <= 1'b0;
      offset_q <= 4'd0;
      count_q <= 2'd0;
      size_pending_q <= 1'b0;
      mate_pending_q <= 1'b0;
    end else begin
      if (release_batch) begin
        ended_q <= 1'b0;
      end else if (take & in_last) begin
        ended_q <= 1'b1;
      end
      if (take) begin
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
  end

  // Capture the fixed fields
  always @(posedge core_clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      capture_next_q <= 1'b0;
      mate_capture_q <= 1'b0;
      mate_next_q <= 1'b0;
      pos_held_q <= 1'b0;
      mate_held_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      capture_q <= size_event;
      capture_next_q <= size_event & next_side;
      mate_capture_q <= mate_event_now;
      mate_next_q <= mate_event_now & next_side;
      pos_held_q <= (pos_held_q & !release_q) | (capture_q & capture_next_q);
      mate_held_q <= (mate_held_q & !release_q) | (mate_capture_q & mate_next_q);
      release_q <= release_batch;
    end
  end

  // Release the held results a cycle after the batch end
  // The delay lets a flagged batch end clear the history before the lookup.
  assign pos_fire = (capture_q & !capture_next_q) | (pos_held_q & release_q);
  assign mate_fire = (mate_capture_q & !mate_next_q) | (mate_held_q & release_q);

  always @(posedge core_clk) begin
    if (size_event) begin
      fixed_q <= {fields[191:96], fields[63:0]};
      pos_q <= fields[95:64];
      pos_write_q <= (fields[31:5] != 27'd0);
    end
    if (mate_event_now) begin
      mate_fields_q <= mate_fields;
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
    end
  end

  // Take the tags length and push the descriptor
  // The captured fields still hold this record, because byte 23 of the next
  // record is at least two beats later. A descriptor that finds the queue
  // full stays in the sum stage. All four descriptor credits are taken then,
  // so no capture can change the fields under it.
  assign tags_long = sum_rest_q - {2'd0, sum_bases_q};
  assign bad = (size[31:5] == 27'd0) | tags_long[34];
  assign desc_hold = sum_valid_q & desc_full & !desc_pop;
  assign desc_push = sum_valid_q & !desc_hold & !drop_q;
  assign desc_discard = sum_valid_q & drop_q;
  assign desc_entry = {bad, name, cigar, bases, tags_long[33:0]};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_next_q <= 1'b0;
    end else begin
      sum_valid_q <= capture_q | (desc_hold & !drop_q);
      sum_next_q <= (capture_q ? capture_next_q : sum_next_q) & !release_batch;
    end
  end

  // Queue an end marker behind the batch's last descriptor
  // The walker reads the marker as the end of the batch's descriptors, so a
  // record cut before its descriptor does not hold it, and it discards what
  // is left of the batch up to the marker.
  assign marker_push = marker_pending_q & !capture_q & !sum_valid_q & (!desc_full | desc_pop);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      marker_pending_q <= 1'b0;
    end else if (take & in_last) begin
      marker_pending_q <= 1'b1;
    end else if (marker_push) begin
      marker_pending_q <= 1'b0;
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
  assign cut_early = take & in_last & in_trunc & !drop_q & (in_start | (size_pending_q & !size_event));

  // Stop the batch after a bad descriptor
  // The flag is set two cycles after the fields are captured, which is before
  // the delta issues the history write of the next record. A bad descriptor
  // of the next batch takes effect, and raises its error, at the batch end.
  assign bad_now = desc_push & bad & !sum_next_q;
  assign bad_next = desc_push & bad & sum_next_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      drop_next_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      err_q <= bad_now | cut_early | (release_batch & (drop_next_q | bad_next));
      if (release_batch) begin
        drop_q <= drop_next_q | bad_next;
        drop_next_q <= 1'b0;
      end else begin
        if (bad_now) begin
          drop_q <= 1'b1;
        end
        if (bad_next) begin
          drop_next_q <= 1'b1;
        end
      end
    end
  end

  // Send FIXED as 16 bytes, then 4
  // The 16 bytes go straight from the captured fields. The last 4 move aside
  // when the first part is taken, which frees the fields for the next record,
  // and they go ahead of that record's first part.
  assign fixed_take = (fixed_first_q | fixed_second_q) & app_ready;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      fixed_first_q <= 1'b0;
      fixed_second_q <= 1'b0;
    end else begin
      if ((size_event & !next_side) | (pos_held_q & release_q)) begin
        fixed_first_q <= 1'b1;
      end else if (fixed_take & !fixed_second_q) begin
        fixed_first_q <= 1'b0;
      end
      if (fixed_take & !fixed_second_q) begin
        fixed_second_q <= 1'b1;
      end else if (fixed_take) begin
        fixed_second_q <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (fixed_take & !fixed_second_q) begin
      fixed_second_data_q <= bases;
    end
  end

  // Count room in every result queue
  // A descriptor credit is also taken by each end marker and given back by a
  // descriptor that a bad one before it discards.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      pos_credit_q <= 3'd0;
      desc_credit_q <= 3'd0;
      mate_credit_q <= 3'd0;
    end else begin
      pos_credit_q <= pos_credit_q + {2'd0, size_event} - {2'd0, pos_release};
      desc_credit_q <= desc_credit_q + {2'd0, size_event} + {2'd0, marker_push} - {2'd0, desc_pop} - {2'd0, desc_discard};
      mate_credit_q <= mate_credit_q + {2'd0, mate_event_now} - {2'd0, mate_release};
    end
  end

  // Report the batch end
  always @(posedge core_clk) begin
    if (!rst_n | release_batch) begin
      done_q <= 1'b0;
    end else begin
      done_q <= ended_q & !marker_pending_q & !(capture_q & !capture_next_q) & !(sum_valid_q & !sum_next_q) &
                !(mate_capture_q & !mate_next_q) & !fixed_first_q & !fixed_second_q;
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
  assign fixed_data = fixed_second_q ? {96'd0, fixed_second_data_q} : fixed_q[127:0];
  assign fixed_count = fixed_second_q ? 5'd4 : 5'd16;

  assign pos_event = pos_fire;
  assign pos_write = pos_write_q;
  assign pos_ref = fixed_q[39:32];
  assign pos_value = pos_q;

  assign mate_event = mate_fire;
  assign mate_ref = mate_fields_q[31:0];
  assign mate_next = mate_fields_q[63:32];
  assign mate_tlen = mate_fields_q[95:64];
  // The next record's fields come at least a beat after byte 35 of this one
  assign mate_pos = pos_q;

  assign drop = drop_q;
  assign done = done_q;
  assign idle = !in_batch_q & !ended_q & !stage1_valid_q & !stage2_valid_q & !stage3_valid_q & !capture_q & !sum_valid_q & !mate_capture_q &
                !pos_held_q & !mate_held_q & !marker_pending_q & !fixed_first_q & !fixed_second_q & desc_empty;
  assign err_pulse = err_q;

endmodule

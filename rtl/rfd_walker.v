// Section walker
module rfd_walker (
  input          core_clk,
  input          rst_n,

  input          in_valid,
  output         in_ready,
  input  [127:0] in_data,
  input  [4:0]   in_bytes,
  input          in_last,

  input          desc_valid,
  output         desc_pop,
  input          desc_end,
  input          desc_bad,
  input  [7:0]   desc_name,
  input  [17:0]  desc_cigar,
  input  [31:0]  desc_seq,
  input  [31:0]  desc_qual,
  input  [33:0]  desc_tags,

  input          out_ready,
  output [4:0]   app_valid,
  output [127:0] app_data,
  output [19:0]  app_offset,
  output [24:0]  app_count,

  output         end_valid,
  input          end_ack,
  output         err_pulse,
  output         idle
);

  localparam KIND_NAME = 3'd0;
  localparam KIND_CIGAR = 3'd1;
  localparam KIND_SEQ = 3'd2;
  localparam KIND_QUAL = 3'd3;
  localparam KIND_TAG = 3'd4;
  localparam KIND_HEADER = 3'd5;
  localparam KIND_SKIP = 3'd6;
  localparam KIND_DROP = 3'd7;

  localparam TAG_FIXED = 2'd0;
  localparam TAG_STRING = 2'd1;
  localparam TAG_ARRAY = 2'd2;
  localparam TAG_BAD = 2'd3;

  // Input queue
  reg  [133:0] queue_q [0:1];
  reg  [1:0]   queue_count_q;
  reg          queue_read_q;
  reg          queue_write_q;
  reg          ready_q;

  // Beat stages, two ahead, one ahead and current
  reg          far_valid_q;
  reg  [127:0] far_data_q;
  reg  [4:0]   far_bytes_q;
  reg          far_last_q;
  reg          near_valid_q;
  reg  [127:0] near_data_q;
  reg  [4:0]   near_bytes_q;
  reg          near_last_q;
  reg          current_valid_q;
  reg  [127:0] current_data_q;
  reg  [4:0]   current_bytes_q;
  reg          current_last_q;
  reg  [143:0] current_table_q;
  reg  [2:0]   current_nul_found_q;
  reg  [14:0]  current_nul_end_q;

  // Descriptor store
  reg  [130:0] store_q [0:1];
  reg  [1:0]   store_count_q;
  reg  [2:0]   flush_count_q;
  wire         flush_q;

  // Walk state
  reg  [2:0]   kind_q;
  reg          fresh_q;
  reg  [34:0]  segment_end_q;
  reg  [34:0]  record_end_q;
  reg          string_open_q;
  reg  [1:0]   string_from_q;
  reg          array_open_q;
  reg  [31:0]  array_count_q;
  reg  [1:0]   array_shift_q;
  reg  [3:0]   array_start_q;
  reg          failed_q;
  reg          record_failed_q;
  reg          batch_start_q;

  // Outputs
  reg  [4:0]   app_valid_q;
  reg  [127:0] app_data_q;
  reg  [19:0]  app_offset_q;
  reg  [24:0]  app_count_q;
  reg          end_valid_q;
  reg          err_q;
  reg          idle_q;

  wire         push;
  wire         queue_take;
  wire [1:0]   queue_count_next;
  wire [133:0] queue_head;
  wire         far_take;
  wire         near_take;
  wire         current_take;
  wire         current_leave;
  wire [143:0] table_entry;
  wire [2:0]   table_nul_found;
  wire [14:0]  table_nul_end;

  wire [130:0] head;
  wire         head_present;
  wire         head_marker;
  wire         head_valid;
  wire         head_end;
  wire         head_bad;
  wire [4:0]   head_nonzero;
  wire [7:0]   head_name;
  wire [17:0]  head_cigar;
  wire [31:0]  head_seq;
  wire [31:0]  head_qual;
  wire [33:0]  head_tags;
  wire [130:0] incoming;
  wire         store_free;
  wire         store_flush;
  wire         pop;

  wire [4:0]   beat_bytes;
  wire [3:0]   string_found_all;
  wire [19:0]  string_end_all;
  wire         string_found;
  wire [4:0]   string_end;
  wire         in_string;
  wire         segment_small;
  wire         boundary;
  wire [3:0]   position;
  wire         at_end;
  wire         record_near;
  wire [4:0]   record_low;

  wire [3:0]   remaining;
  wire [2:0]   section_next;
  wire [2:0]   after_sections;
  reg  [2:0]   next_kind;
  reg  [34:0]  open_length;
  wire [4:0]   open_low;
  wire         open_small;
  wire [34:0]  open_sum;

  wire [8:0]   tag_entry;
  wire [1:0]   tag_kind;
  wire [4:0]   tag_end;
  wire         tag_flag_a;
  wire         tag_flag_b;
  wire         tag_fixed;
  wire         tag_string;
  wire         tag_array;
  wire         tag_bad;
  wire         tag_small;
  wire         tag_mid;
  wire         tag_far;
  wire [5:0]   tag_stop;
  wire         tag_first;
  wire [5:0]   first_sum;
  wire         first_near;
  wire         check_near;
  wire [4:0]   check_low;
  wire         tag_over;
  wire [5:0]   string_stop;
  wire         run_over;
  wire         tag_error;

  wire         stall;
  wire         step;
  wire         open_stays;
  wire         advance;
  wire         finish;
  wire         clean;
  wire         finish_now;
  wire [2:0]   final_kind;
  wire [34:0]  full_end;
  wire [34:0]  final_end;
  wire         final_exact;
  wire         final_record;
  wire         sections_done;
  wire         finish_failed;
  reg          final_clean;
  wire         tags_start;
  wire [34:0]  record_base;
  wire [34:0]  array_full;
  reg  [34:0]  segment_next;

  wire [183:0] window;
  wire [31:0]  array_count_here;
  wire [7:0]   array_sub_here;

  wire         write_enable;
  wire         close_valid;
  wire         open_valid;
  wire         full_valid;
  wire [4:0]   open_stop;
  wire [4:0]   stream_valid;
  wire [19:0]  stream_offset;
  wire [24:0]  stream_count;

  // Take beats into the queue
  assign push = in_valid & ready_q;
  assign queue_head = queue_q[queue_read_q];
  assign queue_take = (queue_count_q != 2'd0) & (!far_valid_q | near_take);
  assign queue_count_next = queue_count_q + {1'b0, push} - {1'b0, queue_take};

  always @(posedge core_clk) begin
    if (push) begin
      queue_q[queue_write_q] <= {in_last, in_bytes, in_data};
    end
  end

  // Count the queued beats
  always @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      queue_read_q <= queue_read_q ^ queue_take;
      queue_write_q <= queue_write_q ^ push;
      ready_q <= (queue_count_next != 2'd2);
    end
  end

  // Move beats down the stages
  // A beat spends at least three cycles ahead of the current stage, so that a descriptor valid two cycles
  // after its beat reaches the input is in the store before the beat is walked.
  assign far_take = queue_take;
  assign near_take = far_valid_q & (!near_valid_q | current_take);
  assign current_take = near_valid_q & (near_last_q | far_valid_q) & (!current_valid_q | (current_leave & !current_last_q) | finish);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      far_valid_q <= 1'b0;
      near_valid_q <= 1'b0;
    end else begin
      far_valid_q <= far_take | (far_valid_q & !near_take);
      near_valid_q <= near_take | (near_valid_q & !current_take);
    end
  end

  always @(posedge core_clk) begin
    if (far_take) begin
      far_data_q <= queue_head[127:0];
      far_bytes_q <= queue_head[132:128];
      far_last_q <= queue_head[133];
    end
  end

  always @(posedge core_clk) begin
    if (near_take) begin
      near_data_q <= far_data_q;
      near_bytes_q <= far_bytes_q;
      near_last_q <= far_last_q;
    end
  end

  // Decode tag starts one stage ahead
  rfd_walker_table u_table (
    .beat(near_data_q),
    .ahead(far_data_q[55:0]),
    .entry(table_entry),
    .nul_found(table_nul_found),
    .nul_end(table_nul_end)
  );

  always @(posedge core_clk) begin
    if (current_take) begin
      current_data_q <= near_data_q;
      current_bytes_q <= near_bytes_q;
      current_last_q <= near_last_q;
      current_table_q <= table_entry;
      current_nul_found_q <= table_nul_found;
      current_nul_end_q <= table_nul_end;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
    end else if (current_take) begin
      current_valid_q <= 1'b1;
    end else if (current_leave | finish) begin
      current_valid_q <= 1'b0;
    end
  end

  // Read the descriptor store head
  // After a batch end the store is flushed up to that batch's end marker, and
  // its head serves no record until then.
  assign head = store_q[0];
  assign head_present = store_count_q != 2'd0;
  assign head_marker = head[130];
  assign head_valid = head_present & !head_marker & !flush_q;
  assign head_end = head_present & head_marker & !flush_q;
  assign head_bad = head[129];
  assign head_nonzero = head[128:124];
  assign head_name = head[123:116];
  assign head_cigar = head[115:98];
  assign head_seq = head[97:66];
  assign head_qual = head[65:34];
  assign head_tags = head[33:0];

  // Pop descriptors ahead of use
  // A pop takes the head in the cycle it is offered, so that a batch of one
  // short record, whose descriptor and end marker both pass the store, costs
  // no cycle at its end.
  assign incoming = {desc_end, desc_bad, desc_tags != 34'd0, desc_qual != 32'd0, desc_seq != 32'd0, desc_cigar != 18'd0, desc_name != 8'd0, desc_name, desc_cigar, desc_seq, desc_qual, desc_tags};
  assign pop = desc_valid & (store_count_q != 2'd2);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      store_count_q <= 2'd0;
    end else begin
      store_count_q <= store_count_q + {1'b0, pop} - {1'b0, store_free | store_flush};
    end
  end

  // Flush the store after a batch end
  // What is left of the batch before its end marker belongs to a record that
  // the batch end cut.
  assign store_flush = flush_q & head_present;

  // Count the batch ends still to flush
  // A one-beat batch that needs no descriptor can end while the flush of the
  // batch before it still runs, so each batch end adds one marker to flush.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      flush_count_q <= 3'd0;
    end else begin
      flush_count_q <= flush_count_q + {2'd0, finish} - {2'd0, store_flush & head_marker};
    end
  end

  assign flush_q = flush_count_q != 3'd0;

  always @(posedge core_clk) begin
    if (store_free | store_flush) begin
      store_q[0] <= (store_count_q == 2'd2) ? store_q[1] : incoming;
    end else if (pop) begin
      if (store_count_q == 2'd0) begin
        store_q[0] <= incoming;
      end else begin
        store_q[1] <= incoming;
      end
    end
  end

  // Locate the next boundary
  assign beat_bytes = current_last_q ? current_bytes_q : 5'd16;
  assign string_found_all = {1'b0, current_nul_found_q};
  assign string_end_all = {5'd0, current_nul_end_q};
  assign string_found = string_found_all[string_from_q];
  assign string_end = string_end_all[5*string_from_q +: 5];
  assign in_string = (kind_q == KIND_TAG) & string_open_q & fresh_q;
  assign segment_small = segment_end_q[34:4] == 31'd0;
  assign boundary = (kind_q != KIND_DROP) & (in_string ? (string_found & !string_end[4]) : (!fresh_q | segment_small));
  assign position = in_string ? string_end[3:0] : segment_end_q[3:0];
  assign at_end = boundary & ({1'b0, position} >= beat_bytes);
  assign record_near = record_end_q[34:5] == 30'd0;
  assign record_low = record_end_q[4:0];

  // List the sections that follow a segment
  function [3:0] sections_after;
    input [2:0] kind;
    begin
      case (kind)
        KIND_HEADER: sections_after = 4'b1111;
        KIND_NAME: sections_after = 4'b1110;
        KIND_CIGAR: sections_after = 4'b1100;
        KIND_SEQ: sections_after = 4'b1000;
        default: sections_after = 4'b0000;
      endcase
    end
  endfunction

  // Pick the segment that opens at the boundary
  assign remaining = head_nonzero[3:0] & sections_after(kind_q);
  assign section_next = remaining[0] ? KIND_NAME : (remaining[1] ? KIND_CIGAR : (remaining[2] ? KIND_SEQ : KIND_QUAL));
  assign after_sections = head_nonzero[4] ? (failed_q ? KIND_SKIP : KIND_TAG) : KIND_HEADER;

  always @* begin
    case (kind_q)
      KIND_TAG: next_kind = (record_near & ({1'b0, position} == record_low)) ? KIND_HEADER : KIND_TAG;
      KIND_SKIP: next_kind = KIND_HEADER;
      KIND_DROP: next_kind = KIND_DROP;
      KIND_HEADER: next_kind = (head_bad | !head_valid) ? KIND_DROP : ((remaining != 4'd0) ? section_next : after_sections);
      default: next_kind = (remaining != 4'd0) ? section_next : after_sections;
    endcase
  end

  // Size a section, or the tags as a whole
  always @* begin
    case (next_kind)
      KIND_NAME: open_length = {27'd0, head_name};
      KIND_CIGAR: open_length = {17'd0, head_cigar};
      KIND_SEQ: open_length = {3'd0, head_seq};
      KIND_QUAL: open_length = {3'd0, head_qual};
      default: open_length = {1'b0, head_tags};
    endcase
  end

  assign open_low = {1'b0, position} + {1'b0, open_length[3:0]};
  assign open_small = (open_length[34:4] == 31'd0) & !open_low[4];
  assign open_sum = {31'd0, position} + open_length;

  // Step over one tag
  assign tag_entry = current_table_q[9*position +: 9];
  assign tag_kind = tag_entry[8:7];
  assign tag_end = tag_entry[6:2];
  assign tag_flag_a = tag_entry[1];
  assign tag_flag_b = tag_entry[0];
  assign tag_fixed = tag_kind == TAG_FIXED;
  assign tag_string = tag_kind == TAG_STRING;
  assign tag_array = tag_kind == TAG_ARRAY;
  assign tag_bad = tag_kind == TAG_BAD;
  assign tag_small = (tag_fixed & !tag_end[4]) | (tag_string & tag_flag_a & !tag_end[4]) | (tag_array & tag_flag_a);
  assign tag_mid = tag_array & !tag_flag_a & !tag_flag_b & tag_end[4];
  assign tag_far = tag_array & !tag_flag_a & !tag_flag_b & !tag_end[4];

  // Check the tag end against the record end
  assign tag_stop = (tag_fixed | (tag_string & tag_flag_a)) ? {1'b0, tag_end} : (tag_string ? 6'd17 : (tag_flag_a ? {2'd0, tag_end[3:0]} : (tag_flag_b ? {2'b01, tag_end[3:0]} : 6'd32)));
  assign tag_first = kind_q != KIND_TAG;
  assign first_sum = {2'd0, position} + {1'b0, head_tags[4:0]};
  assign first_near = (head_tags[33:5] == 29'd0) & !first_sum[5];
  assign check_near = tag_first ? first_near : record_near;
  assign check_low = tag_first ? first_sum[4:0] : record_low;
  assign tag_over = check_near & (tag_stop > {1'b0, check_low});

  // Check a tag carried into this beat against the record end
  assign string_stop = string_found ? {1'b0, string_end} : 6'd17;
  assign run_over = (kind_q == KIND_TAG) & record_near & (in_string ? (string_stop > {1'b0, record_low}) : ((segment_end_q[34:5] != 30'd0) | (segment_end_q[4:0] > record_low)));
  assign tag_error = !failed_q & !at_end & (run_over | (boundary & (next_kind == KIND_TAG) & (tag_bad | tag_over)));

  // Stall at a header end until its descriptor or the end marker is here
  // A step while the batch end waits is taken only with the end, so that the
  // next batch's appends follow it.
  assign stall = (kind_q == KIND_HEADER) & !head_valid & !head_end & (boundary | (current_last_q & (segment_end_q == 35'd16)));
  assign step = out_ready & current_valid_q & !stall & (!end_valid_q | end_ack);

  // Stay in the beat while the opened segment ends inside it
  assign open_stays = (next_kind == KIND_TAG) ? tag_small : (((next_kind == KIND_HEADER) | (next_kind == KIND_DROP)) ? 1'b0 : open_small);
  assign advance = !at_end & !tag_error & (!boundary | !open_stays);
  assign current_leave = step & advance;
  assign finish = step & (at_end | finish_now);
  assign clean = boundary & ({1'b0, position} == beat_bytes) & (next_kind == KIND_HEADER);

  // End the batch in the cycle whose last segment reaches the end of a last beat
  assign final_kind = boundary ? next_kind : kind_q;
  assign full_end = (kind_q == KIND_DROP) ? 35'd36 : (in_string ? (string_found ? {30'd0, string_end} : 35'd17) : segment_end_q);
  assign final_end = !boundary ? full_end : ((next_kind == KIND_TAG) ? {29'd0, tag_stop} : (((next_kind == KIND_HEADER) | (next_kind == KIND_DROP)) ? 35'd36 : open_sum));
  assign final_exact = final_end == {30'd0, beat_bytes};
  assign final_record = (boundary & (next_kind == KIND_TAG)) ? (check_near & (tag_stop == {1'b0, check_low})) : (record_near & (final_end[4:0] == record_low));
  assign sections_done = ((head_nonzero[3:0] & sections_after(final_kind)) == 4'd0) & !head_nonzero[4];
  assign finish_now = current_last_q & !at_end & !tag_error & (final_end >= {30'd0, beat_bytes});
  assign finish_failed = (boundary & (next_kind == KIND_HEADER)) ? 1'b0 : record_failed_q;

  always @* begin
    case (final_kind)
      KIND_TAG: final_clean = final_exact & final_record;
      KIND_SKIP: final_clean = final_exact;
      KIND_DROP: final_clean = 1'b0;
      KIND_HEADER: final_clean = final_exact & sections_done & head_valid & !head_bad;
      default: final_clean = final_exact & sections_done;
    endcase
  end

  // Count the record end from the start of the tags
  assign tags_start = boundary & ((next_kind == KIND_TAG) | (next_kind == KIND_SKIP)) & (kind_q != KIND_TAG) & (kind_q != KIND_SKIP);
  assign record_base = tags_start ? open_sum : record_end_q;

  // Size a long array from the count taken when it opened
  assign array_full = ({3'd0, array_count_q} << array_shift_q) + {31'd0, array_start_q} - 35'd24;

  always @* begin
    if (tag_error) begin
      segment_next = record_base;
    end else if (!boundary) begin
      if (array_open_q) begin
        segment_next = array_full;
      end else if (in_string) begin
        segment_next = 35'd0;
      end else begin
        segment_next = segment_end_q - 35'd16;
      end
    end else begin
      case (next_kind)
        KIND_HEADER: segment_next = {31'd0, position} + 35'd20;
        KIND_TAG: segment_next = tag_small ? {30'd0, tag_end} : {29'd0, tag_far, tag_mid, tag_end[3:0]};
        KIND_DROP: segment_next = segment_end_q;
        default: segment_next = open_small ? {30'd0, open_low} : open_sum - 35'd16;
      endcase
    end
  end

  // Take the array count and subtype at the boundary
  assign window = {near_data_q[55:0], current_data_q};
  assign array_count_here = window[8*position+32 +: 32];
  assign array_sub_here = window[8*position+24 +: 8];

  // Update the walk state
  always @(posedge core_clk) begin
    if (!rst_n | finish) begin
      kind_q <= KIND_SKIP;
      fresh_q <= 1'b1;
      segment_end_q <= 35'd0;
      string_open_q <= 1'b0;
      array_open_q <= 1'b0;
      failed_q <= 1'b0;
      record_failed_q <= 1'b0;
    end else if (step) begin
      segment_end_q <= segment_next;
      if (tag_error) begin
        kind_q <= KIND_SKIP;
        fresh_q <= 1'b1;
        string_open_q <= 1'b0;
        array_open_q <= 1'b0;
        failed_q <= 1'b1;
        record_failed_q <= 1'b1;
      end else if (!boundary) begin
        fresh_q <= 1'b1;
        array_open_q <= 1'b0;
        if (in_string & string_found) begin
          string_open_q <= 1'b0;
        end
      end else if (!at_end) begin
        kind_q <= next_kind;
        fresh_q <= advance;
        string_open_q <= (next_kind == KIND_TAG) & tag_string & !tag_flag_a;
        array_open_q <= (next_kind == KIND_TAG) & (tag_mid | tag_far);
        if ((kind_q == KIND_HEADER) & (next_kind == KIND_DROP)) begin
          failed_q <= 1'b1;
        end
        if (next_kind == KIND_HEADER) begin
          record_failed_q <= 1'b0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (step) begin
      record_end_q <= advance ? record_base - 35'd16 : record_base;
      array_count_q <= array_count_here;
      array_start_q <= position;
      if ((array_sub_here == "i") | (array_sub_here == "I") | (array_sub_here == "f")) begin
        array_shift_q <= 2'd2;
      end else if ((array_sub_here == "s") | (array_sub_here == "S")) begin
        array_shift_q <= 2'd1;
      end else begin
        array_shift_q <= 2'd0;
      end
      if (!boundary) begin
        string_from_q <= 2'd0;
      end else begin
        string_from_q <= tag_end[1:0];
      end
    end
  end

  // Free the descriptor once the tags or the next record open
  assign store_free = step & boundary & !at_end & !tag_error & ((kind_q == KIND_HEADER) | !kind_q[2]) & next_kind[2] & head_valid;

  // End the batch
  // The end goes out with the batch's last appends, which the scatter takes
  // ahead of it in the same cycle.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      end_valid_q <= 1'b0;
    end else begin
      end_valid_q <= finish | (end_valid_q & !end_ack);
    end
  end

  // Flag a malformed record once
  always @(posedge core_clk) begin
    if (!rst_n) begin
      err_q <= 1'b0;
    end else begin
      err_q <= step & (tag_error | (boundary & !at_end & (kind_q == KIND_HEADER) & (next_kind == KIND_DROP)) | (at_end & !clean & !record_failed_q & (kind_q != KIND_DROP)) | (finish_now & !final_clean & !finish_failed & (final_kind != KIND_DROP)));
    end
  end

  // Form the appends of this cycle
  assign write_enable = step & !failed_q;
  assign close_valid = write_enable & fresh_q & boundary & (position != 4'd0) & (kind_q <= KIND_TAG);
  assign open_valid = write_enable & boundary & !at_end & !tag_error & (next_kind <= KIND_TAG) & !((next_kind == KIND_TAG) & tag_bad);
  assign full_valid = write_enable & !boundary & !at_end & !tag_error & (kind_q <= KIND_TAG);
  assign open_stop = open_stays ? ((next_kind == KIND_TAG) ? {1'b0, tag_end[3:0]} : {1'b0, open_low[3:0]}) : 5'd16;

  genvar stream;
  generate
    for (stream = 0; stream < 5; stream = stream + 1) begin : g_stream
      localparam [2:0] KIND = stream;

      wire close_here;
      wire open_here;
      wire full_here;

      assign close_here = close_valid & (kind_q == KIND);
      assign open_here = open_valid & (next_kind == KIND);
      assign full_here = full_valid & (kind_q == KIND);

      assign stream_valid[stream] = close_here | open_here | full_here;
      assign stream_offset[4*stream+3:4*stream] = (open_here & !close_here) ? position : 4'd0;
      assign stream_count[5*stream+4:5*stream] = full_here ? 5'd16 : ((close_here & open_here) ? open_stop : (open_here ? open_stop - {1'b0, position} : {1'b0, position}));
    end
  endgenerate

  // Hold the appends while the scatter is not ready
  always @(posedge core_clk) begin
    if (!rst_n) begin
      app_valid_q <= 5'd0;
    end else if (out_ready) begin
      app_valid_q <= stream_valid;
    end
  end

  always @(posedge core_clk) begin
    if (out_ready) begin
      app_data_q <= current_data_q;
      app_offset_q <= stream_offset;
      app_count_q <= stream_count;
    end
  end

  // Report idle at a batch boundary with nothing held
  always @(posedge core_clk) begin
    if (!rst_n) begin
      batch_start_q <= 1'b1;
    end else if (current_take) begin
      batch_start_q <= 1'b0;
    end else if (finish) begin
      batch_start_q <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= batch_start_q & !end_valid_q & !flush_q & !current_valid_q & !near_valid_q & !far_valid_q & (queue_count_q == 2'd0) & (store_count_q == 2'd0) & (app_valid_q == 5'd0);
    end
  end

  assign in_ready = ready_q;
  assign desc_pop = pop;
  // Mask the held appends in cycles where the scatter takes none
  assign app_valid = app_valid_q & {5{out_ready}};
  assign app_data = app_data_q;
  assign app_offset = app_offset_q;
  assign app_count = app_count_q;
  assign end_valid = end_valid_q;
  assign err_pulse = err_q;
  assign idle = idle_q;

endmodule

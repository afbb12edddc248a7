// Position delta coder
module rfd_delta (
  input          core_clk,
  input          rst_n,

  input          pos_event,
  input          pos_write,
  input  [7:0]   pos_ref,
  input  [31:0]  pos_value,
  input  [1:0]   pos_tag,

  input          mate_event,
  input  [31:0]  mate_ref,
  input  [31:0]  mate_next,
  input  [31:0]  mate_pos,
  input  [31:0]  mate_tlen,
  input  [1:0]   mate_tag,

  input  [1:0]   end_tag,
  input          release_batch,
  input          history_clear,
  input          app_ready,
  output         pos_valid,
  output [127:0] pos_data,
  output [4:0]   pos_count,
  output         pos_release,
  output         mate_valid,
  output [127:0] mate_data,
  output [4:0]   mate_count,
  output         mate_release,

  output         done,
  output         idle,

  input          bist_active,
  input  [3:0]   bist_macro,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  input          bist_check,
  input          bist_clear,
  output         bist_fail
);

  // Records from their position event to their POS append
  reg  [7:0]   record_ref_q [0:3];
  reg  [31:0]  record_value_q [0:3];
  reg  [1:0]   record_tag_q [0:3];
  reg  [3:0]   record_write_q;
  reg  [1:0]   record_head_q;
  reg  [1:0]   record_head_tag_q;
  reg  [2:0]   record_count_q;
  reg  [2:0]   record_wait_q;

  // History access
  reg          command_ce_q;
  reg          command_we_q;
  reg  [7:0]   command_addr_q;
  reg  [31:0]  command_wdata_q;
  reg  [255:0] entry_valid_q;
  reg          clear_hold_q;
  wire [31:0]  history_rdata;

  // POS stages
  reg          read_valid_q;
  reg  [1:0]   read_index_q;
  reg          look_valid_q;
  reg          look_hit_q;
  reg  [31:0]  history_q;
  reg          subtract_valid_q;
  reg          pos_zigzag_valid_q;
  reg  [31:0]  pos_zigzag_q;

  // MATE stage and the tags of the MATE queue
  reg          mate_zigzag_valid_q;
  reg  [31:0]  mate_zigzag_q;
  reg  [1:0]   mate_zigzag_tag_q;
  reg  [1:0]   mate_head_tag_q;
  reg  [1:0]   mate_next_tag_q;

  reg          done_q;

  wire [1:0]   record_tail;
  wire [1:0]   issue_index;
  wire         issue;
  wire [7:0]   issue_ref;
  wire [2:0]   record_count_next;
  wire [1:0]   record_head_next;
  wire [2:0]   record_kept;
  reg  [1:0]   record_head_tag;
  wire         history_sel;
  wire [31:0]  last_pos;
  wire [31:0]  pos_difference;
  wire [31:0]  mate_difference;
  wire [39:0]  pos_code;
  wire [2:0]   pos_length;
  wire [39:0]  mate_code;
  wire [2:0]   mate_length;
  reg  [103:0] mate_entry;
  wire         pos_push;
  wire         mate_push;
  wire         pos_hold;
  wire         mate_hold;
  wire         pos_head_valid;
  wire [42:0]  pos_head;
  wire         pos_empty;
  wire         pos_full;
  wire         mate_head_valid;
  wire [107:0] mate_head;
  wire         mate_empty;
  wire         mate_full;
  wire         mate_head_kept;
  wire         pos_take;
  wire         mate_take;
  wire         pos_left;
  wire         mate_left;

  // Keep each record until its POS bytes are taken
  // A flagged batch end clears the history after the later batches' records
  // have been looked up against it, so these records are read again. The
  // header's credits hold at most four records here.
  assign record_tail = record_head_q + record_count_q[1:0];
  assign record_count_next = record_count_q + {2'd0, pos_event} - {2'd0, pos_take};
  assign record_head_next = record_head_q + {1'b0, pos_take};

  always @(posedge core_clk) begin
    if (pos_event) begin
      record_ref_q[record_tail] <= pos_ref;
      record_value_q[record_tail] <= pos_value;
      record_tag_q[record_tail] <= pos_tag;
      record_write_q[record_tail] <= pos_write;
    end
  end

  // Issue the oldest record not yet read
  // Reads are at least two cycles apart, so a record's write, a cycle after
  // its read, lands before the next read, which then sees the new entry and
  // needs no forwarding. A record with none waiting ahead of it is read in
  // the cycle of its event.
  assign issue_index = record_tail - record_wait_q[1:0];
  assign issue = (pos_event | (record_wait_q != 3'd0)) & !read_valid_q;
  assign issue_ref = (record_wait_q != 3'd0) ? record_ref_q[issue_index] : pos_ref;

  // Keep the tag of the oldest record, which is the batch of the POS queue head
  assign record_kept = record_count_q - {2'd0, pos_take};

  always @* begin
    if (record_kept == 3'd0) begin
      record_head_tag = pos_tag;
    end else if (pos_take) begin
      record_head_tag = record_tag_q[record_head_next];
    end else begin
      record_head_tag = record_head_tag_q;
    end
  end

  always @(posedge core_clk) begin
    record_head_tag_q <= record_head_tag;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      record_head_q <= 2'd0;
      record_count_q <= 3'd0;
      record_wait_q <= 3'd0;
    end else begin
      record_head_q <= record_head_next;
      record_count_q <= record_count_next;
      if (history_clear) begin
        record_wait_q <= record_count_next;
      end else begin
        record_wait_q <= record_wait_q + {2'd0, pos_event} - {2'd0, issue};
      end
    end
  end

  // Read the entry, then write it a cycle later
  always @(posedge core_clk) begin
    if (!rst_n) begin
      command_ce_q <= 1'b0;
      command_we_q <= 1'b0;
    end else if (issue) begin
      command_ce_q <= 1'b1;
      command_we_q <= 1'b0;
    end else if (read_valid_q & record_write_q[read_index_q]) begin
      command_ce_q <= 1'b1;
      command_we_q <= 1'b1;
    end else begin
      command_ce_q <= 1'b0;
      command_we_q <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (issue) begin
      command_addr_q <= issue_ref;
      read_index_q <= issue_index;
    end
    if (read_valid_q) begin
      command_wdata_q <= record_value_q[read_index_q];
    end
  end

  // Hold the history cleared from a flagged batch end to the next read
  // The batch end waits for every record of its batch, so the reads and
  // writes still in flight belong to later batches, which are read again. The
  // clear wins over those writes. A read issued in the batch-end cycle would
  // see the entries before the clear, so it is dropped in the next stage, and
  // the first read after it already sees the cleared entries.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      clear_hold_q <= 1'b0;
    end else if (history_clear) begin
      clear_hold_q <= 1'b1;
    end else if (issue) begin
      clear_hold_q <= 1'b0;
    end
  end

  // Mark written entries
  always @(posedge core_clk) begin
    if (!rst_n | bist_active | clear_hold_q) begin
      entry_valid_q <= 256'd0;
    end else if (command_ce_q & command_we_q) begin
      entry_valid_q[command_addr_q] <= 1'b1;
    end
  end

  assign history_sel = bist_active & (bist_macro == 4'd8);

  rfd_sram_256x32 u_history (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ce(command_ce_q),
    .we(command_we_q),
    .addr(command_addr_q),
    .wdata(command_wdata_q),
    .rdata(history_rdata),
    .bist_sel(history_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Follow the read
  // The stages cannot stall, except the last one, because the SRAM data is
  // there for one cycle only. The header's credits keep at most four records
  // between its capture and the POS take, so the last stage holds only while
  // the three entries of the queue and this stage carry all four. A flagged
  // batch end empties the stages and the queue.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      look_valid_q <= 1'b0;
      subtract_valid_q <= 1'b0;
      pos_zigzag_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      look_valid_q <= read_valid_q & !history_clear & !clear_hold_q;
      subtract_valid_q <= look_valid_q & !history_clear;
      pos_zigzag_valid_q <= (subtract_valid_q | pos_hold) & !history_clear;
    end
  end

  always @(posedge core_clk) begin
    if (read_valid_q) begin
      look_hit_q <= entry_valid_q[command_addr_q];
    end
  end

  // Register the read data straight from the macro
  always @(posedge core_clk) begin
    history_q <= history_rdata;
  end

  // Subtract the history entry
  // The write data register still holds this record's pos, because the next
  // read comes two cycles later at the earliest.
  assign last_pos = look_hit_q ? history_q : 32'd0;
  assign pos_difference = command_wdata_q - last_pos;

  always @(posedge core_clk) begin
    if (subtract_valid_q) begin
      pos_zigzag_q <= {pos_difference[30:0], 1'b0} ^ {32{pos_difference[31]}};
    end
  end

  // Subtract pos from next_pos
  assign mate_difference = mate_next - mate_pos;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      mate_zigzag_valid_q <= 1'b0;
    end else begin
      mate_zigzag_valid_q <= mate_event | mate_hold;
    end
  end

  always @(posedge core_clk) begin
    if (mate_event) begin
      mate_zigzag_q <= {mate_difference[30:0], 1'b0} ^ {32{mate_difference[31]}};
      mate_zigzag_tag_q <= mate_tag;
    end
  end

  // Form the varints
  rfd_delta_varint u_pos_varint (
    .value(pos_zigzag_q),
    .code(pos_code),
    .length(pos_length)
  );

  rfd_delta_varint u_mate_varint (
    .value(mate_zigzag_q),
    .code(mate_code),
    .length(mate_length)
  );

  // Place tlen after the varint
  // next_refID and tlen come from the header, which keeps them until the
  // next record's byte 35. That record cannot come while this stage holds,
  // because every MATE credit is taken then.
  always @* begin
    case (mate_length)
      3'd1: mate_entry = {32'd0, mate_tlen, mate_code[7:0], mate_ref};
      3'd2: mate_entry = {24'd0, mate_tlen, mate_code[15:0], mate_ref};
      3'd3: mate_entry = {16'd0, mate_tlen, mate_code[23:0], mate_ref};
      3'd4: mate_entry = {8'd0, mate_tlen, mate_code[31:0], mate_ref};
      default: mate_entry = {mate_tlen, mate_code, mate_ref};
    endcase
  end

  // Queue the appends
  // A result goes once its batch is the one that ends next. POS results
  // leave in record order, so the oldest record names the batch of the head.
  assign pos_take = pos_head_valid & app_ready & (record_head_tag_q == end_tag);
  assign mate_take = mate_head_valid & app_ready & (mate_head_tag_q == end_tag);
  assign pos_hold = pos_zigzag_valid_q & pos_full & !pos_take;
  assign mate_hold = mate_zigzag_valid_q & mate_full & !mate_take;
  assign pos_push = pos_zigzag_valid_q & !pos_hold;
  assign mate_push = mate_zigzag_valid_q & !mate_hold;

  rfd_header_queue #(
    .WIDTH(43),
    .DEPTH(3)
  ) u_pos_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(history_clear),
    .push(pos_push),
    .push_data({pos_length, pos_code}),
    .pop(pos_take),
    .head_valid(pos_head_valid),
    .head_data(pos_head),
    .empty(pos_empty),
    .full(pos_full)
  );

  rfd_header_queue #(
    .WIDTH(108),
    .DEPTH(2)
  ) u_mate_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(mate_push),
    .push_data({mate_length + 4'd8, mate_entry}),
    .pop(mate_take),
    .head_valid(mate_head_valid),
    .head_data(mate_head),
    .empty(mate_empty),
    .full(mate_full)
  );

  // Shift the tags of the two MATE entries with the queue
  assign mate_head_kept = mate_take ? mate_full : mate_head_valid;

  always @(posedge core_clk) begin
    if (mate_push & !mate_head_kept) begin
      mate_head_tag_q <= mate_zigzag_tag_q;
    end else if (mate_take) begin
      mate_head_tag_q <= mate_next_tag_q;
    end
    if (mate_push & mate_head_kept) begin
      mate_next_tag_q <= mate_zigzag_tag_q;
    end
  end

  // Report the batch end
  // The coder is done with the batch that ends next once no result of it is
  // left after this cycle's takes.
  assign pos_left = (pos_event & (pos_tag == end_tag)) | ((record_kept != 3'd0) & (record_head_tag == end_tag));
  assign mate_left = (mate_event & (mate_tag == end_tag)) | (mate_zigzag_valid_q & (mate_zigzag_tag_q == end_tag)) |
                     (mate_head_valid & (mate_head_tag_q == end_tag) & !mate_take) | (mate_full & (mate_next_tag_q == end_tag));

  always @(posedge core_clk) begin
    if (!rst_n | release_batch) begin
      done_q <= 1'b0;
    end else begin
      done_q <= !pos_left & !mate_left;
    end
  end

  assign pos_valid = pos_take;
  assign pos_data = {88'd0, pos_head[39:0]};
  assign pos_count = {2'd0, pos_head[42:40]};
  assign pos_release = pos_take;
  assign mate_valid = mate_take;
  assign mate_data = {24'd0, mate_head[103:0]};
  assign mate_count = {1'b0, mate_head[107:104]};
  assign mate_release = mate_take;
  assign done = done_q;
  assign idle = !pos_event & (record_count_q == 3'd0) & !read_valid_q & !look_valid_q & !subtract_valid_q & !pos_zigzag_valid_q &
                !command_ce_q & !mate_event & !mate_zigzag_valid_q & pos_empty & mate_empty;

endmodule

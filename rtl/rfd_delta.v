// Position delta coder
module rfd_delta (
  input          core_clk,
  input          rst_n,

  input          pos_event,
  input          pos_write,
  input  [7:0]   pos_ref,
  input  [31:0]  pos_value,

  input          mate_event,
  input  [31:0]  mate_ref,
  input  [31:0]  mate_next,
  input  [31:0]  mate_pos,
  input  [31:0]  mate_tlen,

  input          drop,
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
  reg          look_valid_q;
  reg          look_hit_q;
  reg  [31:0]  history_q;
  reg          subtract_valid_q;
  reg          pos_zigzag_valid_q;
  reg  [31:0]  pos_zigzag_q;

  // MATE stage
  reg          mate_zigzag_valid_q;
  reg  [31:0]  mate_zigzag_q;

  reg          done_q;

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
  wire         pos_take;
  wire         mate_take;

  // Issue the read, then the write a cycle later
  // Records arrive at least two cycles apart, since a record holds at least
  // 36 bytes, so the write never meets the next read and that read already
  // sees the written entry. The write does not wait for the read data, so no
  // forwarding path is needed. The header holds pos and pos_write for two
  // cycles from pos_event, which covers the write.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      command_ce_q <= 1'b0;
      command_we_q <= 1'b0;
    end else if (pos_event) begin
      command_ce_q <= 1'b1;
      command_we_q <= 1'b0;
    end else if (read_valid_q & pos_write & !drop) begin
      command_ce_q <= 1'b1;
      command_we_q <= 1'b1;
    end else begin
      command_ce_q <= 1'b0;
      command_we_q <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (pos_event) begin
      command_addr_q <= pos_ref;
    end
    if (read_valid_q) begin
      command_wdata_q <= pos_value;
    end
  end

  // Hold the history cleared from a flagged batch end to the next record
  // The batch ends only once the delta has no command in flight, and the header
  // gives the next batch's first pos_event a cycle after the batch end at the
  // earliest, so the last write of the flagged batch lands before the clear
  // starts. The clear wins over writes until that pos_event, whose own lookup
  // then already sees the cleared entries.
  always @(posedge core_clk) begin
    if (!rst_n | pos_event) begin
      clear_hold_q <= 1'b0;
    end else if (history_clear) begin
      clear_hold_q <= 1'b1;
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
  // the three entries of the queue and this stage carry all four.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      look_valid_q <= 1'b0;
      subtract_valid_q <= 1'b0;
      pos_zigzag_valid_q <= 1'b0;
    end else begin
      read_valid_q <= pos_event;
      look_valid_q <= read_valid_q;
      subtract_valid_q <= look_valid_q;
      pos_zigzag_valid_q <= subtract_valid_q | pos_hold;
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
  // record loads it two cycles later at the earliest.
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
  // because both MATE credits are taken then.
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
  assign pos_take = pos_head_valid & app_ready;
  assign mate_take = mate_head_valid & app_ready;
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
    .clear(1'b0),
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
    .DEPTH(1)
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

  // Report the batch end
  always @(posedge core_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= idle;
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
  assign idle = !pos_event & !read_valid_q & !look_valid_q & !subtract_valid_q & !pos_zigzag_valid_q & !command_ce_q & !mate_event & !mate_zigzag_valid_q & pos_empty & mate_empty;

endmodule

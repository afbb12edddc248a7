// Field stream packer
module rfd_packer (
  input          core_clk,
  input          rst_n,
  input          test_en,

  input          append_valid,
  input  [127:0] append_data,
  input  [3:0]   append_offset,
  input  [4:0]   append_count,
  input          batch_end,
  input          batch_error,

  input          head_pop,
  output         head_valid,
  output [127:0] head_data,
  output [4:0]   head_count,
  output         head_end,
  output         head_error,

  output         next_head_valid,
  output         next_head_word,
  output         next_space,
  output         next_room,
  output         next_urgent,
  output         next_empty
);

  // Slot 0 is the word offered to the banks, slots 1 and 2 are the staging buffer
  reg  [127:0] slot0_data;
  reg  [127:0] slot1_data;
  reg  [127:0] slot2_data;
  reg  [3:0]   slot0_count;
  reg  [3:0]   slot1_count;
  reg  [3:0]   slot2_count;
  reg          slot0_end;
  reg          slot1_end;
  reg          slot2_end;
  reg          slot0_error;
  reg          slot1_error;
  reg          slot2_error;
  reg  [1:0]   closed;
  reg  [3:0]   fill;

  wire [4:0]   append_amount;
  wire [4:0]   total;
  wire         wraps;
  wire [3:0]   remainder;
  wire [1:0]   open_slot;
  wire [1:0]   spill_slot;
  wire         open_touch;
  wire         spill_touch;
  wire [1:0]   closed_next;
  wire [3:0]   fill_next;

  wire [3:0]   rotate;
  wire [127:0] rotate_by1;
  wire [127:0] rotate_by2;
  wire [127:0] rotate_by4;
  wire [127:0] rotated;
  wire [127:0] open_bytes;
  wire [127:0] spill_bytes;
  wire [15:0]  above_fill;

  wire [127:0] slot0_source;
  wire [127:0] slot1_source;
  wire [127:0] slot0_next;
  wire [127:0] slot1_next;
  wire [127:0] slot2_next;

  reg  [3:0]   slot0_count_next;
  reg  [3:0]   slot1_count_next;
  reg  [3:0]   slot2_count_next;
  reg          slot0_end_next;
  reg          slot1_end_next;
  reg          slot2_end_next;
  reg          slot0_error_next;
  reg          slot1_error_next;
  reg          slot2_error_next;

  wire         staging_enable;
  wire         staging_clk;

  genvar i;

  // Fill after the append
  assign append_amount = append_valid ? append_count : 5'd0;
  assign total = {1'b0, fill} + append_amount;
  assign wraps = total[4];
  assign remainder = total[3:0];

  // Open slot after a pop
  assign open_slot = closed - {1'b0, head_pop};
  assign spill_slot = open_slot + 2'd1;
  assign open_touch = append_valid | batch_end;
  assign spill_touch = append_valid & wraps;

  // Count slots and bytes
  assign closed_next = open_slot + {1'b0, wraps} + {1'b0, batch_end};
  assign fill_next = batch_end ? 4'd0 : remainder;

  // Rotate the append to the fill position
  assign rotate = append_offset - fill;
  assign rotate_by1 = rotate[0] ? {append_data[7:0], append_data[127:8]} : append_data;
  assign rotate_by2 = rotate[1] ? {rotate_by1[15:0], rotate_by1[127:16]} : rotate_by1;
  assign rotate_by4 = rotate[2] ? {rotate_by2[31:0], rotate_by2[127:32]} : rotate_by2;
  assign rotated = rotate[3] ? {rotate_by4[63:0], rotate_by4[127:64]} : rotate_by4;

  // Mask the bytes of the open and spill slots
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_byte
      assign above_fill[i] = (i >= fill);
      assign open_bytes[8*i+7:8*i] = (i < total) ? rotated[8*i+7:8*i] : 8'd0;
      assign spill_bytes[8*i+7:8*i] = (i < remainder) ? rotated[8*i+7:8*i] : 8'd0;
    end
  endgenerate

  // Shift toward slot 0 on a pop
  assign slot0_source = head_pop ? slot1_data : slot0_data;
  assign slot1_source = head_pop ? slot2_data : slot1_data;

  // Select each staging byte
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_select
      assign slot0_next[8*i+7:8*i] = (open_touch && open_slot == 2'd0 && above_fill[i]) ? open_bytes[8*i+7:8*i] : slot0_source[8*i+7:8*i];

      assign slot1_next[8*i+7:8*i] = (open_touch && open_slot == 2'd1 && above_fill[i]) ? open_bytes[8*i+7:8*i] :
                                     (spill_touch && spill_slot == 2'd1) ? spill_bytes[8*i+7:8*i] :
                                     slot1_source[8*i+7:8*i];

      assign slot2_next[8*i+7:8*i] = (open_touch && open_slot == 2'd2 && above_fill[i]) ? open_bytes[8*i+7:8*i] :
                                     (spill_touch && spill_slot == 2'd2) ? spill_bytes[8*i+7:8*i] :
                                     slot2_data[8*i+7:8*i];
    end
  endgenerate

  // Close the open slot, then the spill slot
  // A slot keeps its byte count only for an end, which holds 0 to 15 bytes. Any other
  // closed slot is a full word.
  always @* begin
    slot0_count_next = head_pop ? slot1_count : slot0_count;
    slot1_count_next = head_pop ? slot2_count : slot1_count;
    slot2_count_next = slot2_count;
    slot0_end_next = head_pop ? slot1_end : slot0_end;
    slot1_end_next = head_pop ? slot2_end : slot1_end;
    slot2_end_next = slot2_end;
    slot0_error_next = head_pop ? slot1_error : slot0_error;
    slot1_error_next = head_pop ? slot2_error : slot1_error;
    slot2_error_next = slot2_error;

    if (wraps || batch_end) begin
      case (open_slot)
        2'd0: begin
          slot0_count_next = remainder;
          slot0_end_next = ~wraps;
          slot0_error_next = batch_error;
        end
        2'd1: begin
          slot1_count_next = remainder;
          slot1_end_next = ~wraps;
          slot1_error_next = batch_error;
        end
        2'd2: begin
          slot2_count_next = remainder;
          slot2_end_next = ~wraps;
          slot2_error_next = batch_error;
        end
        default: begin
        end
      endcase
    end

    if (wraps && batch_end) begin
      case (spill_slot)
        2'd1: begin
          slot1_count_next = remainder;
          slot1_end_next = 1'b1;
          slot1_error_next = batch_error;
        end
        2'd2: begin
          slot2_count_next = remainder;
          slot2_end_next = 1'b1;
          slot2_error_next = batch_error;
        end
        default: begin
        end
      endcase
    end
  end

  // Gate the staging clock when nothing moves
  assign staging_enable = append_valid | batch_end | head_pop;

  rfd_clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(staging_enable),
    .test_enable(test_en),
    .gated_clk(staging_clk)
  );

  // Staging data, and error flags that are read only behind an end
  always @(posedge staging_clk) begin
    slot0_data <= slot0_next;
    slot1_data <= slot1_next;
    slot2_data <= slot2_next;
    slot0_error <= slot0_error_next;
    slot1_error <= slot1_error_next;
    slot2_error <= slot2_error_next;
  end

  // Slot state
  always @(posedge core_clk) begin
    if (!rst_n) begin
      closed <= 2'd0;
      fill <= 4'd0;
      slot0_count <= 4'd0;
      slot1_count <= 4'd0;
      slot2_count <= 4'd0;
      slot0_end <= 1'b0;
      slot1_end <= 1'b0;
      slot2_end <= 1'b0;
    end else begin
      closed <= closed_next;
      fill <= fill_next;
      slot0_count <= slot0_count_next;
      slot1_count <= slot1_count_next;
      slot2_count <= slot2_count_next;
      slot0_end <= slot0_end_next;
      slot1_end <= slot1_end_next;
      slot2_end <= slot2_end_next;
    end
  end

  // Head slot
  assign head_valid = (closed != 2'd0);
  assign head_data = slot0_data;
  assign head_count = slot0_end ? {1'b0, slot0_count} : 5'd16;
  assign head_end = slot0_end;
  assign head_error = slot0_error;

  // Look one cycle ahead
  assign next_head_valid = (closed_next != 2'd0);
  assign next_head_word = next_head_valid & ~(slot0_end_next & (slot0_count_next == 4'd0));
  assign next_space = (closed_next <= 2'd1);
  assign next_room = (closed_next <= 2'd1) | ((closed_next == 2'd2) & (fill_next == 4'd0));
  assign next_urgent = (closed_next >= 2'd2);
  assign next_empty = (closed_next == 2'd0) & (fill_next == 4'd0);

endmodule

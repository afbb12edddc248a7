// Record splitter
module rfd_splitter (
  input          core_clk,
  input          rst_n,

  input          in_valid,
  output         in_ready,
  input  [127:0] in_data,
  input  [4:0]   in_bytes,
  input          in_last,

  output         out_valid,
  input          out_ready,
  output [127:0] out_data,
  output [4:0]   out_bytes,
  output         out_last,
  output         out_start,
  output [3:0]   out_offset,
  output         out_trunc,

  output         idle
);

  // Distance from the next beat to the next record start
  reg  [32:0]  gap_q;
  reg          near_q;
  reg          pending_q;
  reg          drop_q;
  reg  [31:0]  part_q;
  reg  [3:0]   part_offset_q;

  wire         take;
  wire [4:0]   bytes;
  wire [3:0]   offset;
  wire         start_here;
  wire         start;
  reg  [31:0]  part;
  reg  [31:0]  block_size;
  wire [32:0]  gap_after_size;
  wire [32:0]  gap_after_beat;
  reg          trunc;
  integer      i;

  // Pass the beat straight on
  // The start, offset and cut marks take a few gates from the chain state and
  // the byte count, so the beat needs no register stage before the header.
  assign in_ready = out_ready;
  assign take = in_valid & out_ready;

  // Normalize the byte count
  assign bytes = in_last ? in_bytes : 5'd16;

  // Find a record start in this beat
  assign offset = gap_q[3:0];
  assign start_here = near_q & !pending_q & !drop_q;
  assign start = start_here & ({1'b0, offset} < bytes);

  // Pick block_size bytes at the start
  always @* begin
    part = 32'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (offset == i[3:0]) begin
        part[7:0] = in_data[8*i +: 8];
        if (i + 1 < 16) begin
          part[15:8] = in_data[8*(i+1) +: 8];
        end
        if (i + 2 < 16) begin
          part[23:16] = in_data[8*(i+2) +: 8];
        end
        if (i + 3 < 16) begin
          part[31:24] = in_data[8*(i+3) +: 8];
        end
      end
    end
  end

  // Complete a straddling block_size
  always @* begin
    case (part_offset_q)
      4'd13: block_size = {in_data[7:0], part_q[23:0]};
      4'd14: block_size = {in_data[15:0], part_q[15:0]};
      4'd15: block_size = {in_data[23:0], part_q[7:0]};
      default: block_size = part_q;
    endcase
  end

  // Step the gap to the next start
  assign gap_after_size = {1'b0, block_size} + {29'd0, part_offset_q} - 33'd28;
  assign gap_after_beat = gap_q - 33'd16;

  // Flag a record cut by the batch end
  always @* begin
    if (drop_q) begin
      trunc = 1'b0;
    end else if (pending_q) begin
      trunc = 1'b1;
    end else if (near_q) begin
      trunc = ({1'b0, offset} != bytes);
    end else begin
      trunc = !((gap_q == 33'd16) & (bytes == 5'd16));
    end
  end

  // Follow the record chain
  always @(posedge core_clk) begin
    if (!rst_n) begin
      gap_q <= 33'd0;
      near_q <= 1'b1;
      pending_q <= 1'b0;
      drop_q <= 1'b0;
    end else if (take) begin
      if (in_last) begin
        gap_q <= 33'd0;
        near_q <= 1'b1;
        pending_q <= 1'b0;
        drop_q <= 1'b0;
      end else if (drop_q) begin
        near_q <= 1'b0;
      end else if (pending_q) begin
        pending_q <= 1'b0;
        gap_q <= gap_after_size;
        near_q <= (gap_after_size[32:4] == 29'd0);
        drop_q <= (block_size[31:5] == 27'd0);
      end else if (start_here) begin
        pending_q <= 1'b1;
        near_q <= 1'b0;
      end else begin
        gap_q <= gap_after_beat;
        near_q <= (gap_q[32:5] == 28'd0);
      end
    end
  end

  // Keep the block_size bytes of a new record
  always @(posedge core_clk) begin
    if (take & start_here) begin
      part_q <= part;
      part_offset_q <= offset;
    end
  end

  assign out_valid = in_valid;
  assign out_data = in_data;
  assign out_bytes = bytes;
  assign out_last = in_last;
  assign out_start = start;
  assign out_offset = offset;
  assign out_trunc = in_last & trunc;
  assign idle = near_q & (gap_q == 33'd0) & !pending_q & !drop_q;

endmodule

// Header result queue
module rfd_header_queue #(
  parameter WIDTH = 32,
  parameter DEPTH = 2
) (
  input              core_clk,
  input              rst_n,
  input              clear,

  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,

  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             empty,
  output             full
);

  reg  [DEPTH-1:0] valid_q;
  reg  [WIDTH-1:0] data_q [0:DEPTH-1];

  reg  [DEPTH-1:0] valid_shift;
  reg  [DEPTH-1:0] target;
  integer          i;

  // Shift out the head
  always @* begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i + 1 < DEPTH) begin
        valid_shift[i] = pop ? valid_q[i+1] : valid_q[i];
      end else begin
        valid_shift[i] = pop ? 1'b0 : valid_q[i];
      end
    end
  end

  // Find the first free entry
  always @* begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i == 0) begin
        target[i] = push & !valid_shift[i];
      end else begin
        target[i] = push & !valid_shift[i] & valid_shift[i-1];
      end
    end
  end

  // Update the entry flags
  always @(posedge core_clk) begin
    if (!rst_n | clear) begin
      valid_q <= {DEPTH{1'b0}};
    end else begin
      valid_q <= valid_shift | target;
    end
  end

  // Write and shift the entry data
  always @(posedge core_clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (target[i]) begin
        data_q[i] <= push_data;
      end else if (pop & (i + 1 < DEPTH)) begin
        data_q[i] <= data_q[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid = valid_q[0];
  assign head_data = data_q[0];
  assign empty = !valid_q[0];
  assign full = valid_q[DEPTH-1];

endmodule

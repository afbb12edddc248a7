// Ingest skid buffer
module rfd_ingest (
  input          core_clk,
  input          rst_n,

  input          ing_valid,
  output         ing_ready,
  input  [127:0] ing_data,
  input  [4:0]   ing_bytes,
  input          ing_last,
  input          ing_hold,

  output         out_valid,
  input          out_ready,
  output [127:0] out_data,
  output [4:0]   out_bytes,
  output         out_last,

  output         empty
);

  reg          ready_q;
  reg          head_valid_q;
  reg          tail_valid_q;
  reg  [127:0] head_data_q;
  reg  [4:0]   head_bytes_q;
  reg          head_last_q;
  reg  [127:0] tail_data_q;
  reg  [4:0]   tail_bytes_q;
  reg          tail_last_q;

  wire         push;
  wire         pop;
  reg          head_valid_next;
  reg          tail_valid_next;

  assign push = ing_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // Compute the next occupancy
  always @* begin
    head_valid_next = head_valid_q;
    tail_valid_next = tail_valid_q;
    if (pop) begin
      head_valid_next = tail_valid_q | push;
      tail_valid_next = tail_valid_q & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid_q;
    end
  end

  // Update occupancy and ready
  always @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      ready_q <= !ing_hold & !tail_valid_next;
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
    end
  end

  // Load the head entry
  always @(posedge core_clk) begin
    if (pop & tail_valid_q) begin
      head_data_q <= tail_data_q;
      head_bytes_q <= tail_bytes_q;
      head_last_q <= tail_last_q;
    end else if (push & (pop | !head_valid_q)) begin
      head_data_q <= ing_data;
      head_bytes_q <= ing_bytes;
      head_last_q <= ing_last;
    end
  end

  // Load the tail entry
  always @(posedge core_clk) begin
    if (push & head_valid_q & (tail_valid_q | !pop)) begin
      tail_data_q <= ing_data;
      tail_bytes_q <= ing_bytes;
      tail_last_q <= ing_last;
    end
  end

  assign ing_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;
  assign out_bytes = head_bytes_q;
  assign out_last = head_last_q;
  assign empty = !head_valid_q;

endmodule

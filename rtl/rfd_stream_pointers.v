// Stream pointers and batch-end queue
module rfd_stream_pointers #(
  parameter [2:0] STREAM = 3'd0
) (
  input        core_clk,
  input        rst_n,
  input        clear,

  input        accept_word,
  input        accept_end,
  input  [3:0] accept_count,
  input        accept_error,

  input        read_word,
  input        read_end,

  input  [7:0] written_set,
  input  [3:0] bank_space,

  output [6:0] write_pointer,
  output [6:0] read_pointer,
  output       readable,
  output       end_at_head,
  output [4:0] end_count,
  output       end_error,
  output       ready,
  output       avail,
  output       empty
);

  reg  [7:0] write_index;
  reg  [7:0] read_index;
  reg  [7:0] written_index;
  reg  [7:0] written_mask;
  reg  [6:0] end_word [0:3];
  reg  [3:0] end_bytes [0:3];
  reg        end_flag [0:3];
  reg  [1:0] end_head;
  reg  [1:0] end_tail;
  reg        end_full;
  reg        ready_q;
  reg        avail_q;

  wire [2:0] end_used;
  wire [2:0] end_used_next;
  wire [7:0] write_index_next;
  wire [7:0] occupancy_next;
  wire [7:0] in_flight_next;
  wire [1:0] bank_next;
  wire [3:0] run;
  wire [7:0] absorbed;
  wire       ready_next;

  genvar i;

  // Count the written words that follow the written pointer without a gap
  function [3:0] run_length;
    input [7:0] bits;
    input [2:0] start;
    integer k;
    reg     stop;
    reg [2:0] position;
    begin
      run_length = 4'd0;
      stop = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        position = start + k[2:0];
        if (!stop && bits[position]) begin
          run_length = run_length + 4'd1;
        end else begin
          stop = 1'b1;
        end
      end
    end
  endfunction

  assign run = run_length(written_mask, written_index[2:0]);

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_absorb
      wire [2:0] distance;

      assign distance = i - written_index[2:0];
      assign absorbed[i] = ({1'b0, distance} < run);
    end
  endgenerate

  // Write, read and written pointers. Clearing keeps the write pointer, because the
  // scatter picks each word's bank from its own count of words.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= 8'd0;
      read_index <= 8'd0;
      written_index <= 8'd0;
      written_mask <= 8'd0;
    end else if (clear) begin
      read_index <= write_index;
      written_index <= write_index;
      written_mask <= 8'd0;
    end else begin
      write_index <= write_index_next;
      read_index <= read_index + {7'd0, read_word};
      written_index <= written_index + {4'd0, run};
      written_mask <= (written_mask & ~absorbed) | written_set;
    end
  end

  assign write_index_next = write_index + {7'd0, accept_word};

  // Batch-end queue
  // An end lies at most 127 words ahead of the read pointer, because a stream takes a
  // word only while it holds fewer than 128, so 7 bits of its index are enough. An end
  // holds at most 15 bytes.
  always @(posedge core_clk) begin
    if (accept_end) begin
      end_word[end_tail] <= write_index[6:0];
      end_bytes[end_tail] <= accept_count;
      end_flag[end_tail] <= accept_error;
    end
  end

  // Count the held ends from the head and tail, with a flag for all four
  assign end_used = {end_full, end_tail - end_head};
  assign end_used_next = end_used + {2'd0, accept_end} - {2'd0, read_end};

  always @(posedge core_clk) begin
    if (!rst_n || clear) begin
      end_head <= 2'd0;
      end_tail <= 2'd0;
      end_full <= 1'b0;
    end else begin
      end_head <= end_head + {1'b0, read_end};
      end_tail <= end_tail + {1'b0, accept_end};
      end_full <= (end_used_next == 3'd4);
    end
  end

  // Head of the stream
  assign readable = (written_index != read_index);
  assign end_at_head = (end_used != 3'd0) & (end_word[end_head] == read_index[6:0]);
  assign end_count = {1'b0, end_bytes[end_head]};
  assign end_error = end_flag[end_head];

  // Word queue ready for the next cycle. The read of this cycle is left out of the
  // space checks to keep the path short. The written mask spans eight words, so at most
  // eight words of a stream may be taken and not yet counted as written.
  assign occupancy_next = write_index_next - read_index;
  assign in_flight_next = write_index_next - written_index;
  assign bank_next = write_index_next[1:0] + STREAM[1:0];
  assign ready_next = (occupancy_next < 8'd128) & (in_flight_next < 8'd8) & ((end_used + {2'd0, accept_end}) < 3'd4) & bank_space[bank_next];

  // Registered ready and avail
  always @(posedge core_clk) begin
    if (!rst_n || clear) begin
      ready_q <= 1'b0;
      avail_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      avail_q <= readable | (end_at_head & (end_count == 5'd0));
    end
  end

  assign write_pointer = write_index[6:0];
  assign read_pointer = read_index[6:0];
  assign ready = ready_q;
  assign avail = avail_q;
  assign empty = (write_index == read_index) & (end_used == 3'd0);

endmodule

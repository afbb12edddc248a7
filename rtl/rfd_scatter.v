// Field stream scatter
module rfd_scatter (
  input           core_clk,
  input           rst_n,
  input           test_en,

  input  [7:0]    app_valid,
  input  [1023:0] app_data,
  input  [31:0]   app_offset,
  input  [39:0]   app_count,
  input           batch_end,
  input           batch_error,
  output          sc_ready,
  output          sc_append_ready,
  output          sc_empty,

  output [7:0]    wq_valid,
  output [1023:0] wq_data,
  output [7:0]    wq_end,
  output [7:0]    wq_error,
  output [39:0]   wq_count,
  input  [7:0]    wq_ready
);

  wire [7:0]  head_valid;
  wire [7:0]  next_head_valid;
  wire [7:0]  next_head_word;
  wire [7:0]  next_space;
  wire [7:0]  next_room;
  wire [7:0]  next_urgent;
  wire [7:0]  next_empty;
  wire [7:0]  head_pop;
  wire [7:0]  head_word;
  wire [15:0] word_index_next;
  wire [15:0] bank_next;
  wire [7:0]  bank_win;
  wire [7:0]  continuing;
  wire [7:0]  waiting;
  wire [7:0]  offer_next;
  wire        end_refused;

  reg  [7:0]  offer;
  reg  [15:0] word_index;
  reg         ready_q;
  reg         append_ready_q;
  reg         empty_q;

  genvar s;
  genvar t;

  // Take the offered head on a handshake
  assign head_pop = offer & wq_ready;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_stream
      localparam [31:0] STREAM_NUMBER = s;

      // One packer per stream
      rfd_packer u_packer (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .test_en(test_en),
        .append_valid(app_valid[s]),
        .append_data(app_data[128*s+127:128*s]),
        .append_offset(app_offset[4*s+3:4*s]),
        .append_count(app_count[5*s+4:5*s]),
        .batch_end(batch_end),
        .batch_error(batch_error),
        .head_pop(head_pop[s]),
        .head_valid(head_valid[s]),
        .head_data(wq_data[128*s+127:128*s]),
        .head_count(wq_count[5*s+4:5*s]),
        .head_end(wq_end[s]),
        .head_error(wq_error[s]),
        .next_head_valid(next_head_valid[s]),
        .next_head_word(next_head_word[s]),
        .next_space(next_space[s]),
        .next_room(next_room[s]),
        .next_urgent(next_urgent[s]),
        .next_empty(next_empty[s])
      );

      // FIXED, or a walker append up to the end of the beat
      if (s == 0) begin : g_fixed
        assign continuing[s] = 1'b1;
      end else if (s < 3) begin : g_header
        assign continuing[s] = 1'b0;
      end else begin : g_walker
        assign continuing[s] = app_valid[s] & (({1'b0, app_offset[4*s+3:4*s]} + app_count[5*s+4:5*s]) == 5'd16);
      end

      // Walker head word left behind this cycle
      assign waiting[s] = (s >= 3) & head_valid[s] & head_word[s] & ~head_pop[s];

      // Follow the bank of the next word as rfd_banks does
      assign head_word[s] = ~(wq_end[s] & (wq_count[5*s+4:5*s] == 5'd0));
      assign word_index_next[2*s+1:2*s] = word_index[2*s+1:2*s] + {1'b0, head_pop[s] & head_word[s]};
      assign bank_next[2*s+1:2*s] = word_index_next[2*s+1:2*s] + STREAM_NUMBER[1:0];

    end
  endgenerate

  // Offer at most one header stream (0 to 2) and one walker stream (3 to 7) to each bank, as
  // the write queue of a bank has a port for each group. A stream that the banks refuse goes
  // last, so that a full stream cannot hold a bank from the others. Among the rest a stream
  // with two closed slots goes first. The header streams then go in the order FIXED, MATE,
  // POS, because FIXED can close a word in two cycles running and POS takes at most 5 bytes a
  // record. Among the walker streams a stream whose append reaches the end of the beat goes
  // next, because it will take bytes again next cycle, then a word that lost the last cycle,
  // then a stream taken this cycle, then the later section.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_arbiter
      wire [7:0] beaten;

      for (t = 0; t < 8; t = t + 1) begin : g_rival
        if (t == s || (t < 3) != (s < 3)) begin : g_apart
          assign beaten[t] = 1'b0;
        end else begin : g_other
          wire [4:0] rank_own;
          wire [4:0] rank_rival;
          wire       same_bank;

          assign rank_own = {wq_ready[s], next_urgent[s], continuing[s], waiting[s], head_pop[s]};
          assign rank_rival = {wq_ready[t], next_urgent[t], continuing[t], waiting[t], head_pop[t]};
          assign same_bank = (bank_next[2*t+1:2*t] == bank_next[2*s+1:2*s]);
          assign beaten[t] = next_head_word[t] & same_bank & ((rank_rival > rank_own) | ((rank_rival == rank_own) & ((s < 3) ? (t == 0 || (t == 2 && s == 1)) : (t > s))));
        end
      end

      assign bank_win[s] = ~(|beaten);
    end
  endgenerate

  // Zero-byte ends need no bank
  assign offer_next = next_head_valid & (~next_head_word | bank_win);

  // Hold the front end while an end entry is refused, so the banks' batch-end queue bounds the ends held
  assign end_refused = |(offer & ~wq_ready & wq_end);

  // Offers and word counters
  always @(posedge core_clk) begin
    if (!rst_n) begin
      offer <= 8'd0;
      word_index <= 16'd0;
    end else begin
      offer <= offer_next;
      word_index <= word_index_next;
    end
  end

  // Ready for one more append of 16 bytes and a batch end on every stream
  always @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      append_ready_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      ready_q <= (&next_space) & ~end_refused;
      append_ready_q <= (&next_room) & ~end_refused;
      empty_q <= &next_empty;
    end
  end

  assign wq_valid = offer;
  assign sc_ready = ready_q;
  assign sc_append_ready = append_ready_q;
  assign sc_empty = empty_q;

endmodule

// Decomposer lane
module rfd_lane (
  input          core_clk,
  input          core_rst_n,

  input          ing_valid,
  output         ing_ready,
  input  [127:0] ing_data,
  input  [4:0]   ing_bytes,
  input          ing_last,
  input          ing_hold,

  input          drn_req_valid,
  input  [2:0]   drn_req_stream,
  output         drn_rsp_valid,
  output [127:0] drn_rsp_data,
  output [4:0]   drn_rsp_count,
  output         drn_rsp_last,
  output         drn_rsp_error,
  output [7:0]   drn_avail,

  input          bist_active,
  input  [3:0]   bist_macro,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  input          bist_check,
  input          bist_clear,
  output [8:0]   bist_fail,

  output         sta_idle,
  output         sta_error,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  reg          rst_n;

  // MBIST edge registers
  reg          bist_active_q;
  reg  [3:0]   bist_macro_q;
  reg          bist_ce_q;
  reg          bist_we_q;
  reg  [7:0]   bist_addr_q;
  reg          bist_data_q;
  reg          bist_check_q;
  reg          bist_clear_q;

  reg          batch_error_q;
  reg          sta_error_q;
  reg          sta_idle_q;

  // Ingest to splitter
  wire         ingest_valid;
  wire         ingest_ready;
  wire [127:0] ingest_data;
  wire [4:0]   ingest_bytes;
  wire         ingest_last;
  wire         ingest_empty;

  // Splitter to header
  wire         split_valid;
  wire         split_ready;
  wire [127:0] split_data;
  wire [4:0]   split_bytes;
  wire         split_last;
  wire         split_start;
  wire [3:0]   split_offset;
  wire         split_trunc;
  wire         split_idle;

  // Header to walker
  wire         beat_valid;
  wire         beat_ready;
  wire [127:0] beat_data;
  wire [4:0]   beat_bytes;
  wire         beat_last;
  wire         desc_valid;
  wire         desc_pop;
  wire         desc_end;
  wire         desc_bad;
  wire [7:0]   desc_name;
  wire [17:0]  desc_cigar;
  wire [31:0]  desc_seq;
  wire [31:0]  desc_qual;
  wire [33:0]  desc_tags;

  // Header to delta
  wire         pos_event;
  wire         pos_write;
  wire [7:0]   pos_ref;
  wire [31:0]  pos_value;
  wire [1:0]   pos_tag;
  wire         pos_release;
  wire         mate_event;
  wire [31:0]  mate_ref;
  wire [31:0]  mate_next;
  wire [31:0]  mate_pos;
  wire [31:0]  mate_tlen;
  wire [1:0]   mate_tag;
  wire         mate_release;
  wire [1:0]   end_tag;
  wire         header_done;
  wire         header_idle;
  wire         header_error;
  wire         delta_done;
  wire         delta_idle;

  // Appends
  wire         sc_ready;
  wire         sc_append_ready;
  wire         sc_empty;
  wire         fixed_valid;
  wire [127:0] fixed_data;
  wire [4:0]   fixed_count;
  wire         pos_valid;
  wire [127:0] pos_data;
  wire [4:0]   pos_count;
  wire         mate_valid;
  wire [127:0] mate_data;
  wire [4:0]   mate_count;
  wire [4:0]   walker_app_valid;
  wire [127:0] walker_app_data;
  wire [19:0]  walker_app_offset;
  wire [24:0]  walker_app_count;
  wire         walker_end_valid;
  wire         walker_error;
  wire         walker_idle;
  wire         batch_end;
  wire         batch_error;
  wire         history_clear;
  reg          ing_hold_q;

  // Scatter to banks
  wire [7:0]    wq_valid;
  wire [1023:0] wq_data;
  wire [7:0]    wq_end;
  wire [39:0]   wq_count;
  wire [7:0]    wq_error;
  wire [7:0]    wq_ready;
  wire          bk_empty;

  // Register the reset
  always @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Register the ingest hold at the east edge
  // The hold comes from the top's control logic at the east edge and must
  // cross the whole lane to the ready register at the west edge, which
  // does not fit in the cycle that also carries the top's wire.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      ing_hold_q <= 1'b1;
    end else begin
      ing_hold_q <= ing_hold;
    end
  end

  // Register the MBIST operation
  always @(posedge core_clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_macro_q <= 4'd0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_data_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_macro_q <= bist_macro;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  rfd_ingest u_ingest (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_bytes(ing_bytes),
    .ing_last(ing_last),
    .ing_hold(ing_hold_q),
    .out_valid(ingest_valid),
    .out_ready(ingest_ready),
    .out_data(ingest_data),
    .out_bytes(ingest_bytes),
    .out_last(ingest_last),
    .empty(ingest_empty)
  );

  rfd_splitter u_splitter (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_valid(ingest_valid),
    .in_ready(ingest_ready),
    .in_data(ingest_data),
    .in_bytes(ingest_bytes),
    .in_last(ingest_last),
    .out_valid(split_valid),
    .out_ready(split_ready),
    .out_data(split_data),
    .out_bytes(split_bytes),
    .out_last(split_last),
    .out_start(split_start),
    .out_offset(split_offset),
    .out_trunc(split_trunc),
    .idle(split_idle)
  );

  rfd_header u_header (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_valid(split_valid),
    .in_ready(split_ready),
    .in_data(split_data),
    .in_bytes(split_bytes),
    .in_last(split_last),
    .in_start(split_start),
    .in_offset(split_offset),
    .in_trunc(split_trunc),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data(beat_data),
    .out_bytes(beat_bytes),
    .out_last(beat_last),
    .desc_valid(desc_valid),
    .desc_pop(desc_pop),
    .desc_end(desc_end),
    .desc_bad(desc_bad),
    .desc_name(desc_name),
    .desc_cigar(desc_cigar),
    .desc_seq(desc_seq),
    .desc_qual(desc_qual),
    .desc_tags(desc_tags),
    .app_ready(sc_append_ready),
    .fixed_valid(fixed_valid),
    .fixed_data(fixed_data),
    .fixed_count(fixed_count),
    .pos_event(pos_event),
    .pos_write(pos_write),
    .pos_ref(pos_ref),
    .pos_value(pos_value),
    .pos_tag(pos_tag),
    .pos_release(pos_release),
    .mate_event(mate_event),
    .mate_ref(mate_ref),
    .mate_next(mate_next),
    .mate_pos(mate_pos),
    .mate_tlen(mate_tlen),
    .mate_tag(mate_tag),
    .mate_release(mate_release),
    .end_tag(end_tag),
    .release_batch(batch_end),
    .done(header_done),
    .idle(header_idle),
    .err_pulse(header_error)
  );

  rfd_delta u_delta (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .pos_event(pos_event),
    .pos_write(pos_write),
    .pos_ref(pos_ref),
    .pos_value(pos_value),
    .pos_tag(pos_tag),
    .mate_event(mate_event),
    .mate_ref(mate_ref),
    .mate_next(mate_next),
    .mate_pos(mate_pos),
    .mate_tlen(mate_tlen),
    .mate_tag(mate_tag),
    .end_tag(end_tag),
    .release_batch(batch_end),
    .history_clear(history_clear),
    .app_ready(sc_append_ready),
    .pos_valid(pos_valid),
    .pos_data(pos_data),
    .pos_count(pos_count),
    .pos_release(pos_release),
    .mate_valid(mate_valid),
    .mate_data(mate_data),
    .mate_count(mate_count),
    .mate_release(mate_release),
    .done(delta_done),
    .idle(delta_idle),
    .bist_active(bist_active_q),
    .bist_macro(bist_macro_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_check(bist_check_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[8])
  );

  rfd_walker u_walker (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data(beat_data),
    .in_bytes(beat_bytes),
    .in_last(beat_last),
    .desc_valid(desc_valid),
    .desc_pop(desc_pop),
    .desc_end(desc_end),
    .desc_bad(desc_bad),
    .desc_name(desc_name),
    .desc_cigar(desc_cigar),
    .desc_seq(desc_seq),
    .desc_qual(desc_qual),
    .desc_tags(desc_tags),
    .out_ready(sc_append_ready),
    .app_valid(walker_app_valid),
    .app_data(walker_app_data),
    .app_offset(walker_app_offset),
    .app_count(walker_app_count),
    .end_valid(walker_end_valid),
    .end_ack(batch_end),
    .err_pulse(walker_error),
    .idle(walker_idle)
  );

  // End the batch once the walker and the header side are both through
  assign batch_end = walker_end_valid & header_done & delta_done & sc_ready;

  // Flag the batch end after a malformed record and clear the history
  // The walker's pulse follows a step, and it takes none once its end is pending.
  // The header's follows a beat or a descriptor that its done flag waits for, so
  // every error of a batch is raised before its batch end. The pulses of the
  // batch-end cycle are still counted.
  assign batch_error = batch_error_q | header_error | walker_error;
  assign history_clear = batch_end & batch_error;

  rfd_scatter u_scatter (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .app_valid({walker_app_valid, mate_valid, pos_valid, fixed_valid}),
    .app_data({walker_app_data, walker_app_data, walker_app_data, walker_app_data, walker_app_data, mate_data, pos_data, fixed_data}),
    .app_offset({walker_app_offset, 12'd0}),
    .app_count({walker_app_count, mate_count, pos_count, fixed_count}),
    .batch_end(batch_end),
    .batch_error(batch_error),
    .sc_ready(sc_ready),
    .sc_append_ready(sc_append_ready),
    .sc_empty(sc_empty),
    .wq_valid(wq_valid),
    .wq_data(wq_data),
    .wq_end(wq_end),
    .wq_count(wq_count),
    .wq_error(wq_error),
    .wq_ready(wq_ready)
  );

  rfd_banks u_banks (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .wq_valid(wq_valid),
    .wq_data(wq_data),
    .wq_end(wq_end),
    .wq_count(wq_count),
    .wq_error(wq_error),
    .wq_ready(wq_ready),
    .drn_req_valid(drn_req_valid),
    .drn_req_stream(drn_req_stream),
    .drn_rsp_valid(drn_rsp_valid),
    .drn_rsp_data(drn_rsp_data),
    .drn_rsp_count(drn_rsp_count),
    .drn_rsp_last(drn_rsp_last),
    .drn_rsp_error(drn_rsp_error),
    .drn_avail(drn_avail),
    .bk_empty(bk_empty),
    .bist_active(bist_active_q),
    .bist_macro(bist_macro_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_check(bist_check_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[7:0])
  );

  // Raise the error once for each batch that holds a malformed record
  always @(posedge core_clk) begin
    if (!rst_n) begin
      batch_error_q <= 1'b0;
      sta_error_q <= 1'b0;
    end else begin
      sta_error_q <= (header_error | walker_error) & !batch_error_q;
      if (batch_end) begin
        batch_error_q <= 1'b0;
      end else if (header_error | walker_error) begin
        batch_error_q <= 1'b1;
      end
    end
  end

  // Report the lane idle
  always @(posedge core_clk) begin
    if (!rst_n) begin
      sta_idle_q <= 1'b0;
    end else begin
      sta_idle_q <= ingest_empty & split_idle & header_idle & delta_idle & walker_idle & sc_empty & bk_empty;
    end
  end

  assign sta_idle = sta_idle_q;
  assign sta_error = sta_error_q;
  assign scan_out = 8'd0;

endmodule

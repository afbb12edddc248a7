// Stream banks and drain read port
module rfd_banks (
  input           core_clk,
  input           rst_n,
  input           test_en,

  input  [7:0]    wq_valid,
  input  [1023:0] wq_data,
  input  [7:0]    wq_end,
  input  [39:0]   wq_count,
  input  [7:0]    wq_error,
  output [7:0]    wq_ready,

  input           drn_req_valid,
  input  [2:0]    drn_req_stream,
  output          drn_rsp_valid,
  output [127:0]  drn_rsp_data,
  output [4:0]    drn_rsp_count,
  output          drn_rsp_last,
  output          drn_rsp_error,
  output [7:0]    drn_avail,
  output          bk_empty,

  input           bist_active,
  input  [3:0]    bist_macro,
  input           bist_ce,
  input           bist_we,
  input  [7:0]    bist_addr,
  input           bist_data,
  input           bist_check,
  input           bist_clear,
  output [7:0]    bist_fail
);

  localparam WRITE_DEPTH = 4;

  // Stream side
  wire [7:0]   accept;
  wire [7:0]   accept_word;
  wire [7:0]   accept_end;
  wire [55:0]  write_pointer;
  wire [55:0]  read_pointer;
  wire [7:0]   readable;
  wire [7:0]   end_at_head;
  wire [39:0]  end_count;
  wire [7:0]   end_error;
  wire [7:0]   stream_empty;
  wire [7:0]   read_word;
  wire [7:0]   read_end;
  wire [63:0]  written_set;
  wire [15:0]  target_bank;

  // Bank side
  wire [3:0]   header_space;
  wire [3:0]   walker_space;
  wire [3:0]   bank_empty;
  wire [3:0]   read_claim;
  wire [3:0]   write_issue;
  wire [11:0]  write_stream;
  wire [11:0]  write_slot;
  wire [511:0] read_data;

  // Read port
  reg          request_valid;
  reg  [2:0]   request_stream;
  wire         select_readable;
  wire         select_end;
  wire [4:0]   select_end_count;
  wire         select_error;
  wire [6:0]   select_pointer;
  wire         zero_end;
  wire         take_word;
  wire         take_zero;
  wire         take_end;
  wire [1:0]   read_bank;
  wire [7:0]   read_address;
  wire [4:0]   read_count;

  reg          stage1_valid;
  wire [3:0]   stage1_select;
  reg  [4:0]   stage1_count;
  reg          stage1_last;
  reg          stage1_error;
  reg          stage2_valid;
  reg  [3:0]   stage2_select;
  reg  [4:0]   stage2_count;
  reg          stage2_last;
  reg          stage2_error;
  reg          response_valid;
  reg  [127:0] response_data;
  reg  [4:0]   response_count;
  reg          response_last;
  reg          response_error;
  reg          empty_q;
  wire [127:0] bank_mux;

  genvar s;
  genvar b;

  // Word queue handshake
  assign accept = wq_valid & wq_ready;
  assign accept_end = accept & wq_end;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_stream
      localparam [31:0] STREAM_NUMBER = s;
      wire [7:0] set_from_bank [0:3];

      assign accept_word[s] = accept[s] & ~(wq_end[s] & (wq_count[5*s+4:5*s] == 5'd0));
      assign target_bank[2*s+1:2*s] = write_pointer[7*s+1:7*s] + STREAM_NUMBER[1:0];

      // Mark written words by index modulo 8
      for (b = 0; b < 4; b = b + 1) begin : g_mark
        assign set_from_bank[b] = (write_issue[b] && write_stream[3*b+2:3*b] == s) ? (8'd1 << write_slot[3*b+2:3*b]) : 8'd0;
      end

      assign written_set[8*s+7:8*s] = set_from_bank[0] | set_from_bank[1] | set_from_bank[2] | set_from_bank[3];

      // Reads of this stream
      assign read_word[s] = take_word & (request_stream == s);
      assign read_end[s] = take_end & (request_stream == s);

      rfd_stream_pointers #(
        .STREAM(s)
      ) u_pointers (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .clear(bist_active),
        .accept_word(accept_word[s]),
        .accept_end(accept_end[s]),
        .accept_count(wq_count[5*s+3:5*s]),
        .accept_error(wq_error[s]),
        .read_word(read_word[s]),
        .read_end(read_end[s]),
        .written_set(written_set[8*s+7:8*s]),
        .bank_space((s < 3) ? header_space : walker_space),
        .write_pointer(write_pointer[7*s+6:7*s]),
        .read_pointer(read_pointer[7*s+6:7*s]),
        .readable(readable[s]),
        .end_at_head(end_at_head[s]),
        .end_count(end_count[5*s+4:5*s]),
        .end_error(end_error[s]),
        .ready(wq_ready[s]),
        .avail(drn_avail[s]),
        .empty(stream_empty[s])
      );
    end
  endgenerate

  // Request register
  always @(posedge core_clk) begin
    if (!rst_n || bist_active) begin
      request_valid <= 1'b0;
      request_stream <= 3'd0;
    end else begin
      request_valid <= drn_req_valid;
      request_stream <= drn_req_stream;
    end
  end

  // Select the requested stream
  assign select_readable = readable[request_stream];
  assign select_end = end_at_head[request_stream];
  assign select_end_count = end_count[5*request_stream+:5];
  assign select_error = end_error[request_stream];
  assign select_pointer = read_pointer[7*request_stream+:7];

  // Decide the read. A zero-byte end is answered without a macro read.
  assign zero_end = select_end & (select_end_count == 5'd0);
  assign take_word = request_valid & select_readable & ~zero_end;
  assign take_zero = request_valid & zero_end;
  assign take_end = request_valid & select_end & (zero_end | select_readable);
  assign read_bank = select_pointer[1:0] + request_stream[1:0];
  assign read_address = {request_stream, select_pointer[6:2]};
  assign read_count = select_end ? select_end_count : 5'd16;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire         header_push;
      wire [127:0] header_data;
      wire [7:0]   header_address;
      wire         walker_push;
      wire [127:0] walker_data;
      wire [7:0]   walker_address;
      wire [7:0]   push_select;
      wire         command_enable;
      wire         command_write;
      wire [7:0]   command_address;
      wire [127:0] write_data;
      wire [1023:0] data_masked;
      wire [63:0]  address_masked;

      // Route the words that target this bank. The scatter sends at most one header
      // stream (0 to 2) and one walker stream (3 to 7) to a bank in a cycle.
      for (s = 0; s < 8; s = s + 1) begin : g_route
        assign push_select[s] = accept_word[s] & (target_bank[2*s+1:2*s] == b);
        assign data_masked[128*s+127:128*s] = {128{push_select[s]}} & wq_data[128*s+127:128*s];
        assign address_masked[8*s+7:8*s] = {8{push_select[s]}} & {s[2:0], write_pointer[7*s+6:7*s+2]};
      end

      assign header_push = |push_select[2:0];
      assign header_data = data_masked[127:0] | data_masked[255:128] | data_masked[383:256];
      assign header_address = address_masked[7:0] | address_masked[15:8] | address_masked[23:16];

      assign walker_push = |push_select[7:3];
      assign walker_data = data_masked[511:384] | data_masked[639:512] | data_masked[767:640] | data_masked[895:768] | data_masked[1023:896];
      assign walker_address = address_masked[31:24] | address_masked[39:32] | address_masked[47:40] | address_masked[55:48] | address_masked[63:56];

      assign read_claim[b] = take_word & (read_bank == b);

      // Take the bank of a read from its command register
      assign stage1_select[b] = command_enable & ~command_write;

      rfd_bank_queue #(
        .DEPTH(WRITE_DEPTH),
        .BANK(b)
      ) u_queue (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .clear(bist_active),
        .header_push(header_push),
        .header_data(header_data),
        .header_address(header_address),
        .walker_push(walker_push),
        .walker_data(walker_data),
        .walker_address(walker_address),
        .read_claim(read_claim[b]),
        .read_address(read_address),
        .command_enable(command_enable),
        .command_write(command_write),
        .command_address(command_address),
        .write_data(write_data),
        .write_issue(write_issue[b]),
        .write_stream(write_stream[3*b+2:3*b]),
        .write_slot(write_slot[3*b+2:3*b]),
        .header_space(header_space[b]),
        .walker_space(walker_space[b]),
        .empty(bank_empty[b])
      );

      // Bits 63:0
      rfd_sram_256x64 u_sram_lo (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .ce(command_enable),
        .we(command_write),
        .addr(command_address),
        .wdata(write_data[63:0]),
        .rdata(read_data[128*b+63:128*b]),
        .bist_sel(bist_active && (bist_macro == 2 * b)),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[2*b])
      );

      // Bits 127:64
      rfd_sram_256x64 u_sram_hi (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .ce(command_enable),
        .we(command_write),
        .addr(command_address),
        .wdata(write_data[127:64]),
        .rdata(read_data[128*b+127:128*b+64]),
        .bist_sel(bist_active && (bist_macro == 2 * b + 1)),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[2*b+1])
      );
    end
  endgenerate

  // Bank command stage
  always @(posedge core_clk) begin
    if (!rst_n || bist_active) begin
      stage1_valid <= 1'b0;
      stage1_count <= 5'd0;
      stage1_last <= 1'b0;
      stage1_error <= 1'b0;
    end else begin
      stage1_valid <= take_word | take_zero;
      stage1_count <= zero_end ? 5'd0 : read_count;
      stage1_last <= select_end;
      stage1_error <= select_end & select_error;
    end
  end

  // Macro access stage
  always @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_select <= 4'd0;
      stage2_count <= 5'd0;
      stage2_last <= 1'b0;
      stage2_error <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_select <= stage1_select;
      stage2_count <= stage1_count;
      stage2_last <= stage1_last;
      stage2_error <= stage1_error;
    end
  end

  // Bank mux, the only logic after the macros
  assign bank_mux = ({128{stage2_select[0]}} & read_data[127:0]) |
                    ({128{stage2_select[1]}} & read_data[255:128]) |
                    ({128{stage2_select[2]}} & read_data[383:256]) |
                    ({128{stage2_select[3]}} & read_data[511:384]);

  // Response register
  always @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_count <= 5'd0;
      response_last <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= stage2_valid;
      response_count <= stage2_valid ? stage2_count : 5'd0;
      response_last <= stage2_valid & stage2_last;
      response_error <= stage2_valid & stage2_last & stage2_error;
    end
  end

  // Response data, zero unless a bank is selected
  always @(posedge core_clk) begin
    response_data <= bank_mux;
  end

  // Lane idle
  always @(posedge core_clk) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= (&stream_empty) & (&bank_empty);
    end
  end

  assign drn_rsp_valid = response_valid;
  assign drn_rsp_data = response_data;
  assign drn_rsp_count = response_count;
  assign drn_rsp_last = response_last;
  assign drn_rsp_error = response_error;
  assign bk_empty = empty_q;

endmodule

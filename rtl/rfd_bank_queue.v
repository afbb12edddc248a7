// Bank write queue and command
module rfd_bank_queue #(
  parameter       DEPTH = 2,
  parameter [1:0] BANK = 2'd0
) (
  input          core_clk,
  input          rst_n,
  input          clear,

  input          header_push,
  input  [127:0] header_data,
  input  [7:0]   header_address,

  input          walker_push,
  input  [127:0] walker_data,
  input  [7:0]   walker_address,

  input          read_claim,
  input  [7:0]   read_address,

  output         command_enable,
  output         command_write,
  output [7:0]   command_address,
  output [127:0] write_data,

  output         write_issue,
  output [2:0]   write_stream,
  output [2:0]   write_slot,
  output         header_space,
  output         walker_space,
  output         empty
);

  reg  [127:0] entry_data [0:DEPTH-1];
  reg  [7:0]   entry_address [0:DEPTH-1];
  reg  [2:0]   used;
  reg          writing;
  reg          enable_q;
  reg  [7:0]   address_q;

  wire         waiting_valid;
  wire [7:0]   waiting_address;
  wire         candidate_valid;
  wire [7:0]   candidate_address;
  wire [2:0]   used_after_pop;
  wire [2:0]   walker_position;
  wire [2:0]   used_next;
  wire [3:0]   free_next;

  integer j;

  // The head entry drives the macro data pins during its write cycle, so the entry
  // behind it is the next one to issue.
  assign waiting_valid = writing ? (used >= 3'd2) : (used >= 3'd1);
  assign waiting_address = writing ? entry_address[1] : entry_address[0];

  // Issue a word pushed this cycle when no entry waits. It lands at the head, where it
  // drives the data pins in the next cycle, so it holds an entry for one cycle only.
  assign candidate_valid = waiting_valid | header_push | walker_push;
  assign candidate_address = waiting_valid ? waiting_address :
                             header_push ? header_address :
                             walker_address;

  // Reads win the bank
  assign write_issue = ~clear & ~read_claim & candidate_valid;

  // Stream and word index modulo 8 of the issued write
  assign write_stream = candidate_address[7:5];
  assign write_slot = {candidate_address[0], BANK - candidate_address[6:5]};

  // Occupancy. Both ports can push in one cycle, so a header stream is ready only while two
  // entries are free, and a walker stream while one is. An issue frees its entry for the
  // next cycle, and it enters last because it waits for the read claim.
  assign used_after_pop = used - {2'd0, writing};
  assign walker_position = used_after_pop + {2'd0, header_push};
  assign used_next = walker_position + {2'd0, walker_push};
  assign free_next = DEPTH - {1'b0, used_next};
  assign header_space = ~clear & ((free_next >= 4'd2) | (write_issue & (free_next >= 4'd1)));
  assign walker_space = ~clear & ((free_next >= 4'd1) | write_issue);

  // Shift on the pop, then append the header word and the walker word
  always @(posedge core_clk) begin
    for (j = 0; j < DEPTH; j = j + 1) begin
      if (header_push && (used_after_pop == j[2:0])) begin
        entry_data[j] <= header_data;
        entry_address[j] <= header_address;
      end else if (walker_push && (walker_position == j[2:0])) begin
        entry_data[j] <= walker_data;
        entry_address[j] <= walker_address;
      end else if (writing && (j < DEPTH - 1)) begin
        entry_data[j] <= entry_data[(j + 1) % DEPTH];
        entry_address[j] <= entry_address[(j + 1) % DEPTH];
      end
    end
  end

  // Queue state
  always @(posedge core_clk) begin
    if (!rst_n || clear) begin
      used <= 3'd0;
      writing <= 1'b0;
    end else begin
      used <= used_next;
      writing <= write_issue;
    end
  end

  // Bank command register, with the write flag in the queue state
  always @(posedge core_clk) begin
    if (!rst_n || clear) begin
      enable_q <= 1'b0;
      address_q <= 8'd0;
    end else begin
      enable_q <= read_claim | write_issue;
      address_q <= read_claim ? read_address : candidate_address;
    end
  end

  assign command_enable = enable_q;
  assign command_write = writing;
  assign command_address = address_q;
  assign write_data = entry_data[0];
  assign empty = (used == 3'd0);

endmodule

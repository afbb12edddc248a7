// Walker tag table
module rfd_walker_table (
  input  [127:0] beat,
  input  [55:0]  ahead,
  output [143:0] entry,
  output [2:0]   nul_found,
  output [14:0]  nul_end
);

  localparam KIND_FIXED = 2'd0;
  localparam KIND_STRING = 2'd1;
  localparam KIND_ARRAY = 2'd2;
  localparam KIND_BAD = 2'd3;

  wire [167:0] window;
  wire [15:0]  nul;

  // Start the window at the type byte of position 0
  assign window = {ahead, beat[127:16]};

  // Mark NUL bytes
  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_nul
      assign nul[k] = beat[8*k+7:8*k] == 8'd0;
    end
  endgenerate

  // Find the first NUL at or after a position, as its end (position + 1)
  function [5:0] first_nul;
    input [15:0] mask;
    input integer from;
    reg   [15:0] above;
    reg   [15:0] lowest;
    reg   [4:0]  found_end;
    integer      i;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        above[i] = mask[i] & (i >= from);
      end
      lowest = above & (~above + 16'd1);
      found_end = 5'd0;
      for (i = 0; i < 16; i = i + 1) begin
        found_end = found_end | (lowest[i] ? i[4:0] + 5'd1 : 5'd0);
      end
      first_nul = {above != 16'd0, found_end};
    end
  endfunction

  // Search from the first three positions for a string carried in
  genvar s;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_carry
      wire [5:0] search;
      assign search = first_nul(nul, s);
      assign nul_found[s] = search[5];
      assign nul_end[5*s+4:5*s] = search[4:0];
    end
  endgenerate

  // Decode a tag starting at every position
  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : g_start
      localparam [4:0] END_ONE = j + 4;
      localparam [4:0] END_TWO = j + 5;
      localparam [4:0] END_FOUR = j + 7;
      localparam [4:0] SEARCH_NEXT = (j + 3) % 16;
      localparam [7:0] ARRAY_BASE = j + 8;

      wire [7:0] type_byte;
      wire [7:0] sub_byte;
      wire [31:0] count;
      wire       size_one;
      wire       size_two;
      wire       size_four;
      wire       is_string;
      wire       is_array;
      wire       sub_one;
      wire       sub_two;
      wire       sub_four;
      wire [1:0] shift;
      wire [7:0] array_end;
      wire       count_small;
      wire       array_small;
      wire       array_near;
      wire       array_mid;
      wire [5:0] search;
      reg  [1:0] kind;
      reg  [4:0] end_field;
      reg        flag_a;
      reg        flag_b;

      assign type_byte = window[8*j+7:8*j];
      assign sub_byte = window[8*j+15:8*j+8];
      assign count = window[8*j+47:8*j+16];

      // Classify the type character
      assign size_one = (type_byte == "A") | (type_byte == "c") | (type_byte == "C");
      assign size_two = (type_byte == "s") | (type_byte == "S");
      assign size_four = (type_byte == "i") | (type_byte == "I") | (type_byte == "f");
      assign is_string = (type_byte == "Z") | (type_byte == "H");
      assign is_array = type_byte == "B";

      // Classify the array subtype
      assign sub_one = (sub_byte == "c") | (sub_byte == "C");
      assign sub_two = (sub_byte == "s") | (sub_byte == "S");
      assign sub_four = (sub_byte == "i") | (sub_byte == "I") | (sub_byte == "f");
      assign shift = sub_four ? 2'd2 : (sub_two ? 2'd1 : 2'd0);

      // Place a short array end
      assign count_small = count[31:5] == 27'd0;
      assign array_end = ARRAY_BASE + ({3'd0, count[4:0]} << shift);
      assign array_small = count_small & (array_end < 8'd16);
      assign array_near = count_small & (array_end >= 8'd16) & (array_end < 8'd32);
      assign array_mid = count_small & (array_end >= 8'd32) & (array_end < 8'd48);

      // Search the string terminator in this beat
      assign search = first_nul(nul, j + 3);

      always @* begin
        kind = KIND_BAD;
        end_field = 5'd0;
        flag_a = 1'b0;
        flag_b = 1'b0;
        if (size_one | size_two | size_four) begin
          kind = KIND_FIXED;
          end_field = size_one ? END_ONE : (size_two ? END_TWO : END_FOUR);
        end else if (is_string) begin
          kind = KIND_STRING;
          if (j + 3 < 16) begin
            flag_a = search[5];
            end_field = search[5] ? search[4:0] : 5'd0;
          end else begin
            end_field = SEARCH_NEXT;
          end
        end else if (is_array & (sub_one | sub_two | sub_four)) begin
          kind = KIND_ARRAY;
          flag_a = array_small;
          flag_b = array_near;
          end_field = {array_mid, array_end[3:0]};
        end
      end

      assign entry[9*j+8:9*j] = {kind, end_field, flag_a, flag_b};
    end
  endgenerate

endmodule

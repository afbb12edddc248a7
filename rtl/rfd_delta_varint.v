// Varint byte former
module rfd_delta_varint (
  input  [31:0] value,
  output [39:0] code,
  output [2:0]  length
);

  wire [3:0] more;

  // Mark the bytes that continue
  assign more[0] = (value[31:7] != 25'd0);
  assign more[1] = (value[31:14] != 18'd0);
  assign more[2] = (value[31:21] != 11'd0);
  assign more[3] = (value[31:28] != 4'd0);

  // Seven bits a byte, least significant first
  assign code = {4'd0, value[31:28], more[3], value[27:21], more[2], value[20:14], more[1], value[13:7], more[0], value[6:0]};

  assign length = 3'd1 + {2'd0, more[0]} + {2'd0, more[1]} + {2'd0, more[2]} + {2'd0, more[3]};

endmodule

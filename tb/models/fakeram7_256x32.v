// fakeram7_256x32 behavioural model
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  // A test can stick one read data bit of one instance, named by the end of its path
  reg        stuck_on;
  integer    stuck_bit;
  integer    stuck_value;
  string     stuck_path;
  string     own_path;

  initial begin
    stuck_on = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    own_path = $sformatf("%m");
    if ($value$plusargs("stuck_path=%s", stuck_path)) begin
      if (stuck_path.len() <= own_path.len()) begin
        if (own_path.substr(own_path.len() - stuck_path.len(), own_path.len() - 1) == stuck_path) begin
          stuck_on = 1'b1;
        end
      end
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
  end

  // Read before write, one access a cycle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck_on) begin
        rd_out[stuck_bit] <= (stuck_value != 0);
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule

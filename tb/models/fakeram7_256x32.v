// fakeram7_256x32 behavioural model
// Faults that a testbench switches while it runs, one bit a macro in the
// order of the MBIST fail bits
package fakeram7_256x32_faults;
  bit          on;
  logic [71:0] fault;
endpackage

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

  // Match the end of this instance's path against the named one
  // A gate-level netlist names a flattened instance with one escaped
  // identifier, such as \u_u_banks.g_bank[2].u_sram_hi.u_macro , so the
  // named path is matched segment by segment: each segment in order, each
  // followed by a dot, and the last one at the end of the path.
  function automatic bit path_matches(string own, string want);
    string clean;
    string segment;
    int from;
    int found;
    int start;
    clean = "";
    for (int i = 0; i < own.len(); i++) begin
      if (own[i] != "\\" && own[i] != " ") clean = {clean, own.substr(i, i)};
    end
    from = 0;
    start = 0;
    for (int i = 0; i <= want.len(); i++) begin
      if (i == want.len() || want[i] == ".") begin
        segment = want.substr(start, i - 1);
        start = i + 1;
        found = -1;
        for (int j = from; j + segment.len() <= clean.len(); j++) begin
          if (clean.substr(j, j + segment.len() - 1) == segment) begin
            if (i == want.len() ? (j + segment.len() == clean.len())
                                : (j + segment.len() < clean.len() && clean[j + segment.len()] == ".")) begin
              found = j;
              break;
            end
          end
        end
        if (found < 0) return 1'b0;
        from = found + segment.len();
      end
    end
    return 1'b1;
  endfunction

  initial begin
    stuck_on = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    own_path = $sformatf("%m");
    if ($value$plusargs("stuck_path=%s", stuck_path)) begin
      stuck_on = path_matches(own_path, stuck_path);
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
  end

  // Find this macro's fail bit from its path, or -1
  function automatic int fail_bit_of(string path);
    int lane;
    lane = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") lane = int'(path[i + 7]) - 48;
    end
    if (lane < 0 || lane > 7) return -1;
    return 9 * lane + 8;
  endfunction

  // Take the fault that the testbench switches for this macro
  int fail_bit;

  initial fail_bit = fail_bit_of($sformatf("%m"));

  always @(posedge clk) begin
    if (fakeram7_256x32_faults::on && fail_bit >= 0) begin
      stuck_bit = 5;
      stuck_value = 1;
      stuck_on = fakeram7_256x32_faults::fault[fail_bit];
    end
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

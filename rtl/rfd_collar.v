// MBIST collar
module rfd_collar #(
  parameter WIDTH = 64
) (
  input              core_clk,
  input              rst_n,

  input              func_ce,
  input              func_we,
  input  [7:0]       func_addr,
  input  [WIDTH-1:0] func_wdata,

  input              bist_sel,
  input              bist_ce,
  input              bist_we,
  input  [7:0]       bist_addr,
  input              bist_data,
  input              bist_check,
  input              bist_clear,
  output             bist_fail,

  output             ram_ce,
  output             ram_we,
  output [7:0]       ram_addr,
  output [WIDTH-1:0] ram_wdata,
  input  [WIDTH-1:0] ram_rdata
);

  reg             sel_q;
  reg             ce_q;
  reg             we_q;
  reg  [7:0]      addr_q;
  reg             data_q;
  reg             check_q;
  reg             check_qq;
  reg             expect_qq;
  reg             fail_q;

  // Register the broadcast operation next to the macro
  always @(posedge core_clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= 8'd0;
      data_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      sel_q <= bist_sel;
      ce_q <= bist_sel & bist_ce;
      we_q <= bist_sel & bist_we;
      addr_q <= bist_addr;
      data_q <= bist_data;
      check_q <= bist_sel & bist_check;
    end
  end

  // Test mux on every macro input
  assign ram_ce = sel_q ? ce_q : func_ce;
  assign ram_we = sel_q ? we_q : func_we;
  assign ram_addr = sel_q ? addr_q : func_addr;
  assign ram_wdata = sel_q ? {WIDTH{data_q}} : func_wdata;

  // Align the expected value with the read data
  always @(posedge core_clk) begin
    if (!rst_n) begin
      check_qq <= 1'b0;
      expect_qq <= 1'b0;
    end else begin
      check_qq <= check_q;
      expect_qq <= data_q;
    end
  end

  // Compare and keep a sticky fail bit
  always @(posedge core_clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_qq && (ram_rdata != {WIDTH{expect_qq}})) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule

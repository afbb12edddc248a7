// History SRAM wrapper, 256 x 32
module rfd_sram_256x32 (
  input         core_clk,
  input         rst_n,

  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata,

  input         bist_sel,
  input         bist_ce,
  input         bist_we,
  input  [7:0]  bist_addr,
  input         bist_data,
  input         bist_check,
  input         bist_clear,
  output        bist_fail
);

  wire        ram_ce;
  wire        ram_we;
  wire [7:0]  ram_addr;
  wire [31:0] ram_wdata;

  rfd_collar #(
    .WIDTH(32)
  ) u_collar (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .func_ce(ce),
    .func_we(we),
    .func_addr(addr),
    .func_wdata(wdata),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(rdata)
  );

  fakeram7_256x32 u_macro (
    .clk(core_clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(rdata)
  );

endmodule

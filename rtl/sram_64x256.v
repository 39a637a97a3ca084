// SRAM wrapper, 64 by 256

module sram_64x256 (
  input           clk,
  input           clock_enable,
  input           test_mode,
  input           bist_mode,
  input           bist_ce,
  input           bist_we,
  input  [5:0]    bist_addr,
  input           bist_value,
  input           ce,
  input           we,
  input  [5:0]    addr,
  input  [255:0]  wdata,
  output [255:0]  rdata
);

  wire gated_clk;
  wire macro_ce;
  wire macro_we;
  wire [5:0] macro_addr;
  wire [255:0] macro_wdata;

  // Gate the macro clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | bist_mode),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Select the BIST port
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {256{bist_value}} : wdata;

  fakeram7_64x256 u_ram (
    .clk     (gated_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule

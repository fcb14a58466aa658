module mwt_sram_256x128 (
  input          clk,
  input          test_enable,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  // The macro draws its power on every clock edge, whatever ce is, so its clock stops on cycles without an
  // access. The model holds its contents and its output on such a cycle.
  wire macro_clk;

  mwt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

module mwt_regfile_64x64 (
  input         clk,
  input         test_enable,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata
);

  // Each port's clock stops on cycles without an access of that port, because the macro draws its power on every
  // edge of either clock. The model holds its contents and its output on such a cycle.
  wire write_clk;
  wire read_clk;

  mwt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  mwt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

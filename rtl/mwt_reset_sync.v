module mwt_reset_sync (
  input  clk,
  input  rst_n,
  output rst
);

  wire released;

  mwt_sync #(
    .STAGES (2)
  ) u_sync (
    .clk   (clk),
    .clear (~rst_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst = ~released;

endmodule

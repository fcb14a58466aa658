`timescale 1ns/10ps

module scan_tb;

  localparam CHAINS = 16;
  localparam LONGEST = 8192;

  reg         clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  // shift mode: both clocks from the tester, resets released, functional inputs left open
  mwt dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [31:0] lengths [0:CHAINS-1];
  reg [15:0] sent [0:3*LONGEST-1];
  integer    checked [0:CHAINS-1];
  integer    failed [0:CHAINS-1];
  reg [1023:0] length_file;
  integer    longest;
  integer    cycles;
  integer    cycle;
  integer    chain;
  integer    passes;
  integer    fails;
  reg        expected;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL: no +lengths file");
      $finish;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] === 32'bx || lengths[chain] == 0 || lengths[chain] > LONGEST) begin
        $display("FAIL: chain %0d has no usable length", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      checked[chain] = 0;
      failed[chain] = 0;
    end

    // fill every chain, then compare one more chain length of bits and some
    cycles = 2 * longest + 64;
    clk = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random;
      sent[cycle] = scan_in;
      #5 clk = 1'b1;
      #4;

      // each SDFH stage inverts, so the bit that left after N stages is inverted N times
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain] - 1) begin
          expected = sent[cycle - lengths[chain] + 1][chain] ^ lengths[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (failed[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            failed[chain] = failed[chain] + 1;
          end
        end
      end
      #1 clk = 1'b0;
    end

    passes = 0;
    fails = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (failed[chain] == 0 && checked[chain] > longest) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], checked[chain]);
        passes = passes + 1;
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, lengths[chain], failed[chain], checked[chain]);
        fails = fails + 1;
      end
    end
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

endmodule

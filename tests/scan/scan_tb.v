`timescale 1ns/10ps

module scan_tb;

  localparam CHAINS = 16;
  localparam LONGEST = 16384;

  reg         clk;
  reg         axi_clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  // shift mode: resets released, functional inputs left open
  mwt dut (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [31:0]   table_words [0:2*CHAINS-1];
  reg [15:0]   sent [0:LONGEST-1];
  integer      known_at [0:CHAINS-1];
  integer      compared [0:CHAINS-1];
  integer      wrong [0:CHAINS-1];
  reg [1023:0] table_file;
  integer      clk_cycles;
  integer      axi_cycles;
  integer      edge_count;
  integer      chain;
  integer      length;
  reg          expected;

  // one phase: a random pattern into every chain, clocked by one of the two clocks
  task shift_phase(input axi, input integer cycles);
    begin
      edge_count = 0;
      repeat (cycles) begin
        scan_in = $random;
        edge_count = edge_count + 1;
        sent[edge_count % LONGEST] = scan_in;
        #5;
        if (axi) begin
          axi_clk = 1'b1;
        end else begin
          clk = 1'b1;
        end
        #4;

        // a bit shifted in at edge N leaves a chain of L stages after edge N + L - 1, inverted once per stage
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (table_words[2 * chain + 1] == axi) begin
            if (known_at[chain] == 0 && scan_out[chain] !== 1'bx) begin
              known_at[chain] = edge_count;
            end
            length = known_at[chain];
            if (length != 0 && edge_count - length + 1 > 0) begin
              expected = sent[(edge_count - length + 1) % LONGEST][chain] ^ length[0];
              compared[chain] = compared[chain] + 1;
              if (scan_out[chain] !== expected) begin
                if (wrong[chain] < 4) begin
                  $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
                end
                wrong[chain] = wrong[chain] + 1;
              end
            end
          end
        end
        #1;
        clk = 1'b0;
        axi_clk = 1'b0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("clk_cycles=%d", clk_cycles) ||
        !$value$plusargs("axi_cycles=%d", axi_cycles)) begin
      $display("FAIL: plusargs chains, clk_cycles and axi_cycles are needed");
      $finish;
    end
    $readmemh(table_file, table_words);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      known_at[chain] = 0;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_in = 16'd0;
    #10;
    shift_phase(1'b0, clk_cycles);
    shift_phase(1'b1, axi_cycles);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d length %0d compared %0d wrong %0d", chain, known_at[chain], compared[chain], wrong[chain]);
    end
    $finish;
  end

endmodule

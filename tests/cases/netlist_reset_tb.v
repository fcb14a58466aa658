// reset of the final netlist, with every control output sampled after it; the ports, the instance and the
// sampled outputs are filled in by scripts/checks/netlist_sim.py from the netlist's own port list
`timescale 1ps / 1ps
module netlist_reset_tb;
`DECLARATIONS
`FIRSTS
  integer cycle = 0;
  integer unknown = 0;
  integer samples = 0;

`INSTANCE

  initial clk = 0;
  always #588 clk = ~clk;

  // axi_clk is divided from clk and rises on every second rise of clk
  initial axi_clk = 0;
  always @(posedge clk) axi_clk <= ~axi_clk;

  initial begin
`DRIVES
    rst_n = 0;
    axi_rst_n = 0;
    repeat (16) @(posedge clk);
    #100;
    rst_n = 1;
    axi_rst_n = 1;
  end

  // from eight cycles after the release, every control output is known at each falling edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 24) begin
      samples = samples + 1;
`CHECKS
    end
    if (cycle == `CYCLES) begin
      $display("SUMMARY cycles %0d samples %0d unknown %0d", cycle, samples, unknown);
      $finish;
    end
  end
endmodule

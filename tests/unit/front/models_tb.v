`timescale 1ns/1ps
module models_tb;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  integer errors = 0;

  task check64(input [63:0] got, input [63:0] want, input [255:0] what);
    begin
      if (got !== want) begin
        errors = errors + 1;
        $display("FAIL %0s got %h want %h", what, got, want);
      end
    end
  endtask

  // single-port ram
  reg         ce;
  reg         we;
  reg  [7:0]  addr;
  reg  [63:0] wdata;
  wire [63:0] rdata;

  mwt_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // register file
  reg         wen;
  reg  [5:0]  waddr;
  reg  [63:0] rf_wdata;
  reg         ren;
  reg  [5:0]  raddr;
  wire [63:0] rf_rdata;

  mwt_regfile_64x64 u_rf (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (rf_wdata),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rf_rdata)
  );

  // clock gate and reset synchronizer
  reg  gate_enable;
  reg  test_enable;
  wire gclk;
  integer gated_edges = 0;

  mwt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) gated_edges = gated_edges + 1;

  reg  rst_n;
  wire rst;

  mwt_reset_sync u_rsync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  task tick;
    begin
      @(posedge clk);
      #0.1;
    end
  endtask

  initial begin
    ce = 0; we = 0; addr = 0; wdata = 0;
    wen = 0; waddr = 0; rf_wdata = 0; ren = 0; raddr = 0;
    gate_enable = 0; test_enable = 0; rst_n = 1;
    tick;

    // ram: write, read, then write and idle leave rd_out alone
    ce = 1; we = 1; addr = 8'h05; wdata = 64'h1111_2222_3333_4444; tick;
    addr = 8'h06; wdata = 64'h5555_6666_7777_8888; tick;
    we = 0; addr = 8'h05; tick;
    check64(rdata, 64'h1111_2222_3333_4444, "ram read");
    we = 1; addr = 8'h05; wdata = 64'hdead_beef_dead_beef; tick;
    check64(rdata, 64'h1111_2222_3333_4444, "ram write keeps rd_out");
    ce = 0; we = 0; addr = 8'h06; tick;
    check64(rdata, 64'h1111_2222_3333_4444, "ram idle keeps rd_out");
    ce = 1; tick;
    check64(rdata, 64'h5555_6666_7777_8888, "ram second read");
    addr = 8'h05; tick;
    check64(rdata, 64'hdead_beef_dead_beef, "ram overwrite");
    ce = 0;

    // register file: same address read and write return the old word
    wen = 1; waddr = 6'd9; rf_wdata = 64'h0123_4567_89ab_cdef; tick;
    wen = 1; waddr = 6'd9; rf_wdata = 64'hfedc_ba98_7654_3210; ren = 1; raddr = 6'd9; tick;
    check64(rf_rdata, 64'h0123_4567_89ab_cdef, "regfile read beside write");
    wen = 0; tick;
    check64(rf_rdata, 64'hfedc_ba98_7654_3210, "regfile read after write");
    ren = 0; wen = 1; rf_wdata = 64'h0; tick;
    check64(rf_rdata, 64'hfedc_ba98_7654_3210, "regfile idle read keeps rdata");
    wen = 0;

    // clock gate: 3 enabled cycles, 3 disabled, 2 under test enable
    @(negedge clk); gated_edges = 0; gate_enable = 1;
    repeat (3) @(negedge clk);
    gate_enable = 0;
    repeat (3) @(negedge clk);
    test_enable = 1;
    repeat (2) @(negedge clk);
    test_enable = 0;
    repeat (2) @(negedge clk);
    check64(gated_edges, 5, "clock gate edge count");

    // glitch-free: enable raised while the clock is high takes effect next cycle
    @(posedge clk); #0.2; gated_edges = 0; gate_enable = 1;
    #0.5;
    check64(gated_edges, 0, "clock gate latch closed while clock high");
    @(posedge clk); #0.1; gate_enable = 0;
    repeat (2) @(negedge clk);
    check64(gated_edges, 1, "clock gate latched enable");

    // reset synchronizer: asserts at once, releases after two edges
    @(negedge clk); #0.3; rst_n = 0; #0.1;
    check64(rst, 1, "reset asserts asynchronously");
    @(negedge clk); rst_n = 1;
    @(posedge clk); #0.1;
    check64(rst, 1, "reset held after one edge");
    @(posedge clk); #0.1;
    check64(rst, 0, "reset released after two edges");

    if (errors == 0) $display("PASS models_tb");
    else $display("FAIL models_tb %0d errors", errors);
    $finish;
  end

endmodule

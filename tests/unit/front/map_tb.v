`timescale 1ns/1ps
module map_tb;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg         rst;
  wire        init_busy;
  wire [7:0]  init_addr;
  reg         ing_valid;
  wire        ing_ready;
  reg  [8:0]  ing_volume;
  reg  [47:0] ing_lba;
  reg  [15:0] ing_length;
  reg  [7:0]  ing_flags;
  reg  [31:0] ing_tag;
  wire        map_valid;
  reg         map_ready;
  wire [8:0]  map_volume;
  wire [47:0] map_lba;
  wire [15:0] map_length;
  wire [7:0]  map_flags;
  wire [31:0] map_tag;
  wire [63:0] map_entry;
  reg         mapc_req;
  reg         mapc_write;
  reg  [8:0]  mapc_volume;
  reg  [63:0] mapc_wdata;
  wire        mapc_ack;
  wire [63:0] mapc_rdata;
  reg         maps_req;
  reg  [8:0]  maps_volume;
  wire        maps_ack;
  wire [63:0] maps_rdata;
  reg  [8:0]  chk_volume;
  wire        map_holds_volume;

  mwt_map dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_volume       (ing_volume),
    .ing_lba          (ing_lba),
    .ing_length       (ing_length),
    .ing_flags        (ing_flags),
    .ing_tag          (ing_tag),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_volume       (map_volume),
    .map_lba          (map_lba),
    .map_length       (map_length),
    .map_flags        (map_flags),
    .map_tag          (map_tag),
    .map_entry        (map_entry),
    .mapc_req         (mapc_req),
    .mapc_write       (mapc_write),
    .mapc_volume      (mapc_volume),
    .mapc_wdata       (mapc_wdata),
    .mapc_ack         (mapc_ack),
    .mapc_rdata       (mapc_rdata),
    .maps_req         (maps_req),
    .maps_volume      (maps_volume),
    .maps_ack         (maps_ack),
    .maps_rdata       (maps_rdata),
    .chk_volume       (chk_volume),
    .map_holds_volume (map_holds_volume)
  );

  integer errors = 0;
  integer cycle = 0;

  task fail(input [511:0] what);
    begin
      errors = errors + 1;
      if (errors < 40) $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  // reference map and lookups in flight, with the cycle each was started
  reg [63:0]  refmem [0:511];
  reg [176:0] expect_fifo [0:1023];
  integer     expect_start [0:1023];
  integer     pushed = 0;
  integer     popped = 0;

  // eight volumes, pairs share a macro address in the two banks
  reg [8:0] pool [0:7];
  initial begin
    pool[0] = 9'd0;
    pool[1] = 9'd256;
    pool[2] = 9'd100;
    pool[3] = 9'd356;
    pool[4] = 9'd255;
    pool[5] = 9'd511;
    pool[6] = 9'd7;
    pool[7] = 9'd300;
  end

  integer lookup_percent = 0;
  integer ready_percent = 100;
  integer control_percent = 0;
  integer scanner_percent = 0;
  integer wide_volumes = 0;

  reg        control_pending = 0;
  reg        control_read;
  reg [63:0] control_expect;
  integer    control_raised;
  integer    control_worst = 0;
  integer    control_done = 0;
  reg        scanner_pending = 0;
  reg [63:0] scanner_expect;
  integer    scanner_raised;
  integer    scanner_worst = 0;
  integer    scanner_done = 0;
  reg        control_drop = 0;
  reg        scanner_drop = 0;
  integer    lookups_done = 0;
  integer    latency_min = 1000;
  integer    latency_max = 0;
  integer    k;
  integer    skid_full_cycles = 0;
  integer    close_after_write = 0;
  integer    last_write_cycle = -10;
  reg [8:0]  last_write_volume = 0;

  function [8:0] pick(input integer unused);
    pick = wide_volumes ? ($random & 9'h1ff) : pool[$unsigned($random) % 8];
  endfunction

  always @(posedge clk) begin
    #0.1;
    cycle = cycle + 1;

    // a reset edge empties the pipeline
    if (rst) begin
      pushed = 0;
      popped = 0;
    end

    // replies
    if (mapc_ack) begin
      if (!control_pending) fail("mapc_ack without a request");
      if (control_read && mapc_rdata !== control_expect) fail("mapc read data");
      control_pending = 0;
      control_drop = 1;
      control_done = control_done + 1;
      if (cycle - control_raised > control_worst) control_worst = cycle - control_raised;
    end
    if (maps_ack) begin
      if (!scanner_pending) fail("maps_ack without a request");
      if (maps_rdata !== scanner_expect) fail("maps read data");
      scanner_pending = 0;
      scanner_drop = 1;
      scanner_done = scanner_done + 1;
      if (cycle - scanner_raised > scanner_worst) scanner_worst = cycle - scanner_raised;
    end

    // requesters hold until the ack, then drop or raise the next one at once
    if (mapc_req && !control_pending && control_drop) begin
      control_drop = 0;
      mapc_req = 0;
    end
    if (!mapc_req && !rst && !init_busy && ($unsigned($random) % 100) < control_percent) begin
      mapc_req = 1;
      mapc_write = $random;
      mapc_volume = pick(0);
      mapc_wdata = {$random, $random};
      control_pending = 1;
      control_raised = cycle;
    end
    if (maps_req && !scanner_pending && scanner_drop) begin
      scanner_drop = 0;
      maps_req = 0;
    end
    if (!maps_req && !rst && !init_busy && ($unsigned($random) % 100) < scanner_percent) begin
      maps_req = 1;
      maps_volume = pick(0);
      scanner_pending = 1;
      scanner_raised = cycle;
    end

    // lookup source holds its descriptor until taken
    if (!ing_valid || ing_ready) begin
      ing_valid = ($unsigned($random) % 100) < lookup_percent;
      ing_volume = pick(0);
      ing_lba = {$random, $random};
      ing_length = $random;
      ing_flags = $random;
      ing_tag = $random;
    end
    map_ready = ($unsigned($random) % 100) < ready_percent;
    chk_volume = pick(0);

    #0.1;

    // volumes with a valid entry on the output or in the skid buffer; the newest lookups are still in the
    // address and read stages
    begin : holds
      reg found;
      found = 0;
      for (k = popped; k < pushed - dut.a_lookup - dut.r_lookup; k = k + 1) begin
        if (expect_fifo[k % 1024][176:168] == chk_volume && expect_fifo[k % 1024][0]) found = 1;
      end
      if (map_holds_volume !== found) fail("map_holds_volume");
    end

    if (!dut.o_free && dut.r_lookup && dut.skid_count == 2'd2) fail("skid overflow");
    if (dut.skid_count == 2'd2) skid_full_cycles = skid_full_cycles + 1;
    if (ing_ready && (init_busy || rst)) fail("ing_ready during reset or walk");

    // lookup leaving, with the latency of unstalled ones
    if (map_valid && popped < pushed && ready_percent == 100) begin
      if (cycle - expect_start[popped % 1024] < latency_min) latency_min = cycle - expect_start[popped % 1024];
      if (cycle - expect_start[popped % 1024] > latency_max) latency_max = cycle - expect_start[popped % 1024];
    end
    if (control_pending && cycle - control_raised > control_worst) control_worst = cycle - control_raised;
    if (scanner_pending && cycle - scanner_raised > scanner_worst) scanner_worst = cycle - scanner_raised;
    if (map_valid && map_ready) begin
      if (popped >= pushed) begin
        fail("lookup out of nothing");
      end else begin
        if ({map_volume, map_lba, map_length, map_flags, map_tag, map_entry} !== expect_fifo[popped % 1024]) begin
          fail("lookup data or order");
        end
        popped = popped + 1;
        lookups_done = lookups_done + 1;
      end
    end

    // starts at the coming edge, in the order the macro sees them
    if (ing_valid && ing_ready) begin
      if (ing_volume == last_write_volume && cycle - last_write_cycle <= 2) close_after_write = close_after_write + 1;
      expect_fifo[pushed % 1024] = {ing_volume, ing_lba, ing_length, ing_flags, ing_tag, refmem[ing_volume]};
      expect_start[pushed % 1024] = cycle;
      pushed = pushed + 1;
    end
    if (dut.control_start) begin
      control_read = !mapc_write;
      control_expect = refmem[mapc_volume];
      if (mapc_write) begin
        refmem[mapc_volume] = mapc_wdata;
        last_write_cycle = cycle;
        last_write_volume = mapc_volume;
      end
    end
    if (dut.scanner_start) begin
      scanner_expect = refmem[maps_volume];
    end
  end

  task wait_cycles(input integer n);
    begin
      repeat (n) @(posedge clk);
      #0.3;
    end
  endtask

  // reset with the macros full of junk, then check the walk
  task reset_and_walk;
    integer n;
    begin
      for (n = 0; n < 256; n = n + 1) begin
        dut.u_bank0.u_macro.mem[n] = {$random, $random};
        dut.u_bank1.u_macro.mem[n] = {$random, $random};
      end
      rst = 1;
      wait_cycles(1);
      control_pending = 0;
      scanner_pending = 0;
      mapc_req = 0;
      maps_req = 0;
      ing_valid = 0;
      wait_cycles(4);
      if (init_busy !== 1'b1) fail("init_busy low in reset");
      rst = 0;
      for (n = 0; n < 256; n = n + 1) begin
        if (init_busy !== 1'b1) fail("init_busy fell early");
        if (init_addr !== n) fail("init_addr sequence");
        wait_cycles(1);
      end
      if (init_busy !== 1'b0) fail("init_busy longer than 256 cycles");
      for (n = 0; n < 512; n = n + 1) refmem[n] = 64'd0;
    end
  endtask

  // read every entry through the register port
  task read_all_zero;
    integer n;
    begin
      for (n = 0; n < 512; n = n + 1) begin
        @(posedge clk);
        #0.15;
        mapc_req = 1;
        mapc_write = 0;
        mapc_volume = n;
        control_pending = 1;
        control_raised = cycle;
        while (control_pending) begin
          @(posedge clk);
          #0.15;
        end
        if (mapc_rdata !== 64'd0) fail("entry not zero after walk");
      end
    end
  endtask

  initial begin
    rst = 1;
    ing_valid = 0;
    map_ready = 1;
    mapc_req = 0;
    mapc_write = 0;
    mapc_volume = 0;
    mapc_wdata = 0;
    maps_req = 0;
    maps_volume = 0;
    chk_volume = 0;

    reset_and_walk;
    read_all_zero;
    $display("walk checked, %0d register reads", control_done);

    // mixed traffic with random backpressure
    lookup_percent = 70;
    ready_percent = 50;
    control_percent = 30;
    scanner_percent = 30;
    wait_cycles(6000);

    // back-to-back lookups with the overlap unit always ready
    lookups_done = 0;
    control_percent = 0;
    scanner_percent = 0;
    lookup_percent = 100;
    ready_percent = 100;
    wait_cycles(20);
    lookups_done = 0;
    wait_cycles(400);
    $display("back-to-back: %0d lookups in 400 cycles, latency %0d to %0d", lookups_done, latency_min, latency_max);
    if (lookups_done < 300) fail("back-to-back rate below 3 in 4");
    if (latency_min != 3 || latency_max != 3) fail("lookup latency not 3 cycles after acceptance");

    // register and scanner accesses must still get cycles
    control_worst = 0;
    scanner_worst = 0;
    control_percent = 60;
    scanner_percent = 100;
    wait_cycles(2000);
    $display("under full lookup load: worst mapc %0d, worst maps %0d cycles", control_worst, scanner_worst);
    if (control_worst > 12) fail("register port starved");
    if (scanner_worst > 200) fail("scanner port starved");

    // ready toggling randomly under back-to-back lookups
    ready_percent = 25;
    control_percent = 20;
    scanner_percent = 20;
    wait_cycles(4000);
    ready_percent = 90;
    wide_volumes = 1;
    wait_cycles(3000);
    wide_volumes = 0;

    // drain
    lookup_percent = 0;
    control_percent = 0;
    scanner_percent = 0;
    ready_percent = 100;
    wait_cycles(40);
    if (popped != pushed) fail("lookups left in the pipeline");
    $display("traffic: %0d lookups, %0d mapc, %0d maps, %0d cycles with a full skid, %0d lookups within 2 cycles of a write of their volume",
             popped, control_done, scanner_done, skid_full_cycles, close_after_write);
    if (skid_full_cycles == 0 || close_after_write == 0) fail("coverage of a full skid or a lookup beside a write");

    // reset in the middle of traffic
    lookup_percent = 80;
    ready_percent = 40;
    control_percent = 30;
    scanner_percent = 30;
    wait_cycles(300);
    control_percent = 0;
    scanner_percent = 0;
    lookup_percent = 0;
    reset_and_walk;
    read_all_zero;
    lookup_percent = 60;
    ready_percent = 60;
    control_percent = 30;
    scanner_percent = 30;
    wait_cycles(2000);
    lookup_percent = 0;
    control_percent = 0;
    scanner_percent = 0;
    ready_percent = 100;
    wait_cycles(40);
    if (popped != pushed) fail("lookups left after reset");
    if (popped == 0) fail("no lookups after reset");

    if (errors == 0) $display("PASS map_tb");
    else $display("FAIL map_tb %0d errors", errors);
    $finish;
  end

endmodule

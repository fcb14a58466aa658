`timescale 1ns/1ps
module ingress_tb;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg          rst;
  reg          init_busy;
  reg          wr_valid;
  reg  [255:0] wr_desc;
  wire         wr_credit;
  wire         wr_link_up;
  wire         ing_valid;
  reg          ing_ready;
  wire [8:0]   ing_volume;
  wire [47:0]  ing_lba;
  wire [15:0]  ing_length;
  wire [7:0]   ing_flags;
  wire [31:0]  ing_tag;

  mwt_ingress dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .init_busy  (init_busy),
    .wr_valid   (wr_valid),
    .wr_desc    (wr_desc),
    .wr_credit  (wr_credit),
    .wr_link_up (wr_link_up),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_volume (ing_volume),
    .ing_lba    (ing_lba),
    .ing_length (ing_length),
    .ing_flags  (ing_flags),
    .ing_tag    (ing_tag)
  );

  integer errors = 0;
  integer cycle = 0;

  // expected descriptors in arrival order
  reg [112:0] expect_fifo [0:4095];
  integer     sent = 0;
  integer     taken = 0;
  integer     credits = 0;
  integer     credit_seen = 0;
  integer     send_percent = 0;
  integer     ready_percent = 100;
  integer     rogue_valid = 0;
  integer     last_take = -1;
  integer     last_send = -1;

  wire [112:0] head = {ing_volume, ing_lba, ing_length, ing_flags, ing_tag};

  function [112:0] fields(input [255:0] desc);
    fields = {desc[8:0], desc[63:16], desc[79:64], desc[87:80], desc[127:96]};
  endfunction

  task fail(input [511:0] what);
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  // one cycle of sender and consumer
  always @(posedge clk) begin
    #0.1;
    cycle = cycle + 1;
    if (wr_credit) begin
      credits = credits + 1;
      credit_seen = credit_seen + 1;
      if (!wr_link_up) fail("credit while link down");
    end
    if (credits > 8) fail("more than 8 credits at the sender");
    wr_desc = {$random, $random, $random, $random, $random, $random, $random, $random};
    wr_valid = 1'b0;
    if (rogue_valid) begin
      wr_valid = !wr_link_up;
    end else if (wr_link_up && credits > 0 && ($unsigned($random) % 100) < send_percent) begin
      wr_valid = 1'b1;
    end
    ing_ready = ($unsigned($random) % 100) < ready_percent;
    #0.1;
    if (ing_valid && !wr_link_up) fail("ing_valid while link down");
    if (ing_valid && ing_ready) begin
      if (taken >= sent) begin
        fail("descriptor out of nothing");
      end else if (head !== expect_fifo[taken % 4096]) begin
        fail("descriptor data or order");
      end
      taken = taken + 1;
      last_take = cycle;
    end
    if (wr_valid && wr_link_up && !rogue_valid) begin
      expect_fifo[sent % 4096] = fields(wr_desc);
      sent = sent + 1;
      credits = credits - 1;
      last_send = cycle;
    end
  end

  task wait_cycles(input integer n);
    begin
      repeat (n) @(posedge clk);
      #0.3;
    end
  endtask

  // reset and walk, with wr_valid toggling all the while
  task reset_and_walk;
    integer rise;
    integer first_credit;
    integer k;
    begin
      rogue_valid = 1;
      rst = 1'b1;
      init_busy = 1'b1;
      credits = 0;
      wait_cycles(6);
      sent = 0;
      taken = 0;
      rst = 1'b0;
      wait_cycles(30);
      if (wr_link_up) fail("link up during walk");
      init_busy = 1'b0;
      // link rises at the next edge, the rogue valid of this cycle must be dropped
      wait_cycles(1);
      if (!wr_link_up) fail("link not up one cycle after the walk");
      rise = cycle;
      rogue_valid = 0;
      send_percent = 0;
      credit_seen = 0;
      first_credit = -1;
      for (k = 0; k < 12; k = k + 1) begin
        if (wr_credit && first_credit < 0) first_credit = cycle;
        if (wr_credit && (cycle - first_credit) >= 8) fail("credit after the eighth");
        if (!wr_credit && first_credit >= 0 && (cycle - first_credit) < 8) fail("gap in the initial credits");
        wait_cycles(1);
      end
      if (first_credit != rise + 1) fail("first credit not one cycle after link up");
      if (credits != 8) fail("initial credits not 8");
      if (ing_valid || taken != 0) fail("descriptor accepted while link down");
    end
  endtask

  initial begin
    rst = 1'b1;
    init_busy = 1'b1;
    wr_valid = 1'b0;
    wr_desc = 256'd0;
    ing_ready = 1'b1;

    reset_and_walk;

    // bypass: a lone descriptor appears the cycle after it is sent
    ready_percent = 100;
    send_percent = 100;
    @(posedge clk);
    #0.15;
    send_percent = 0;
    wait_cycles(6);
    if (sent != 1 || taken != 1) fail("bypass descriptor count");
    if (last_take != last_send + 1) fail("bypass latency not one cycle");
    if (credits != 8) fail("bypass credit not returned");

    // full fifo: 8 descriptors with the consumer stopped
    ready_percent = 0;
    send_percent = 100;
    wait_cycles(20);
    if (sent != 9) fail("full fifo did not take 8 descriptors");
    if (credits != 0) fail("credit returned while nothing left the fifo");
    if (!ing_valid || head !== expect_fifo[1]) fail("full fifo head");
    send_percent = 0;
    ready_percent = 100;
    wait_cycles(20);
    if (taken != 9) fail("full fifo did not drain");
    if (credits != 8) fail("credits after draining a full fifo");

    // random traffic
    send_percent = 70;
    ready_percent = 60;
    wait_cycles(3000);
    send_percent = 0;
    ready_percent = 100;
    wait_cycles(20);
    if (taken != sent) fail("random traffic lost a descriptor");
    if (credits != 8) fail("credits after random traffic");

    // reset in the middle of traffic
    send_percent = 90;
    ready_percent = 30;
    wait_cycles(200);
    reset_and_walk;
    send_percent = 80;
    ready_percent = 80;
    wait_cycles(500);
    send_percent = 0;
    ready_percent = 100;
    wait_cycles(20);
    if (taken != sent) fail("traffic after reset lost a descriptor");
    if (credits != 8) fail("credits after reset");

    if (errors == 0) $display("PASS ingress_tb %0d descriptors", sent);
    else $display("FAIL ingress_tb %0d errors", errors);
    $finish;
  end

endmodule

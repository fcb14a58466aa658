`timescale 1ns/1ps

module tb_queue;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         flush = 1'b0;
  logic         push = 1'b0;
  logic [127:0] push_desc = '0;
  logic         room;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready = 1'b0;

  always #1 clk = ~clk;

  mwt_replica_queue dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .flush     (flush),
    .push      (push),
    .push_desc (push_desc),
    .room      (room),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  logic [127:0] expected [$];
  int           errors = 0;
  int           cycle = 0;
  int           serial = 0;
  int           push_rate = 50;
  int           ready_rate = 50;
  bit           driving = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // scoreboard at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !flush) begin
      if (out_valid && out_ready) begin
        if (expected.size() == 0)
          fail("descriptor out of an empty queue");
        else begin
          if (out_data !== expected[0])
            fail($sformatf("descriptor %h, expected %h", out_data, expected[0]));
          void'(expected.pop_front());
        end
      end
      if (push && room)
        expected.push_back(push_desc);
    end
  end

  // random stimulus between edges
  always @(negedge clk) begin
    if (driving) begin
      push = ($urandom_range(99) < push_rate) && room;
      push_desc = {$urandom, $urandom, $urandom, 32'(serial)};
      if (push)
        serial++;
      out_ready = $urandom_range(99) < ready_rate;
    end
  end

  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain;
    int guard = 0;
    driving = 1'b0;
    push = 1'b0;
    out_ready = 1'b1;
    while ((expected.size() != 0) && (guard < 2000)) begin
      step(1);
      guard++;
    end
    if (expected.size() != 0)
      fail("queue did not drain");
    step(2);
    if (out_valid)
      fail("valid after drain");
  endtask

  initial begin
    int accepted;
    step(4);
    rst = 1'b0;
    step(2);
    if (out_valid || !room)
      fail("state after reset");

    // bypass into the output register of an empty queue
    push = 1'b1;
    push_desc = 128'h1234;
    out_ready = 1'b0;
    step(1);
    push = 1'b0;
    if (!out_valid || out_data !== 128'h1234)
      fail("bypass does not present the descriptor one edge after the push");
    out_ready = 1'b1;
    step(1);
    if (out_valid)
      fail("bypassed descriptor not taken");

    // fill with the replica stalled, count what the queue takes
    out_ready = 1'b0;
    accepted = 0;
    for (int n = 0; n < 80; n++) begin
      push = room;
      push_desc = {96'd0, 32'(1000 + n)};
      if (room)
        accepted++;
      step(1);
    end
    push = 1'b0;
    if (accepted != 66)
      fail($sformatf("queue took %0d descriptors while stalled, expected 64 stored and 2 in the output stages", accepted));
    if (room)
      fail("room while full");
    drain();

    // random traffic
    driving = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      push_rate = (phase % 3 == 0) ? 90 : 40;
      ready_rate = (phase % 2 == 0) ? 30 : 95;
      step(3000);
    end
    drain();

    // flush empties the queue and drops pushes while high
    driving = 1'b1;
    push_rate = 90;
    ready_rate = 10;
    step(200);
    driving = 1'b0;
    out_ready = 1'b0;
    for (int n = 0; n < 80 && room; n++) begin
      push = 1'b1;
      push_desc = {96'd0, 32'(5000 + n)};
      step(1);
    end
    push = 1'b0;
    @(negedge clk);
    if (room)
      fail("room while full before the flush");
    flush = 1'b1;
    expected.delete();
    #0.1;
    if (!room)
      fail("a full queue gives no room in the first cycle of its flush");
    step(1);
    push = 1'b1;
    push_desc = 128'hdead;
    step(2);
    if (out_valid || !room)
      fail("flush leaves the queue presenting or without room");
    push = 1'b0;
    flush = 1'b0;
    step(3);
    if (out_valid)
      fail("descriptor after flush");
    driving = 1'b1;
    push_rate = 50;
    ready_rate = 50;
    step(3000);
    drain();

    if (errors == 0 && serial > 5000)
      $display("PASS tb_queue %0d descriptors", serial);
    else
      $fatal(1, "FAIL tb_queue errors %0d descriptors %0d", errors, serial);
    $finish;
  end

endmodule

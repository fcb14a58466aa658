`timescale 1ns/1ps

module bitmap_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst;
  reg         init_busy;
  reg  [7:0]  init_addr;
  reg         set_valid;
  reg  [16:0] set_index;
  reg         set_span2;
  wire        set_done;
  reg         clr_valid;
  reg  [16:0] clr_index;
  wire        clr_done;
  reg         scan_rd_valid;
  reg  [10:0] scan_rd_word;
  wire        scan_rd_done;
  wire [63:0] scan_rd_data;
  reg         bcmd_valid;
  reg         bcmd_set;
  reg  [8:0]  bcmd_volume;
  wire        bcmd_done;

  mwt_bitmap dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .set_valid     (set_valid),
    .set_index     (set_index),
    .set_span2     (set_span2),
    .set_done      (set_done),
    .clr_valid     (clr_valid),
    .clr_index     (clr_index),
    .clr_done      (clr_done),
    .scan_rd_valid (scan_rd_valid),
    .scan_rd_word  (scan_rd_word),
    .scan_rd_done  (scan_rd_done),
    .scan_rd_data  (scan_rd_data),
    .bcmd_valid    (bcmd_valid),
    .bcmd_set      (bcmd_set),
    .bcmd_volume   (bcmd_volume),
    .bcmd_done     (bcmd_done)
  );

  integer errors = 0;
  integer checks = 0;
  integer sets_done = 0;
  integer clears_done = 0;
  integer scans_done = 0;
  integer crossings = 0;
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // coverage of the hazards
  integer forward1 = 0;
  integer forward2 = 0;
  integer bank_stalls = 0;
  integer merges = 0;

  always @(posedge clk) begin
    if (dut.s3_valid && dut.s3_hit1)
      forward1 = forward1 + 1;
    if (dut.s3_valid && dut.s3_hit2 && !dut.s3_hit1)
      forward2 = forward2 + 1;
    if (dut.bank_busy && (dut.set_want || dut.clr_want || dut.scan_want))
      bank_stalls = bank_stalls + 1;
    if (dut.issue && dut.take_set && dut.take_clr)
      merges = merges + 1;
  end

  task fail;
    input [8*80-1:0] what;
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  // macro contents
  function [63:0] macro_word;
    input [10:0] w;
    begin
      case (w[2:0])
        3'd0: macro_word = dut.bank[0].u_ram.u_macro.mem[w[10:3]];
        3'd1: macro_word = dut.bank[1].u_ram.u_macro.mem[w[10:3]];
        3'd2: macro_word = dut.bank[2].u_ram.u_macro.mem[w[10:3]];
        3'd3: macro_word = dut.bank[3].u_ram.u_macro.mem[w[10:3]];
        3'd4: macro_word = dut.bank[4].u_ram.u_macro.mem[w[10:3]];
        3'd5: macro_word = dut.bank[5].u_ram.u_macro.mem[w[10:3]];
        3'd6: macro_word = dut.bank[6].u_ram.u_macro.mem[w[10:3]];
        default: macro_word = dut.bank[7].u_ram.u_macro.mem[w[10:3]];
      endcase
    end
  endfunction

  function macro_bit;
    input [10:0] w;
    input [5:0]  b;
    reg   [63:0] v;
    begin
      v = macro_word(w);
      macro_bit = v[b];
    end
  endfunction

  // reference contents
  reg [63:0] model [0:2047];
  integer k;
  integer q;

  // outstanding requests, for the bits whose value is not yet known
  reg        set_busy;
  reg [16:0] set_idx;
  reg        set_two;
  reg        clr_busy;
  reg [16:0] clr_idx;
  reg        same_bit_meet = 1'b0;

  function [63:0] set_bits_of;
    input [10:0] w;
    reg [16:0] second;
    begin
      set_bits_of = 64'd0;
      second = set_idx + 17'd1;
      if (set_busy & set_idx[16:6] == w)
        set_bits_of = set_bits_of | (64'd1 << set_idx[5:0]);
      if (set_busy & set_two & second[16:6] == w)
        set_bits_of = set_bits_of | (64'd1 << second[5:0]);
    end
  endfunction

  function [63:0] clr_bits_of;
    input [10:0] w;
    begin
      clr_bits_of = (clr_busy & clr_idx[16:6] == w) ? (64'd1 << clr_idx[5:0]) : 64'd0;
    end
  endfunction

  // small pool of words in few banks, so that accesses meet
  function [16:0] pick_index;
    input integer r;
    reg [8:0] volume;
    reg [7:0] region;
    begin
      case (r % 5)
        0: volume = 9'd0;
        1: volume = 9'd2;
        2: volume = 9'd4;
        3: volume = 9'd1;
        default: volume = 9'd511;
      endcase
      case ((r / 5) % 10)
        0: region = 8'd63;
        1: region = 8'd64;
        2: region = 8'd0;
        3: region = 8'd127;
        4: region = 8'd191;
        5: region = 8'd62;
        6: region = 8'd128;
        default: region = $random;
      endcase
      pick_index = {volume, region};
    end
  endfunction

  // requesters
  reg        random_on;
  reg        bcmd_busy;
  integer    r;
  reg [16:0] candidate;
  reg        candidate_two;
  reg [63:0] expect_mask;
  reg [63:0] word_now;
  reg [16:0] second;

  task try_set;
    begin
      r = $unsigned($random);
      candidate = pick_index(r);
      candidate_two = (r[9:8] == 2'b01) & (candidate[7:0] != 8'd255);
      second = candidate + 17'd1;
      if (~(clr_busy & (clr_idx == candidate | (candidate_two & clr_idx == second)))) begin
        set_valid <= 1'b1;
        set_index <= candidate;
        set_span2 <= candidate_two;
        set_busy = 1'b1;
        set_idx = candidate;
        set_two = candidate_two;
      end
    end
  endtask

  task try_clear;
    begin
      r = $unsigned($random);
      candidate = pick_index(r);
      second = set_idx + 17'd1;
      if (~(set_busy & (set_idx == candidate | (set_two & second == candidate)))) begin
        clr_valid <= 1'b1;
        clr_index <= candidate;
        clr_busy = 1'b1;
        clr_idx = candidate;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && !init_busy) begin
      // completions first, in the order the bitmap reports them
      if (set_done) begin
        if (!set_busy)
          fail("set_done without a set");
        second = set_idx + 17'd1;
        model[set_idx[16:6]] = model[set_idx[16:6]] | (64'd1 << set_idx[5:0]);
        if (set_two)
          model[second[16:6]] = model[second[16:6]] | (64'd1 << second[5:0]);
        checks = checks + 1;
        if (!macro_bit(set_idx[16:6], set_idx[5:0]))
          fail("set_done before the first bit reached its macro");
        if (set_two && !macro_bit(second[16:6], second[5:0]))
          fail("set_done before the second bit reached its macro");
        if (set_two && second[16:6] != set_idx[16:6])
          crossings = crossings + 1;
        sets_done = sets_done + 1;
        set_busy = 1'b0;
        set_valid <= 1'b0;
      end
      if (clr_done) begin
        if (!clr_busy)
          fail("clr_done without a clear");
        model[clr_idx[16:6]] = model[clr_idx[16:6]] & ~(64'd1 << clr_idx[5:0]);
        checks = checks + 1;
        if (!same_bit_meet && macro_bit(clr_idx[16:6], clr_idx[5:0]))
          fail("clr_done before the clear reached its macro");
        clears_done = clears_done + 1;
        clr_busy = 1'b0;
        clr_valid <= 1'b0;
      end
      if (scan_rd_done) begin
        if (!scan_rd_valid)
          fail("scan_rd_done without a read");
        expect_mask = ~(set_bits_of(scan_rd_word) | clr_bits_of(scan_rd_word));
        checks = checks + 1;
        if ((scan_rd_data & expect_mask) !== (model[scan_rd_word] & expect_mask)) begin
          $display("  word %0d read %h model %h mask %h", scan_rd_word, scan_rd_data, model[scan_rd_word], expect_mask);
          fail("scan read differs from the reference");
        end
        scans_done = scans_done + 1;
        scan_rd_valid <= 1'b0;
      end
      if (bcmd_done) begin
        for (q = 0; q < 4; q = q + 1) begin
          model[{bcmd_volume, q[1:0]}] = {64{bcmd_set}};
          checks = checks + 1;
          if (macro_word({bcmd_volume, q[1:0]}) !== {64{bcmd_set}})
            fail("volume command word not in its macro");
        end
        bcmd_busy = 1'b0;
        bcmd_valid <= 1'b0;
      end

      // new requests, sometimes in the cycle right after a done
      if (random_on && !bcmd_busy) begin
        if (!set_busy && ($random & 1))
          try_set;
        if (!clr_busy && ($random & 1))
          try_clear;
        if (!(scan_rd_valid && !scan_rd_done) && ($random & 1)) begin
          scan_rd_valid <= 1'b1;
          scan_rd_word <= pick_index($unsigned($random)) >> 6;
        end
        if (!set_busy && !clr_busy && !(scan_rd_valid && !scan_rd_done) && ($random % 64 == 0)) begin
          bcmd_busy = 1'b1;
          bcmd_valid <= 1'b1;
          bcmd_set <= $random;
          bcmd_volume <= ($random & 1) ? 9'd2 : 9'd511;
        end
      end
    end
  end

  task wait_cycles;
    input integer n;
    begin
      repeat (n) @(posedge clk);
    end
  endtask

  task compare_all;
    begin
      for (k = 0; k < 2048; k = k + 1) begin
        if (macro_word(k) !== model[k]) begin
          $display("  word %0d macro %h model %h", k, macro_word(k), model[k]);
          fail("macro differs from the reference");
        end
      end
      checks = checks + 1;
    end
  endtask

  // directed: requests presented together on one word
  task meet_on_one_word;
    begin
      @(posedge clk);
      set_valid <= 1'b1;
      set_index <= {9'd4, 8'd5};
      set_span2 <= 1'b0;
      set_busy = 1'b1;
      set_idx = {9'd4, 8'd5};
      set_two = 1'b0;
      clr_valid <= 1'b1;
      clr_index <= {9'd4, 8'd9};
      clr_busy = 1'b1;
      clr_idx = {9'd4, 8'd9};
      scan_rd_valid <= 1'b1;
      scan_rd_word <= {9'd4, 2'd0};
      @(posedge clk);
      while (scan_rd_valid)
        @(posedge clk);
      checks = checks + 1;
      if (!dut.scan_rd_data[5] || dut.scan_rd_data[9])
        fail("scan read does not return the word after set and clear");
      while (set_busy || clr_busy)
        @(posedge clk);

      // the same bit set and cleared in one cycle: the set wins
      same_bit_meet = 1'b1;
      set_valid <= 1'b1;
      set_index <= {9'd4, 8'd20};
      set_span2 <= 1'b0;
      set_busy = 1'b1;
      set_idx = {9'd4, 8'd20};
      set_two = 1'b0;
      clr_valid <= 1'b1;
      clr_index <= {9'd4, 8'd20};
      clr_busy = 1'b1;
      clr_idx = {9'd4, 8'd20};
      @(posedge clk);
      while (set_busy || clr_busy)
        @(posedge clk);
      model[{9'd4, 2'd0}] = model[{9'd4, 2'd0}] | (64'd1 << 20);
      same_bit_meet = 1'b0;
      checks = checks + 1;
      if (!macro_bit({9'd4, 2'd0}, 20))
        fail("a set met by a clear of the same bit was lost");

      // back-to-back sets, clears and scans of one word, no set lost
      for (k = 0; k < 24; k = k + 1) begin
        set_valid <= 1'b1;
        set_index <= {9'd4, 2'd1, k[5:0] + 6'd30};
        set_span2 <= 1'b0;
        set_busy = 1'b1;
        set_idx = {9'd4, 2'd1, k[5:0] + 6'd30};
        set_two = 1'b0;
        if (!clr_busy) begin
          clr_valid <= 1'b1;
          clr_index <= {9'd4, 2'd1, k[5:0]};
          clr_busy = 1'b1;
          clr_idx = {9'd4, 2'd1, k[5:0]};
        end
        scan_rd_valid <= 1'b1;
        scan_rd_word <= {9'd4, 2'd1};
        @(posedge clk);
        while (set_busy)
          @(posedge clk);
      end
      while (set_busy || clr_busy || scan_rd_valid)
        @(posedge clk);
      for (k = 30; k < 54; k = k + 1) begin
        checks = checks + 1;
        if (!macro_bit({9'd4, 2'd1}, k))
          fail("a set was lost among back-to-back accesses");
      end
    end
  endtask

  // directed: a span of two regions across a word and a bank boundary
  task span_across_words;
    begin
      set_valid <= 1'b1;
      set_index <= {9'd3, 8'd63};
      set_span2 <= 1'b1;
      set_busy = 1'b1;
      set_idx = {9'd3, 8'd63};
      set_two = 1'b1;
      @(posedge clk);
      while (set_busy)
        @(posedge clk);
      checks = checks + 1;
      if (!macro_bit({9'd3, 2'd0}, 63) || !macro_bit({9'd3, 2'd1}, 0))
        fail("span across words not fully written");
      set_valid <= 1'b1;
      set_index <= {9'd3, 8'd130};
      set_span2 <= 1'b1;
      set_busy = 1'b1;
      set_idx = {9'd3, 8'd130};
      set_two = 1'b1;
      @(posedge clk);
      while (set_busy)
        @(posedge clk);
      checks = checks + 1;
      if (!macro_bit({9'd3, 2'd2}, 2) || !macro_bit({9'd3, 2'd2}, 3))
        fail("span within a word not fully written");
    end
  endtask

  task volume_command;
    input       value;
    input [8:0] volume;
    begin
      bcmd_busy = 1'b1;
      bcmd_valid <= 1'b1;
      bcmd_set <= value;
      bcmd_volume <= volume;
      @(posedge clk);
      while (bcmd_busy)
        @(posedge clk);
    end
  endtask

  initial begin
    rst = 1'b1;
    init_busy = 1'b0;
    init_addr = 8'd0;
    set_valid = 1'b0;
    set_index = 17'd0;
    set_span2 = 1'b0;
    clr_valid = 1'b0;
    clr_index = 17'd0;
    scan_rd_valid = 1'b0;
    scan_rd_word = 11'd0;
    bcmd_valid = 1'b0;
    bcmd_set = 1'b0;
    bcmd_volume = 9'd0;
    random_on = 1'b0;
    bcmd_busy = 1'b0;
    set_busy = 1'b0;
    clr_busy = 1'b0;
    set_idx = 17'd0;
    set_two = 1'b0;
    clr_idx = 17'd0;
    for (k = 0; k < 2048; k = k + 1)
      model[k] = 64'd0;

    wait_cycles(4);
    rst <= 1'b0;
    init_busy <= 1'b1;
    for (k = 0; k < 256; k = k + 1) begin
      init_addr <= k;
      @(posedge clk);
    end
    init_busy <= 1'b0;
    wait_cycles(2);
    compare_all;

    // the index of an idle clear is unknown, as it is after reset at the top level
    clr_index = 17'bx;
    set_valid <= 1'b1;
    set_index <= {9'd8, 8'd3};
    set_span2 <= 1'b0;
    set_busy = 1'b1;
    set_idx = {9'd8, 8'd3};
    set_two = 1'b0;
    @(posedge clk);
    while (set_busy)
      @(posedge clk);
    scan_rd_valid <= 1'b1;
    scan_rd_word <= {9'd8, 2'd0};
    @(posedge clk);
    while (scan_rd_valid)
      @(posedge clk);
    checks = checks + 1;
    if (^macro_word({9'd8, 2'd0}) === 1'bx || ^dut.scan_rd_data === 1'bx)
      fail("an idle clear index made a bitmap word unknown");
    clr_index = 17'd0;

    meet_on_one_word;
    span_across_words;
    volume_command(1'b1, 9'd7);
    volume_command(1'b0, 9'd6);
    volume_command(1'b1, 9'd6);
    volume_command(1'b0, 9'd7);
    wait_cycles(8);
    compare_all;

    random_on = 1'b1;
    wait_cycles(20000);
    random_on = 1'b0;
    while (set_busy || clr_busy || scan_rd_valid || bcmd_busy)
      @(posedge clk);
    wait_cycles(8);
    compare_all;

    $display("bitmap: %0d sets (%0d across words), %0d clears, %0d scan reads, %0d checks", sets_done, crossings, clears_done, scans_done, checks);
    $display("bitmap: forwarded from 1 ahead %0d, from 2 ahead %0d, bank stalls %0d, set and clear merged %0d", forward1, forward2, bank_stalls, merges);
    if (errors == 0 && forward1 > 50 && forward2 > 50 && bank_stalls > 50 && merges > 5 && sets_done > 1000 && crossings > 20 && clears_done > 1000 && scans_done > 1000)
      $display("PASS bitmap_tb");
    else
      $display("FAIL bitmap_tb: %0d errors", errors);
    $finish;
  end

endmodule

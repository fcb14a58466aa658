`timescale 1ns/1ps

module scanner_tb;

  localparam WINDOWS = 32;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         rst;
  reg         init_busy;
  reg  [2:0]  port_retired = 3'd0;
  reg  [7:0]  init_addr;
  reg         scan_enable;
  wire [10:0] scan_position;

  wire        scan_rd_valid;
  wire [10:0] scan_rd_word;
  wire        scan_rd_done;
  wire [63:0] scan_rd_data;
  wire        clr_valid;
  wire [16:0] clr_index;
  wire        clr_done;
  reg         set_valid;
  reg  [16:0] set_index;
  wire        set_done;
  reg         bcmd_valid;
  reg         bcmd_set;
  reg  [8:0]  bcmd_volume;
  wire        bcmd_done;

  wire        maps_req;
  wire [8:0]  maps_volume;
  reg         maps_ack;
  reg  [63:0] maps_rdata;

  wire                   win_open_valid;
  wire [16:0]            win_open_region;
  reg                    win_open_done;
  reg                    win_open_ok;
  reg  [5:0]             win_open_id;
  reg  [WINDOWS-1:0]     win_ready;
  reg  [WINDOWS-1:0]     win_gen;
  wire [WINDOWS*17-1:0]  win_region;
  wire                   win_issue_valid;
  wire [5:0]             win_issue_id;
  wire                   win_close_valid;
  wire [5:0]             win_close_id;

  wire         rsy_copy_valid;
  wire [127:0] rsy_copy_data;
  reg          rsy_copy_ready;
  reg          rsy_done_valid;
  reg  [5:0]   rsy_done_window;
  reg          rsy_done_gen;
  reg          rsy_done_status;
  wire         rsy_done_ready;
  wire         ev_done_dropped;
  wire         ev_copy_ok;
  wire         ev_copy_failed;

  mwt_bitmap u_bitmap (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .set_valid     (set_valid),
    .set_index     (set_index),
    .set_span2     (1'b0),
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

  mwt_scanner #(
    .WINDOWS (WINDOWS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .init_busy       (init_busy),
    .scan_enable     (scan_enable),
    .scan_position   (scan_position),
    .scan_rd_valid   (scan_rd_valid),
    .scan_rd_word    (scan_rd_word),
    .scan_rd_done    (scan_rd_done),
    .scan_rd_data    (scan_rd_data),
    .clr_valid       (clr_valid),
    .clr_index       (clr_index),
    .clr_done        (clr_done),
    .maps_req        (maps_req),
    .maps_volume     (maps_volume),
    .maps_ack        (maps_ack),
    .maps_rdata      (maps_rdata),
    .win_open_valid  (win_open_valid),
    .win_open_region (win_open_region),
    .win_open_done   (win_open_done),
    .win_open_ok     (win_open_ok),
    .win_open_id     (win_open_id),
    .win_ready       (win_ready),
    .win_gen         (win_gen),
    .port_retired    (port_retired),
    .win_region      (win_region),
    .win_issue_valid (win_issue_valid),
    .win_issue_id    (win_issue_id),
    .win_close_valid (win_close_valid),
    .win_close_id    (win_close_id),
    .rsy_copy_valid  (rsy_copy_valid),
    .rsy_copy_data   (rsy_copy_data),
    .rsy_copy_ready  (rsy_copy_ready),
    .rsy_done_valid  (rsy_done_valid),
    .rsy_done_window (rsy_done_window),
    .rsy_done_gen    (rsy_done_gen),
    .rsy_done_status (rsy_done_status),
    .rsy_done_ready  (rsy_done_ready),
    .ev_done_dropped (ev_done_dropped),
    .ev_copy_ok      (ev_copy_ok),
    .ev_copy_failed  (ev_copy_failed)
  );

  integer errors = 0;
  integer cycle = 0;
  integer k;
  integer w;
  integer j;

  always @(posedge clk)
    cycle <= cycle + 1;

  task fail;
    input [8*80-1:0] what;
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  function [63:0] macro_word;
    input [10:0] w;
    begin
      case (w[2:0])
        3'd0: macro_word = u_bitmap.bank[0].u_ram.u_macro.mem[w[10:3]];
        3'd1: macro_word = u_bitmap.bank[1].u_ram.u_macro.mem[w[10:3]];
        3'd2: macro_word = u_bitmap.bank[2].u_ram.u_macro.mem[w[10:3]];
        3'd3: macro_word = u_bitmap.bank[3].u_ram.u_macro.mem[w[10:3]];
        3'd4: macro_word = u_bitmap.bank[4].u_ram.u_macro.mem[w[10:3]];
        3'd5: macro_word = u_bitmap.bank[5].u_ram.u_macro.mem[w[10:3]];
        3'd6: macro_word = u_bitmap.bank[6].u_ram.u_macro.mem[w[10:3]];
        default: macro_word = u_bitmap.bank[7].u_ram.u_macro.mem[w[10:3]];
      endcase
    end
  endfunction

  function region_bit;
    input [16:0] region;
    reg   [63:0] v;
    begin
      v = macro_word(region[16:6]);
      region_bit = v[region[5:0]];
    end
  endfunction

  // replica map
  reg [63:0] entry [0:511];
  integer map_wait;

  always @(posedge clk) begin
    maps_ack <= 1'b0;
    if (rst) begin
      map_wait = -1;
    end else if (maps_ack) begin
      if (maps_req)
        ;
    end else if (maps_req) begin
      if (map_wait < 0)
        map_wait = $unsigned($random) % 4;
      if (map_wait == 0) begin
        maps_ack <= 1'b1;
        maps_rdata <= entry[maps_volume];
        map_wait = -1;
      end else begin
        map_wait = map_wait - 1;
      end
    end
  end

  // the map request must fall with its acknowledgement
  reg maps_ack_seen;
  always @(posedge clk) begin
    maps_ack_seen <= maps_ack;
    if (maps_ack_seen && maps_req && !rst)
      fail("maps_req held after its acknowledgement");
  end

  // windows
  reg  [1:0]  state [0:WINDOWS-1];
  reg  [16:0] area [0:WINDOWS-1];
  integer     barrier [0:WINDOWS-1];
  reg  [16:0] refuse_region;
  reg         refuse_on;
  integer     opens = 0;
  integer     refusals = 0;
  integer     issues = 0;
  integer     closes = 0;
  integer     closes_ok = 0;
  integer     closes_unissued = 0;
  integer     in_use;
  integer     most_in_use = 0;
  integer     refused_full = 0;
  integer     done_delay = -1;
  reg         barrier_hold = 1'b0;
  reg         found;
  reg  [5:0]  free_id;
  reg         expect_clear [0:WINDOWS-1];

  genvar g;
  generate
    for (g = 0; g < WINDOWS; g = g + 1) begin : region_out
      assign win_region[17*g +: 17] = area[g];
    end
  endgenerate

  always @* begin
    for (j = 0; j < WINDOWS; j = j + 1)
      win_ready[j] = state[j] == 2'd2;
  end

  always @(posedge clk) begin
    if (rst) begin
      for (w = 0; w < WINDOWS; w = w + 1) begin
        state[w] <= 2'd0;
        area[w] <= 17'd0;
        barrier[w] = 0;
      end
      win_gen <= {WINDOWS{1'b0}};
      win_open_done <= 1'b0;
      win_open_ok <= 1'b0;
    end else begin
      win_open_done <= win_open_valid;
      win_open_ok <= 1'b0;
      for (w = 0; w < WINDOWS; w = w + 1) begin
        if (state[w] == 2'd1) begin
          if (barrier[w] == 0 && !barrier_hold)
            state[w] <= 2'd2;
          else
            barrier[w] = barrier[w] - 1;
        end
      end
      if (win_open_valid) begin
        found = 1'b0;
        for (w = WINDOWS - 1; w >= 0; w = w - 1) begin
          if (state[w] == 2'd0) begin
            found = 1'b1;
            free_id = w;
          end
        end
        for (w = 0; w < WINDOWS; w = w + 1) begin
          if (state[w] != 2'd0 && area[w] == win_open_region)
            found = 1'b0;
        end
        if (refuse_on && win_open_region == refuse_region)
          found = 1'b0;
        in_use = 0;
        for (w = 0; w < WINDOWS; w = w + 1)
          if (state[w] != 2'd0)
            in_use = in_use + 1;
        if (in_use == WINDOWS)
          refused_full = refused_full + 1;
        if (in_use + 1 > most_in_use)
          most_in_use = in_use + 1;
        if (entry[win_open_region[16:8]][0] !== 1'b1)
          fail("window asked for a volume that is not valid");
        if (!region_bit(win_open_region))
          fail("window asked for a region whose bit is clear");
        if (found) begin
          state[free_id] <= 2'd1;
          area[free_id] <= win_open_region;
          barrier[free_id] = $unsigned($random) % 20;
          win_gen[free_id] <= ~win_gen[free_id];
          win_open_ok <= 1'b1;
          win_open_id <= free_id;
          opens = opens + 1;
        end else begin
          refusals = refusals + 1;
        end
      end
      if (win_issue_valid) begin
        if (win_issue_id >= WINDOWS || state[win_issue_id] != 2'd2)
          fail("copy issued for a window that is not ready");
        else
          state[win_issue_id] <= 2'd3;
        issues = issues + 1;
      end
      if (win_close_valid) begin
        if (win_close_id < WINDOWS && state[win_close_id] == 2'd2 && entry[area[win_close_id][16:8]][0] !== 1'b1) begin
          state[win_close_id] <= 2'd0;
          closes_unissued = closes_unissued + 1;
          if (!region_bit(area[win_close_id]))
            fail("window of an invalidated volume cleared its region bit");
        end else if (win_close_id >= WINDOWS || state[win_close_id] != 2'd3)
          fail("close of a window that has not issued");
        else begin
          state[win_close_id] <= 2'd0;
          if (expect_clear[win_close_id]) begin
            closes_ok = closes_ok + 1;
            if (region_bit(area[win_close_id]))
              fail("window closed before its region bit was cleared");
          end else if (!region_bit(area[win_close_id])) begin
            fail("failed copy cleared its region bit");
          end
        end
        closes = closes + 1;
      end
    end
  end

  // resync engine: takes copies, returns copy-dones from a queue
  reg  [5:0]  queue_window [0:255];
  reg         queue_gen    [0:255];
  reg         queue_status [0:255];
  integer     queue_due    [0:255];
  integer     queue_head = 0;
  integer     queue_tail = 0;
  integer     fail_percent = 0;
  reg         fail_next = 1'b0;
  reg         stale_first = 1'b0;
  reg         taint_next = 1'b0;
  reg  [16:0] last_copied = 17'd0;
  reg         copy_failed;
  integer     n_wait;
  integer     copies = 0;
  integer     dones_ok = 0;
  integer     dones_failed = 0;
  integer     dropped = 0;
  integer     copy_window;
  reg  [16:0] copy_area;
  reg  [63:0] copy_entry;
  reg  [47:0] copy_lba;
  reg         ready_random;

  task push_done;
    input [5:0] window;
    input       gen;
    input       status;
    input integer delay;
    begin
      queue_window[queue_tail % 256] = window;
      queue_gen[queue_tail % 256] = gen;
      queue_status[queue_tail % 256] = status;
      queue_due[queue_tail % 256] = cycle + delay;
      queue_tail = queue_tail + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      rsy_copy_ready <= 1'b0;
      rsy_done_valid <= 1'b0;
    end else begin
      rsy_copy_ready <= ready_random ? $random : 1'b1;

      if (rsy_copy_valid && rsy_copy_ready) begin
        copies = copies + 1;
        copy_window = rsy_copy_data[5:0];
        copy_area = area[copy_window];
        last_copied = copy_area;
        copy_entry = entry[copy_area[16:8]];
        copy_lba = {40'd0, copy_area[7:0]} << copy_entry[9:4];
        // the window may turn issued at the edge that transfers the copy
        if (state[copy_window] != 2'd3 && !(state[copy_window] == 2'd2 && win_issue_valid && win_issue_id == copy_window))
          fail("copy presented for a window that is not issued");
        if (rsy_copy_data[6] !== win_gen[copy_window])
          fail("copy generation differs from the window");
        if (rsy_copy_data[15:7] !== copy_area[16:8])
          fail("copy volume differs from the window region");
        if (rsy_copy_data[21:16] !== copy_entry[9:4] || rsy_copy_data[24:22] !== copy_entry[3:1])
          fail("copy shift or ports differ from the map entry");
        if (rsy_copy_data[31:25] !== 7'd0)
          fail("copy reserved bits not zero");
        if (rsy_copy_data[79:32] !== copy_lba)
          fail("copy lba is not region << shift");
        if (rsy_copy_data[127:80] !== copy_entry[63:16])
          fail("copy targets differ from the map entry");
        // a copy overlapping a port retirement reports success and must still leave its bit
        copy_failed = fail_next | ($unsigned($random) % 100 < fail_percent);
        expect_clear[copy_window] = ~copy_failed & ~taint_next;
        fail_next = 1'b0;
        taint_next = 1'b0;
        if (stale_first) begin
          push_done(copy_window, ~rsy_copy_data[6], 1'b1, 0);
          stale_first = 1'b0;
          push_done(copy_window, rsy_copy_data[6], copy_failed, 30);
        end else begin
          push_done(copy_window, rsy_copy_data[6], copy_failed, done_delay >= 0 ? done_delay : $unsigned($random) % 30);
        end
      end

      if (rsy_done_valid && rsy_done_ready) begin
        rsy_done_valid <= 1'b0;
      end else if (!rsy_done_valid && queue_head != queue_tail && queue_due[queue_head % 256] <= cycle) begin
        rsy_done_valid <= 1'b1;
        rsy_done_window <= queue_window[queue_head % 256];
        rsy_done_gen <= queue_gen[queue_head % 256];
        rsy_done_status <= queue_status[queue_head % 256];
        queue_head = queue_head + 1;
      end

      if (ev_copy_ok)
        dones_ok = dones_ok + 1;
      if (ev_copy_failed)
        dones_failed = dones_failed + 1;
      if (ev_done_dropped)
        dropped = dropped + 1;
    end
  end

  task wait_cycles;
    input integer n;
    begin
      repeat (n) @(posedge clk);
    end
  endtask

  task set_region;
    input [16:0] region;
    begin
      set_valid <= 1'b1;
      set_index <= region;
      @(posedge clk);
      while (!set_done)
        @(posedge clk);
      set_valid <= 1'b0;
      @(posedge clk);
    end
  endtask

  task volume_command;
    input       value;
    input [8:0] volume;
    begin
      bcmd_valid <= 1'b1;
      bcmd_set <= value;
      bcmd_volume <= volume;
      @(posedge clk);
      while (!bcmd_done)
        @(posedge clk);
      bcmd_valid <= 1'b0;
      @(posedge clk);
    end
  endtask

  task wait_quiet;
    input integer limit;
    integer n;
    begin
      n = 0;
      while (n < limit && (queue_head != queue_tail || rsy_done_valid || rsy_copy_valid || (dut.state != 4'd0 && dut.state != 4'd6) || dut.done_full)) begin
        @(posedge clk);
        n = n + 1;
      end
      if (n >= limit)
        fail("scanner did not settle");
    end
  endtask

  // one full pass of the scan position
  task wait_pass;
    reg [10:0] start;
    begin
      start = scan_position;
      while (scan_position == start)
        @(posedge clk);
      while (scan_position != start)
        @(posedge clk);
    end
  endtask

  // any dirty bit left in the valid volumes 5, 6 and 511
  function valid_dirty;
    input dummy;
    integer q;
    begin
      valid_dirty = 1'b0;
      for (q = 0; q < 4; q = q + 1)
        valid_dirty = valid_dirty | (|macro_word({9'd5, q[1:0]})) | (|macro_word({9'd6, q[1:0]})) | (|macro_word({9'd511, q[1:0]}));
    end
  endfunction

  function valid_dirty_7;
    input dummy;
    integer q;
    begin
      valid_dirty_7 = 1'b0;
      for (q = 0; q < 4; q = q + 1)
        valid_dirty_7 = valid_dirty_7 | (|macro_word({9'd7, q[1:0]}));
    end
  endfunction

  integer mark;
  reg [7:0] random_region;
  integer mark_drop;
  integer mark_closes;

  initial begin
    rst = 1'b1;
    init_busy = 1'b0;
    init_addr = 8'd0;
    scan_enable = 1'b0;
    set_valid = 1'b0;
    set_index = 17'd0;
    bcmd_valid = 1'b0;
    bcmd_set = 1'b0;
    bcmd_volume = 9'd0;
    refuse_on = 1'b0;
    refuse_region = 17'd0;
    ready_random = 1'b0;
    for (k = 0; k < WINDOWS; k = k + 1)
      expect_clear[k] = 1'b0;
    for (k = 0; k < 512; k = k + 1)
      entry[k] = 64'd0;
    entry[5] = {16'hC005, 16'hB005, 16'hA005, 4'd0, 2'd2, 6'd12, 3'b011, 1'b1};
    entry[6] = {16'hC006, 16'hB006, 16'hA006, 4'd0, 2'd2, 6'd40, 3'b111, 1'b1};
    entry[7] = {16'hC007, 16'hB007, 16'hA007, 4'd0, 2'd2, 6'd0, 3'b110, 1'b1};
    entry[9] = {16'hC009, 16'hB009, 16'hA009, 4'd0, 2'd2, 6'd3, 3'b101, 1'b0};
    entry[511] = {16'hC1FF, 16'hB1FF, 16'hA1FF, 4'd0, 2'd2, 6'd20, 3'b111, 1'b1};

    wait_cycles(4);
    rst <= 1'b0;
    init_busy <= 1'b1;
    for (k = 0; k < 256; k = k + 1) begin
      init_addr <= k;
      @(posedge clk);
    end
    init_busy <= 1'b0;
    wait_cycles(4);

    // one round: bit set, open, ready, copy, done ok, bit cleared, close
    set_region({9'd5, 8'd77});
    set_region({9'd9, 8'd3});
    scan_enable <= 1'b1;
    wait_pass;
    wait_quiet(2000);
    if (opens != 1 || issues != 1 || copies != 1 || dones_ok != 1 || closes_ok != 1 || closes != 1)
      fail("one round did not give exactly one open, copy, done and close");
    if (region_bit({9'd5, 8'd77}))
      fail("region bit still set after a successful copy");
    if (!region_bit({9'd9, 8'd3}))
      fail("bit of an invalid volume was cleared");
    $display("scanner: round done, %0d opens, %0d copies, %0d closes", opens, copies, closes);

    // failed copy leaves the bit, a later pass copies it again
    fail_next = 1'b1;
    set_region({9'd6, 8'd255});
    wait_pass;
    wait_quiet(2000);
    if (dones_failed != 1)
      fail("failed copy not counted");
    if (!region_bit({9'd6, 8'd255}))
      fail("failed copy cleared the bit");
    wait_pass;
    wait_quiet(2000);
    if (region_bit({9'd6, 8'd255}) || dones_ok != 2)
      fail("region not copied again after a failed copy");

    // stale and duplicate copy-dones are dropped
    scan_enable <= 1'b0;
    wait_quiet(2000);
    mark = closes;
    mark_drop = dropped;
    push_done(6'd3, 1'b0, 1'b0, 0);
    push_done(6'd0, win_gen[0], 1'b0, 0);
    push_done(6'd0, ~win_gen[0], 1'b1, 0);
    push_done(6'd40, 1'b0, 1'b0, 0);
    wait_quiet(2000);
    if (dropped - mark_drop != 4 || closes != mark)
      fail("stale copy-dones were not all dropped");

    // a duplicate of a real copy-done, queued right behind it
    set_region({9'd7, 8'd0});
    scan_enable <= 1'b1;
    while (copies < 4)
      @(posedge clk);
    // let the engine queue the copy's own copy-done first
    #1;
    push_done(queue_window[(queue_tail - 1) % 256], queue_gen[(queue_tail - 1) % 256], 1'b0, 40);
    mark_drop = dropped;
    mark_closes = closes;
    wait_quiet(2000);
    if (dropped - mark_drop != 1 || closes - mark_closes != 1)
      fail("duplicate copy-done not dropped");

    // a copy-done of the wrong generation for an issued window is dropped
    stale_first = 1'b1;
    mark_drop = dropped;
    mark_closes = closes;
    mark = dones_ok;
    set_region({9'd7, 8'd9});
    wait_pass;
    wait_quiet(2000);
    if (dropped - mark_drop != 1 || closes - mark_closes != 1 || dones_ok - mark != 1)
      fail("copy-done of the wrong generation not dropped");
    if (region_bit({9'd7, 8'd9}))
      fail("region not cleared by its own copy-done");

    // refused opens are retried on a later pass
    refuse_on = 1'b1;
    refuse_region = {9'd511, 8'd128};
    set_region({9'd511, 8'd128});
    wait_pass;
    wait_quiet(2000);
    if (!region_bit({9'd511, 8'd128}))
      fail("refused region lost its bit");
    refuse_on = 1'b0;
    wait_pass;
    wait_quiet(2000);
    if (region_bit({9'd511, 8'd128}))
      fail("refused region not copied on a later pass");

    // a volume invalidated while its window waits gets no copy and keeps its bit
    entry[8] = {16'hC008, 16'hB008, 16'hA008, 4'd0, 2'd2, 6'd5, 3'b011, 1'b1};
    barrier_hold = 1'b1;
    mark = opens;
    mark_closes = copies;
    set_region({9'd8, 8'd200});
    while (opens == mark)
      @(posedge clk);
    entry[8][0] = 1'b0;
    barrier_hold = 1'b0;
    wait_pass;
    wait_quiet(2000);
    if (closes_unissued != 1 || copies != mark_closes)
      fail("window of an invalidated volume was not closed without a copy");
    if (!region_bit({9'd8, 8'd200}))
      fail("invalidated volume lost its bit");
    entry[8][0] = 1'b1;
    wait_pass;
    wait_quiet(2000);
    if (region_bit({9'd8, 8'd200}) || copies != mark_closes + 1)
      fail("region of a remapped volume not copied");

    // a successful copy-done counts as failed when a port of the volume was retired during the copy
    done_delay = 60;
    taint_next = 1'b1;
    mark = dones_failed;
    set_region({9'd5, 8'd40});
    n_wait = 0;
    while (last_copied !== {9'd5, 8'd40} && n_wait < 40000) begin
      @(posedge clk);
      n_wait = n_wait + 1;
    end
    repeat (10) @(posedge clk);
    port_retired = 3'b010;
    repeat (5) @(posedge clk);
    port_retired = 3'b000;
    n_wait = 0;
    while (dones_failed == mark && n_wait < 2000) begin
      @(posedge clk);
      n_wait = n_wait + 1;
    end
    if (dones_failed != mark + 1 || !region_bit({9'd5, 8'd40}))
      fail("copy overlapping the retirement of one of its ports cleared the bit");
    set_region({9'd5, 8'd41});
    n_wait = 0;
    while (last_copied !== {9'd5, 8'd41} && n_wait < 40000) begin
      @(posedge clk);
      n_wait = n_wait + 1;
    end
    port_retired = 3'b100;
    wait_pass;
    wait_pass;
    wait_quiet(2000);
    port_retired = 3'b000;
    if (region_bit({9'd5, 8'd40}) || region_bit({9'd5, 8'd41}))
      fail("copy not counted while only a port outside the volume was retired");
    done_delay = -1;

    // slow copies fill every window; the scanner then waits for a free one instead of being refused
    done_delay = 600;
    mark = copies;
    volume_command(1'b1, 9'd7);
    while (copies < mark + 3 * WINDOWS)
      @(posedge clk);
    done_delay = -1;
    while (valid_dirty_7(0))
      wait_pass;
    wait_quiet(2000);
    if (most_in_use != WINDOWS || refused_full != 0)
      fail("scanner asked for a window while every window was in use");

    // random: whole volumes set, random failures and backpressure
    fail_percent = 30;
    ready_random = 1'b1;
    volume_command(1'b1, 9'd5);
    volume_command(1'b1, 9'd6);
    volume_command(1'b1, 9'd9);
    for (k = 0; k < 40; k = k + 1) begin
      random_region = $random;
      set_region({9'd511, random_region});
    end
    mark = 0;
    while (mark < 12 && valid_dirty(0)) begin
      wait_pass;
      mark = mark + 1;
    end
    scan_enable <= 1'b0;
    wait_quiet(4000);
    for (k = 0; k < 4; k = k + 1) begin
      if (macro_word({9'd5, k[1:0]}) != 64'd0 || macro_word({9'd6, k[1:0]}) != 64'd0 || macro_word({9'd511, k[1:0]}) != 64'd0)
        fail("valid volume keeps dirty bits after repeated passes");
      if (macro_word({9'd9, k[1:0]}) != {64{1'b1}})
        fail("invalid volume lost dirty bits");
    end
    for (k = 0; k < WINDOWS; k = k + 1)
      if (state[k] != 2'd0)
        fail("window left open");

    $display("scanner: at most %0d windows in use, %0d asked while all were", most_in_use, refused_full);
    $display("scanner: %0d opens, %0d refused, %0d copies, %0d ok, %0d failed, %0d dropped, %0d closes", opens, refusals, copies, dones_ok, dones_failed, dropped, closes);
    if (copies != dones_ok + dones_failed || closes != copies + closes_unissued)
      fail("copies, copy-dones and closes do not balance");
    if (errors == 0 && dones_failed > 50 && dones_ok > 500)
      $display("PASS scanner_tb");
    else
      $display("FAIL scanner_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL scanner_tb: time-out at cycle %0d, scanner state %0d, position %0d", cycle, dut.state, scan_position);
    $finish;
  end

endmodule

`timescale 1ns/1ps
module overlap_tb;

  parameter WINDOWS = 32;

  bit clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic         map_valid;
  wire          map_ready;
  logic [8:0]   map_volume;
  logic [47:0]  map_lba;
  logic [15:0]  map_length;
  logic [7:0]   map_flags;
  logic [31:0]  map_tag;
  logic [63:0]  map_entry;
  wire          cmt_valid;
  logic         cmt_ready;
  wire  [9:0]   cmt_slot;
  wire          cmt_gen;
  wire  [2:0]   cmt_status;
  wire  [8:0]   cmt_volume;
  wire  [47:0]  cmt_lba;
  wire  [15:0]  cmt_length;
  wire  [7:0]   cmt_flags;
  wire  [31:0]  cmt_tag;
  wire  [63:0]  cmt_entry;
  wire  [16:0]  cmt_region;
  wire          cmt_span2;
  wire  [10:0]  alloc_ptr;
  logic [10:0]  reclaim_ptr;
  logic         win_open_valid;
  logic [16:0]  win_open_region;
  wire          win_open_done;
  wire          win_open_ok;
  wire  [5:0]   win_open_id;
  wire  [WINDOWS-1:0]    win_ready;
  wire  [WINDOWS-1:0]    win_gen;
  wire  [WINDOWS*17-1:0] win_region;
  logic         win_issue_valid;
  logic [5:0]   win_issue_id;
  logic         win_close_valid;
  logic [5:0]   win_close_id;
  wire  [6:0]   win_count;
  logic [8:0]   chk_volume;
  wire          ovl_holds_volume;
  wire          ovl_volume_windows;
  wire          ev_held;

  mwt_overlap #(
    .WINDOWS (WINDOWS)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_volume         (map_volume),
    .map_lba            (map_lba),
    .map_length         (map_length),
    .map_flags          (map_flags),
    .map_tag            (map_tag),
    .map_entry          (map_entry),
    .cmt_valid          (cmt_valid),
    .cmt_ready          (cmt_ready),
    .cmt_slot           (cmt_slot),
    .cmt_gen            (cmt_gen),
    .cmt_status         (cmt_status),
    .cmt_volume         (cmt_volume),
    .cmt_lba            (cmt_lba),
    .cmt_length         (cmt_length),
    .cmt_flags          (cmt_flags),
    .cmt_tag            (cmt_tag),
    .cmt_entry          (cmt_entry),
    .cmt_region         (cmt_region),
    .cmt_span2          (cmt_span2),
    .alloc_ptr          (alloc_ptr),
    .reclaim_ptr        (reclaim_ptr),
    .win_open_valid     (win_open_valid),
    .win_open_region    (win_open_region),
    .win_open_done      (win_open_done),
    .win_open_ok        (win_open_ok),
    .win_open_id        (win_open_id),
    .win_ready          (win_ready),
    .win_gen            (win_gen),
    .win_region         (win_region),
    .win_issue_valid    (win_issue_valid),
    .win_issue_id       (win_issue_id),
    .win_close_valid    (win_close_valid),
    .win_close_id       (win_close_id),
    .win_count          (win_count),
    .chk_volume         (chk_volume),
    .ovl_holds_volume   (ovl_holds_volume),
    .ovl_volume_windows (ovl_volume_windows),
    .ev_held            (ev_held)
  );

  // write record and reference region arithmetic
  typedef struct {
    bit [31:0] tag;
    bit [8:0]  volume;
    bit [47:0] lba;
    bit [15:0] length;
    bit [7:0]  flags;
    bit [63:0] entry;
    int        seq;
    bit [2:0]  status;
    bit [7:0]  start;
    bit        span2;
    bit        held;
  } write_t;

  function automatic write_t make_write(bit [31:0] tag, bit [8:0] volume, bit [47:0] lba, bit [15:0] length,
                                        bit [5:0] shift, bit valid);
    write_t w;
    bit [63:0] last;
    bit [63:0] first;
    bit [63:0] s;
    bit [63:0] e;

    w.tag = tag;
    w.volume = volume;
    w.lba = lba;
    w.length = length;
    w.flags = tag[7:0] ^ 8'h5a;
    w.entry = {tag, 16'h0, 6'd0, shift, 3'b011, valid};
    w.entry[31:16] = tag[15:0] ^ 16'hbeef;
    first = {16'd0, lba};
    last = first + {48'd0, length} - 64'd1;
    s = first >> shift;
    e = last >> shift;
    w.start = s[7:0];
    w.span2 = e != s;
    w.held = 1'b0;
    if (!valid) begin
      w.status = 3'd3;
    end else if (length == 16'd0) begin
      w.status = 3'd4;
    end else if (last >= 64'h1_0000_0000_0000 || e > 64'd255) begin
      w.status = 3'd5;
    end else if (e - s > 64'd1) begin
      w.status = 3'd6;
    end else begin
      w.status = 3'd0;
    end
    return w;
  endfunction

  function automatic bit covers(write_t w, bit [16:0] region);
    return w.status == 3'd0 && w.volume == region[16:8] &&
           (w.start == region[7:0] || (w.span2 && w.start + 8'd1 == region[7:0]));
  endfunction

  function automatic bit shares(write_t a, write_t b);
    return b.status == 3'd0 && (covers(a, {b.volume, b.start}) || (b.span2 && covers(a, {b.volume, b.start + 8'd1})));
  endfunction

  // bench state
  int errors = 0;
  int cycle = 0;
  int seq = 0;
  write_t feed[$];
  write_t pending[$];
  bit [31:0] committed[$];
  int handshake_cycle[bit [31:0]];
  int commit_cycle[bit [31:0]];
  int held_events = 0;
  int stall_cycles = 0;
  bit random_gaps = 1'b0;
  bit auto_reclaim = 1'b1;
  bit random_ready = 1'b0;

  // reference window table
  int unsigned model_alloc = 0;
  int       model_count = 0;
  bit [1:0] model_state [WINDOWS];
  bit [16:0] model_region [WINDOWS];
  bit       model_gen [WINDOWS];
  bit [10:0] model_saved [WINDOWS];
  bit       expect_done = 1'b0;
  bit       expect_ok = 1'b0;
  int       expect_id = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // checks and reference update at every edge
  always @(posedge clk) begin : monitor
    int index;
    int free_id;
    bit open_ok;
    bit [10:0] used;

    if (rst) begin
      model_alloc = 0;
      model_count = 0;
      expect_done = 1'b0;
      for (int k = 0; k < WINDOWS; k++) begin
        model_state[k] = 2'd0;
        model_gen[k] = 1'b0;
      end
    end else begin
      cycle++;

      // window outputs
      if (win_open_done !== expect_done) begin
        fail($sformatf("win_open_done %0d, expected %0d", win_open_done, expect_done));
      end
      if (expect_done && win_open_ok !== expect_ok) begin
        fail($sformatf("win_open_ok %0d, expected %0d", win_open_ok, expect_ok));
      end
      if (expect_done && expect_ok && win_open_id !== expect_id[5:0]) begin
        fail($sformatf("win_open_id %0d, expected %0d", win_open_id, expect_id));
      end
      for (int k = 0; k < WINDOWS; k++) begin
        if (win_ready[k] !== (model_state[k] == 2'd2)) begin
          fail($sformatf("win_ready[%0d] %0d, state %0d", k, win_ready[k], model_state[k]));
        end
        if (win_gen[k] !== model_gen[k]) begin
          fail($sformatf("win_gen[%0d] wrong", k));
        end
        if (model_state[k] != 2'd0 && win_region[k*17 +: 17] !== model_region[k]) begin
          fail($sformatf("win_region[%0d] %h, expected %h", k, win_region[k*17 +: 17], model_region[k]));
        end
      end
      if (win_count !== model_count[6:0]) begin
        fail($sformatf("win_count %0d, expected %0d", win_count, model_count));
      end
      if (alloc_ptr !== model_alloc[10:0]) begin
        fail($sformatf("alloc_ptr %0d, expected %0d", alloc_ptr, model_alloc[10:0]));
      end

      // invalidation checks
      begin
        bit holds;
        bit owns;

        holds = 1'b0;
        owns = 1'b0;
        foreach (pending[p]) begin
          holds |= pending[p].volume == chk_volume && pending[p].entry[0];
        end
        for (int k = 0; k < WINDOWS; k++) begin
          owns |= model_state[k] != 2'd0 && model_region[k][16:8] == chk_volume;
        end
        if (ovl_holds_volume !== holds) begin
          fail($sformatf("ovl_holds_volume %0d, expected %0d for volume %0d", ovl_holds_volume, holds, chk_volume));
        end
        if (ovl_volume_windows !== owns) begin
          fail($sformatf("ovl_volume_windows %0d, expected %0d", ovl_volume_windows, owns));
        end
      end

      // open decision against the state at the start of the cycle
      free_id = -1;
      for (int k = WINDOWS - 1; k >= 0; k--) begin
        if (model_state[k] == 2'd0) begin
          free_id = k;
        end
      end
      open_ok = win_open_valid && free_id >= 0;
      for (int k = 0; k < WINDOWS; k++) begin
        if (model_state[k] != 2'd0 && model_region[k] == win_open_region) begin
          open_ok = 1'b0;
        end
      end
      foreach (pending[p]) begin
        if (pending[p].held && covers(pending[p], win_open_region)) begin
          open_ok = 1'b0;
        end
      end

      // commit
      used = model_alloc[10:0] - reclaim_ptr;
      if (cmt_valid && used == 11'd1024) begin
        fail("cmt_valid with a full table");
      end
      if (cmt_valid && cmt_ready) begin
        index = -1;
        foreach (pending[p]) begin
          if (pending[p].tag == cmt_tag) begin
            index = p;
          end
        end
        if (index < 0) begin
          fail($sformatf("commit of unknown tag %h", cmt_tag));
        end else begin
          write_t w;

          w = pending[index];
          if (cmt_slot !== model_alloc[9:0] || cmt_gen !== model_alloc[10]) begin
            fail($sformatf("slot %0d gen %0d, expected %0d", cmt_slot, cmt_gen, model_alloc[10:0]));
          end
          if (cmt_status !== w.status) begin
            fail($sformatf("tag %h status %0d, expected %0d", w.tag, cmt_status, w.status));
          end
          if (cmt_volume !== w.volume || cmt_lba !== w.lba || cmt_length !== w.length || cmt_flags !== w.flags ||
              cmt_entry !== w.entry) begin
            fail($sformatf("tag %h fields differ", w.tag));
          end
          if (w.status == 3'd0 && (cmt_region !== {w.volume, w.start} || cmt_span2 !== w.span2)) begin
            fail($sformatf("tag %h region %h span %0d, expected %h %0d", w.tag, cmt_region, cmt_span2,
                           {w.volume, w.start}, w.span2));
          end
          for (int k = 0; k < WINDOWS; k++) begin
            if (model_state[k] != 2'd0 && covers(w, model_region[k])) begin
              fail($sformatf("tag %h commits through open window %0d", w.tag, k));
            end
          end
          for (int p = 0; p < index; p++) begin
            if (shares(pending[p], w)) begin
              fail($sformatf("tag %h passes older tag %h on a shared region", w.tag, pending[p].tag));
            end
          end
          pending.delete(index);
          committed.push_back(w.tag);
          commit_cycle[w.tag] = cycle;
        end
        model_alloc = model_alloc + 1;
      end

      if (ev_held) begin
        held_events++;
        foreach (pending[p]) begin
          if (pending[p].tag == dut.dec_tag) begin
            pending[p].held = 1'b1;
          end
        end
      end
      if (map_valid && !map_ready) begin
        stall_cycles++;
      end

      // window table next state, close first
      expect_done = win_open_valid;
      expect_ok = open_ok;
      expect_id = free_id;
      for (int k = 0; k < WINDOWS; k++) begin
        if (win_close_valid && win_close_id == k) begin
          if (model_state[k] != 2'd0) begin
            model_count--;
          end
          model_state[k] = 2'd0;
        end else if (model_state[k] == 2'd1 && model_saved[k] == reclaim_ptr) begin
          model_state[k] = 2'd2;
        end else if (model_state[k] == 2'd2 && win_issue_valid && win_issue_id == k) begin
          model_state[k] = 2'd3;
        end
      end
      if (open_ok) begin
        model_state[free_id] = 2'd1;
        model_region[free_id] = win_open_region;
        model_gen[free_id] = ~model_gen[free_id];
        model_saved[free_id] = model_alloc[10:0];
        model_count++;
      end

      // write accepted from the map
      if (map_valid && map_ready) begin
        write_t w;

        w = feed.pop_front();
        if (w.tag != map_tag) begin
          fail("feed out of step with map_tag");
        end
        w.seq = seq++;
        pending.push_back(w);
        handshake_cycle[w.tag] = cycle;
      end
    end
  end

  // map side driver, valid held until taken; it runs after the test's own negedge actions
  bit map_taken;

  always @(posedge clk) begin
    map_taken <= map_valid & map_ready;
  end

  always @(negedge clk) begin : map_driver
    #0.2;
    if (rst) begin
      map_valid = 1'b0;
    end else if (!map_valid || map_taken) begin
      if (feed.size() > 0 && (!random_gaps || $urandom_range(3) != 0)) begin
        map_valid = 1'b1;
        map_volume = feed[0].volume;
        map_lba = feed[0].lba;
        map_length = feed[0].length;
        map_flags = feed[0].flags;
        map_tag = feed[0].tag;
        map_entry = feed[0].entry;
      end else begin
        map_valid = 1'b0;
      end
    end
  end

  // table side: reclaim follows commits unless the test sets it
  always @(negedge clk) begin : table_driver
    #0.2;
    if (rst) begin
      reclaim_ptr = 11'd0;
    end else if (auto_reclaim && reclaim_ptr != alloc_ptr && $urandom_range(2) == 0) begin
      reclaim_ptr = reclaim_ptr + 11'd1;
    end
    if (random_ready) begin
      cmt_ready = $urandom_range(4) != 0;
    end
  end

  // scanner side helpers
  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic request_open(bit [16:0] region);
    win_open_valid = 1'b1;
    win_open_region = region;
    @(negedge clk);
    win_open_valid = 1'b0;
  endtask

  // open, then check the answer that comes one cycle later
  task automatic open_window(bit [16:0] region, bit ok, output int id);
    request_open(region);
    if (win_open_ok !== ok) begin
      fail($sformatf("open of %h answered %0d, expected %0d", region, win_open_ok, ok));
    end
    id = win_open_id;
  endtask

  task automatic close_window(int id);
    win_close_valid = 1'b1;
    win_close_id = id[5:0];
    @(negedge clk);
    win_close_valid = 1'b0;
  endtask

  task automatic issue_window(int id);
    win_issue_valid = 1'b1;
    win_issue_id = id[5:0];
    @(negedge clk);
    win_issue_valid = 1'b0;
  endtask

  task automatic send(write_t w);
    feed.push_back(w);
  endtask

  task automatic drain(int limit = 5000);
    int n;

    n = 0;
    while ((feed.size() > 0 || pending.size() > 0 || reclaim_ptr != alloc_ptr) && n < limit) begin
      step();
      n++;
    end
    if (n >= limit) begin
      fail($sformatf("drain timed out with %0d pending", pending.size()));
    end
  endtask

  function automatic bit is_committed(bit [31:0] tag);
    return commit_cycle.exists(tag);
  endfunction

  task automatic expect_order(bit [31:0] tags[$]);
    for (int k = 1; k < tags.size(); k++) begin
      if (!is_committed(tags[k - 1]) || !is_committed(tags[k]) ||
          commit_cycle[tags[k - 1]] >= commit_cycle[tags[k]]) begin
        fail($sformatf("tag %h did not commit before tag %h", tags[k - 1], tags[k]));
      end
    end
  endtask

  bit [31:0] next_tag = 32'h1000;

  function automatic bit [31:0] new_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic write_t region_write(bit [8:0] volume, bit [7:0] region, bit [15:0] length = 16'd1);
    return make_write(new_tag(), volume, {32'd0, region, 8'h00} + 48'h10, length, 6'd8, 1'b1);
  endfunction

  // directed cases
  task automatic case_no_window();
    write_t w;

    w = region_write(9'd1, 8'h10, 16'd8);
    send(w);
    drain();
    if (!is_committed(w.tag) || commit_cycle[w.tag] - handshake_cycle[w.tag] != 2) begin
      fail("write without a window did not commit two cycles after the map handshake");
    end
  endtask

  task automatic case_held_then_closed();
    write_t held;
    write_t other;
    int id;
    int events;
    int closed;

    events = held_events;
    open_window({9'd1, 8'h20}, 1'b1, id);
    held = region_write(9'd1, 8'h20);
    other = region_write(9'd1, 8'h30);
    send(held);
    send(other);
    step(12);
    if (is_committed(held.tag) || !is_committed(other.tag)) begin
      fail("held write committed, or a later write to another region did not");
    end
    if (held_events != events + 1) begin
      fail("ev_held did not pulse once");
    end
    closed = cycle + 1;
    close_window(id);
    drain();
    if (!is_committed(held.tag) || commit_cycle[held.tag] != closed + 1) begin
      fail("held write did not commit in the cycle after the close");
    end
  endtask

  task automatic case_open_at_commit();
    write_t w;
    int id;
    int opened;
    int slot;

    auto_reclaim = 1'b0;
    drain();
    cmt_ready = 1'b0;
    w = region_write(9'd1, 8'h40);
    send(w);
    while (!cmt_valid) begin
      step();
    end
    step(2);
    slot = alloc_ptr;
    cmt_ready = 1'b1;
    opened = cycle + 1;
    open_window({9'd1, 8'h50}, 1'b1, id);
    if (!is_committed(w.tag) || commit_cycle[w.tag] != opened) begin
      fail("write did not commit in the cycle the window opened");
    end
    step(6);
    if (win_ready[id]) begin
      fail("window ready before the write that committed with its open completed");
    end
    reclaim_ptr = slot[10:0] + 11'd1;
    step();
    if (!win_ready[id]) begin
      fail("window not ready with the reclaim pointer at its saved pointer");
    end
    close_window(id);

    // a write committing in the open cycle on the same region is a prior write, not held
    cmt_ready = 1'b0;
    w = region_write(9'd1, 8'h41);
    send(w);
    while (!cmt_valid) begin
      step();
    end
    cmt_ready = 1'b1;
    opened = cycle + 1;
    open_window({9'd1, 8'h41}, 1'b1, id);
    if (!is_committed(w.tag) || commit_cycle[w.tag] != opened) begin
      fail("write on the region did not commit in the cycle the window opened");
    end
    open_window({9'd1, 8'h41}, 1'b0, slot);
    close_window(id);
    auto_reclaim = 1'b1;
    drain();
  endtask

  task automatic case_second_region();
    write_t w;
    int first;
    int second;
    int events;

    // a held write's second region cannot be opened
    open_window({9'd2, 8'h10}, 1'b1, first);
    w = make_write(new_tag(), 9'd2, 48'h10fe, 16'd4, 6'd8, 1'b1);
    if (!w.span2 || w.status != 3'd0) begin
      fail("bench write does not span two regions");
    end
    send(w);
    step(8);
    open_window({9'd2, 8'h11}, 1'b0, second);
    close_window(first);
    drain();

    // a write on the map outputs in the open cycle is compared with the new window
    events = held_events;
    w = make_write(new_tag(), 9'd2, 48'h30fe, 16'd4, 6'd8, 1'b1);
    random_gaps = 1'b0;
    send(w);
    open_window({9'd2, 8'h31}, 1'b1, second);
    if (handshake_cycle[w.tag] != cycle) begin
      fail("write was not taken from the map in the open cycle");
    end
    step(10);
    if (is_committed(w.tag) || held_events != events + 1) begin
      fail("write taken in the open cycle was not held by the new window");
    end
    close_window(second);
    drain();

    // a window opened over a write in the compare stage holds it
    events = held_events;
    w = region_write(9'd2, 8'h40);
    send(w);
    while (!handshake_cycle.exists(w.tag)) begin
      step();
    end
    open_window({9'd2, 8'h40}, 1'b1, second);
    step(10);
    if (is_committed(w.tag) || held_events != events + 1) begin
      fail("write in the compare stage at the open was not held");
    end
    close_window(second);
    drain();

    // and one waiting in the decision stage
    events = held_events;
    cmt_ready = 1'b0;
    w = region_write(9'd2, 8'h48);
    send(w);
    step(4);
    open_window({9'd2, 8'h48}, 1'b1, second);
    cmt_ready = 1'b1;
    step(10);
    if (is_committed(w.tag) || held_events != events + 1) begin
      fail("write stalled in the decision stage at the open was not held");
    end
    close_window(second);
    drain();
  endtask

  task automatic case_order();
    write_t w[$];
    bit [31:0] tags[$];
    int id;

    open_window({9'd3, 8'h05}, 1'b1, id);
    w.push_back(region_write(9'd3, 8'h05));
    w.push_back(region_write(9'd3, 8'h05));
    w.push_back(region_write(9'd3, 8'h05));
    w.push_back(make_write(new_tag(), 9'd3, 48'h05f0, 16'h20, 6'd8, 1'b1));
    foreach (w[k]) begin
      send(w[k]);
      tags.push_back(w[k].tag);
    end
    step(12);
    close_window(id);
    drain();
    expect_order(tags);
  endtask

  task automatic case_full_queue();
    write_t w[$];
    write_t other;
    bit [31:0] tags[$];
    int id;
    int events;
    int stalls;

    events = held_events;
    open_window({9'd4, 8'h01}, 1'b1, id);
    for (int k = 0; k < 6; k++) begin
      w.push_back(region_write(9'd4, 8'h01));
      send(w[k]);
      tags.push_back(w[k].tag);
    end
    other = region_write(9'd4, 8'h02);
    send(other);
    step(12);
    stalls = stall_cycles;
    step(10);
    if (held_events != events + 4) begin
      fail($sformatf("%0d writes entered the holding queue, expected 4", held_events - events));
    end
    if (stall_cycles != stalls + 10 || map_ready) begin
      fail("a full holding queue did not stall the map side");
    end
    if (committed.size() > 0 && is_committed(other.tag)) begin
      fail("a write behind the stall committed");
    end
    close_window(id);
    drain();
    expect_order(tags);
  endtask

  task automatic case_barrier();
    write_t w;
    int id;
    int base;

    auto_reclaim = 1'b0;
    base = reclaim_ptr;
    for (int k = 0; k < 3; k++) begin
      w = region_write(9'd5, k[7:0]);
      send(w);
    end
    while (pending.size() > 0 || feed.size() > 0) begin
      step();
    end
    open_window({9'd5, 8'h80}, 1'b1, id);
    for (int k = 0; k < 3; k++) begin
      reclaim_ptr = base[10:0] + k[10:0];
      step(2);
      if (win_ready[id]) begin
        fail($sformatf("window ready with %0d of 3 prior writes completed", k));
      end
    end
    reclaim_ptr = base[10:0] + 11'd3;
    step();
    if (!win_ready[id]) begin
      fail("window not ready after its prior writes completed");
    end
    issue_window(id);
    if (win_ready[id]) begin
      fail("window still ready after issue");
    end
    close_window(id);
    auto_reclaim = 1'b1;
    drain();
  endtask

  task automatic case_windows_full();
    int id;
    int ids[WINDOWS];

    for (int k = 0; k < WINDOWS; k++) begin
      open_window({9'd6, k[7:0]}, 1'b1, ids[k]);
      if (ids[k] != k) begin
        fail($sformatf("window id %0d, expected %0d", ids[k], k));
      end
    end
    open_window({9'd6, 8'hf0}, 1'b0, id);
    open_window({9'd6, 8'h00}, 1'b0, id);
    close_window(ids[WINDOWS / 2]);
    open_window({9'd6, 8'h00}, 1'b0, id);
    open_window({9'd6, 8'hf0}, 1'b1, id);
    if (id != WINDOWS / 2) begin
      fail("a closed window was not reused");
    end
    for (int k = 0; k < WINDOWS; k++) begin
      close_window(k);
    end
    if (win_count != 0) begin
      fail("win_count not zero after closing every window");
    end
  endtask

  task automatic case_table_full();
    write_t w;
    int start_count;

    auto_reclaim = 1'b0;
    drain();
    start_count = committed.size();
    for (int k = 0; k < 1025; k++) begin
      w = make_write(new_tag(), 9'd7, {32'd0, k[7:0], 8'h00}, 16'd1, 6'd8, 1'b1);
      send(w);
    end
    step(1100);
    if (committed.size() != start_count + 1024 || cmt_valid || pending.size() != 1) begin
      fail($sformatf("%0d commits with the table full, expected 1024", committed.size() - start_count));
    end
    reclaim_ptr = reclaim_ptr + 11'd1;
    step(3);
    if (committed.size() != start_count + 1025) begin
      fail("no commit after one slot was reclaimed");
    end
    auto_reclaim = 1'b1;
    drain();
  endtask

  task automatic case_errors();
    write_t w[$];
    bit [2:0] expected[$];
    int id;
    int events;

    open_window({9'd8, 8'h00}, 1'b1, id);
    events = held_events;
    w.push_back(make_write(new_tag(), 9'd8, 48'h0, 16'd4, 6'd8, 1'b0));
    expected.push_back(3'd3);
    w.push_back(make_write(new_tag(), 9'd8, 48'h0, 16'd0, 6'd8, 1'b0));
    expected.push_back(3'd3);
    w.push_back(make_write(new_tag(), 9'd8, 48'h0, 16'd0, 6'd8, 1'b1));
    expected.push_back(3'd4);
    w.push_back(make_write(new_tag(), 9'd8, 48'hffff_ffff_ffff, 16'd0, 6'd0, 1'b1));
    expected.push_back(3'd4);
    w.push_back(make_write(new_tag(), 9'd8, 48'hffff_ffff_ffff, 16'd2, 6'd0, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'hffff_ffff_ffff, 16'd2, 6'd40, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'hffff_ffff_ffff, 16'd1, 6'd40, 1'b1));
    expected.push_back(3'd0);
    w.push_back(make_write(new_tag(), 9'd8, 48'hff00_0000_0000, 16'hffff, 6'd40, 1'b1));
    expected.push_back(3'd0);
    w.push_back(make_write(new_tag(), 9'd8, 48'd256, 16'd1, 6'd0, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'd255, 16'd2, 6'd0, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'd250, 16'd10, 6'd0, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'd254, 16'd2, 6'd0, 1'b1));
    expected.push_back(3'd0);
    w.push_back(make_write(new_tag(), 9'd8, 48'd0, 16'd3, 6'd0, 1'b1));
    expected.push_back(3'd6);
    w.push_back(make_write(new_tag(), 9'd8, 48'h0f, 16'h12, 6'd4, 1'b1));
    expected.push_back(3'd6);
    w.push_back(make_write(new_tag(), 9'd8, 48'h10f, 16'h11, 6'd4, 1'b1));
    expected.push_back(3'd0);
    w.push_back(make_write(new_tag(), 9'd8, 48'h1ffff, 16'd2, 6'd16, 1'b1));
    expected.push_back(3'd0);
    w.push_back(make_write(new_tag(), 9'd8, 48'h1fffff, 16'hffff, 6'd20, 1'b1));
    expected.push_back(3'd0);
    w.push_back(make_write(new_tag(), 9'd8, 48'h1ff_ffff, 16'hffff, 6'd17, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'hff_ffff_ffff, 16'h2, 6'd32, 1'b1));
    expected.push_back(3'd5);
    w.push_back(make_write(new_tag(), 9'd8, 48'hfe_ffff_ffff, 16'h2, 6'd32, 1'b1));
    expected.push_back(3'd0);
    foreach (w[k]) begin
      if (w[k].status != expected[k]) begin
        fail($sformatf("bench reference gives status %0d for case %0d, expected %0d", w[k].status, k,
                       expected[k]));
      end
      send(w[k]);
    end
    drain();
    if (held_events != events) begin
      fail("an error write was held by the window on its region");
    end
    close_window(id);
  endtask

  task automatic case_checks();
    write_t w;
    int id;

    open_window({9'd9, 8'h10}, 1'b1, id);
    chk_volume = 9'd9;
    step();
    if (!ovl_volume_windows || ovl_holds_volume) begin
      fail("volume checks wrong with one window open");
    end
    chk_volume = 9'd10;
    step();
    if (ovl_volume_windows) begin
      fail("window reported for another volume");
    end
    w = region_write(9'd9, 8'h10);
    send(w);
    chk_volume = 9'd9;
    step(6);
    if (!ovl_holds_volume) begin
      fail("held write of the volume not reported");
    end
    close_window(id);
    drain();
    if (ovl_holds_volume || ovl_volume_windows) begin
      fail("volume checks still set after the write committed and the window closed");
    end
  endtask

  // random traffic on a few regions with every reference check running
  task automatic case_random(int cycles);
    random_gaps = 1'b1;
    random_ready = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      if (feed.size() < 4 && $urandom_range(2) == 0) begin
        write_t w;
        bit [5:0] shift;
        bit [47:0] lba;
        bit [15:0] length;

        shift = $urandom_range(3) == 0 ? 6'd40 : 6'd4;
        lba = shift == 6'd40 ? {8'($urandom_range(255)), 40'hff_ffff_fff0 + 40'($urandom_range(15))} :
                               48'($urandom_range(150));
        length = $urandom_range(15) == 0 ? 16'd0 : 16'($urandom_range(1, 24));
        w = make_write(new_tag(), 9'($urandom_range(2)), lba, length, shift, $urandom_range(20) != 0);
        send(w);
      end
      if (!win_open_valid && $urandom_range(6) == 0) begin
        win_open_valid = 1'b1;
        win_open_region = $urandom_range(1) == 0 ? {9'($urandom_range(2)), 8'($urandom_range(9))} :
                                                   {9'($urandom_range(2)), 8'hff};
      end else begin
        win_open_valid = 1'b0;
      end
      win_issue_valid = $urandom_range(3) == 0;
      win_issue_id = 6'($urandom_range(WINDOWS - 1));
      win_close_valid = $urandom_range(2) == 0;
      win_close_id = 6'($urandom_range(WINDOWS + 1));
      chk_volume = 9'($urandom_range(3));
      step();
    end
    win_open_valid = 1'b0;
    win_issue_valid = 1'b0;
    win_close_valid = 1'b0;
    random_gaps = 1'b0;
    random_ready = 1'b0;
    cmt_ready = 1'b1;
    for (int k = 0; k < WINDOWS; k++) begin
      close_window(k);
    end
    drain();
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst = 1'b1;
    cmt_ready = 1'b1;
    win_open_valid = 1'b0;
    win_open_region = 17'd0;
    win_issue_valid = 1'b0;
    win_issue_id = 6'd0;
    win_close_valid = 1'b0;
    win_close_id = 6'd0;
    chk_volume = 9'd0;
    step(4);
    rst = 1'b0;
    step(2);

    case_no_window();
    case_held_then_closed();
    case_open_at_commit();
    case_second_region();
    case_order();
    case_full_queue();
    case_barrier();
    case_windows_full();
    case_table_full();
    case_errors();
    case_checks();
    case_random(6000);

    if (pending.size() != 0 || feed.size() != 0) begin
      fail("writes left behind");
    end
    if (errors == 0) begin
      $display("PASS overlap_tb WINDOWS=%0d commits=%0d held=%0d stalls=%0d", WINDOWS, committed.size(),
               held_events, stall_cycles);
    end else begin
      $display("FAIL overlap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL overlap_tb: time-out");
    $finish;
  end

endmodule

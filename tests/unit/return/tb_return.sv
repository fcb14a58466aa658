`timescale 1ns/1ps

module tb_return;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_busy = 1'b1;

  always #1 clk = ~clk;

  // commit side, played by the bench
  logic         cmt_valid = 1'b0;
  logic         cmt_ready;
  logic [9:0]   cmt_slot;
  logic         cmt_gen;
  logic [2:0]   cmt_status = '0;
  logic [8:0]   cmt_volume = '0;
  logic [47:0]  cmt_lba = '0;
  logic [15:0]  cmt_length = '0;
  logic [7:0]   cmt_flags = '0;
  logic [31:0]  cmt_tag = '0;
  logic [63:0]  cmt_entry = '0;
  logic [16:0]  cmt_region = '0;
  logic         cmt_span2 = 1'b0;
  logic [10:0]  alloc_ptr = '0;
  logic [10:0]  reclaim_ptr;

  logic         rec_write;
  logic [9:0]   rec_slot;
  logic         rec_gen;
  logic [127:0] rec_data;
  logic [2:0]   rec_pending;
  logic [2:0]   rec_rejected;
  logic [2:0]   q_push;
  logic [127:0] q_desc [3];
  logic [2:0]   q_room;
  logic [2:0]   port_retired;

  logic [2:0]   rdesc_valid;
  logic [127:0] rdesc_data [3];
  wire  [2:0]   rdesc_ready;
  wire  [2:0]   rack_valid;
  wire  [63:0]  rack_data [3];
  logic [2:0]   rack_ready;

  logic         retire_valid = 1'b0;
  logic         retire_restore = 1'b0;
  logic [1:0]   retire_port = '0;
  logic         retire_done;

  logic         done_valid;
  logic         done_ready;
  logic [127:0] done_record;
  logic [2:0]   done_accepted;
  logic [2:0]   done_rejected;
  logic         done_assumed;
  logic         cpl_fire;
  logic         set_valid;
  logic [16:0]  set_index;
  logic         set_span2;
  logic         set_done = 1'b0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready = 1'b0;
  logic         ev_completed;
  logic         ev_partial;
  logic         ev_error;
  logic         ev_ack_dropped;
  logic [19:0]  age_limit = 20'd3000;
  logic         owt_stalled;

  mwt_fanout u_fanout (
    .clk          (clk),
    .rst          (rst),
    .cmt_valid    (cmt_valid),
    .cmt_ready    (cmt_ready),
    .cmt_slot     (cmt_slot),
    .cmt_gen      (cmt_gen),
    .cmt_status   (cmt_status),
    .cmt_volume   (cmt_volume),
    .cmt_lba      (cmt_lba),
    .cmt_length   (cmt_length),
    .cmt_flags    (cmt_flags),
    .cmt_tag      (cmt_tag),
    .cmt_entry    (cmt_entry),
    .cmt_region   (cmt_region),
    .cmt_span2    (cmt_span2),
    .port_retired (port_retired),
    .rec_write    (rec_write),
    .rec_slot     (rec_slot),
    .rec_gen      (rec_gen),
    .rec_data     (rec_data),
    .rec_pending  (rec_pending),
    .rec_rejected (rec_rejected),
    .q_push       (q_push),
    .q0_desc      (q_desc[0]),
    .q1_desc      (q_desc[1]),
    .q2_desc      (q_desc[2]),
    .q_room       (q_room)
  );

  for (genvar p = 0; p < 3; p++) begin : g_queue
    mwt_replica_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .flush     (port_retired[p]),
      .push      (q_push[p]),
      .push_desc (q_desc[p]),
      .room      (q_room[p]),
      .out_valid (rdesc_valid[p]),
      .out_data  (rdesc_data[p]),
      .out_ready (rdesc_ready[p])
    );
  end

  mwt_owt u_owt (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .init_busy      (init_busy),
    .rec_write      (rec_write),
    .rec_slot       (rec_slot),
    .rec_gen        (rec_gen),
    .rec_data       (rec_data),
    .rec_pending    (rec_pending),
    .rec_rejected   (rec_rejected),
    .alloc_ptr      (alloc_ptr),
    .reclaim_ptr    (reclaim_ptr),
    .rack0_valid    (rack_valid[0]),
    .rack0_data     (rack_data[0]),
    .rack0_ready    (rack_ready[0]),
    .rack1_valid    (rack_valid[1]),
    .rack1_data     (rack_data[1]),
    .rack1_ready    (rack_ready[1]),
    .rack2_valid    (rack_valid[2]),
    .rack2_data     (rack_data[2]),
    .rack2_ready    (rack_ready[2]),
    .retire_valid   (retire_valid),
    .retire_restore (retire_restore),
    .retire_port    (retire_port),
    .retire_done    (retire_done),
    .port_retired   (port_retired),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_record    (done_record),
    .done_accepted  (done_accepted),
    .done_rejected  (done_rejected),
    .done_assumed   (done_assumed),
    .cpl_fire       (cpl_fire),
    .age_limit      (age_limit),
    .owt_stalled    (owt_stalled),
    .ev_ack_dropped (ev_ack_dropped)
  );

  mwt_completion u_completion (
    .clk           (clk),
    .rst           (rst),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_record   (done_record),
    .done_accepted (done_accepted),
    .done_rejected (done_rejected),
    .done_assumed  (done_assumed),
    .cpl_fire      (cpl_fire),
    .set_valid     (set_valid),
    .set_index     (set_index),
    .set_span2     (set_span2),
    .set_done      (set_done),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_ready     (cpl_ready),
    .ev_completed  (ev_completed),
    .ev_partial    (ev_partial),
    .ev_error      (ev_error)
  );

  // parent model, indexed by commit order
  typedef struct {
    logic [2:0]  status;
    logic [8:0]  volume;
    logic [47:0] lba;
    logic [15:0] length;
    logic [7:0]  flags;
    logic [31:0] tag;
    logic [63:0] entry;
    logic [16:0] region;
    logic        span2;
    logic [2:0]  pushed;
    logic [2:0]  rejected;
    int          commit_cycle;
  } parent_t;

  typedef struct {
    int  seq;
    int  due;
    bit  reject;
    bit  bad;
    logic [11:0] word;
  } ack_t;

  parent_t parents [int];
  int      offered [$];
  parent_t offer_queue [$];
  int      committed = 0;
  int      completed = 0;
  int      cycle = 0;
  int      errors = 0;
  int      drops_seen = 0;
  int      sets_seen = 0;
  int      partials_seen = 0;
  int      failed_seen = 0;
  int      errors_seen = 0;
  int      events_completed = 0;
  int      events_partial = 0;
  int      events_error = 0;
  int      stall_cycles = 0;

  // replica behaviour knobs
  int      ready_rate [3] = '{100, 100, 100};
  int      ack_min = 2;
  int      ack_max = 2;
  int      reject_rate = 0;
  bit      silent [3] = '{0, 0, 0};
  bit      in_order = 1'b1;
  int      cpl_rate = 100;
  int      set_delay_max = 4;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic parent_t make_parent(input int status, input logic [2:0] ports, input bit span2);
    parent_t p;
    p.status = 3'(status);
    p.volume = 9'($urandom);
    p.lba = {$urandom, $urandom};
    p.length = 16'($urandom_range(1, 65535));
    p.flags = 8'($urandom);
    p.tag = $urandom;
    p.entry = {$urandom, 16'($urandom), 4'd0, 2'd0, 6'($urandom_range(0, 40)), ports, 1'b1};
    p.region = {p.volume, 8'($urandom)};
    p.span2 = span2;
    p.pushed = '0;
    p.rejected = '0;
    p.commit_cycle = 0;
    return p;
  endfunction

  function automatic logic [2:0] random_ports();
    case ($urandom_range(3))
      0: return 3'b011;
      1: return 3'b101;
      2: return 3'b110;
      default: return 3'b111;
    endcase
  endfunction

  // commit driver: present the head of the offer queue while the table has room
  always @(negedge clk) begin
    logic full;
    full = (alloc_ptr - reclaim_ptr) >= 11'd1024;
    if (!rst && offer_queue.size() != 0 && !full) begin
      parent_t p;
      p = offer_queue[0];
      cmt_valid = 1'b1;
      cmt_slot = alloc_ptr[9:0];
      cmt_gen = alloc_ptr[10];
      cmt_status = p.status;
      cmt_volume = p.volume;
      cmt_lba = p.lba;
      cmt_length = p.length;
      cmt_flags = p.flags;
      cmt_tag = p.tag;
      cmt_entry = p.status == 0 ? p.entry : {$urandom, $urandom};
      cmt_region = p.region;
      cmt_span2 = p.span2;
    end else begin
      cmt_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cmt_valid && cmt_ready) begin
      parent_t p;
      p = offer_queue.pop_front();
      if (p.status == 0) begin
        p.pushed = p.entry[3:1] & ~port_retired;
        p.rejected = p.entry[3:1] & port_retired;
      end
      p.commit_cycle = cycle;
      parents[committed] = p;
      if (p.pushed[0])
        g_replica[0].expect_q.push_back(committed);
      if (p.pushed[1])
        g_replica[1].expect_q.push_back(committed);
      if (p.pushed[2])
        g_replica[2].expect_q.push_back(committed);
      committed <= committed + 1;
      alloc_ptr <= alloc_ptr + 11'd1;
    end
    if (cmt_valid && !cmt_ready)
      stall_cycles <= stall_cycles + 1;
  end

  // replicas take descriptors, check them and send acknowledgements
  for (genvar n = 0; n < 3; n++) begin : g_replica
    int          expect_q [$];
    ack_t        pool [$];
    logic        valid = 1'b0;
    logic [63:0] data = '0;
    logic        ready = 1'b0;
    logic        bad = 1'b0;
    logic        taken = 1'b0;
    int          drops = 0;

    assign rack_valid[n] = valid;
    assign rack_data[n] = data;
    assign rdesc_ready[n] = ready;

    always @(posedge clk) begin
      taken <= valid & rack_ready[n];
      if (valid && rack_ready[n] && bad)
        drops <= drops + 1;
      if (rdesc_valid[n] && ready) begin
        if (expect_q.size() == 0) begin
          fail($sformatf("unexpected descriptor on port %0d", n));
        end else begin
          int s;
          parent_t p;
          logic [127:0] want;
          s = expect_q.pop_front();
          p = parents[s];
          want = {p.tag, p.length, p.lba, p.entry[16 * n + 16 +: 16], p.flags[2:0], 2'(n), 1'(s >> 10), 10'(s)};
          if (rdesc_data[n] !== want)
            fail($sformatf("port %0d descriptor %h, expected %h", n, rdesc_data[n], want));
          if (!silent[n]) begin
            ack_t a;
            a.seq = s;
            a.due = cycle + $urandom_range(ack_min, ack_max);
            a.reject = $urandom_range(99) < reject_rate;
            a.bad = 1'b0;
            a.word = {a.reject, 1'(s >> 10), 10'(s)};
            if (a.reject)
              parents[s].rejected[n] = 1'b1;
            pool.push_back(a);
          end
        end
      end
    end

    always @(negedge clk) begin
      if (valid && taken)
        valid = 1'b0;
      if (!valid && pool.size() != 0) begin
        int pick;
        pick = in_order ? 0 : $urandom_range(pool.size() - 1);
        if (pool[pick].due <= cycle) begin
          valid = 1'b1;
          data = {$urandom, 20'($urandom), pool[pick].word};
          bad = pool[pick].bad;
          pool.delete(pick);
        end
      end
      ready = $urandom_range(99) < ready_rate[n];
    end
  end

  always @(negedge clk) begin
    cpl_ready = $urandom_range(99) < cpl_rate;
  end

  always @(posedge clk) begin
    if (ev_ack_dropped)
      drops_seen <= drops_seen + 1;
  end

  function automatic int drops_expected();
    return g_replica[0].drops + g_replica[1].drops + g_replica[2].drops;
  endfunction

  task automatic send(input int port, input ack_t a);
    case (port)
      0: g_replica[0].pool.push_back(a);
      1: g_replica[1].pool.push_back(a);
      default: g_replica[2].pool.push_back(a);
    endcase
  endtask

  function automatic ack_t good(input int seq);
    ack_t a;
    a.seq = seq;
    a.due = 0;
    a.reject = 1'b0;
    a.bad = 1'b0;
    a.word = {1'b0, 1'(seq >> 10), 10'(seq)};
    return a;
  endfunction

  // bitmap: answer each set after a random delay
  typedef struct {
    logic [16:0] index;
    logic        span2;
  } set_t;

  set_t sets_done [$];
  int   set_wait = -1;

  always @(posedge clk) begin
    if (set_done) begin
      set_done <= 1'b0;
    end else if (set_valid) begin
      if (set_wait < 0) begin
        set_wait <= $urandom_range(0, set_delay_max);
      end else if (set_wait == 0) begin
        set_t s;
        s.index = set_index;
        s.span2 = set_span2;
        sets_done.push_back(s);
        set_done <= 1'b1;
        set_wait <= -1;
        sets_seen <= sets_seen + 1;
      end else begin
        set_wait <= set_wait - 1;
      end
    end
  end

  // host completions, checked in commit order
  logic cpl_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      cpl_seen <= 1'b0;
    end else if (cpl_valid) begin
      parent_t p;
      logic [2:0] accepted;
      logic [2:0] status;
      logic [63:0] want;
      p = parents.exists(completed) ? parents[completed] : make_parent(0, 3'b011, 1'b0);
      if (!parents.exists(completed))
        fail("completion ahead of its commit");
      if (p.status != 0) begin
        status = p.status;
        accepted = '0;
        p.rejected = '0;
      end else begin
        accepted = (p.pushed & ~p.rejected);
        status = p.rejected == 0 ? 3'd0 : (accepted != 0 ? 3'd1 : 3'd2);
      end
      want = {7'd0, p.volume, 2'd0, p.rejected, accepted, 8'(status), p.tag};
      if (!cpl_seen && status == 3'd1) begin
        if (sets_done.size() == 0)
          fail($sformatf("PARTIAL completion %0d presented ahead of its bitmap set", completed));
        else begin
          if (sets_done[0].index !== p.region || sets_done[0].span2 !== p.span2)
            fail("bitmap set for the wrong regions");
          void'(sets_done.pop_front());
        end
      end
      if (cpl_data !== want)
        fail($sformatf("completion %0d is %h, expected %h", completed, cpl_data, want));
      cpl_seen <= ~cpl_ready;
      if (cpl_ready) begin
        completed <= completed + 1;
        if (status == 3'd1)
          partials_seen <= partials_seen + 1;
        if (status == 3'd2)
          failed_seen <= failed_seen + 1;
        if (status > 3'd2)
          errors_seen <= errors_seen + 1;
      end
    end
  end

  // event pulses for the counters
  always @(posedge clk) begin
    if (ev_completed)
      events_completed <= events_completed + 1;
    if (ev_partial)
      events_partial <= events_partial + 1;
    if (ev_error)
      events_error <= events_error + 1;
  end

  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic offer(input parent_t p);
    offer_queue.push_back(p);
  endtask

  task automatic settle(input int limit);
    int guard = 0;
    while ((offer_queue.size() != 0 || completed != committed) && guard < limit) begin
      step(1);
      guard++;
    end
    if (offer_queue.size() != 0 || completed != committed)
      fail($sformatf("parents did not complete: offered %0d committed %0d completed %0d", offer_queue.size(), committed, completed));
    step(8);
  endtask

  task automatic inject(input int port, input logic [11:0] word);
    ack_t a;
    a.seq = -1;
    a.due = 0;
    a.reject = 1'b0;
    a.bad = 1'b1;
    a.word = word;
    send(port, a);
  endtask

  // cycles from the commit of a lone parent, whose port 1 stays silent, to the rise of the stall flag, less the limit
  task automatic stall_delay(input logic [19:0] limit, input string name, output int delay);
    int seq;
    seq = committed;
    age_limit = limit;
    silent = '{0, 1, 0};
    offer(make_parent(0, 3'b011, 1'b0));
    while (committed == seq)
      step(1);
    while (!owt_stalled && cycle - parents[seq].commit_cycle < int'(limit) + 200)
      step(1);
    delay = cycle - parents[seq].commit_cycle - int'(limit);
    if (!owt_stalled) begin
      fail($sformatf("stall flag not raised within %0d cycles of a commit with AGE_LIMIT %s", int'(limit) + 200, name));
      delay = -1;
    end
    send(1, good(seq));
    settle(200);
    if (owt_stalled)
      fail($sformatf("stall flag held after a completion with AGE_LIMIT %s", name));
    silent = '{0, 0, 0};
  endtask

  initial begin
    int first;
    int mark;
    int delay;
    int delay_top;
    int start_cycle;
    int start_done;
    parent_t p;

    step(4);
    rst = 1'b0;
    step(20);
    if (rack_ready != 0)
      fail("acknowledgement ready during the initialization walk");
    init_busy = 1'b0;
    step(3);
    if (rack_ready != 3'b111)
      fail("acknowledgement ready low after the walk");

    // one parent on three ports, descriptor two edges after the commit edge
    offer(make_parent(0, 3'b111, 1'b0));
    @(posedge clk);
    while (!(cmt_valid && cmt_ready))
      @(posedge clk);
    @(negedge clk);
    if (rdesc_valid != 0)
      fail("descriptor one edge after commit");
    @(negedge clk);
    if (rdesc_valid != 3'b111)
      fail("descriptor not presented two edges after commit");
    settle(200);

    // three acknowledgements of one slot in one cycle, then back-to-back duplicates
    ack_min = 3;
    ack_max = 3;
    offer(make_parent(0, 3'b111, 1'b0));
    settle(200);
    silent = '{1, 1, 1};
    first = committed;
    offer(make_parent(0, 3'b111, 1'b0));
    offer(make_parent(0, 3'b111, 1'b1));
    step(12);
    mark = drops_seen;
    send(0, good(first));
    inject(0, {1'b0, 1'(first >> 10), 10'(first)});
    send(1, good(first));
    send(2, good(first));
    step(3);
    send(0, good(first + 1));
    step(2);
    send(1, good(first + 1));
    step(1);
    send(2, good(first + 1));
    settle(200);
    if (drops_seen - mark != 1)
      fail($sformatf("forwarding case dropped %0d acknowledgements, expected 1", drops_seen - mark));
    silent = '{0, 0, 0};

    // a duplicate from one port one and two merges behind its first, caught only by forwarding
    silent = '{1, 1, 1};
    first = committed;
    for (int n = 0; n < 3; n++)
      offer(make_parent(0, 3'b111, 1'b0));
    step(12);
    mark = drops_seen;
    send(0, good(first));
    inject(0, {1'b0, 1'(first >> 10), 10'(first)});
    step(10);
    send(0, good(first + 1));
    send(0, good(first + 2));
    inject(0, {1'b0, 1'((first + 1) >> 10), 10'(first + 1)});
    step(10);
    for (int n = 0; n < 3; n++) begin
      send(1, good(first + n));
      send(2, good(first + n));
    end
    settle(200);
    if (drops_seen - mark != 2)
      fail($sformatf("one-port duplicates dropped %0d acknowledgements, expected 2", drops_seen - mark));
    silent = '{0, 0, 0};

    // acknowledgements that must be dropped
    silent = '{1, 1, 1};
    first = committed;
    offer(make_parent(0, 3'b111, 1'b0));
    offer(make_parent(3, 3'b111, 1'b0));
    offer(make_parent(0, 3'b011, 1'b0));
    step(12);
    mark = drops_seen;
    inject(1, {1'b0, ~1'(first >> 10), 10'(first)});
    inject(0, {1'b0, 1'((first + 40) >> 10), 10'(first + 40)});
    inject(0, {1'b0, 1'((first + 1) >> 10), 10'(first + 1)});
    inject(2, {1'b0, 1'((first + 2) >> 10), 10'(first + 2)});
    step(10);
    for (int n = 0; n < 3; n++)
      send(n, good(first));
    for (int n = 0; n < 2; n++)
      send(n, good(first + 2));
    step(10);
    inject(2, {1'b0, 1'(first >> 10), 10'(first)});
    settle(200);
    if (drops_seen - mark != 5 || drops_expected() != drops_seen)
      fail($sformatf("dropped %0d acknowledgements, expected 5", drops_seen - mark));
    silent = '{0, 0, 0};

    // partial and failed parents, error statuses
    reject_rate = 100;
    offer(make_parent(0, 3'b111, 1'b1));
    settle(200);
    if (failed_seen != 1 || sets_seen != 0)
      fail("all rejected is not FAILED without a set");
    reject_rate = 0;
    for (int s = 3; s <= 6; s++)
      offer(make_parent(s, 3'b111, 1'b0));
    settle(200);
    reject_rate = 40;
    for (int n = 0; n < 40; n++)
      offer(make_parent(0, random_ports(), 1'($urandom)));
    settle(2000);
    if (partials_seen == 0 || sets_seen != partials_seen)
      fail($sformatf("sets %0d for %0d partial parents", sets_seen, partials_seen));

    // random traffic past two wraps of the slots
    reject_rate = 3;
    ack_min = 1;
    ack_max = 300;
    in_order = 1'b0;
    ready_rate = '{60, 80, 40};
    cpl_rate = 60;
    for (int n = 0; n < 3000; n++)
      offer(make_parent(($urandom_range(99) < 5) ? $urandom_range(3, 6) : 0, random_ports(), 1'($urandom)));
    settle(60000);

    // full queue on port 0 stalls fan-out
    ready_rate = '{0, 100, 100};
    cpl_rate = 100;
    reject_rate = 0;
    for (int n = 0; n < 150; n++)
      offer(make_parent(0, 3'b111, 1'b0));
    mark = stall_cycles;
    step(400);
    if (stall_cycles == mark || !rdesc_valid[0] || q_room[0])
      fail("full queue did not stall fan-out");
    ready_rate = '{70, 100, 100};
    settle(20000);

    // retire port 2 with parents waiting for it, then restore it
    ack_min = 2;
    ack_max = 20;
    silent = '{0, 0, 1};
    first = committed;
    for (int n = 0; n < 30; n++)
      offer(make_parent(0, 3'b111, 1'b0));
    step(200);
    if (completed != first)
      fail("parents completed without port 2");
    for (int n = first; n < committed; n++)
      parents[n].rejected[2] = 1'b1;
    g_replica[2].expect_q.delete();
    ready_rate = '{100, 100, 0};
    retire_port = 2'd2;
    retire_restore = 1'b0;
    retire_valid = 1'b1;
    step(1);
    retire_valid = 1'b0;
    for (int n = committed - 3; n < committed; n++)
      inject(2, {1'b0, 1'(n >> 10), 10'(n)});
    start_cycle = cycle;
    while (!retire_done && cycle - start_cycle < 5000)
      step(1);
    if (!retire_done)
      fail("retire did not finish");
    if (port_retired != 3'b100)
      fail("port 2 not retired");
    settle(2000);
    first = committed;
    for (int n = 0; n < 20; n++)
      offer(make_parent(0, 3'b111, 1'b0));
    step(40);
    mark = drops_seen;
    inject(2, {1'b0, 1'(first >> 10), 10'(first)});
    settle(2000);
    if (drops_seen - mark != 1)
      fail("acknowledgement of a retired port not dropped");
    if (rdesc_valid[2])
      fail("retired port presents a descriptor");
    retire_restore = 1'b1;
    retire_valid = 1'b1;
    step(1);
    retire_valid = 1'b0;
    step(3);
    if (port_retired != 3'b000)
      fail("port 2 not restored");
    silent = '{0, 0, 0};
    ready_rate = '{100, 100, 100};
    mark = partials_seen;
    for (int n = 0; n < 20; n++)
      offer(make_parent(0, 3'b111, 1'b0));
    settle(2000);
    if (partials_seen != mark)
      fail("restored port still rejects");

    // a silent replica raises the stall flag after AGE_LIMIT cycles without a completion
    age_limit = 20'd100;
    ack_min = 2;
    ack_max = 2;
    silent = '{0, 1, 0};
    first = committed;
    offer(make_parent(0, 3'b011, 1'b0));
    step(60);
    if (owt_stalled)
      fail("stall flag raised before AGE_LIMIT");
    step(80);
    if (!owt_stalled)
      fail("stall flag not raised after AGE_LIMIT cycles without a completion");
    send(1, good(first));
    settle(200);
    if (owt_stalled)
      fail("stall flag held after a completion");
    step(300);
    if (owt_stalled)
      fail("stall flag raised on an empty table");
    silent = '{0, 0, 0};

    // the flag rises as far from the commit at the reset value FFFFF and just below it as at a small limit
    stall_delay(20'd100, "100", delay);
    $display("stall flag %0d cycles after the commit with AGE_LIMIT 100", 100 + delay);
    stall_delay(20'hFFFFE, "FFFFE", delay_top);
    if (delay_top >= 0 && delay_top != delay)
      fail($sformatf("stall flag with AGE_LIMIT FFFFE rose %0d cycles after the commit, expected %0d",
                     32'hFFFFE + delay_top, 32'hFFFFE + delay));
    stall_delay(20'hFFFFF, "FFFFF", delay_top);
    if (delay_top >= 0 && delay_top != delay)
      fail($sformatf("stall flag with AGE_LIMIT FFFFF rose %0d cycles after the commit, expected %0d",
                     32'hFFFFF + delay_top, 32'hFFFFF + delay));
    if (delay_top == delay)
      $display("FIGURE stall_cycles_at_age_limit_fffff %0d", 32'hFFFFF + delay);
    age_limit = 20'd3000;

    // sustained rate at triple replication
    ack_min = 30;
    ack_max = 60;
    in_order = 1'b1;
    for (int n = 0; n < 4000; n++)
      offer(make_parent(0, 3'b111, 1'b0));
    step(1500);
    start_done = completed;
    start_cycle = cycle;
    step(4000);
    $display("FIGURE parents_per_kcycle %0d", (completed - start_done) * 1000 / (cycle - start_cycle));
    if ((completed - start_done) * 1000 / (cycle - start_cycle) < 250)
      fail("sustained rate below 250 parents per 1,000 cycles");
    settle(20000);

    if (drops_expected() != drops_seen)
      fail($sformatf("drops seen %0d, expected %0d", drops_seen, drops_expected()));
    if (events_completed != completed || events_partial != partials_seen + failed_seen || events_error != errors_seen)
      fail($sformatf("event pulses %0d completed, %0d partial, %0d error; expected %0d, %0d, %0d", events_completed,
                     events_partial, events_error, completed, partials_seen + failed_seen, errors_seen));
    if (errors == 0)
      $display("PASS tb_return parents %0d partial %0d failed %0d sets %0d drops %0d", completed, partials_seen, failed_seen, sets_seen, drops_seen);
    else
      $fatal(1, "FAIL tb_return errors %0d", errors);
    $finish;
  end

  initial begin
    #8000000;
    $fatal(1, "FAIL tb_return time-out");
  end

endmodule

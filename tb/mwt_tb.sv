`timescale 1ns/1ps

interface mwt_bus;
  logic                   clk;
  logic                   axi_clk;
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   scan_en;
  logic [15:0]            scan_in;
  logic [15:0]            scan_out;
  logic                   wr_valid;
  logic [255:0]           wr_desc;
  logic                   wr_credit;
  logic                   wr_link_up;
  logic [2:0]             rdesc_valid;
  logic [2:0][127:0]      rdesc_data;
  logic [2:0]             rdesc_ready;
  logic [2:0]             rack_valid;
  logic [2:0][63:0]       rack_data;
  logic [2:0]             rack_ready;
  logic                   cpl_valid;
  logic [63:0]            cpl_data;
  logic                   cpl_ready;
  logic                   rsy_copy_valid;
  logic [127:0]           rsy_copy_data;
  logic                   rsy_copy_ready;
  logic                   rsy_done_valid;
  logic [5:0]             rsy_done_window;
  logic                   rsy_done_gen;
  logic                   rsy_done_status;
  logic                   rsy_done_ready;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
endinterface

module mwt_tb;
  import mwt_ref::*;

  mwt_bus bus ();

  // the inputs are copied from the interface by module code after each step, because verilator does not
  // re-evaluate combinational logic that reads a variable written through a virtual interface.
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   scan_en;
  logic [15:0]            scan_in;
  logic                   wr_valid;
  logic [255:0]           wr_desc;
  logic [2:0]             rdesc_ready;
  logic [2:0]             rack_valid;
  logic [2:0][63:0]       rack_data;
  logic                   cpl_ready;
  logic                   rsy_copy_ready;
  logic                   rsy_done_valid;
  logic [5:0]             rsy_done_window;
  logic                   rsy_done_gen;
  logic                   rsy_done_status;
  logic                   s_axi_awvalid;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bready;
  logic                   s_axi_arvalid;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_rready;

  mwt dut (
    .clk             (bus.clk),
    .axi_clk         (bus.axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (bus.scan_out),
    .wr_valid        (wr_valid),
    .wr_desc         (wr_desc),
    .wr_credit       (bus.wr_credit),
    .wr_link_up      (bus.wr_link_up),
    .rdesc0_valid    (bus.rdesc_valid[0]),
    .rdesc0_data     (bus.rdesc_data[0]),
    .rdesc0_ready    (rdesc_ready[0]),
    .rdesc1_valid    (bus.rdesc_valid[1]),
    .rdesc1_data     (bus.rdesc_data[1]),
    .rdesc1_ready    (rdesc_ready[1]),
    .rdesc2_valid    (bus.rdesc_valid[2]),
    .rdesc2_data     (bus.rdesc_data[2]),
    .rdesc2_ready    (rdesc_ready[2]),
    .rack0_valid     (rack_valid[0]),
    .rack0_data      (rack_data[0]),
    .rack0_ready     (bus.rack_ready[0]),
    .rack1_valid     (rack_valid[1]),
    .rack1_data      (rack_data[1]),
    .rack1_ready     (bus.rack_ready[1]),
    .rack2_valid     (rack_valid[2]),
    .rack2_data      (rack_data[2]),
    .rack2_ready     (bus.rack_ready[2]),
    .cpl_valid       (bus.cpl_valid),
    .cpl_data        (bus.cpl_data),
    .cpl_ready       (cpl_ready),
    .rsy_copy_valid  (bus.rsy_copy_valid),
    .rsy_copy_data   (bus.rsy_copy_data),
    .rsy_copy_ready  (rsy_copy_ready),
    .rsy_done_valid  (rsy_done_valid),
    .rsy_done_window (rsy_done_window),
    .rsy_done_gen    (rsy_done_gen),
    .rsy_done_status (rsy_done_status),
    .rsy_done_ready  (bus.rsy_done_ready),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (bus.s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (bus.s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (bus.s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (bus.s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (bus.s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (bus.s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (bus.s_axi_rdata),
    .s_axi_rresp     (bus.s_axi_rresp)
  );

  // agent records
  class ack_item;
    longint    due;
    bit [63:0] data;
    bit        junk;
  endclass

  class done_item;
    longint   due;
    int       window;
    bit       gen;
    bit       failed;
    bit       junk;
  endclass

  class axi_op;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  resp;
    bit [31:0] rdata;
    bit        done;
    bit        abandoned;
    longint    submit_cycle;
    longint    address_cycle;
    longint    resp_cycle;
    longint    valid_cycle;
    int        aw_wait;
    int        w_wait;
    bit        aw_done;
    bit        w_done;
  endclass

  // the agents and tests are methods of one class because verilator inlines module tasks into the calling
  // process, which made the whole bench one coroutine too large to compile.
  class mwt_bench;
    virtual mwt_bus bus;
    mwt_model model;
    string    test_name;
    int       seed;
    longint   cycle;
    longint   watchdog_cycles;
    event     tick;

    function void fail(string message);
      $display("BENCH FAIL: %s (cycle %0d, test %s, seed %0d)", message, cycle, test_name, seed);
      $finish;
    endfunction

    function void check(string message);
      if (message != "") fail(message);
    endfunction

    // transfer log for +verbose runs
    bit verbose;

    function void note(string message);
      if (verbose) $display("%0d: %s", cycle, message);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'($urandom % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    function bit [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    // reset control
    int     core_reset_request;
    int     core_reset_left;
    int     axi_reset_request;
    int     axi_reset_left;
    longint core_down_cycle;
    longint core_release_cycle;
    longint link_up_cycle;
    longint axi_down_cycle;
    longint axi_release_cycle;
    bit     link_seen;
    bit     checks_armed;
    int     core_resets;

    // sender
    bit [255:0] send_q[$];
    int         credits;
    int         credits_after_up;
    longint     first_credit_cycle;
    longint     last_credit_cycle;
    bit         sender_open;
    int         send_gap;
    int         gap_left;
    bit         junk_while_down;
    longint     sent_count;
    longint     junk_sent;
    bit [31:0]  next_tag;
    longint     last_send_cycle;

    // replicas
    // four queues, not three: verilator loses a push_back into an element of an array that is not a power of two
    ack_item ack_q[4][$];
    ack_item ack_cur[3];
    int      rdesc_ready_pct[3];
    int      ack_latency_min[3];
    int      ack_latency_max[3];
    int      reject_pct[3];
    bit      silent[3];
    bit      hold_rdesc[3];
    bit      hold_ack[3];
    bit [2:0] reject_plan[bit [31:0]];
    longint  first_desc_cycle[bit [31:0]];
    bit [63:0] recent_ack[$];
    int        recent_ack_port[$];
    longint  descs_taken[3];
    longint  ack_taken_cycle[bit [31:0]];
    longint  port_shown_cycle[bit [33:0]];

    // host
    int      cpl_ready_pct;
    longint  completions_taken;
    longint  cpl_cycle[bit [31:0]];
    bit [7:0] cpl_status[bit [31:0]];
    longint  cpl_shown_cycle[bit [31:0]];

    // resync engine
    done_item done_q[$];
    done_item done_cur;
    int       copy_ready_pct;
    int       done_latency_min;
    int       done_latency_max;
    int       done_fail_pct;
    int       region_done_latency[bit [16:0]];
    int       region_fail_count[bit [16:0]];
    longint   copies_seen;
    longint   region_copies[bit [16:0]];
    longint   last_copy_cycle;
    bit       copy_window_gen[int];
    longint   region_done_cycles[bit [16:0]][$];

    // copy-dones kept back until the sequence releases them
    bit       hold_dones;

    // axi master
    axi_op  axi_wq[$];
    axi_op  axi_rq[$];
    axi_op  axi_wcur;
    axi_op  axi_rcur;
    int     axi_ready_pct;
    bit     axi_prompt;
    bit     prev_bvalid;
    bit     prev_bready;
    bit [1:0] prev_bresp;
    bit     prev_rvalid;
    bit     prev_rready;
    bit [31:0] prev_rdata;
    bit [1:0]  prev_rresp;

    // stability of held outputs
    bit         prev_rdesc_valid[3];
    bit         prev_rdesc_ready[3];
    bit [127:0] prev_rdesc_data[3];
    bit         prev_cpl_valid;
    bit         prev_cpl_ready;
    bit [63:0]  prev_cpl_data;
    bit         prev_copy_valid;
    bit         prev_copy_ready;
    bit [127:0] prev_copy_data;
    bit         prev_core_up;

    // command state seen by software
    bit command_running;

    // traffic generator
    bit traffic_on;
    int traffic_volumes[$];
    int traffic_error_pct;
    int traffic_reject_pct;
    int traffic_span_pct;
    int traffic_region_low;
    int traffic_region_high;

    // retired ports send nothing, and a port being retired may drop its descriptor
    bit port_dead[3];
    bit port_retiring[3];

    // copy-dones answered twice, and acknowledgements repeated at once
    bit dup_dones;
    int ack_repeat_pct;

    // core reset history for judging register responses
    longint down_cycles[$];
    longint up_cycles[$];

    // writes that follow the scanner's front on one volume
    int chase_volume = -1;
    int chase_front;
    int chase_skipped;
    int chase_second;

    function void chase_copy(bit [16:0] region);
      foreach (model.pending[i]) begin
        write_rec w;
        w = model.pending[i];
        if (w.regions == 2 && w.region[1] == region && w.desc_seen == 0) begin
          chase_second++;
          break;
        end
      end
      if (int'(region[7:0]) < chase_front) chase_skipped++;
      else chase_front = int'(region[7:0]);
    endfunction

    // copies of each region
    longint region_copy_cycles[bit [16:0]][$];

    // bounds on the table's age counter: reset no earlier than age_free_cycle, counting at least since
    // table_held_cycle (-1 while no committed parent is known to be in the table), against every AGE_LIMIT
    // written since the core reset
    longint    age_free_cycle;
    longint    table_held_cycle = -1;
    bit [31:0] age_limits[$];

    function void stall_watch();
      longint low;
      longint high;
      if (!core_up()) table_held_cycle = -1;
      if (!core_up() || model.pending_writes() == 0) age_free_cycle = cycle;
      low = model.age_limit;
      high = model.age_limit;
      foreach (age_limits[i]) begin
        if (age_limits[i] < low) low = age_limits[i];
        if (age_limits[i] > high) high = age_limits[i];
      end

      // the flag trails the counter by an edge and the counter trails what the bench sees by up to two, so a
      // stall is certain with 4 cycles to spare and possible from 7 cycles early
      model.stall_state(cycle, table_held_cycle >= 0 && cycle - table_held_cycle > high + 6,
                        cycle - age_free_cycle > low - 4);
    endfunction

    function void completion_seen();
      age_free_cycle = cycle;
      table_held_cycle = -1;
      foreach (model.pending[i]) begin
        if (first_desc_cycle.exists(model.pending[i].tag)) begin
          table_held_cycle = cycle + 1;
          break;
        end
      end
    endfunction

    // write offsets from the copy-done that frees a window
    int open_offset_low = 2;
    int open_offset_high = 14;

    function void init_bench();
      model = new();
      cycle = 0;
      watchdog_cycles = 250000;
      bus.rst_n = 0;
      bus.axi_rst_n = 0;
      bus.scan_en = 0;
      bus.scan_in = 0;
      bus.wr_valid = 0;
      bus.wr_desc = 0;
      bus.cpl_ready = 0;
      bus.rsy_copy_ready = 0;
      bus.rsy_done_valid = 0;
      bus.rsy_done_window = 0;
      bus.rsy_done_gen = 0;
      bus.rsy_done_status = 0;
      bus.s_axi_awvalid = 0;
      bus.s_axi_awaddr = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_wdata = 0;
      bus.s_axi_wstrb = 0;
      bus.s_axi_bready = 0;
      bus.s_axi_arvalid = 0;
      bus.s_axi_araddr = 0;
      bus.s_axi_rready = 0;
      for (int p = 0; p < 3; p++) begin
        bus.rdesc_ready[p] = 0;
        bus.rack_valid[p] = 0;
        bus.rack_data[p] = 0;
        rdesc_ready_pct[p] = 100;
        ack_latency_min[p] = 20;
        ack_latency_max[p] = 60;
        reject_pct[p] = 0;
        silent[p] = 0;
        hold_rdesc[p] = 0;
        hold_ack[p] = 0;
        descs_taken[p] = 0;
      end
      core_reset_request = 0;
      core_reset_left = 8;
      axi_reset_request = 0;
      axi_reset_left = 16;
      core_down_cycle = 0;
      core_release_cycle = -1;
      axi_down_cycle = 0;
      axi_release_cycle = -1;
      link_up_cycle = -1;
      link_seen = 0;
      checks_armed = 0;
      core_resets = 0;
      credits = 0;
      credits_after_up = 0;
      sender_open = 0;
      send_gap = 0;
      gap_left = 0;
      junk_while_down = 0;
      sent_count = 0;
      junk_sent = 0;
      next_tag = 32'h1000;
      cpl_ready_pct = 100;
      completions_taken = 0;
      copy_ready_pct = 100;
      done_latency_min = 10;
      done_latency_max = 40;
      done_fail_pct = 0;
      copies_seen = 0;
      axi_ready_pct = 100;
      axi_prompt = 0;
      command_running = 0;
      prev_core_up = 0;
      traffic_on = 0;
      traffic_error_pct = 0;
      traffic_reject_pct = 0;
      traffic_span_pct = 20;
      traffic_region_low = 0;
      traffic_region_high = 255;
      dup_dones = 0;
      hold_dones = 0;
      ack_repeat_pct = 0;
      for (int p = 0; p < 3; p++) begin
        port_dead[p] = 0;
        port_retiring[p] = 0;
      end
      down_cycles.push_back(0);
      up_cycles.push_back(-1);
    endfunction

    // resets at their edges; a reset raised here is seen by every agent below in the same cycle
    function void reset_control();
      if (core_reset_request > 0) begin
        bus.rst_n = 0;
        core_reset_left = core_reset_request;
        core_reset_request = 0;
        core_down_cycle = cycle;
        down_cycles.push_back(cycle);
        up_cycles.push_back(-1);
        link_seen = 0;
        link_up_cycle = -1;
        core_resets++;
        core_link_reset();
      end else if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          bus.rst_n = 1;
          core_release_cycle = cycle;
        end
      end
      if (axi_reset_request > 0) begin
        bus.axi_rst_n = 0;
        axi_reset_left = axi_reset_request;
        axi_reset_request = 0;
        axi_down_cycle = cycle;
        axi_link_reset();
      end else if (axi_reset_left > 0) begin
        axi_reset_left--;
        if (axi_reset_left == 0) begin
          bus.axi_rst_n = 1;
          axi_release_cycle = cycle;
        end
      end
    endfunction

    // partners drop their link state with a core reset
    function void core_link_reset();
      model.core_reset();
      send_q.delete();
      credits = 0;
      credits_after_up = 0;
      sender_open = 0;
      bus.wr_valid = 0;
      for (int p = 0; p < 3; p++) begin
        ack_q[p].delete();
        ack_cur[p] = null;
        bus.rack_valid[p] = 0;
      end
      recent_ack.delete();
      recent_ack_port.delete();
      age_limits.delete();
      table_held_cycle = -1;
      age_free_cycle = cycle;
      done_q.delete();
      done_cur = null;
      bus.rsy_done_valid = 0;
      command_running = 0;
    endfunction

    function void axi_link_reset();
      if (axi_wcur != null) begin
        axi_wcur.abandoned = 1;
        axi_wcur.done = 1;
      end
      if (axi_rcur != null) begin
        axi_rcur.abandoned = 1;
        axi_rcur.done = 1;
      end
      foreach (axi_wq[i]) begin
        axi_wq[i].abandoned = 1;
        axi_wq[i].done = 1;
      end
      foreach (axi_rq[i]) begin
        axi_rq[i].abandoned = 1;
        axi_rq[i].done = 1;
      end
      axi_wq.delete();
      axi_rq.delete();
      axi_wcur = null;
      axi_rcur = null;
      bus.s_axi_awvalid = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_bready = 0;
      bus.s_axi_arvalid = 0;
      bus.s_axi_rready = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
    endfunction

    function bit core_quiet_outputs();
      return !bus.rdesc_valid[0] && !bus.rdesc_valid[1] && !bus.rdesc_valid[2] && !bus.rack_ready[0] && !bus.rack_ready[1] &&
             !bus.rack_ready[2] && !bus.cpl_valid && !bus.rsy_copy_valid && !bus.rsy_done_ready && !bus.wr_link_up && !bus.wr_credit;
    endfunction

    // what the ports must show during reset and the walk
    function void reset_state_checks();
      if (bus.rst_n && core_reset_left == 0 && !link_seen && bus.wr_link_up) begin
        if (cycle - core_release_cycle < 256) begin
          fail($sformatf("wr_link_up rose %0d cycles after the core reset, before a 256-cycle walk",
                         cycle - core_release_cycle));
        end
        link_seen = 1;
        link_up_cycle = cycle;
        up_cycles[up_cycles.size() - 1] = cycle;
      end
      if (cycle >= core_down_cycle + 2 && !link_seen) begin
        if (!core_quiet_outputs()) begin
          fail($sformatf("core outputs active during core reset or walk: rdesc %b%b%b rack_ready %b%b%b cpl %b copy %b done_ready %b link %b credit %b",
                         bus.rdesc_valid[2], bus.rdesc_valid[1], bus.rdesc_valid[0], bus.rack_ready[2], bus.rack_ready[1], bus.rack_ready[0],
                         bus.cpl_valid, bus.rsy_copy_valid, bus.rsy_done_ready, bus.wr_link_up, bus.wr_credit));
        end
      end
      if (bus.rst_n && core_reset_left == 0 && !link_seen && cycle - core_release_cycle > 256 + 64) begin
        fail("wr_link_up did not rise after the initialization walk");
      end
      if (link_seen && !bus.wr_link_up) fail("wr_link_up fell without a core reset");
      if (!bus.wr_link_up && bus.wr_credit && cycle >= core_down_cycle + 2) fail("credit returned while wr_link_up is low");
      if (cycle >= axi_down_cycle + 4 && (!bus.axi_rst_n || cycle < axi_release_cycle + 1)) begin
        if (bus.s_axi_awready || bus.s_axi_wready || bus.s_axi_bvalid || bus.s_axi_arready || bus.s_axi_rvalid) begin
          fail("AXI4-Lite outputs active during the AXI4-Lite reset");
        end
      end
    endfunction

    function bit core_up();
      return bus.rst_n && link_seen;
    endfunction

    // write sender, following the credit rule
    function void sender();
      bus.wr_valid = 0;
      if (!bus.rst_n || !link_seen) begin
        credits = 0;
        if (junk_while_down && chance(50)) begin
          bus.wr_valid = 1;
          bus.wr_desc = pack_write(9'(range(0, 511)), 48'(random64()), 16'(range(0, 9)), 8'($urandom),
                               32'hDEAD_0000 | 32'(junk_sent), {$urandom, $urandom, $urandom, $urandom,
                               $urandom, $urandom, $urandom, $urandom});
          junk_sent++;
        end
        return;
      end
      if (!sender_open) begin
        if (cycle >= link_up_cycle + 12) begin
          if (credits_after_up != 8 || first_credit_cycle != link_up_cycle + 1 ||
              last_credit_cycle - first_credit_cycle != 7) begin
            fail($sformatf("wr_link_up rose at cycle %0d and %0d credits came over cycles %0d to %0d, expected 8 from the next cycle on",
                           link_up_cycle, credits_after_up, first_credit_cycle, last_credit_cycle));
          end
          sender_open = 1;
        end
      end
      if (sender_open && send_q.size() > 0 && credits > 0 && gap_left == 0) begin
        bus.wr_valid = 1;
        bus.wr_desc = send_q.pop_front();
        credits--;
        sent_count++;
        last_send_cycle = cycle;
        gap_left = send_gap;
        note($sformatf("write %064h", bus.wr_desc));
        check(model.accept(bus.wr_desc, cycle));
      end else if (gap_left > 0) begin
        gap_left--;
      end
      if (bus.wr_credit) begin
        credits++;
        if (!sender_open) begin
          if (credits_after_up == 0) first_credit_cycle = cycle;
          last_credit_cycle = cycle;
          credits_after_up++;
        end
        if (credits > 8) fail("more than 8 credits returned to the sender");
      end
    endfunction

    function void schedule_ack(int p, bit [127:0] data);
      ack_item item;
      bit rejected;
      if (silent[p]) return;
      if (reject_plan.exists(data[127:96])) rejected = reject_plan[data[127:96]][p];
      else rejected = chance(reject_pct[p]);
      item = new();
      item.due = cycle + range(ack_latency_min[p], ack_latency_max[p]);
      item.data = {random64() >> 12, rejected, data[10], data[9:0]};
      item.data[63:12] = random64() >> 12;
      item.junk = 0;
      ack_q[p].push_back(item);
    endfunction

    // replica ports
    function void replicas();
      for (int p = 0; p < 3; p++) begin
        bus.rdesc_ready[p] = !hold_rdesc[p] && chance(rdesc_ready_pct[p]);
        if (bus.rdesc_valid[p] && port_dead[p]) fail($sformatf("retired port %0d presents a descriptor", p));
        if (bus.rdesc_valid[p]) begin
          if (!first_desc_cycle.exists(bus.rdesc_data[p][127:96])) begin
            first_desc_cycle[bus.rdesc_data[p][127:96]] = cycle;
            if (table_held_cycle < 0) table_held_cycle = cycle + 1;
          end
          if (!port_shown_cycle.exists({p[1:0], bus.rdesc_data[p][127:96]})) begin
            port_shown_cycle[{p[1:0], bus.rdesc_data[p][127:96]}] = cycle;
          end
          if (bus.rdesc_ready[p]) begin
            note($sformatf("rdesc%0d %032h", p, bus.rdesc_data[p]));
            check(model.replica_desc(p, bus.rdesc_data[p], cycle));
            descs_taken[p]++;
            schedule_ack(p, bus.rdesc_data[p]);
          end
        end

        // earliest due of the first four, so acks of one port leave out of order
        if (ack_cur[p] == null && !hold_ack[p]) begin
          int best;
          best = -1;
          for (int i = 0; i < ack_q[p].size() && i < 4; i++) begin
            if (ack_q[p][i].due <= cycle && (best < 0 || ack_q[p][i].due < ack_q[p][best].due)) best = i;
          end
          if (best >= 0) begin
            ack_cur[p] = ack_q[p][best];
            ack_q[p].delete(best);
          end
        end
        bus.rack_valid[p] = ack_cur[p] != null;
        bus.rack_data[p] = (ack_cur[p] != null) ? ack_cur[p].data : random64();
        if (bus.rack_valid[p] && bus.rack_ready[p]) begin
          note($sformatf("rack%0d %016h junk %0d", p, ack_cur[p].data, ack_cur[p].junk));
          check(model.replica_ack(p, ack_cur[p].data, ack_cur[p].junk));
          if (!ack_cur[p].junk) begin
            string err;
            longint slot;
            slot = model.slot_of(ack_cur[p].data[9:0], ack_cur[p].data[10], err);
            if (err == "" && model.slot_owner.exists(slot)) ack_taken_cycle[model.slot_owner[slot].tag] = cycle;
          end
          if (!ack_cur[p].junk) begin
            recent_ack.push_back(ack_cur[p].data);
            recent_ack_port.push_back(p);
            if (recent_ack.size() > 16) begin
              void'(recent_ack.pop_front());
              void'(recent_ack_port.pop_front());
            end
          end

          // the same acknowledgement again in the next cycle
          if (!ack_cur[p].junk && chance(ack_repeat_pct)) begin
            ack_item again;
            again = new();
            again.due = cycle;
            again.data = ack_cur[p].data;
            again.junk = 1;
            ack_cur[p] = again;
          end else begin
            ack_cur[p] = null;
          end
        end
      end
    endfunction

    function void host();
      if (bus.cpl_valid && !cpl_shown_cycle.exists(bus.cpl_data[31:0])) cpl_shown_cycle[bus.cpl_data[31:0]] = cycle;
      bus.cpl_ready = chance(cpl_ready_pct);
      if (bus.cpl_valid && bus.cpl_ready) begin
        note($sformatf("cpl %016h", bus.cpl_data));
        check(model.completion(bus.cpl_data, cycle));
        completions_taken++;
        cpl_cycle[bus.cpl_data[31:0]] = cycle;
        cpl_status[bus.cpl_data[31:0]] = bus.cpl_data[39:32];
        completion_seen();
      end
    endfunction

    function void resync_engine();
      bus.rsy_copy_ready = chance(copy_ready_pct);
      if (bus.rsy_copy_valid && bus.rsy_copy_ready) begin
        done_item item;
        bit [16:0] region;
        note($sformatf("copy %032h", bus.rsy_copy_data));
        check(model.copy_issue(bus.rsy_copy_data, cycle));
        region = model.copy_region(int'(bus.rsy_copy_data[5:0]));
        copies_seen++;
        last_copy_cycle = cycle;
        if (!region_copies.exists(region)) region_copies[region] = 0;
        region_copies[region]++;
        region_copy_cycles[region].push_back(cycle);
        if (chase_volume == int'(region[16:8])) chase_copy(region);
        item = new();
        item.window = int'(bus.rsy_copy_data[5:0]);
        item.gen = bus.rsy_copy_data[6];
        item.junk = 0;
        if (hold_dones) begin
          item.due = cycle + 1000000;
        end else if (region_done_latency.exists(region)) begin
          item.due = cycle + region_done_latency[region];
          region_done_latency.delete(region);
        end else begin
          item.due = cycle + range(done_latency_min, done_latency_max);
        end
        if (region_fail_count.exists(region) && region_fail_count[region] > 0) begin
          item.failed = 1;
          region_fail_count[region]--;
        end else begin
          item.failed = chance(done_fail_pct);
        end
        done_q.push_back(item);
      end
      if (done_cur == null) begin
        int best;
        best = -1;
        foreach (done_q[i]) begin
          if (done_q[i].due <= cycle && (best < 0 || done_q[i].due < done_q[best].due)) best = i;
        end
        if (best >= 0) begin
          done_cur = done_q[best];
          done_q.delete(best);
        end
      end
      bus.rsy_done_valid = done_cur != null;
      if (done_cur != null) begin
        bus.rsy_done_window = 6'(done_cur.window);
        bus.rsy_done_gen = done_cur.gen;
        bus.rsy_done_status = done_cur.failed;
      end
      if (bus.rsy_done_valid && bus.rsy_done_ready) begin
        note($sformatf("done window %0d gen %0d failed %0d junk %0d", done_cur.window, done_cur.gen, done_cur.failed, done_cur.junk));
        if (!done_cur.junk && model.open_copy.exists(done_cur.window)) begin
          region_done_cycles[model.open_copy[done_cur.window].region].push_back(cycle);
        end
        check(model.copy_done(done_cur.window, done_cur.gen, done_cur.failed, done_cur.junk, cycle));
        if (dup_dones && !done_cur.junk) begin
          done_item again;
          again = new();
          again.due = cycle;
          again.window = done_cur.window;
          again.gen = done_cur.gen;
          again.failed = chance(50);
          again.junk = 1;
          done_q.push_front(again);
        end
        done_cur = null;
      end
    endfunction

    // held outputs must not change until taken
    function void stability_checks();
      for (int p = 0; p < 3; p++) begin
        if (prev_core_up && prev_rdesc_valid[p] && !prev_rdesc_ready[p] && !port_retiring[p]) begin
          if (!bus.rdesc_valid[p] || bus.rdesc_data[p] != prev_rdesc_data[p]) begin
            fail($sformatf("rdesc%0d changed or dropped before it was taken", p));
          end
        end
      end
      if (prev_core_up && prev_cpl_valid && !prev_cpl_ready && (!bus.cpl_valid || bus.cpl_data != prev_cpl_data)) begin
        fail("cpl changed or dropped before it was taken");
      end
      if (prev_core_up && prev_copy_valid && !prev_copy_ready &&
          (!bus.rsy_copy_valid || bus.rsy_copy_data != prev_copy_data)) begin
        fail("rsy_copy changed or dropped before it was taken");
      end
    endfunction

    function void remember_outputs();
      for (int p = 0; p < 3; p++) begin
        prev_rdesc_valid[p] = bus.rdesc_valid[p];
        prev_rdesc_ready[p] = bus.rdesc_ready[p];
        prev_rdesc_data[p] = bus.rdesc_data[p];
      end
      prev_cpl_valid = bus.cpl_valid;
      prev_cpl_ready = bus.cpl_ready;
      prev_cpl_data = bus.cpl_data;
      prev_copy_valid = bus.rsy_copy_valid;
      prev_copy_ready = bus.rsy_copy_ready;
      prev_copy_data = bus.rsy_copy_data;
      prev_core_up = core_up();
    endfunction

    // axi4-lite master, acting before every rising edge of axi_clk
    function void axi_master();
      bit bfire;
      bit rfire;
      if (!bus.axi_rst_n) return;

      // responses that are still held
      if (prev_bvalid && !prev_bready && (!bus.s_axi_bvalid || bus.s_axi_bresp != prev_bresp)) begin
        fail("AXI4-Lite B changed or dropped before it was taken");
      end
      if (prev_rvalid && !prev_rready && (!bus.s_axi_rvalid || bus.s_axi_rdata != prev_rdata || bus.s_axi_rresp != prev_rresp)) begin
        fail("AXI4-Lite R changed or dropped before it was taken");
      end

      // write channel
      if (axi_wcur != null) begin
        if (axi_wcur.aw_done) bus.s_axi_awvalid = 0;
        if (axi_wcur.w_done) bus.s_axi_wvalid = 0;
      end
      if (axi_wcur == null) begin
        if (axi_wq.size() > 0) begin
          axi_wcur = axi_wq.pop_front();
          axi_wcur.aw_wait = chance(50) ? 0 : range(0, 2);
          axi_wcur.w_wait = chance(50) ? 0 : range(0, 2);
          if (axi_prompt) begin
            axi_wcur.aw_wait = 0;
            axi_wcur.w_wait = 0;
          end
        end
      end
      if (axi_wcur != null) begin
        if (!axi_wcur.aw_done && !bus.s_axi_awvalid) begin
          if (axi_wcur.aw_wait == 0) begin
            bus.s_axi_awvalid = 1;
            bus.s_axi_awaddr = axi_wcur.address;
          end else begin
            axi_wcur.aw_wait--;
          end
        end
        if (!axi_wcur.w_done && !bus.s_axi_wvalid) begin
          if (axi_wcur.w_wait == 0) begin
            bus.s_axi_wvalid = 1;
            bus.s_axi_wdata = axi_wcur.data;
            bus.s_axi_wstrb = axi_wcur.strobe;
          end else begin
            axi_wcur.w_wait--;
          end
        end
      end
      if (axi_wcur != null && bus.s_axi_bvalid && !prev_bvalid) axi_wcur.valid_cycle = cycle;
      bus.s_axi_bready = chance(axi_ready_pct);
      bfire = bus.s_axi_bvalid && bus.s_axi_bready;
      if (bfire) begin
        if (axi_wcur == null) fail("AXI4-Lite B response without an outstanding write");
        if (!axi_wcur.aw_done || !axi_wcur.w_done) fail("AXI4-Lite B response before the write was taken");
        axi_wcur.resp = bus.s_axi_bresp;
        note($sformatf("axi write %03h %08h strobe %h resp %0d", axi_wcur.address, axi_wcur.data, axi_wcur.strobe,
                       bus.s_axi_bresp));
        axi_wcur.resp_cycle = cycle;
        axi_wcur.done = 1;
        axi_wcur = null;
      end else if (axi_wcur != null) begin
        if (bus.s_axi_awvalid && bus.s_axi_awready) axi_wcur.aw_done = 1;
        if (bus.s_axi_wvalid && bus.s_axi_wready) axi_wcur.w_done = 1;
        if (axi_wcur.aw_done && axi_wcur.w_done && axi_wcur.address_cycle < 0) axi_wcur.address_cycle = cycle;
      end

      // read channel
      if (axi_rcur != null) begin
        if (axi_rcur.aw_done) bus.s_axi_arvalid = 0;
      end
      if (axi_rcur == null) begin
        if (axi_rq.size() > 0) begin
          axi_rcur = axi_rq.pop_front();
          axi_rcur.aw_wait = chance(50) ? 0 : range(0, 2);
          if (axi_prompt) axi_rcur.aw_wait = 0;
        end
      end
      if (axi_rcur != null) begin
        if (!axi_rcur.aw_done && !bus.s_axi_arvalid) begin
          if (axi_rcur.aw_wait == 0) begin
            bus.s_axi_arvalid = 1;
            bus.s_axi_araddr = axi_rcur.address;
          end else begin
            axi_rcur.aw_wait--;
          end
        end
      end
      if (axi_rcur != null && bus.s_axi_rvalid && !prev_rvalid) axi_rcur.valid_cycle = cycle;
      bus.s_axi_rready = chance(axi_ready_pct);
      rfire = bus.s_axi_rvalid && bus.s_axi_rready;
      if (rfire) begin
        if (axi_rcur == null) fail("AXI4-Lite R response without an outstanding read");
        if (!axi_rcur.aw_done) fail("AXI4-Lite R response before the address was taken");
        axi_rcur.resp = bus.s_axi_rresp;
        axi_rcur.rdata = bus.s_axi_rdata;
        note($sformatf("axi read %03h %08h resp %0d", axi_rcur.address, bus.s_axi_rdata, bus.s_axi_rresp));
        axi_rcur.resp_cycle = cycle;
        axi_rcur.done = 1;
        axi_rcur = null;
      end else if (axi_rcur != null) begin
        if (bus.s_axi_arvalid && bus.s_axi_arready) begin
          axi_rcur.aw_done = 1;
          axi_rcur.address_cycle = cycle;
        end
      end

      prev_bvalid = bus.s_axi_bvalid;
      prev_bready = bus.s_axi_bready;
      prev_bresp = bus.s_axi_bresp;
      prev_rvalid = bus.s_axi_rvalid;
      prev_rready = bus.s_axi_rready;
      prev_rdata = bus.s_axi_rdata;
      prev_rresp = bus.s_axi_rresp;
    endfunction

    // every agent acts at the falling edge, between the edges that it sees
    function void step();
      cycle++;
      if (cycle > watchdog_cycles) fail("watchdog: the test did not finish");
      reset_control();
      if (cycle >= 4) checks_armed = 1;
      if (checks_armed) reset_state_checks();
      if (core_up()) begin
        stability_checks();
        replicas();
        host();
        resync_engine();
      end else begin
        for (int p = 0; p < 3; p++) begin
          bus.rdesc_ready[p] = chance(50);
          bus.rack_valid[p] = 0;
        end
        bus.cpl_ready = chance(50);
        bus.rsy_copy_ready = chance(50);
        bus.rsy_done_valid = 0;
      end
      remember_outputs();
      sender();
      stall_watch();
      if (!bus.axi_clk) axi_master();
      ->tick;
    endfunction

    // sequences

    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task core_reset(int length);
      core_reset_request = length;
      @(tick);
    endtask

    task axi_reset(int axi_cycles);
      axi_reset_request = 2 * axi_cycles;
      @(tick);
    endtask

    task wait_link(int limit = 2000);
      longint start;
      start = cycle;
      while (!(link_seen && sender_open)) begin
        if (cycle - start > limit) fail("the link did not come up");
        @(tick);
      end
    endtask

    task axi_submit(axi_op op);
      op.done = 0;
      op.abandoned = 0;
      op.aw_done = 0;
      op.w_done = 0;
      op.address_cycle = -1;
      op.valid_cycle = -1;
      op.submit_cycle = cycle;
      if (op.write && {op.address[11:2], 2'b00} == REG_AGE_LIMIT) age_limits.push_back(op.data & 32'hF_FFFF);
      if (op.write) axi_wq.push_back(op);
      else axi_rq.push_back(op);
    endtask

    task axi_wait(axi_op op, int limit = 4000);
      longint start;
      start = cycle;
      while (!op.done) begin
        if (cycle - start > limit) fail($sformatf("AXI4-Lite access to %03h did not complete", op.address));
        @(tick);
      end
    endtask

    function axi_op make_op(bit write, bit [11:0] address, bit [31:0] data = 0, bit [3:0] strobe = 4'hF);
      axi_op op;
      op = new();
      op.write = write;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      return op;
    endfunction

    function bit core_register(bit [11:0] address);
      return {address[11:2], 2'b00} != REG_ID && {address[11:2], 2'b00} != REG_CORE_STATE;
    endfunction

    // core state over an access: 2 ready throughout, 0 down throughout, 1 in between
    function int core_state_over(axi_op op);
      int state;
      state = 2;
      foreach (down_cycles[i]) begin
        longint down;
        longint ready;
        down = down_cycles[i];
        ready = (up_cycles[i] < 0) ? 64'h7FFF_FFFF_FFFF : up_cycles[i] + 24;
        if (down + 4 <= op.submit_cycle && (up_cycles[i] < 0 || up_cycles[i] > op.resp_cycle)) return 0;
        if (down <= op.resp_cycle && ready > op.submit_cycle) state = 1;
      end
      return state;
    endfunction

    task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      axi_op op;
      bit [1:0] expected;
      int state;
      op = make_op(1, address, data, strobe);
      axi_submit(op);
      axi_wait(op);
      if (op.abandoned) return;
      state = core_state_over(op);
      if (core_register(address) && state == 0) begin
        if (op.resp != RESP_SLVERR) fail($sformatf("write of %03h during core reset or walk answered %0d", address,
                                                   op.resp));
        return;
      end
      if (core_register(address) && state == 1 && op.resp == RESP_SLVERR) return;
      expected = model.register_write(address, data, strobe, op.submit_cycle);
      if (op.resp != expected) fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address,
                                              op.resp, expected));
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] value, input bit quiet = 1);
      axi_op op;
      bit [31:0] expected;
      bit [31:0] mask;
      bit [1:0] expected_resp;
      int state;
      op = make_op(0, address);
      axi_submit(op);
      axi_wait(op);
      value = op.rdata;
      if (op.abandoned) return;
      state = core_state_over(op);
      if (core_register(address) && state == 0) begin
        if (op.resp != RESP_SLVERR) fail($sformatf("read of %03h during core reset or walk answered %0d", address,
                                                   op.resp));
        return;
      end
      if (core_register(address) && state == 1 && op.resp == RESP_SLVERR) return;
      expected_resp = model.register_read(address, quiet, expected, mask, op.submit_cycle);
      if ({address[11:2], 2'b00} == REG_CORE_STATE) begin
        if (state == 2) expected = 1;
        else if (state == 0) expected = 0;
        else mask = 32'hFFFF_FFFE;
      end
      if (op.resp != expected_resp) fail($sformatf("read of %03h answered %0d, expected %0d", address, op.resp,
                                                   expected_resp));
      if (op.resp == RESP_OKAY && ((op.rdata ^ expected) & mask) != 0) begin
        fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, op.rdata, expected, mask));
      end
      if ({address[11:2], 2'b00} == REG_STATUS && op.resp == RESP_OKAY && state == 2) begin
        model.stalled_read(op.rdata[1], op.submit_cycle);
      end
    endtask

    task reg_check(bit [11:0] address, bit quiet = 1);
      bit [31:0] value;
      reg_read(address, value, quiet);
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
      bit [31:0] value;
      reg_read(address, value);
      if (((value ^ expected) & mask) != 0) fail($sformatf("register %03h reads %08h, expected %08h under mask %08h",
                                                           address, value, expected, mask));
    endtask

    task wait_command(int limit = 20000);
      bit [31:0] value;
      longint start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, value);
        if (!value[2]) break;
        if (cycle - start > limit) fail("STATUS.COMMAND_BUSY stayed set");
        wait_cycles(4);
      end
      command_running = 0;
      for (int v = 0; v < 512; v++) model.invalidate_finished(v);
    endtask

    int volume_blocked = -1;

    function bit queued_for(int volume);
      foreach (send_q[i]) begin
        if (send_q[i][8:0] == volume) return 1;
      end
      return 0;
    endfunction

    // one command; the model says whether it must be refused
    task command(int op, int port = 0, bit wait_done = 1);
      axi_op access;
      bit refuse;
      bit [31:0] value;
      value = {26'd0, port[1:0], op[3:0]};
      access = make_op(1, REG_COMMAND, value);
      refuse = model.command_refusal(value, command_running);
      if (op == CMD_PORT_RETIRE && !refuse) port_retiring[port] = 1;

      // the model changes the entry at the response, so traffic keeps off the volume until then
      if ((op == CMD_MAP_WRITE || op == CMD_INVALIDATE) && !refuse) begin
        volume_blocked = int'(model.map_volume[8:0]);
        while (queued_for(volume_blocked)) @(tick);
        wait_cycles(12);
      end
      axi_submit(access);
      axi_wait(access, 30000);
      volume_blocked = -1;
      if (access.abandoned) return;
      if (refuse) begin
        if (access.resp != RESP_SLVERR) fail($sformatf("command %0d on volume %0d was not refused", op,
                                                       model.map_volume));
        model.command_refuse();
        return;
      end
      if (access.resp != RESP_OKAY) fail($sformatf("command %0d on volume %0d refused (response %0d)", op,
                                                   model.map_volume, access.resp));
      model.command_apply(value, cycle, access.submit_cycle);
      command_running = 1;
      if (wait_done) wait_command();
      if (op == CMD_PORT_RESTORE) port_retiring[port] = 0;
    endtask

    task stage_entry(int volume, bit valid, bit [2:0] ports, bit [5:0] shift, bit [15:0] target0,
                               bit [15:0] target1, bit [15:0] target2);
      bit [63:0] entry;
      entry = pack_entry(valid, ports, shift, target0, target1, target2);
      reg_write(REG_MAP_VOLUME, 32'(volume));
      reg_write(REG_MAP_DATA_LO, entry[31:0]);
      reg_write(REG_MAP_DATA_HI, entry[63:32]);
    endtask

    // a volume mapped after a core reset has every region dirty
    task map_dirty(int volume, bit [2:0] ports, bit [5:0] shift);
      stage_entry(volume, 1, ports, shift, 16'(range(0, 65535)), 16'(range(0, 65535)), 16'(range(0, 65535)));
      command(CMD_BITMAP_SET);
      command(CMD_MAP_WRITE);
    endtask

    // dirty, then invalidated and cleared with the same set, so no region is dirty
    task map_clean(int volume, bit [2:0] ports, bit [5:0] shift);
      map_dirty(volume, ports, shift);
      command(CMD_INVALIDATE);
      command(CMD_BITMAP_CLEAR);
      command(CMD_MAP_WRITE);
    endtask

    task map_check(int volume);
      reg_write(REG_MAP_VOLUME, 32'(volume));
      reg_check(REG_MAP_VOLUME);
      command(CMD_MAP_READ);
      reg_check(REG_MAP_DATA_LO);
      reg_check(REG_MAP_DATA_HI);
    endtask

    function bit [31:0] new_tag();
      next_tag++;
      return next_tag;
    endfunction

    function bit [255:0] write_desc(int volume, bit [47:0] lba, int length, bit [31:0] tag);
      return pack_write(9'(volume), lba, 16'(length), 8'($urandom), tag,
                        {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    endfunction

    // a write inside one region, or across a region and the next
    function bit [255:0] region_write(int volume, int region, int span, bit [31:0] tag);
      int shift;
      longint size;
      longint base;
      longint reach;
      longint first;
      longint last;
      shift = int'(model.map_shift[volume]);
      size = longint'(1) << shift;
      base = longint'(region) << shift;
      reach = (size < 32) ? size : 32;
      if (span > 0 && region < 255) begin
        first = base + size - 1 - longint'($urandom % 32) % reach;
        last = base + size + longint'($urandom % 32) % reach;
      end else begin
        first = base + longint'(random64() >> 1) % size;
        reach = base + size - first;
        last = first + longint'($urandom % 64) % ((reach < 64) ? reach : 64);
      end
      return write_desc(volume, 48'(first), int'(last - first + 1), tag);
    endfunction

    task send(bit [255:0] desc);
      send_q.push_back(desc);
    endtask

    function bit [31:0] send_region(int volume, int region, int span = 0);
      bit [31:0] tag;
      tag = new_tag();
      send_q.push_back(region_write(volume, region, span, tag));
      return tag;
    endfunction

    task wait_sent(int limit = 20000);
      longint start;
      start = cycle;
      while (send_q.size() > 0) begin
        if (cycle - start > limit) fail($sformatf("%0d writes still wait for credits", send_q.size()));
        @(tick);
      end
    endtask

    task wait_write(bit [31:0] tag, int limit = 20000);
      longint start;
      start = cycle;
      while (!model.write_done(tag)) begin
        if (cycle - start > limit) fail($sformatf("write %08h did not complete", tag));
        @(tick);
      end
    endtask

    function bit replicas_idle();
      for (int p = 0; p < 3; p++) begin
        if (ack_q[p].size() > 0 || ack_cur[p] != null) return 0;
      end
      return 1;
    endfunction

    // every write completed and every ack and done delivered
    task drain(int limit = 40000);
      longint start;
      start = cycle;
      wait_sent(limit);
      while (model.pending_writes() > 0 || !replicas_idle() || done_q.size() > 0 || done_cur != null ||
             model.open_copies() > 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("drain: %0d writes pending (oldest %s), %0d copies open", model.pending_writes(),
                         model.pending_writes() > 0 ? model.pending[0].name() : "none", model.open_copies()));
        end
        @(tick);
      end
      wait_cycles(16);
    endtask

    // scanner must copy every dirty region of every mapped volume, and nothing more
    task wait_scan_clean(int limit = 60000);
      longint start;
      start = cycle;
      while (model.dirty_regions_of_valid_volumes() > 0 || model.open_copies() > 0 || done_q.size() > 0 ||
             done_cur != null) begin
        if (cycle - start > limit) fail($sformatf("scanner left %0d dirty regions uncopied:%s",
                                                  model.dirty_regions_of_valid_volumes(), model.dirty_list()));
        @(tick);
      end
    endtask

    task counters_check();
      bit [31:0] held;
      reg_check(REG_PARENTS_COMPLETED);
      reg_check(REG_PARENTS_PARTIAL);
      reg_check(REG_PARENTS_ERROR);
      reg_check(REG_ACKS_DROPPED);
      reg_check(REG_DONES_DROPPED);
      reg_check(REG_COPIES_OK);
      reg_check(REG_COPIES_FAILED);
      reg_read(REG_WRITES_HELD, held);
      if (held < model.overtaken_writes || held > model.marked_writes) begin
        fail($sformatf("WRITES_HELD is %0d, but %0d writes were overtaken and at most %0d could be held", held,
                       model.overtaken_writes, model.marked_writes));
      end
    endtask

    // tests of this run, in order
    string tests[$];
    int    test_index;

    task finish_test();
      done_fail_pct = 0;
      drain();
      if (model.control[0]) begin
        wait_scan_clean();
        // a full pass must bring no copy of a clean region
        wait_cycles(6000);
        drain();
        reg_expect(REG_WINDOWS_OPEN, 0);
      end
      if (credits != 8) fail($sformatf("the sender holds %0d credits when idle, expected 8", credits));
      counters_check();
      $display("summary: %0d writes, %0d completions, %0d copies, %0d core resets, %0d cycles", sent_count,
               completions_taken, copies_seen, core_resets, cycle);
      if (test_index < tests.size() - 1) begin
        $display("test %s done", test_name);
        return;
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // first reset, from whatever state the design starts in
    task bring_up();
      wait_link();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CORE_STATE, 1);
      reg_check(REG_STATUS);
      reg_check(REG_CONTROL);
      reg_check(REG_AGE_LIMIT);
    endtask

    task scan_enable(bit enable);
      reg_write(REG_CONTROL, {31'd0, enable});
    endtask

    function bit [16:0] region_id(int volume, int region);
      return {9'(volume), 8'(region)};
    endfunction

    // traffic over the mapped volumes of the list
    function bit [255:0] error_write(int volume, bit [31:0] tag);
      int shift;
      shift = int'(model.map_shift[volume]);
      case (range(0, 3))
        0: return write_desc(volume, 48'(range(0, 1000)), 0, tag);
        1: return write_desc(volume, 48'hFFFF_FFFF_FFFF, range(2, 9), tag);
        2: return write_desc(volume, (shift < 40) ? (48'd256 << shift) : 48'hFFFF_FFFF_FFFF, range(2, 20), tag);
        default: begin
          if (shift <= 14) return write_desc(volume, 48'd0, (2 << shift) + 1 + range(0, 9), tag);
          return write_desc(volume, 48'd0, 0, tag);
        end
      endcase
    endfunction

    function bit [2:0] random_rejects();
      case (range(0, 5))
        0: return 3'b001;
        1: return 3'b010;
        2: return 3'b100;
        3: return 3'b011;
        4: return 3'b110;
        default: return 3'b111;
      endcase
    endfunction

    function void traffic_step();
      int candidates[$];
      int volume;
      bit [31:0] tag;
      foreach (traffic_volumes[i]) begin
        if (model.map_valid[traffic_volumes[i]] && traffic_volumes[i] != volume_blocked) begin
          candidates.push_back(traffic_volumes[i]);
        end
      end
      if (candidates.size() == 0) return;
      volume = candidates[range(0, candidates.size() - 1)];
      tag = new_tag();
      if (chance(traffic_error_pct)) begin
        send_q.push_back(error_write(volume, tag));
      end else begin
        send_q.push_back(region_write(volume, range(traffic_region_low, traffic_region_high), chance(traffic_span_pct),
                                      tag));
        if (chance(traffic_reject_pct)) reject_plan[tag] = random_rejects();
      end
    endfunction

    task traffic();
      while (traffic_on) begin
        if (core_up() && sender_open && send_q.size() < 8) traffic_step();
        @(tick);
      end
    endtask

    task start_traffic();
      traffic_on = 1;
      fork
        traffic();
      join_none
    endtask

    task stop_traffic();
      traffic_on = 0;
      @(tick);
    endtask

    // a clean region made dirty by a partial write
    task dirty_region(int volume, int region);
      bit [31:0] tag;
      tag = send_region(volume, region);
      reject_plan[tag] = (model.map_ports[volume] == 3'b111) ? 3'b100 : 3'b001;
      wait_write(tag);
      if (!model.bit_of(region_id(volume, region))) fail("bench could not dirty a region");
    endtask

    task wait_copy(bit [16:0] region, longint count, int limit = 30000);
      longint start;
      start = cycle;
      while (!region_copies.exists(region) || region_copies[region] < count) begin
        if (cycle - start > limit) fail($sformatf("no copy of region %s", region_name(region)));
        @(tick);
      end
    endtask

    // a copy-done kept back is answered in the given cycle
    function bit release_done(bit [16:0] region, longint due);
      foreach (done_q[i]) begin
        if (!done_q[i].junk && model.open_copy.exists(done_q[i].window) &&
            model.open_copy[done_q[i].window].region == region) begin
          done_q[i].due = due;
          return 1;
        end
      end
      return 0;
    endfunction

    function void release_dones();
      hold_dones = 0;
      foreach (done_q[i]) begin
        if (done_q[i].due > cycle + done_latency_max) done_q[i].due = cycle + range(done_latency_min, done_latency_max);
      end
    endfunction

    // the scanner has every window busy once copies stop coming
    task wait_windows_busy(int limit = 20000);
      longint start;
      start = cycle;
      while (model.open_copies() < WINDOWS || cycle - last_copy_cycle < 200) begin
        if (cycle - start > limit) fail($sformatf("%0d copies outstanding, expected all %0d windows busy",
                                                  model.open_copies(), WINDOWS));
        @(tick);
      end
      if (model.open_copies() != WINDOWS) fail($sformatf("%0d copies outstanding with %0d windows",
                                                         model.open_copies(), WINDOWS));
    endtask

    function void set_ack_latency(int low, int high);
      for (int p = 0; p < 3; p++) begin
        ack_latency_min[p] = low;
        ack_latency_max[p] = high;
      end
    endfunction

    function void set_ready(int percent);
      for (int p = 0; p < 3; p++) rdesc_ready_pct[p] = percent;
      cpl_ready_pct = percent;
      copy_ready_pct = percent;
      axi_ready_pct = percent;
    endfunction

    // ports that stop taking descriptors in bursts
    task bursty_ports(int cycles);
      longint stop;
      stop = cycle + cycles;
      while (cycle < stop) begin
        int p;
        p = range(0, 2);
        hold_rdesc[p] = 1;
        wait_cycles(range(5, 80));
        hold_rdesc[p] = 0;
        wait_cycles(range(5, 60));
      end
    endtask

    // sustained workload at triple replication, and the latency of uncontended writes

    task run_workload();
      int volumes[8];
      longint window_start;
      longint window_cycles;
      longint counted;
      longint start;
      int worst;
      int figure;
      volumes = '{0, 1, 37, 128, 255, 256, 300, 511};
      bring_up();
      foreach (volumes[i]) map_dirty(volumes[i], 3'b111, 6'(range(4, 8)));

      set_ack_latency(20, 20);
      worst = 0;
      for (int i = 0; i < 24; i++) begin
        bit [31:0] tag;
        longint sent_at;
        int latency;
        tag = send_region(volumes[i % 8], range(0, 255), i % 3);
        while (send_q.size() > 0) @(tick);
        sent_at = last_send_cycle;
        wait_write(tag);
        latency = int'(first_desc_cycle[tag] - sent_at);
        if (latency != 8) fail($sformatf("write %08h took %0d cycles from wr_valid to its first replica descriptor",
                                         tag, latency));
        if (latency > worst) worst = latency;
        wait_cycles(range(12, 30));
      end
      $display("latency from wr_valid to the first replica descriptor: %0d cycles", worst);

      set_ack_latency(40, 300);
      window_cycles = 5000;
      start = cycle;
      window_start = -1;
      counted = 0;
      while (cycle - start < 2000 + window_cycles) begin
        while (send_q.size() < 16) void'(send_region(volumes[range(0, 7)], range(0, 255), chance(20)));
        if (window_start < 0 && cycle - start >= 2000) begin
          window_start = cycle;
          counted = completions_taken;
        end
        @(tick);
      end
      counted = completions_taken - counted;
      figure = int'(counted * 1000 / (cycle - window_start));
      $display("FIGURE parents_per_kcycle %0d", figure);
      if (figure < 250) fail($sformatf("sustained rate %0d parents per 1,000 cycles, below 250", figure));
      finish_test();
    endtask

    // holds against copies: full queue at window open, window on a held write's second region, other volumes'
    // rate while one write is held, failed copies under a held write

    task run_holds();
      bit [31:0] held;
      bit [16:0] region;
      longint start;
      longint counted;
      int rate;
      bring_up();
      map_clean(2, 3'b111, 4);
      map_clean(3, 3'b111, 4);
      map_clean(4, 3'b111, 4);
      map_clean(5, 3'b011, 3);
      set_ack_latency(30, 150);

      // full replica queue when the window opens
      for (int variant = 0; variant < 3; variant++) begin
        bit [31:0] write;
        region = region_id(2, 7 + variant);
        dirty_region(2, 7 + variant);
        hold_rdesc[0] = 1;
        for (int i = 0; i < 66 + variant; i++) void'(send_region(3, range(100, 255)));
        write = send_region(2, 7 + variant);
        reject_plan[write] = 3'b001;
        for (int i = 0; i < 2 * variant; i++) void'(send_region(4, range(100, 255)));
        wait_sent();
        wait_cycles(40 + 20 * variant);
        region_done_latency[region] = 1500;
        scan_enable(1);
        wait_cycles(700);
        hold_rdesc[0] = 0;
        drain();
        wait_scan_clean();
        scan_enable(0);
      end

      // windows that open while spanning writes wait, and copies that fail
      dirty_region(3, 10);
      dirty_region(3, 11);
      dirty_region(3, 20);
      region_done_latency[region_id(3, 10)] = 300;
      region_fail_count[region_id(3, 10)] = 2;
      region_fail_count[region_id(3, 11)] = 1;
      region_fail_count[region_id(3, 20)] = 2;
      scan_enable(1);
      for (int i = 0; i < 40; i++) begin
        bit [31:0] tag;
        tag = new_tag();
        send(region_write(3, 10, 1, tag));
        if (chance(30)) reject_plan[tag] = random_rejects();
        void'(send_region(4, range(0, 255), chance(30)));
        wait_cycles(range(0, 40));
      end

      // a write held under a failing copy gets in before the window reopens
      region = region_id(3, 20);
      wait_copy(region, 1);
      held = send_region(3, 20);
      wait_write(held, 30000);
      if (region_copy_cycles[region].size() > 1 && region_copy_cycles[region][1] < cpl_cycle[held]) begin
        fail($sformatf("region %s copied again at cycle %0d while write %08h still waited (done at %0d)",
                       region_name(region), region_copy_cycles[region][1], held, cpl_cycle[held]));
      end
      drain();
      wait_scan_clean();

      // other volumes go on while one write is held
      // model counterexample E: a window opened on an idle table issues its copy at once
      region = region_id(4, 30);
      scan_enable(0);
      dirty_region(4, 30);
      region_done_latency[region] = 5000;
      counted = completions_taken;
      scan_enable(1);
      wait_copy(region, region_copies.exists(region) ? region_copies[region] + 1 : 1);
      if (completions_taken != counted) fail("a completion came between the window open and the copy on an idle table");
      held = send_region(4, 30);
      set_ack_latency(40, 200);
      wait_cycles(300);
      start = cycle;
      counted = completions_taken;
      while (cycle - start < 3000) begin
        while (send_q.size() < 16) void'(send_region(chance(50) ? 2 : 3, range(100, 255), chance(20)));
        @(tick);
      end
      rate = int'((completions_taken - counted) * 1000 / (cycle - start));
      $display("rate of other volumes while a write is held: %0d parents per 1,000 cycles", rate);
      if (model.write_done(held)) fail("the held write completed while its region was under copy");
      wait_write(held);
      if (first_desc_cycle[held] <= region_done_cycles[region][region_done_cycles[region].size() - 1]) begin
        fail("the write held on an idle table was sent before its window's copy-done");
      end
      if (rate < 250) fail($sformatf("other volumes ran at %0d parents per 1,000 cycles while one write was held",
                                     rate));
      drain();
      wait_scan_clean();

      // a held write leaves in the cycle after the older held write on its region, also with a held write on
      // another region between them; only the first region's window closes here
      scan_enable(0);
      dirty_region(4, 40);
      dirty_region(4, 42);
      counted = region_copies.exists(region_id(4, 40)) ? region_copies[region_id(4, 40)] : 0;
      start = region_copies.exists(region_id(4, 42)) ? region_copies[region_id(4, 42)] : 0;
      hold_dones = 1;
      scan_enable(1);
      wait_copy(region_id(4, 40), counted + 1);
      wait_copy(region_id(4, 42), start + 1);
      begin
        bit [31:0] first;
        bit [31:0] between;
        bit [31:0] second;
        first = send_region(4, 40);
        between = send_region(4, 42);
        second = send_region(4, 40);
        wait_sent();
        wait_cycles(40);
        if (first_desc_cycle.exists(first) || first_desc_cycle.exists(between) || first_desc_cycle.exists(second)) begin
          fail("a write was sent while its region was under copy");
        end
        if (!release_done(region_id(4, 40), cycle + 5)) fail("bench lost a copy-done that it kept back");
        wait_write(first);
        wait_write(second);
        if (first_desc_cycle.exists(between)) fail($sformatf("write %08h was sent while its region was under copy",
                                                             between));

        // the two commit in successive cycles. The replicas take the first from the output registers in the cycle
        // that the second reaches the queues, and a register emptied in that cycle counts as free, so the second
        // passes the queue one cycle behind the first.
        if (first_desc_cycle[second] != first_desc_cycle[first] + 1) begin
          fail($sformatf("held write %08h sent %0d cycles after the held write %08h on its region, expected 1", second,
                         first_desc_cycle[second] - first_desc_cycle[first], first));
        end
        if (!release_done(region_id(4, 42), cycle + 5)) fail("bench lost a copy-done that it kept back");
        hold_dones = 0;
        wait_write(between);
      end
      drain();
      wait_scan_clean();

      // writes across the last copied region and the next, so windows open on the second region of held writes
      scan_enable(0);
      map_clean(6, 3'b111, 4);
      for (int r = 100; r < 114; r++) dirty_region(6, r);
      set_ack_latency(20, 80);
      done_latency_min = 20;
      done_latency_max = 60;
      chase_volume = 6;
      chase_front = -1;
      chase_skipped = 0;
      chase_second = 0;
      scan_enable(1);
      start = cycle;
      while (model.dirty_regions_of(6) > 0) begin
        if (send_q.size() < 2 && chase_front >= 0 && chase_front < 113) void'(send_region(6, chase_front, 1));
        if (cycle - start > 60000) fail({"the scanner did not copy the volume under spanning writes:", model.dirty_list()});
        @(tick);
      end
      chase_volume = -1;
      $display("copies issued with a write waiting on their region as its second: %0d; regions skipped and copied later: %0d",
               chase_second, chase_skipped);
      if (chase_second + chase_skipped == 0) fail("no window met a held write's second region");

      // model counterexample A: a window opens as a write of its region enters the compare register, or one
      // cycle later with the write in the decision stage. With every window busy, the copy-done that frees one
      // fixes the opening cycle, and each trial sends the write a cycle later. A write deciding in the opening
      // cycle or earlier must complete before the copy, and a later one must wait for the copy-done.
      wait_scan_clean();
      scan_enable(0);
      map_dirty(7, 3'b111, 4);
      set_ack_latency(150, 150);
      hold_dones = 1;
      scan_enable(1);
      wait_windows_busy();
      begin
        bit prior[$];
        int first_held;
        for (int offset = open_offset_low; offset <= open_offset_high; offset++) begin
          bit [16:0] oldest;
          bit [16:0] next;
          longint trigger;
          longint copy_at;
          longint done_at;
          bit [31:0] tag;
          oldest = '1;
          next = 0;
          foreach (model.open_copy[w]) begin
            if (model.open_copy[w].region < oldest) oldest = model.open_copy[w].region;
            if (model.open_copy[w].region > next) next = model.open_copy[w].region;
          end
          next++;
          trigger = cycle + 30;
          if (!release_done(oldest, trigger)) fail("bench lost a copy-done that it kept back");
          tag = new_tag();
          while (cycle < trigger + offset - 1) @(tick);
          send(region_write(7, int'(next[7:0]), 0, tag));
          wait_sent();
          wait_copy(next, 1);
          if (model.by_tag[tag].accept_cycle != trigger + offset ||
              region_done_cycles[oldest][region_done_cycles[oldest].size() - 1] != trigger) begin
            fail("bench missed the cycles of a window-open trial");
          end
          copy_at = region_copy_cycles[next][0];
          wait_cycles(20);
          void'(release_done(next, cycle + 1));
          wait_write(tag);
          wait_windows_busy();
          done_at = region_done_cycles[next][0];
          if (cpl_cycle[tag] < copy_at) prior.push_back(1);
          else if (first_desc_cycle[tag] > done_at) prior.push_back(0);
          else fail($sformatf("write %08h sent %0d cycles after the freeing copy-done overlapped the copy of %s (copy %0d to %0d, write sent at %0d and done at %0d)",
                              tag, offset, region_name(next), copy_at, done_at, first_desc_cycle[tag], cpl_cycle[tag]));
        end
        first_held = -1;
        foreach (prior[i]) begin
          if (!prior[i] && first_held < 0) first_held = i;
          if (prior[i] && first_held >= 0) fail("a later write was a prior write of its window after an earlier one waited");
        end
        if (first_held <= 0) fail("the window-open trials did not reach both a prior and a waiting write");
        $display("window-open trials: writes sent up to %0d cycles after the freeing copy-done were prior writes",
                 open_offset_low + first_held - 1);
      end
      release_dones();
      finish_test();
    endtask

    // partial acceptance marks regions that the scanner later copies

    task run_partial();
      bring_up();
      map_clean(10, 3'b111, 5);
      map_clean(11, 3'b101, 0);
      map_clean(12, 3'b110, 12);
      map_clean(267, 3'b111, 7);
      traffic_volumes = '{10, 11, 12, 267};
      traffic_reject_pct = 30;
      traffic_span_pct = 25;
      set_ack_latency(10, 200);
      for (int i = 0; i < 300; i++) begin
        traffic_step();
      end
      drain();
      if (model.dirty_regions_of_valid_volumes() == 0) fail("no partial write in the first phase");
      $display("dirty regions before scanning: %0d", model.dirty_regions_of_valid_volumes());
      reg_check(REG_PARENTS_PARTIAL);
      scan_enable(1);
      wait_scan_clean();

      // partial writes while the scanner runs, with failing copies
      done_fail_pct = 20;
      start_traffic();
      wait_cycles(8000);
      stop_traffic();
      done_fail_pct = 0;
      finish_test();
    endtask

    // random ready on every output, every transfer checked once

    task run_random_ready();
      bring_up();
      map_dirty(20, 3'b111, 30);
      map_clean(21, 3'b111, 2);
      map_clean(22, 3'b011, 6);
      map_clean(400, 3'b101, 9);
      set_ready(45);
      rdesc_ready_pct[1] = 70;
      rdesc_ready_pct[2] = 25;
      set_ack_latency(1, 120);
      traffic_volumes = '{20, 21, 22, 400};
      traffic_reject_pct = 15;
      traffic_error_pct = 5;
      done_fail_pct = 15;
      scan_enable(1);
      start_traffic();
      for (int i = 0; i < 60; i++) begin
        int volume;
        volume = traffic_volumes[range(0, 3)];
        reg_write(REG_MAP_VOLUME, 32'(volume));
        command(CMD_MAP_READ);
        reg_check(REG_MAP_DATA_LO);
        reg_check(REG_MAP_DATA_HI);
        reg_check(REG_PARENTS_COMPLETED, 0);
        reg_check(REG_SCAN_POSITION, 0);
        reg_check(REG_WINDOWS_OPEN, 0);
        reg_check(REG_STATUS);
      end
      stop_traffic();
      finish_test();
    endtask

    // back-to-back writes with holds, backpressure and map reads

    task run_back_to_back();
      bring_up();
      map_clean(30, 3'b111, 3);
      map_clean(31, 3'b111, 3);
      map_clean(32, 3'b110, 8);
      set_ack_latency(5, 100);
      for (int r = 0; r < 6; r++) dirty_region(30, r);
      for (int r = 0; r < 6; r++) region_done_latency[region_id(30, r)] = range(100, 900);
      traffic_volumes = '{30, 31, 32};
      traffic_region_high = 15;
      traffic_span_pct = 40;
      traffic_reject_pct = 5;
      cpl_ready_pct = 85;
      scan_enable(1);
      start_traffic();
      fork
        bursty_ports(12000);
        begin
          for (int i = 0; i < 80; i++) begin
            int volume;
            volume = (i % 4 == 3) ? 100 + i : traffic_volumes[range(0, 2)];
            if (volume >= 100) begin
              stage_entry(volume, 1, 3'b111, 6'(range(0, 40)), 16'(i), 16'(i + 1), 16'(i + 2));
              command(CMD_BITMAP_SET);
              command(CMD_MAP_WRITE);
            end
            reg_write(REG_MAP_VOLUME, 32'(volume));
            command(CMD_MAP_READ);
            reg_check(REG_MAP_DATA_LO);
            reg_check(REG_MAP_DATA_HI);
          end
        end
      join
      stop_traffic();
      cpl_ready_pct = 100;
      scan_enable(0);
      finish_test();
    endtask

    // bursts of 8 writes in successive cycles from an idle block, each on its own region. The map's three lookups
    // in four cycles hold the fourth and the seventh write one more cycle than the one before.

    int burst_latency[8] = '{8, 8, 8, 9, 9, 9, 10, 10};

    task burst(int volumes[$], string what, inout string miss);
      bit [31:0] tags[8];
      string     seen[3];
      drain();
      for (int i = 0; i < 8; i++) tags[i] = send_region(volumes[i % volumes.size()], 20 + 16 * i);
      wait_sent();
      drain();
      for (int i = 0; i < 8; i++) begin
        write_rec w;
        w = model.by_tag[tags[i]];
        if (w.accept_cycle != model.by_tag[tags[0]].accept_cycle + i) fail("bench did not send the burst in successive cycles");
        for (int p = 0; p < 3; p++) begin
          longint latency;
          if (!w.ports[p]) begin
            seen[p] = {seen[p], " -"};
            continue;
          end
          latency = port_shown_cycle[{p[1:0], w.tag}] - w.accept_cycle;
          seen[p] = {seen[p], $sformatf(" %0d", latency)};
          if (latency != burst_latency[i] && miss == "") begin
            miss = $sformatf("%s: write %0d of the burst (%08h) presented on port %0d %0d cycles after its wr_valid, expected %0d",
                             what, i + 1, w.tag, p, latency, burst_latency[i]);
          end
        end
      end
      $display("%s, cycles from wr_valid to the descriptor: port 0%s, port 1%s, port 2%s", what, seen[0], seen[1], seen[2]);
    endtask

    task run_burst();
      longint start;
      longint taken;
      longint drained;
      string  miss;
      bring_up();
      map_clean(33, 3'b111, 4);
      map_clean(34, 3'b011, 4);
      map_clean(35, 3'b101, 4);
      set_ack_latency(10, 40);
      burst('{33}, "burst on ports 0, 1 and 2", miss);
      burst('{34, 35}, "burst on ports 0 and 1 and on ports 0 and 2 in turn", miss);
      check(miss);

      // a full queue drains from its macro at two descriptors in five cycles
      hold_rdesc[1] = 1;
      for (int i = 0; i < 66; i++) void'(send_region(34, 100 + i % 100));
      wait_sent();
      wait_cycles(60);
      taken = descs_taken[1];
      hold_rdesc[1] = 0;
      start = cycle;
      while (descs_taken[1] < taken + 66) begin
        if (cycle - start > 1000) fail("port 1 did not drain its queue");
        @(tick);
      end
      drained = cycle - start;
      $display("a full queue of 66 descriptors drained in %0d cycles", drained);
      if (drained < 64 * 5 / 2 || drained > 64 * 5 / 2 + 8) begin
        fail($sformatf("a full queue of 66 descriptors drained in %0d cycles, expected two in five cycles from its macro",
                       drained));
      end
      finish_test();
    endtask

    // a replica that wrote the data and never acknowledged it is retired, while the other replica rejected the write

    task run_retire_written();
      bit [31:0] tag;
      bit [16:0] region;
      longint    start;
      bring_up();
      map_clean(1, 3'b011, 4);
      set_ack_latency(10, 40);
      region = region_id(1, 17);
      silent[0] = 1;
      tag = send_region(1, 17);
      reject_plan[tag] = 3'b010;
      wait_sent();
      start = cycle;
      while (model.by_tag[tag].desc_seen != 3'b011 || !model.by_tag[tag].acked[1]) begin
        if (cycle - start > 2000) fail("bench could not place the write on both replicas");
        @(tick);
      end
      wait_cycles(20);
      command(CMD_PORT_RETIRE, 0);
      port_dead[0] = 1;
      wait_write(tag);

      // the replica's link is reset before its port returns
      silent[0] = 0;
      ack_q[0].delete();
      port_dead[0] = 0;
      command(CMD_PORT_RESTORE, 0);
      scan_enable(1);
      start = cycle;
      while (!region_copies.exists(region)) begin
        if (cycle - start > 32000) begin
          fail($sformatf("region %s of write %08h, which replica 0 wrote before its retirement, was not copied in %0d cycles of scanning",
                         region_name(region), tag, cycle - start));
        end
        @(tick);
      end
      finish_test();
    endtask

    // a parent that waits in the fan-out register for a full queue on port 1 while port 0 is retired and restored

    task run_retire_fanout();
      bit [31:0] parent;
      bit [16:0] region;
      longint    start;
      longint    taken;
      bring_up();
      map_clean(1, 3'b011, 4);
      set_ack_latency(10, 40);
      region = region_id(1, 7);
      hold_rdesc[1] = 1;
      taken = descs_taken[0];
      for (int i = 0; i < 66; i++) void'(send_region(1, range(100, 255)));
      parent = send_region(1, 7);
      reject_plan[parent] = 3'b010;
      wait_sent();
      start = cycle;
      while (descs_taken[0] < taken + 66 || !replicas_idle()) begin
        if (cycle - start > 2000) fail("replica 0 did not take and acknowledge the writes ahead of the parent");
        @(tick);
      end
      wait_cycles(20);
      if (first_desc_cycle.exists(parent)) fail("the parent was presented before port 1 filled");
      command(CMD_PORT_RETIRE, 0);
      port_dead[0] = 1;
      ack_q[0].delete();
      port_dead[0] = 0;
      command(CMD_PORT_RESTORE, 0);
      hold_rdesc[1] = 0;
      wait_write(parent);
      scan_enable(1);
      start = cycle;
      while (!region_copies.exists(region)) begin
        if (cycle - start > 32000) begin
          fail($sformatf("region %s of parent %08h, which the walk counted as rejected on port 0, was not copied in %0d cycles of scanning",
                         region_name(region), parent, cycle - start));
        end
        @(tick);
      end
      finish_test();
    endtask

    // an acknowledgement kept back is answered in the given cycle
    function bit release_ack(int p, longint slot, longint due);
      foreach (ack_q[p][i]) begin
        if (!ack_q[p][i].junk && ack_q[p][i].data[10:0] == slot[10:0]) begin
          ack_q[p][i].due = due;
          return 1;
        end
      end
      return 0;
    endfunction

    // the table probe reads the oldest slot every second cycle until its pending mask is clear, in a phase set by
    // the reset and the slot number. A parent alone in the table completes exactly lone_latency or lone_latency + 1
    // cycles after its last acknowledgement, by the parity of that cycle. The value is the design's own.
    int lone_latency = 11;

    task lone_parent(int volume, longint slot, bit odd, output longint latency);
      bit [31:0] tag;
      longint due;
      start_traffic();
      while (model.completions + model.pending_writes() + send_q.size() < slot - 16) @(tick);
      stop_traffic();
      set_ack_latency(20, 60);
      wait_sent();
      while (model.pending_writes() > 0 || !replicas_idle()) @(tick);
      if (model.completions > slot) fail($sformatf("traffic overran slot %0d", slot));
      repeat (int'(slot - model.completions)) void'(send_region(volume, range(0, 255)));
      wait_sent();
      while (model.pending_writes() > 0 || !replicas_idle()) @(tick);
      set_ack_latency(100000, 100000);
      tag = send_region(volume, range(0, 255));
      reject_plan[tag] = 3'b000;
      wait_sent();
      while (model.by_tag[tag].desc_seen != 3'b111) @(tick);
      if (model.by_tag[tag].slot != slot) fail($sformatf("lone parent took slot %0d, expected %0d",
                                                         model.by_tag[tag].slot, slot));
      wait_cycles(10);
      due = cycle + 20;
      if (((due - core_release_cycle) & 1) != longint'(odd)) due++;
      if (!release_ack(0, slot, cycle + 4) || !release_ack(1, slot, cycle + 8) || !release_ack(2, slot, due)) begin
        fail("bench lost an acknowledgement that it kept back");
      end
      wait_write(tag);
      if (ack_taken_cycle[tag] != due) fail("the last acknowledgement of the lone parent was not taken on time");
      latency = cpl_shown_cycle[tag] - ack_taken_cycle[tag];
      $display("lone parent in slot %0d: completion %0d cycles after its last acknowledgement", slot, latency);
      if (latency != lone_latency && latency != lone_latency + 1) begin
        fail($sformatf("lone parent in slot %0d completed %0d cycles after its last acknowledgement, expected %0d or %0d",
                       slot, latency, lone_latency, lone_latency + 1));
      end
    endtask

    // more than 2,048 parents through the table, and a bitmap cleared by command

    task run_wrap();
      longint latency[2];
      bring_up();
      map_dirty(40, 3'b111, 10);
      map_clean(41, 3'b111, 2);
      set_ack_latency(20, 400);
      traffic_volumes = '{41};
      traffic_reject_pct = 4;
      done_fail_pct = 30;
      scan_enable(1);

      // slot 385 (the scoreboard entry of a drawn clock-gate mutant) twice, the last acknowledgement in cycles of
      // either parity
      lone_parent(41, 385, 0, latency[0]);
      set_ack_latency(20, 400);
      lone_parent(41, 385 + 1024, 1, latency[1]);
      set_ack_latency(20, 400);
      if (latency[0] == latency[1]) fail("the lone parents completed alike with acknowledgements in either phase");
      start_traffic();
      while (completions_taken < 2600) @(tick);
      stop_traffic();
      done_fail_pct = 0;
      drain();
      wait_scan_clean();

      // set then cleared by command: the scanner must find nothing of it
      model.map_volume = 41;
      reg_write(REG_MAP_VOLUME, 32'd41);
      command(CMD_INVALIDATE);
      command(CMD_BITMAP_SET);
      command(CMD_BITMAP_CLEAR);
      command(CMD_MAP_WRITE);
      map_check(41);
      wait_cycles(6000);
      traffic_volumes = '{40, 41};
      start_traffic();
      wait_cycles(3000);
      stop_traffic();
      finish_test();
    endtask

    // acknowledgements and copy-dones that match nothing

    function void junk_ack(int p, bit [63:0] data);
      ack_item item;
      item = new();
      item.due = cycle;
      item.data = data;
      item.junk = 1;
      ack_q[p].push_front(item);
    endfunction

    function void junk_done(int window, bit gen);
      done_item item;
      item = new();
      item.due = cycle;
      item.window = window;
      item.gen = gen;
      item.failed = chance(50);
      item.junk = 1;
      done_q.push_front(item);
    endfunction

    function bit [63:0] ack_word(longint slot, bit rejected);
      return {random64() >> 12, rejected, slot[10], slot[9:0]};
    endfunction

    task stale_acks();
      write_rec w;
      for (int round = 0; round < 12; round++) begin
        wait_cycles(range(20, 60));
        case (round % 4)
          0: begin
            if (recent_ack.size() > 0) begin
              int i;
              i = range(0, recent_ack.size() - 1);
              junk_ack(recent_ack_port[i], recent_ack[i]);
            end
          end
          1: begin
            foreach (model.pending[i]) begin
              w = model.pending[i];
              if (w.slot >= 0 && w.ports != 3'b111 && w.status == ST_NORMAL) begin
                junk_ack(w.ports[2] ? (w.ports[1] ? 0 : 1) : 2, ack_word(w.slot, chance(50)));
                break;
              end
            end
          end
          2: begin
            foreach (model.pending[i]) begin
              w = model.pending[i];
              if (w.slot >= 0 && w.status == ST_NORMAL) begin
                junk_ack(w.ports[0] ? 0 : 1, ack_word(w.slot ^ 1024, chance(50)));
                break;
              end
            end
          end
          default: junk_ack(range(0, 2), ack_word(model.completions + 1100 + range(0, 400), chance(50)));
        endcase
      end
    endtask

    task run_drops();
      int free_window;
      bit [16:0] region;
      bring_up();
      map_clean(50, 3'b011, 3);
      map_clean(51, 3'b111, 3);
      set_ack_latency(20, 200);
      traffic_volumes = '{50, 51};
      traffic_region_low = 20;
      ack_repeat_pct = 10;
      start_traffic();
      stale_acks();
      stop_traffic();
      drain();
      ack_repeat_pct = 0;
      reg_check(REG_ACKS_DROPPED);

      // copy-dones
      region = region_id(51, 5);
      dirty_region(51, 5);
      dirty_region(51, 6);
      region_done_latency[region] = 800;
      scan_enable(1);
      wait_copy(region, 1);
      wait_cycles(20);
      foreach (model.open_copy[w]) begin
        junk_done(w, !model.open_copy[w].gen);
      end
      junk_done(63, 0);
      junk_done(63, 1);
      free_window = -1;
      for (int w = 0; w < 64; w++) begin
        if (!model.open_copy.exists(w) && !(bus.rsy_copy_valid && bus.rsy_copy_data[5:0] == w)) begin
          free_window = w;
          break;
        end
      end
      junk_done(free_window, 0);
      dup_dones = 1;
      drain();
      wait_scan_clean();
      dup_dones = 0;
      reg_check(REG_DONES_DROPPED);
      reg_check(REG_COPIES_OK);

      // stale returns across a core reset
      region_done_latency[region_id(51, 7)] = 3000;
      dirty_region(51, 7);
      set_ack_latency(200, 400);
      start_traffic();
      wait_cycles(600);
      core_reset(range(4, 12));
      stop_traffic();
      for (int i = 0; i < 10; i++) junk_ack(range(0, 2), ack_word(i, chance(50)));
      for (int i = 0; i < 4; i++) junk_done(i, i % 2);
      wait_link();
      wait_cycles(100);
      if (!replicas_idle()) fail("stale acknowledgements were not taken after the walk");
      if (done_q.size() > 0 || done_cur != null) fail("stale copy-dones were not taken after the walk");
      reg_check(REG_ACKS_DROPPED);
      reg_check(REG_DONES_DROPPED);
      reg_check(REG_STATUS);

      // normal service after the reset
      set_ack_latency(20, 100);
      map_clean(50, 3'b011, 3);
      start_traffic();
      stale_acks();
      stop_traffic();
      finish_test();
    endtask

    // error statuses

    task run_errors();
      bit [255:0] cases[$];
      bring_up();
      map_dirty(60, 3'b111, 0);
      map_dirty(61, 3'b011, 40);
      map_dirty(296, 3'b110, 8);
      map_dirty(511, 3'b101, 16);
      set_ack_latency(5, 80);
      cases.push_back(write_desc(62, 48'd100, 4, new_tag()));
      cases.push_back(write_desc(300, 48'd0, 0, new_tag()));
      cases.push_back(write_desc(60, 48'd10, 0, new_tag()));
      cases.push_back(write_desc(60, 48'd255, 2, new_tag()));
      cases.push_back(write_desc(60, 48'd254, 2, new_tag()));
      cases.push_back(write_desc(60, 48'd254, 3, new_tag()));
      cases.push_back(write_desc(60, 48'd0, 3, new_tag()));
      cases.push_back(write_desc(60, 48'd7, 1, new_tag()));
      cases.push_back(write_desc(60, 48'hFFFF_FFFF_FFFF, 0, new_tag()));
      cases.push_back(write_desc(60, 48'h0100_0000_0000, 1, new_tag()));
      cases.push_back(write_desc(61, 48'hFFFF_FFFF_FFFF, 2, new_tag()));
      cases.push_back(write_desc(61, 48'hFFFF_FFFF_FFFF, 1, new_tag()));
      cases.push_back(write_desc(61, 48'hFFFF_FFFF_FFFE, 2, new_tag()));
      cases.push_back(write_desc(61, 48'h00FF_FFFF_FFFF, 2, new_tag()));
      cases.push_back(write_desc(61, 48'hFFFF_FFFF_0000, 16'hFFFF, new_tag()));
      cases.push_back(write_desc(296, 48'd0, 513, new_tag()));
      cases.push_back(write_desc(296, 48'd255, 2, new_tag()));
      cases.push_back(write_desc(296, 48'hFF00, 256, new_tag()));
      cases.push_back(write_desc(296, 48'hFF01, 256, new_tag()));
      cases.push_back(write_desc(511, 48'hFFFF, 2, new_tag()));
      cases.push_back(write_desc(511, 48'h00FF_FFFF, 1, new_tag()));
      cases.push_back(write_desc(511, 48'h0100_0000, 1, new_tag()));
      cases.push_back(write_desc(511, 48'h00FF_0000, 16'hFFFF, new_tag()));

      // each alone, then all back to back in random order among normal writes
      foreach (cases[i]) begin
        send(cases[i]);
        drain();
      end
      for (int round = 0; round < 4; round++) begin
        cases.shuffle();
        foreach (cases[i]) begin
          bit [255:0] desc;
          desc = cases[i];
          desc[127:96] = new_tag();
          send(desc);
          if (chance(50)) void'(send_region(60 + range(0, 1), range(0, 255), chance(30)));
        end
        drain();
      end

      // a volume that was mapped and then invalidated
      reg_write(REG_MAP_VOLUME, 32'd296);
      command(CMD_INVALIDATE);
      for (int i = 0; i < 8; i++) void'(send(write_desc(296, 48'(range(0, 60000)), range(0, 9), new_tag())));
      traffic_volumes = '{60, 61, 511};
      traffic_error_pct = 40;
      start_traffic();
      wait_cycles(3000);
      stop_traffic();
      finish_test();
    endtask

    // map changes refused and permitted, and INVALIDATE behind a held write

    task expect_refused_flag(bit expected);
      bit [31:0] value;
      reg_read(REG_STATUS, value);
      if (value[3] != expected) fail($sformatf("STATUS.COMMAND_REFUSED is %0d, expected %0d", value[3], expected));
    endtask

    task run_map_change();
      bit [31:0] held;
      bit [31:0] late;
      bit [31:0] value;
      int        stalled;
      int        late_ones;
      bit        below;
      longint    started;
      longint    finished;
      bit [31:0] old_low;
      bit [31:0] old_high;
      bring_up();
      reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFB);
      reg_write(REG_STATUS, 32'h0, 4'b0001);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      reg_write(REG_STATUS, 32'h1, 4'b1110);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      reg_write(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS, 32'h0, 32'h1);
      map_check(0);
      map_check(70);
      map_check(256);
      map_check(511);

      // a core reset leaves nothing prepared
      stage_entry(70, 1, 3'b111, 6'd4, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      expect_refused_flag(1);
      reg_check(REG_COMMAND);
      reg_write(REG_STATUS, 32'h8);
      expect_refused_flag(0);
      command(CMD_BITMAP_CLEAR);
      map_check(70);
      stage_entry(70, 1, 3'b111, 6'd4, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      reg_write(REG_STATUS, 32'h8);
      command(CMD_BITMAP_SET);
      map_check(70);

      // malformed entries
      stage_entry(70, 0, 3'b111, 6'd4, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b010, 6'd4, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b000, 6'd4, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b011, 6'd41, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b011, 6'd63, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b101, 6'd40, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      map_check(70);

      // opcodes that are not listed, port 3, and a write that leaves byte 0 alone
      command(0);
      command(8);
      command(15);
      command(CMD_PORT_RETIRE, 3);
      command(CMD_PORT_RESTORE, 3);
      expect_refused_flag(1);
      reg_write(REG_STATUS, 32'h8);
      reg_write(REG_COMMAND, CMD_BITMAP_SET, 4'b1110);
      reg_expect(REG_STATUS, 32'h0, 32'h4);
      reg_check(REG_COMMAND);

      // a live entry cannot change
      stage_entry(70, 1, 3'b101, 6'd20, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b101, 6'd40, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      command(CMD_BITMAP_CLEAR);
      command(CMD_BITMAP_SET);
      reg_write(REG_STATUS, 32'h8);
      for (int i = 0; i < 20; i++) void'(send_region(70, range(0, 255), chance(30)));
      drain();

      // invalidated, then cleared with the same set
      command(CMD_INVALIDATE);
      command(CMD_INVALIDATE);
      command(CMD_BITMAP_CLEAR);
      map_check(70);
      stage_entry(70, 1, 3'b101, 6'd40, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      for (int i = 0; i < 20; i++) void'(send_region(70, range(0, 255), chance(30)));
      drain();

      // cleared with a changed set: refused until set
      command(CMD_INVALIDATE);
      command(CMD_BITMAP_CLEAR);
      stage_entry(70, 1, 3'b101, 6'd39, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b111, 6'd40, 16'h1111, 16'h2222, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b101, 6'd40, 16'h1111, 16'h2223, 16'h3333);
      command(CMD_MAP_WRITE);
      stage_entry(70, 1, 3'b101, 6'd40, 16'h1111, 16'h2222, 16'h3334);
      command(CMD_MAP_WRITE);
      command(CMD_BITMAP_SET);
      stage_entry(70, 1, 3'b011, 6'd12, 16'hA0A0, 16'hB0B0, 16'hC0C0);
      command(CMD_MAP_WRITE);
      map_check(70);
      for (int i = 0; i < 20; i++) void'(send_region(70, range(0, 255), chance(30)));
      drain();

      // strobes on the staging registers
      reg_write(REG_MAP_DATA_LO, 32'hFFFF_FFFF);
      reg_write(REG_MAP_DATA_LO, 32'h1234_5678, 4'b0101);
      reg_check(REG_MAP_DATA_LO);
      reg_write(REG_MAP_DATA_HI, 32'h8765_4321, 4'b1010);
      reg_check(REG_MAP_DATA_HI);

      // INVALIDATE waits for a write held between its map read and its commit
      map_clean(71, 3'b111, 4);
      dirty_region(71, 9);
      region_done_latency[region_id(71, 9)] = 2500;
      scan_enable(1);
      wait_copy(region_id(71, 9), 1);
      held = send_region(71, 9);
      wait_sent();
      wait_cycles(40);
      reg_write(REG_MAP_VOLUME, 32'd71);
      command(CMD_INVALIDATE, 0, 0);
      wait_cycles(10);
      late = new_tag();
      send(write_desc(71, 48'd16, 4, late));
      reg_write(REG_MAP_VOLUME, 32'd70);
      command(CMD_MAP_READ);
      reg_write(REG_STATUS, 32'h8);
      forever begin
        reg_read(REG_STATUS, value);
        if (!value[2]) break;
        if (model.write_done(held)) begin
          wait_cycles(200);
          reg_read(REG_STATUS, value);
          if (value[2]) fail("INVALIDATE still busy long after the held write completed");
          break;
        end
        wait_cycles(20);
      end
      if (!model.write_done(held)) fail("INVALIDATE finished before the held write of its volume completed");
      command_running = 0;
      model.invalidate_finished(71);
      wait_write(late);
      if (cpl_status[late] != ST_UNMAPPED) fail("a write after INVALIDATE was not UNMAPPED");
      reg_check(REG_WINDOWS_OPEN);

      // INVALIDATE waits for writes stalled between their map read and their commit
      map_clean(72, 3'b111, 4);
      for (int p = 0; p < 3; p++) hold_rdesc[p] = 1;
      stalled = 0;
      while (stalled < 60) begin
        if (send_q.size() == 0 && credits > 0) void'(send_region(72, range(0, 255)));
        stalled = (credits == 0) ? stalled + 1 : 0;
        @(tick);
      end
      reg_write(REG_MAP_VOLUME, 32'd72);
      started = cycle;
      command(CMD_INVALIDATE, 0, 0);
      wait_cycles(300);
      reg_read(REG_STATUS, value);
      if (!value[2]) fail("INVALIDATE finished while writes of its volume were stalled before commit");
      for (int p = 0; p < 3; p++) hold_rdesc[p] = 0;
      forever begin
        reg_read(REG_STATUS, value);
        if (!value[2]) break;
        if (cycle - started > 20000) fail("INVALIDATE did not finish after the stalled writes drained");
        wait_cycles(8);
      end
      finished = cycle;
      command_running = 0;
      model.invalidate_finished(72);
      drain();
      late_ones = 0;
      foreach (model.by_tag[tag]) begin
        write_rec w;
        w = model.by_tag[tag];
        if (w.volume != 72 || w.status != ST_NORMAL || w.lost) continue;
        if (!w.completed || cpl_cycle[tag] > finished) fail($sformatf("INVALIDATE finished before %s completed", w.name()));
        if (cpl_cycle[tag] > started) late_ones++;
      end
      $display("writes of the invalidated volume that completed while INVALIDATE waited: %0d", late_ones);
      if (late_ones < 10) fail("too few writes were stalled when INVALIDATE started");

      // a window in its barrier when its volume is invalidated closes without a copy and leaves the bit set
      wait_scan_clean();
      scan_enable(0);
      map_clean(73, 3'b111, 4);
      dirty_region(73, 200);
      hold_rdesc[0] = 1;
      late = send_region(73, 10);
      wait_cycles(40);
      scan_enable(1);
      started = cycle;
      forever begin
        reg_read(REG_WINDOWS_OPEN, value);
        if (value != 0) break;
        if (cycle - started > 40000) fail("no window opened on a dirty region");
        wait_cycles(8);
      end
      reg_write(REG_MAP_VOLUME, 32'd73);
      command(CMD_INVALIDATE, 0, 0);
      wait_cycles(100);
      hold_rdesc[0] = 0;
      wait_write(late);
      started = cycle;
      forever begin
        reg_read(REG_STATUS, value);
        if (!value[2]) break;
        if (cycle - started > 20000) fail("INVALIDATE did not finish after its window closed");
        wait_cycles(8);
      end
      command_running = 0;
      model.invalidate_finished(73);
      reg_expect(REG_WINDOWS_OPEN, 0);
      if (region_copies.exists(region_id(73, 200))) fail("a copy was issued for a volume invalidated under its window");
      if (!model.bit_of(region_id(73, 200))) fail("bench lost the dirty bit of an invalidated volume");

      // the next pass skips the dirty word of the invalid volume
      started = cycle;
      below = 0;
      forever begin
        reg_read(REG_SCAN_POSITION, value);
        if (value <= 295) below = 1;
        else if (below) break;
        if (cycle - started > 40000) fail("the scanner did not pass the invalid volume");
        wait_cycles(8);
      end

      // model counterexample B: INVALIDATE with a window and a write of the volume outstanding, while another
      // volume moves the reclaim pointer past the saved pointer before the window closes
      scan_enable(0);
      map_clean(74, 3'b111, 4);
      map_clean(75, 3'b111, 4);
      dirty_region(74, 0);
      hold_dones = 1;
      scan_enable(1);
      wait_copy(region_id(74, 0), 1);
      set_ack_latency(300, 300);
      held = send_region(74, 40);
      wait_sent();
      wait_cycles(20);
      set_ack_latency(20, 60);
      reg_write(REG_MAP_VOLUME, 32'd74);
      command(CMD_INVALIDATE, 0, 0);
      traffic_volumes = '{75};
      start_traffic();
      wait_write(held);
      while (model.completions < model.by_tag[held].slot + 40) @(tick);
      reg_read(REG_STATUS, value);
      if (!value[2]) fail("INVALIDATE finished while a window of its volume was open");
      void'(release_done(region_id(74, 0), cycle + 1));
      hold_dones = 0;
      while (!region_done_cycles.exists(region_id(74, 0))) @(tick);
      started = region_done_cycles[region_id(74, 0)][0];
      forever begin
        reg_read(REG_STATUS, value);
        if (!value[2]) break;
        if (cycle - started > 600) fail("INVALIDATE still busy 600 cycles after the last window of its volume closed");
        wait_cycles(4);
      end
      command_running = 0;
      model.invalidate_finished(74);
      stop_traffic();
      drain();

      // model counterexample C: INVALIDATE while the scanner holds the volume's entry and waits for a window,
      // then a new mapping with another shift before a window frees. Volume 76 holds every window, so the walk
      // must reach it before volume 77.
      wait_scan_clean();
      scan_enable(0);
      forever begin
        reg_read(REG_SCAN_POSITION, value);
        if (value < 76 * 4 || value > 77 * 4) break;
        scan_enable(1);
        wait_cycles(40);
        scan_enable(0);
      end
      map_clean(76, 3'b111, 4);
      set_ack_latency(5, 20);
      for (int r = 0; r < WINDOWS; r++) begin
        late = send_region(76, r);
        reject_plan[late] = 3'b100;
      end
      drain();
      map_dirty(77, 3'b111, 0);
      hold_dones = 1;
      scan_enable(1);
      wait_windows_busy();
      started = cycle;
      forever begin
        reg_read(REG_SCAN_POSITION, value);
        if (value == 77 * 4) break;
        if (cycle - started > 20000) fail("the scanner did not reach volume 77 with every window busy");
        wait_cycles(8);
      end
      wait_cycles(100);
      foreach (model.open_copy[w]) begin
        if (model.open_copy[w].region[16:8] != 76) fail("a window other than those of volume 76 was open");
      end
      reg_write(REG_MAP_VOLUME, 32'd77);
      command(CMD_INVALIDATE);
      command(CMD_BITMAP_SET);
      stage_entry(77, 1, 3'b111, 6'd4, 16'h7700, 16'h7701, 16'h7702);
      command(CMD_MAP_WRITE);
      old_low = new_tag();
      send(write_desc(77, 48'd5, 1, old_low));
      old_high = new_tag();
      send(write_desc(77, 48'd20, 2, old_high));
      wait_cycles(30);
      for (int r = 0; r < WINDOWS; r++) begin
        void'(release_done(region_id(76, r), cycle + 1));
        wait_cycles(60);
      end
      release_dones();
      wait_write(old_low);
      wait_write(old_high);
      if (!region_copies.exists(region_id(77, 0))) fail("no copy of volume 77 after its new mapping");
      foreach (model.by_tag[tag]) begin
        write_rec w;
        bit [16:0] covering;
        w = model.by_tag[tag];
        if (tag != old_low && tag != old_high) continue;
        covering = region_id(77, int'(w.lba >> 4));
        if (!region_copy_cycles.exists(covering)) continue;
        foreach (region_copy_cycles[covering][k]) begin
          if (first_desc_cycle[tag] > region_copy_cycles[covering][k] &&
              (k >= region_done_cycles[covering].size() || first_desc_cycle[tag] < region_done_cycles[covering][k])) begin
            fail($sformatf("%s was sent while the copy of %s was outstanding", w.name(), region_name(covering)));
          end
        end
      end

      // model counterexample D: remap with another shift and no fresh BITMAP_SET or BITMAP_CLEAR
      wait_scan_clean();
      scan_enable(0);
      map_dirty(78, 3'b011, 0);
      command(CMD_PORT_RETIRE, 1);
      port_dead[1] = 1;
      held = send_region(78, 1);
      wait_write(held);
      if (cpl_status[held] != ST_PARTIAL) fail("a write with its port retired did not complete PARTIAL");
      command(CMD_PORT_RESTORE, 1);
      port_dead[1] = 0;
      scan_enable(1);
      started = cycle;
      while (model.bit_of(region_id(78, 0))) begin
        if (cycle - started > 20000) fail("the scanner did not copy region 78/0");
        @(tick);
      end
      reg_write(REG_MAP_VOLUME, 32'd78);
      command(CMD_INVALIDATE);
      reg_write(REG_STATUS, 32'h8);
      stage_entry(78, 1, 3'b011, 6'd1, 16'h7800, 16'h7801, 16'h7802);
      command(CMD_MAP_WRITE);
      expect_refused_flag(1);
      reg_write(REG_STATUS, 32'h8);
      map_check(78);
      finish_test();
    endtask

    // a silent replica, its retirement and its return

    task run_stall();
      bit [31:0] value;
      bring_up();
      map_clean(80, 3'b111, 4);
      map_clean(81, 3'b011, 4);
      set_ack_latency(10, 60);
      reg_write(REG_AGE_LIMIT, 32'd400);
      reg_check(REG_AGE_LIMIT);
      for (int i = 0; i < 100; i++) void'(send_region(chance(50) ? 80 : 81, range(0, 255), chance(20)));
      drain();
      reg_expect(REG_STATUS, 32'h0, 32'h2);

      // replica 2 goes silent, then stops taking descriptors
      silent[2] = 1;
      for (int i = 0; i < 10; i++) void'(send_region(80, range(0, 255)));
      for (int i = 0; i < 10; i++) void'(send_region(81, range(0, 255)));
      wait_sent();
      wait_cycles(60);
      reg_expect(REG_STATUS, 32'h0, 32'h2);
      hold_rdesc[2] = 1;
      for (int i = 0; i < 10; i++) void'(send_region(80, range(0, 255), chance(30)));
      wait_sent();
      wait_cycles(700);
      reg_expect(REG_STATUS, 32'h2, 32'h2);
      if (model.pending_writes() != 30) fail("writes completed without the silent replica");

      // retired: waiting parents complete as partial with their regions marked
      command(CMD_PORT_RETIRE, 2);
      reg_expect(REG_STATUS, 32'h40, 32'h70);
      ack_q[2].delete();
      hold_rdesc[2] = 0;
      port_dead[2] = 1;
      silent[2] = 0;
      drain();
      foreach (model.by_tag[tag]) begin
        if (model.by_tag[tag].ports[2] && !model.by_tag[tag].completed) fail("a parent of the retired port did not complete");
      end
      for (int i = 0; i < 30; i++) void'(send_region(chance(50) ? 80 : 81, range(0, 255), chance(20)));
      wait_sent();
      wait_cycles(20);
      foreach (model.pending[i]) begin
        if (model.pending[i].slot >= 0 && model.pending[i].ports[2]) begin
          junk_ack(2, ack_word(model.pending[i].slot, 0));
          break;
        end
      end
      drain();
      wait_cycles(100);
      reg_expect(REG_STATUS, 32'h42, 32'h72);
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h40, 32'h72);
      reg_check(REG_ACKS_DROPPED);

      // restored after the replica's link reset
      command(CMD_PORT_RESTORE, 2);
      port_dead[2] = 0;
      reg_expect(REG_STATUS, 32'h0, 32'h70);
      for (int i = 0; i < 60; i++) void'(send_region(chance(50) ? 80 : 81, range(0, 255), chance(20)));
      drain();

      // every region marked while the port was retired is copied
      scan_enable(1);
      wait_scan_clean();

      // copies in flight over a retirement: success counts only for the volume that does not use the port
      scan_enable(0);
      dirty_region(80, 5);
      dirty_region(81, 6);
      region_done_latency[region_id(80, 5)] = 1500;
      region_done_latency[region_id(81, 6)] = 1500;
      scan_enable(1);
      wait_copy(region_id(80, 5), region_copies.exists(region_id(80, 5)) ? region_copies[region_id(80, 5)] + 1 : 1);
      wait_copy(region_id(81, 6), region_copies.exists(region_id(81, 6)) ? region_copies[region_id(81, 6)] + 1 : 1);
      command(CMD_PORT_RETIRE, 2);
      command(CMD_PORT_RESTORE, 2);
      wait_cycles(1600);
      if (!model.bit_of(region_id(80, 5))) fail("bench cleared a region whose copy overlapped a retirement");
      if (model.bit_of(region_id(81, 6))) fail("bench kept a region whose copy did not use the retired port");
      finish_test();
    endtask

    // sticky REPLICA_STALLED

    task expect_stalled(bit expected);
      bit [31:0] value;
      if (!model.stalled_known) fail("bench lost track of STATUS.REPLICA_STALLED where the test reads it");
      reg_read(REG_STATUS, value);
      if (value[1] != expected) fail($sformatf("STATUS.REPLICA_STALLED reads %0d, expected %0d", value[1], expected));
    endtask

    // a replica port keeps its acknowledgements back until the stall is certain
    task stall_table(int port, int volume);
      longint start;
      hold_ack[port] = 1;
      for (int i = 0; i < 4; i++) void'(send_region(volume, range(0, 255)));
      start = cycle;
      while (model.stall_certain_from < 0) begin
        if (cycle - start > 4000) fail($sformatf("no stall with port %0d holding its acknowledgements", port));
        @(tick);
      end
    endtask

    task end_stall(int port);
      hold_ack[port] = 0;
      drain();
    endtask

    task status_access_in_walk();
      axi_op read;
      axi_op clear;
      while (!bus.rst_n) @(tick);
      read = make_op(0, REG_STATUS);
      clear = make_op(1, REG_STATUS, 32'h2);
      axi_submit(read);
      axi_submit(clear);
      axi_wait(read);
      axi_wait(clear);
      if (read.resp != RESP_SLVERR || clear.resp != RESP_SLVERR) fail("STATUS access in the walk did not answer SLVERR");
    endtask

    task run_sticky_stall();
      axi_op read;
      bring_up();
      map_clean(82, 3'b111, 4);
      set_ack_latency(10, 40);
      reg_write(REG_AGE_LIMIT, 32'd200);
      reg_check(REG_AGE_LIMIT);
      for (int i = 0; i < 40; i++) void'(send_region(82, range(0, 255), chance(20)));
      drain();
      expect_stalled(0);
      reg_write(REG_STATUS, 32'h2);
      expect_stalled(0);

      // raised by a stall, and kept by a W1C while the stall lasts
      stall_table(1, 82);
      wait_cycles(20);
      expect_stalled(1);
      reg_write(REG_STATUS, 32'h2);
      if (model.stall_certain_from < 0) fail("the stall ended under the W1C");
      expect_stalled(1);

      // kept after the stall, by writes elsewhere and by writes that leave out bit 1 or byte 0, then cleared
      end_stall(1);
      expect_stalled(1);
      reg_write(REG_MAP_VOLUME, 32'h1FF);
      reg_write(REG_PARENTS_COMPLETED, 32'hFFFF_FFFF);
      expect_stalled(1);
      reg_write(REG_STATUS, 32'h0);
      expect_stalled(1);
      reg_write(REG_STATUS, 32'hFFFF_FFFD);
      expect_stalled(1);
      reg_write(REG_STATUS, 32'h2, 4'b1110);
      expect_stalled(1);
      reg_write(REG_STATUS, 32'h2);
      expect_stalled(0);

      // a stall that ends between two reads
      stall_table(2, 82);
      end_stall(2);
      expect_stalled(1);

      // an AXI4-Lite reset leaves the bit, read in the first cycle after it
      axi_reset(4);
      while (!bus.axi_rst_n) @(tick);
      read = make_op(0, REG_STATUS);
      axi_submit(read);
      axi_wait(read);
      if (read.resp != RESP_OKAY || !read.rdata[1]) begin
        fail($sformatf("STATUS read in the first cycle after the AXI4-Lite reset answered %0d with %08h", read.resp,
                       read.rdata));
      end
      expect_stalled(1);

      // a core reset under a stall clears the bit, accesses in the walk answer SLVERR, and the first read after
      // the walk gives 0
      stall_table(0, 82);
      core_reset(6);
      hold_ack[0] = 0;
      status_access_in_walk();
      while (!link_seen) @(tick);
      read = make_op(0, REG_STATUS);
      axi_submit(read);
      axi_wait(read);
      if (read.resp != RESP_OKAY || read.rdata[1:0] != 2'b01) begin
        fail($sformatf("STATUS read in the first cycle after the walk answered %0d with %08h", read.resp, read.rdata));
      end
      wait_link();
      expect_stalled(0);

      // and the bit works again after it
      map_clean(82, 3'b111, 4);
      reg_write(REG_AGE_LIMIT, 32'd200);
      stall_table(2, 82);
      end_stall(2);
      expect_stalled(1);
      reg_write(REG_STATUS, 32'h2);
      expect_stalled(0);
      finish_test();
    endtask

    // resets alone and together, mid traffic, at minimum length, and accesses right after

    task access_after_core_reset();
      axi_op read_age;
      axi_op write_age;
      axi_op read_id;
      axi_op read_state;
      while (!bus.rst_n) @(tick);
      read_age = make_op(0, REG_AGE_LIMIT);
      write_age = make_op(1, REG_AGE_LIMIT, 32'h123);
      axi_submit(read_age);
      axi_submit(write_age);
      axi_wait(read_age);
      axi_wait(write_age);
      if (read_age.resp != RESP_SLVERR || write_age.resp != RESP_SLVERR) begin
        fail("core register access in the walk did not answer SLVERR");
      end
      read_id = make_op(0, REG_ID);
      axi_submit(read_id);
      axi_wait(read_id);
      if (read_id.resp != RESP_OKAY || read_id.rdata != ID_VALUE) fail("ID read in the walk failed");
      read_state = make_op(0, REG_CORE_STATE);
      axi_submit(read_state);
      axi_wait(read_state);
      if (read_state.resp != RESP_OKAY || read_state.rdata[0] != 0) fail("CORE_STATE shows ready in the walk");
    endtask

    task after_core_reset_checks();
      wait_link();
      reg_check(REG_AGE_LIMIT);
      reg_check(REG_CONTROL);
      reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF);
      counters_check();
      map_check(90);
    endtask

    task remap_after_reset();
      map_clean(90, 3'b111, 4);
      map_dirty(91, 3'b111, 10);
      map_clean(92, 3'b011, 1);
    endtask

    task run_resets();
      bit [31:0] value;
      axi_op op;
      bring_up();
      remap_after_reset();
      traffic_volumes = '{90, 91, 92};
      traffic_reject_pct = 10;
      set_ack_latency(20, 300);
      done_latency_max = 300;
      scan_enable(1);

      // core reset alone, mid traffic; junk descriptors while the link is down are ignored
      for (int round = 0; round < 3; round++) begin
        start_traffic();
        wait_cycles(range(300, 900));
        junk_while_down = 1;
        core_reset(round == 0 ? 4 : range(5, 30));
        fork
          access_after_core_reset();
        join_none
        wait_cycles(3);
        after_core_reset_checks();
        junk_while_down = 0;
        remap_after_reset();
        scan_enable(1);
        stop_traffic();
      end

      // AXI4-Lite reset alone, mid traffic and mid access
      start_traffic();
      for (int round = 0; round < 4; round++) begin
        bit [31:0] previous;
        bit [31:0] written;
        wait_cycles(range(50, 300));
        previous = model.age_limit;
        written = 32'(range(1000, 900000));
        op = make_op(1, REG_AGE_LIMIT, written);
        axi_submit(op);
        wait_cycles(range(0, 12));
        axi_reset(round == 0 ? 4 : range(4, 10));
        while (!bus.axi_rst_n) @(tick);
        op = make_op(0, REG_ID);
        axi_submit(op);
        axi_wait(op);
        if (op.resp != RESP_OKAY || op.rdata != ID_VALUE) fail("ID read in the first cycle after the AXI4-Lite reset failed");
        op = make_op(0, REG_AGE_LIMIT);
        axi_submit(op);
        axi_wait(op);
        if (op.resp != RESP_OKAY || (op.rdata != previous && op.rdata != written)) begin
          fail($sformatf("AGE_LIMIT reads %08h after an abandoned write of %08h over %08h", op.rdata, written, previous));
        end
        model.age_limit = op.rdata;
        reg_check(REG_CONTROL);
      end

      // both at minimum length together
      wait_cycles(range(100, 400));
      junk_while_down = 1;
      axi_reset_request = 8;
      core_reset(4);
      wait_cycles(10);
      after_core_reset_checks();
      junk_while_down = 0;
      reg_expect(REG_ID, ID_VALUE);
      remap_after_reset();
      scan_enable(1);
      wait_cycles(2000);
      stop_traffic();
      finish_test();
    endtask

    // offsets of a core reset by outcome: 0 SLVERR before the undisturbed time, 1 SLVERR at it, 2 OKAY
    function string outcome_ranges(int outcome[$], longint base);
      string names[3];
      string text;
      names = '{"SLVERR early", "SLVERR on time", "OKAY"};
      text = "";
      for (int first = 0; first < outcome.size(); ) begin
        int last;
        last = first;
        while (last + 1 < outcome.size() && outcome[last + 1] == outcome[first]) last++;
        text = {text, (first > 0) ? ", " : "", names[outcome[first]], (first == last) ? $sformatf(" at %0d", base + first) :
                $sformatf(" at %0d to %0d", base + first, base + last)};
        first = last + 1;
      end
      return text;
    endfunction

    // a reset in each cycle of a register access between the clocks

    task run_cdc();
      axi_op op;
      longint normal[2];
      int outcome[2][$];
      longint seen_first[2];
      longint seen_last[2];
      longint outcome_base[2];
      bring_up();

      // response time of an undisturbed access
      axi_prompt = 1;
      for (int kind = 0; kind < 2; kind++) begin
        op = (kind == 0) ? make_op(0, REG_AGE_LIMIT) : make_op(1, REG_AGE_LIMIT, model.age_limit);
        while (bus.axi_clk) @(tick);
        axi_submit(op);
        axi_wait(op);
        if (op.resp != RESP_OKAY) fail("undisturbed AGE_LIMIT access failed");
        normal[kind] = op.valid_cycle - op.address_cycle;
        seen_first[kind] = -1;
        seen_last[kind] = -1;
      end
      $display("AGE_LIMIT response after the address: read %0d cycles, write %0d cycles", normal[0], normal[1]);

      // the register half registers its acknowledgement at least one core cycle before the AXI edge that takes it,
      // so a reset from the last core cycle before the edge that takes the undisturbed response on comes after the
      // acknowledgement and must leave the OKAY.
      for (int offset = 0; offset < 24; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit [31:0] previous;
          bit [31:0] written;
          longint    down;
          longint    taken_in;
          longint    answer;
          longint    edge_after;
          string     what;
          previous = model.age_limit;
          written = 32'(offset * 16 + kind + 100);
          op = (kind == 0) ? make_op(0, REG_AGE_LIMIT) : make_op(1, REG_AGE_LIMIT, written);
          while (bus.axi_clk) @(tick);
          axi_submit(op);
          wait_cycles(offset);
          core_reset(4);
          down = core_down_cycle;
          axi_wait(op, 2000);
          if (op.resp != RESP_OKAY && op.resp != RESP_SLVERR) fail("access cut by a core reset answered DECERR");
          if (kind == 0 && op.resp == RESP_OKAY && op.rdata != previous) begin
            fail($sformatf("AGE_LIMIT read cut by a core reset gave %08h", op.rdata));
          end
          if (kind == 0) what = "AGE_LIMIT read";
          else what = "AGE_LIMIT write";
          if (op.address_cycle < 0 || op.valid_cycle - op.address_cycle > normal[kind]) begin
            fail($sformatf("%s cut by a core reset answered after its undisturbed time", what));
          end
          taken_in = op.address_cycle + normal[kind] - 2;
          answer = op.valid_cycle - op.address_cycle;
          if (op.resp == RESP_SLVERR && down >= taken_in) begin
            fail($sformatf("%s answered SLVERR with the core reset %0d cycles after submission, after the core had acknowledged it",
                           what, offset));
          end
          if (offset == 0) outcome_base[kind] = down - op.address_cycle;
          if (op.resp == RESP_OKAY) outcome[kind].push_back(2);
          else outcome[kind].push_back(answer == normal[kind] ? 1 : 0);

          // edges from the reset to the SLVERR of an access whose address the AXI half already holds
          edge_after = op.valid_cycle - 2 - down;
          if (op.resp == RESP_SLVERR && down > op.address_cycle) begin
            if (seen_first[kind] < 0 || edge_after < seen_first[kind]) seen_first[kind] = edge_after;
            if (edge_after > seen_last[kind]) seen_last[kind] = edge_after;
          end
          wait_link();
          reg_check(REG_AGE_LIMIT);
          reg_write(REG_AGE_LIMIT, 32'(offset + 7));
        end
      end
      for (int kind = 0; kind < 2; kind++) begin
        string what;
        what = (kind == 0) ? "read" : "write";
        $display("AGE_LIMIT %s with rst_n falling N cycles after the cycle whose edge takes the address: %s",
                 what, outcome_ranges(outcome[kind], outcome_base[kind]));
        $display("AGE_LIMIT %s held by the AXI half answered SLVERR at the AXI edge that ends the cycle %0d to %0d cycles after the one in which rst_n fell",
                 what, seen_first[kind], seen_last[kind]);
      end
      axi_prompt = 0;
      for (int offset = 0; offset < 24; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit [31:0] previous;
          bit [31:0] written;
          previous = model.age_limit;
          written = 32'(offset * 32 + kind + 5000);
          op = (kind == 0) ? make_op(0, REG_AGE_LIMIT) : make_op(1, REG_AGE_LIMIT, written);
          axi_submit(op);
          wait_cycles(offset);
          axi_reset(4);
          while (!bus.axi_rst_n) @(tick);
          if (op.done && !op.abandoned && op.resp != RESP_OKAY) fail("access finished before the AXI4-Lite reset failed");
          op = make_op(0, REG_AGE_LIMIT);
          axi_submit(op);
          axi_wait(op);
          if (op.resp != RESP_OKAY || (op.rdata != previous && op.rdata != written)) begin
            fail($sformatf("AGE_LIMIT reads %08h after an access cut by the AXI4-Lite reset", op.rdata));
          end
          model.age_limit = op.rdata;
        end
      end

      // the AXI4-Lite reset in each cycle of a map read command, which may still finish in the core
      for (int offset = 0; offset < 16; offset++) begin
        reg_write(REG_MAP_VOLUME, 32'(offset));
        op = make_op(1, REG_COMMAND, CMD_MAP_READ);
        axi_submit(op);
        wait_cycles(offset);
        axi_reset(4);
        while (!bus.axi_rst_n) @(tick);
        model.command_known = 0;
        map_check(offset);
      end

      // both together, with a command in flight
      for (int offset = 0; offset < 12; offset++) begin
        reg_write(REG_MAP_VOLUME, 32'(offset));
        op = make_op(1, REG_COMMAND, CMD_BITMAP_SET);
        axi_submit(op);
        wait_cycles(offset);
        axi_reset_request = 8;
        core_reset(4);
        wait_link();
        reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFB);
        map_check(offset);
      end
      map_clean(93, 3'b111, 4);
      map_clean(94, 3'b101, 2);
      traffic_volumes = '{93, 94};
      start_traffic();
      wait_cycles(1500);
      stop_traffic();
      finish_test();
    endtask

    // a test after the first starts from a core reset
    task main();
      @(tick);
      for (test_index = 0; test_index < tests.size(); test_index++) begin
        test_name = tests[test_index];
        if (test_index > 0) core_reset(8);
        run_test();
      end
    endtask

    task run_test();
      case (test_name)
        "workload": run_workload();
        "holds": run_holds();
        "partial": run_partial();
        "random_ready": run_random_ready();
        "back_to_back": run_back_to_back();
        "wrap": run_wrap();
        "drops": run_drops();
        "errors": run_errors();
        "map_change": run_map_change();
        "stall": run_stall();
        "sticky_stall": run_sticky_stall();
        "retire_written": run_retire_written();
        "retire_fanout": run_retire_fanout();
        "burst": run_burst();
        "resets": run_resets();
        "cdc": run_cdc();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    function new(virtual mwt_bus bus);
      this.bus = bus;
      init_bench();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

      // tests separated by commas run one after the other
      begin
        int start;
        start = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
          if (i == test_name.len() || test_name[i] == ",") begin
            tests.push_back(test_name.substr(start, i - 1));
            start = i + 1;
          end
        end
      end
      test_name = tests[0];

      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));
      if (test_name == "resets" || test_name == "cdc") begin
        core_reset_left = 4;
        axi_reset_left = 8;
      end
    endfunction

  endclass

  mwt_bench bench;
  real      period_ns;

  // one process makes both clocks, so their shared edges never race
  initial begin
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk = 0;
    bus.axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      bus.clk = 1;
      bus.axi_clk = ~bus.axi_clk;
      #(period_ns / 2.0);
      bus.clk = 0;
    end
  end

  function automatic void drive();
    rst_n = bus.rst_n;
    axi_rst_n = bus.axi_rst_n;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
    wr_valid = bus.wr_valid;
    wr_desc = bus.wr_desc;
    rdesc_ready = bus.rdesc_ready;
    rack_valid = bus.rack_valid;
    rack_data = bus.rack_data;
    cpl_ready = bus.cpl_ready;
    rsy_copy_ready = bus.rsy_copy_ready;
    rsy_done_valid = bus.rsy_done_valid;
    rsy_done_window = bus.rsy_done_window;
    rsy_done_gen = bus.rsy_done_gen;
    rsy_done_status = bus.rsy_done_status;
    s_axi_awvalid = bus.s_axi_awvalid;
    s_axi_awaddr = bus.s_axi_awaddr;
    s_axi_wvalid = bus.s_axi_wvalid;
    s_axi_wdata = bus.s_axi_wdata;
    s_axi_wstrb = bus.s_axi_wstrb;
    s_axi_bready = bus.s_axi_bready;
    s_axi_arvalid = bus.s_axi_arvalid;
    s_axi_araddr = bus.s_axi_araddr;
    s_axi_rready = bus.s_axi_rready;
  endfunction

  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.step();
      drive();
    end
  end

  initial begin
    bench = new(bus);
    drive();
    bench.main();
  end

endmodule

`timescale 1ns/1ps
module csr_tb;

  // axi_clk rises on every second rising edge of clk
  reg clk = 1'b1;
  reg axi_clk = 1'b1;
  always #1 clk = ~clk;
  always #2 axi_clk = ~axi_clk;

  reg         rst;
  reg         axi_rst;

  reg         s_axi_awvalid;
  wire        s_axi_awready;
  reg  [11:0] s_axi_awaddr;
  reg         s_axi_wvalid;
  wire        s_axi_wready;
  reg  [31:0] s_axi_wdata;
  reg  [3:0]  s_axi_wstrb;
  wire        s_axi_bvalid;
  reg         s_axi_bready;
  wire [1:0]  s_axi_bresp;
  reg         s_axi_arvalid;
  wire        s_axi_arready;
  reg  [11:0] s_axi_araddr;
  wire        s_axi_rvalid;
  reg         s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  wire        init_busy;
  wire [7:0]  init_addr;
  wire        mapc_req;
  wire        mapc_write;
  wire [8:0]  mapc_volume;
  wire [63:0] mapc_wdata;
  wire        mapc_ack;
  wire [63:0] mapc_rdata;
  wire [8:0]  chk_volume;
  wire        map_holds_volume;
  reg         ovl_holds;
  reg         ovl_windows;
  reg  [10:0] alloc_ptr;
  reg  [10:0] reclaim_ptr;
  wire        bcmd_valid;
  wire        bcmd_set;
  wire [8:0]  bcmd_volume;
  reg         bcmd_done;
  wire        retire_valid;
  wire        retire_restore;
  wire [1:0]  retire_port;
  reg         retire_done;
  reg  [2:0]  port_retired;
  wire        scan_enable;
  wire [19:0] age_limit;
  reg         owt_stalled;
  reg  [7:0]  events;

  // lookups that occupy the map, and its output held or taken
  reg         ing_valid;
  wire        ing_ready;
  reg  [8:0]  ing_volume;
  wire        map_valid;
  reg         map_ready;
  wire [8:0]  map_volume;
  wire [47:0] map_lba;
  wire [15:0] map_length;
  wire [7:0]  map_flags;
  wire [31:0] map_tag;
  wire [63:0] map_entry;

  mwt_map u_map (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_volume       (ing_volume),
    .ing_lba          (48'd0),
    .ing_length       (16'd1),
    .ing_flags        (8'd0),
    .ing_tag          (32'd0),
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
    .maps_req         (1'b0),
    .maps_volume      (9'd0),
    .maps_ack         (),
    .maps_rdata       (),
    .chk_volume       (chk_volume),
    .map_holds_volume (map_holds_volume)
  );

  mwt_csr dut (
    .clk                (clk),
    .rst                (rst),
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .scan_en            (1'b0),
    .init_busy          (init_busy),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .mapc_req           (mapc_req),
    .mapc_write         (mapc_write),
    .mapc_volume        (mapc_volume),
    .mapc_wdata         (mapc_wdata),
    .mapc_ack           (mapc_ack),
    .mapc_rdata         (mapc_rdata),
    .chk_volume         (chk_volume),
    .map_holds_volume   (map_holds_volume),
    .ovl_holds_volume   (ovl_holds & (chk_volume == 9'd5)),
    .ovl_volume_windows (ovl_windows & (chk_volume == 9'd5)),
    .alloc_ptr          (alloc_ptr),
    .reclaim_ptr        (reclaim_ptr),
    .bcmd_valid         (bcmd_valid),
    .bcmd_set           (bcmd_set),
    .bcmd_volume        (bcmd_volume),
    .bcmd_done          (bcmd_done),
    .retire_valid       (retire_valid),
    .retire_restore     (retire_restore),
    .retire_port        (retire_port),
    .retire_done        (retire_done),
    .port_retired       (port_retired),
    .scan_enable        (scan_enable),
    .scan_position      (11'h5a5),
    .win_count          (7'd33),
    .age_limit          (age_limit),
    .owt_stalled        (owt_stalled),
    .ev_completed       (events[0]),
    .ev_partial         (events[1]),
    .ev_error           (events[2]),
    .ev_held            (events[3]),
    .ev_ack_dropped     (events[4]),
    .ev_done_dropped    (events[5]),
    .ev_copy_ok         (events[6]),
    .ev_copy_failed     (events[7])
  );

  localparam OKAY = 2'b00;
  localparam SLVERR = 2'b10;

  localparam ID = 12'h000;
  localparam CORE_STATE = 12'h004;
  localparam CONTROL = 12'h008;
  localparam STATUS = 12'h00C;
  localparam AGE_LIMIT = 12'h010;
  localparam MAP_VOLUME = 12'h014;
  localparam MAP_DATA_LO = 12'h018;
  localparam MAP_DATA_HI = 12'h01C;
  localparam COMMAND = 12'h020;
  localparam SCAN_POSITION = 12'h024;
  localparam WINDOWS_OPEN = 12'h028;
  localparam COUNTERS = 12'h040;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [1023:0] what);
    begin
      errors = errors + 1;
      if (errors < 40) $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  task core_cycles(input integer n);
    begin
      repeat (n) @(posedge clk);
      #0.1;
    end
  endtask

  // axi master, one access at a time, starting just after an axi_clk edge
  reg        aw_fire;
  reg        w_fire;
  reg        done;
  integer    spin;
  reg  [1:0] last_resp;
  reg [31:0] last_data;

  task axi_write(input [11:0] addr, input [31:0] data, input [3:0] strb, input integer w_delay);
    reg aw_left;
    reg w_left;
    integer n;
    begin
      @(posedge axi_clk);
      #0.1;
      aw_left = 1'b1;
      w_left = 1'b1;
      n = 0;
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_awvalid = w_delay >= 0;
      s_axi_wvalid = w_delay <= 0;
      while (aw_left || w_left) begin
        @(negedge axi_clk);
        aw_fire = s_axi_awvalid & s_axi_awready;
        w_fire = s_axi_wvalid & s_axi_wready;
        @(posedge axi_clk);
        #0.1;
        n = n + 1;
        if (aw_fire) begin
          s_axi_awvalid = 1'b0;
          aw_left = 1'b0;
        end
        if (w_fire) begin
          s_axi_wvalid = 1'b0;
          w_left = 1'b0;
        end
        if (aw_left && n >= -w_delay) s_axi_awvalid = 1'b1;
        if (w_left && n >= w_delay) s_axi_wvalid = 1'b1;
        if (n > 20000) begin
          fail("write address or data never taken");
          aw_left = 1'b0;
          w_left = 1'b0;
        end
      end
      s_axi_bready = 1'b1;
      done = 1'b0;
      spin = 0;
      while (!done) begin
        @(negedge axi_clk);
        done = s_axi_bvalid | axi_rst;
        last_resp = axi_rst ? 2'bxx : s_axi_bresp;
        @(posedge axi_clk);
        #0.1;
        spin = spin + 1;
        if (spin > 20000) begin
          fail("no write response");
          done = 1'b1;
        end
      end
      s_axi_bready = 1'b0;
    end
  endtask

  task axi_read(input [11:0] addr);
    begin
      @(posedge axi_clk);
      #0.1;
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
      done = 1'b0;
      while (!done) begin
        @(negedge axi_clk);
        done = s_axi_arready;
        @(posedge axi_clk);
        #0.1;
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      done = 1'b0;
      spin = 0;
      while (!done) begin
        @(negedge axi_clk);
        done = s_axi_rvalid;
        last_resp = s_axi_rresp;
        last_data = s_axi_rdata;
        @(posedge axi_clk);
        #0.1;
        spin = spin + 1;
        if (spin > 20000) begin
          fail("no read response");
          done = 1'b1;
        end
      end
      s_axi_rready = 1'b0;
    end
  endtask

  task write_expect(input [11:0] addr, input [31:0] data, input [1:0] resp, input [511:0] what);
    begin
      axi_write(addr, data, 4'hf, 0);
      if (last_resp !== resp) begin
        $display("  write %h response %b want %b", addr, last_resp, resp);
        fail({what, ": write response"});
      end
    end
  endtask

  task read_expect(input [11:0] addr, input [31:0] data, input [31:0] mask, input [1:0] resp, input [511:0] what);
    begin
      axi_read(addr);
      if (last_resp !== resp) begin
        $display("  read %h response %b want %b", addr, last_resp, resp);
        fail({what, ": read response"});
      end
      if (resp == OKAY && (last_data & mask) !== (data & mask)) begin
        $display("  read %h got %h want %h mask %h", addr, last_data, data, mask);
        fail({what, ": read data"});
      end
    end
  endtask

  task command(input [5:0] code, input [1:0] resp, input [511:0] what);
    begin
      write_expect(COMMAND, {26'd0, code}, resp, what);
    end
  endtask

  task wait_idle(input integer limit);
    integer n;
    begin
      n = 0;
      read_expect(STATUS, 0, 0, OKAY, "status while busy");
      while (last_data[2] && n < limit) begin
        read_expect(STATUS, 0, 0, OKAY, "status while busy");
        n = n + 1;
      end
      if (last_data[2]) fail("command never finished");
    end
  endtask

  function [63:0] entry(input valid, input [2:0] ports, input [5:0] shift, input [47:0] targets);
    entry = {targets, 4'd0, 2'd0, shift, ports, valid};
  endfunction

  task stage(input [8:0] volume, input [63:0] value);
    begin
      write_expect(MAP_VOLUME, {23'd0, volume}, OKAY, "MAP_VOLUME");
      write_expect(MAP_DATA_LO, value[31:0], OKAY, "MAP_DATA_LO");
      write_expect(MAP_DATA_HI, value[63:32], OKAY, "MAP_DATA_HI");
    end
  endtask

  function [63:0] stored(input [8:0] volume);
    stored = volume[8] ? u_map.u_bank1.u_macro.mem[volume[7:0]] : u_map.u_bank0.u_macro.mem[volume[7:0]];
  endfunction

  // bitmap command and retirement partners
  integer bcmd_seen = 0;
  integer retire_seen = 0;
  reg     last_set;
  reg [8:0] last_volume;
  reg     last_restore;
  reg [1:0] last_port;
  integer bcmd_delay = 60;
  integer retire_delay = 60;
  integer bcmd_timer = -1;
  integer retire_timer = -1;

  always @(posedge clk) begin
    #0.1;
    bcmd_done = 1'b0;
    retire_done = 1'b0;
    if (rst) begin
      bcmd_timer = -1;
      retire_timer = -1;
      port_retired = 3'd0;
    end else begin
      if (bcmd_timer == 0) begin
        bcmd_done = 1'b1;
      end
      if (bcmd_timer >= 0) bcmd_timer = bcmd_timer - 1;
      if (bcmd_valid && bcmd_timer < 0 && !bcmd_done) begin
        bcmd_seen = bcmd_seen + 1;
        last_set = bcmd_set;
        last_volume = bcmd_volume;
        bcmd_timer = bcmd_delay;
      end
      if (retire_timer == 0) begin
        retire_done = 1'b1;
        if (last_restore) port_retired[last_port] = 1'b0;
      end
      if (retire_timer >= 0) retire_timer = retire_timer - 1;
      if (retire_valid) begin
        if (retire_timer >= 0) fail("retire_valid while a retirement runs");
        retire_seen = retire_seen + 1;
        last_restore = retire_restore;
        last_port = retire_port;
        if (!retire_restore) port_retired[retire_port] = 1'b1;
        retire_timer = retire_delay;
      end
    end
  end

  // the bitmap partner sees bcmd_valid fall in the cycle after done
  reg bcmd_done_q;
  always @(posedge clk) begin
    bcmd_done_q <= bcmd_done;
    if (bcmd_done_q && bcmd_valid) fail("bcmd_valid held after done");
  end

  // event pulses
  integer pulses [0:7];
  integer k;

  always @(posedge clk) begin
    #0.1;
    for (k = 0; k < 8; k = k + 1) begin
      events[k] = pulses[k] > 0 && ($random & 1);
      if (events[k]) pulses[k] = pulses[k] - 1;
    end
  end

  task reset_core;
    begin
      rst = 1'b1;
      core_cycles(6);
      rst = 1'b0;
    end
  endtask

  // invalidation in steps, with holds in the map and the overlap unit
  task invalidate_case;
    integer started;
    reg [63:0] original;
    begin
      stage(9'd5, entry(1'b1, 3'b110, 6'd12, 48'h3333_2222_1111));
      command(6'd5, OKAY, "BITMAP_SET volume 5");
      wait_idle(100);
      command(6'd2, OKAY, "MAP_WRITE volume 5");
      original = stored(9'd5);
      if (original[0] !== 1'b1) fail("volume 5 not valid before INVALIDATE");

      // one lookup of volume 5 waits on the map output, a write of it waits in the overlap unit
      map_ready = 1'b0;
      ing_volume = 9'd5;
      ing_valid = 1'b1;
      while (!ing_ready) core_cycles(1);
      core_cycles(1);
      ing_valid = 1'b0;
      core_cycles(4);
      if (!map_valid) fail("lookup not on the map output");
      ovl_holds = 1'b1;
      ovl_windows = 1'b1;
      alloc_ptr = 11'd80;
      reclaim_ptr = 11'd70;

      command(6'd3, OKAY, "INVALIDATE volume 5");
      if (stored(9'd5) !== {original[63:1], 1'b0}) fail("INVALIDATE did not clear the valid bit first");
      if (map_entry[0] !== 1'b1) fail("the lookup started before INVALIDATE lost its entry");

      // from here on a stream of lookups of volume 5 reads the invalid entry
      ing_valid = 1'b1;
      read_expect(STATUS, 32'h4, 32'h4, OKAY, "busy while writes of the volume wait");
      command(6'd1, SLVERR, "command during INVALIDATE");
      read_expect(STATUS, 32'hc, 32'hc, OKAY, "refused flag");
      write_expect(STATUS, 32'h8, OKAY, "clear refused flag");

      // the overlap unit lets its write commit while the map still holds a lookup
      ovl_holds = 1'b0;
      alloc_ptr = 11'd90;
      core_cycles(30);
      read_expect(STATUS, 32'h4, 32'h4, OKAY, "busy while the map holds a lookup");

      // the lookup moves on into the overlap unit and waits there
      map_ready = 1'b1;
      ovl_holds = 1'b1;
      core_cycles(1);
      if (map_entry[0] !== 1'b0) fail("lookup after INVALIDATE read a valid entry");
      map_ready = 1'b0;
      core_cycles(3);
      if (!map_valid) fail("unmapped lookups do not wait on the map output");
      if (map_holds_volume) fail("map holds volume 5 with only unmapped lookups");
      alloc_ptr = 11'd100;
      core_cycles(30);
      read_expect(STATUS, 32'h4, 32'h4, OKAY, "busy while the overlap unit holds a write");

      // the saved pointer is the one after the last write of the volume committed
      ovl_holds = 1'b0;
      core_cycles(10);
      alloc_ptr = 11'd120;
      ovl_windows = 1'b0;
      reclaim_ptr = 11'd80;
      core_cycles(10);
      reclaim_ptr = 11'd90;
      core_cycles(10);
      reclaim_ptr = 11'd99;
      core_cycles(30);
      read_expect(STATUS, 32'h4, 32'h4, OKAY, "busy before the reclaim pointer reaches the saved pointer");

      // the reclaim pointer passes the saved pointer while a window of the volume is still open
      ovl_windows = 1'b1;
      reclaim_ptr = 11'd100;
      core_cycles(1);
      reclaim_ptr = 11'd101;
      core_cycles(1);
      reclaim_ptr = 11'd110;
      core_cycles(20);
      read_expect(STATUS, 32'h4, 32'h4, OKAY, "busy while a window of the volume is open");
      ovl_windows = 1'b0;
      started = cycle;
      wait_idle(20);
      ing_valid = 1'b0;
      map_ready = 1'b1;
      command(6'd1, OKAY, "MAP_READ after INVALIDATE");
      read_expect(MAP_DATA_LO, {original[31:1], 1'b0}, 32'hffff_ffff, OKAY, "entry after INVALIDATE");
      read_expect(COMMAND, 32'd1, 32'hffff_ffff, OKAY, "COMMAND after MAP_READ");
      command(6'd3, SLVERR, "INVALIDATE of an invalid entry");
      write_expect(STATUS, 32'h8, OKAY, "clear refused flag");
      alloc_ptr = 11'd0;
      reclaim_ptr = 11'd0;
    end
  endtask

  initial begin
    rst = 1'b1;
    axi_rst = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_araddr = 12'd0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    ovl_holds = 1'b0;
    ovl_windows = 1'b0;
    alloc_ptr = 11'd0;
    reclaim_ptr = 11'd0;
    owt_stalled = 1'b0;
    ing_valid = 1'b0;
    ing_volume = 9'd0;
    map_ready = 1'b1;
    for (k = 0; k < 8; k = k + 1) pulses[k] = 0;
    events = 8'd0;
    repeat (8) @(posedge axi_clk);
    #0.1;
    axi_rst = 1'b0;

    // the axi half answers on its own while the core is in reset or its walk
    read_expect(ID, 32'h4D575431, 32'hffff_ffff, OKAY, "ID in reset");
    read_expect(CORE_STATE, 32'd0, 32'hffff_ffff, OKAY, "CORE_STATE in reset");
    read_expect(STATUS, 0, 0, SLVERR, "STATUS in reset");
    write_expect(CONTROL, 32'd1, SLVERR, "CONTROL in reset");
    rst = 1'b0;
    core_cycles(20);
    if (!init_busy) fail("walk not running");
    read_expect(CORE_STATE, 32'd0, 32'hffff_ffff, OKAY, "CORE_STATE in the walk");
    read_expect(AGE_LIMIT, 0, 0, SLVERR, "AGE_LIMIT in the walk");
    while (init_busy) core_cycles(1);
    read_expect(CORE_STATE, 32'd1, 32'hffff_ffff, OKAY, "CORE_STATE after the walk");
    if (scan_enable) fail("CONTROL write in reset took effect");

    // reset values
    read_expect(CONTROL, 32'd0, 32'hffff_ffff, OKAY, "CONTROL reset");
    read_expect(STATUS, 32'd1, 32'hffff_ffff, OKAY, "STATUS reset");
    read_expect(AGE_LIMIT, 32'hfffff, 32'hffff_ffff, OKAY, "AGE_LIMIT reset");
    read_expect(MAP_VOLUME, 32'd0, 32'hffff_ffff, OKAY, "MAP_VOLUME reset");
    read_expect(COMMAND, 32'd0, 32'hffff_ffff, OKAY, "COMMAND reset");
    read_expect(SCAN_POSITION, 32'h5a5, 32'hffff_ffff, OKAY, "SCAN_POSITION");
    read_expect(WINDOWS_OPEN, 32'd33, 32'hffff_ffff, OKAY, "WINDOWS_OPEN");

    // unlisted addresses and read-only registers
    read_expect(12'h030, 0, 0, SLVERR, "read of 0x030");
    write_expect(12'h030, 32'd1, SLVERR, "write of 0x030");
    read_expect(12'h060, 0, 0, SLVERR, "read of 0x060");
    read_expect(12'hffc, 0, 0, SLVERR, "read of 0xffc");
    write_expect(ID, 32'd0, OKAY, "write of ID");
    write_expect(SCAN_POSITION, 32'd0, OKAY, "write of SCAN_POSITION");
    read_expect(12'h026, 32'h5a5, 32'hffff_ffff, OKAY, "low address bits ignored");

    // strobes, and writes with address and data apart
    axi_write(AGE_LIMIT, 32'h0001_2345, 4'b0101, 0);
    read_expect(AGE_LIMIT, 32'h0001_ff45, 32'hffff_ffff, OKAY, "AGE_LIMIT strobes");
    if (age_limit !== 20'h1ff45) fail("age_limit output");
    axi_write(AGE_LIMIT, 32'h000a_0000, 4'b0011, 0);
    read_expect(AGE_LIMIT, 32'h0001_0000, 32'hffff_ffff, OKAY, "AGE_LIMIT low bytes only");
    axi_write(MAP_VOLUME, 32'h0000_01ff, 4'b0010, 3);
    read_expect(MAP_VOLUME, 32'h100, 32'hffff_ffff, OKAY, "MAP_VOLUME byte 1");
    axi_write(MAP_DATA_HI, 32'hdead_beef, 4'b1111, -4);
    read_expect(MAP_DATA_HI, 32'hdead_beef, 32'hffff_ffff, OKAY, "MAP_DATA_HI");
    axi_write(CONTROL, 32'h1, 4'b0001, 2);
    if (!scan_enable) fail("SCAN_ENABLE not set");
    axi_write(CONTROL, 32'h0, 4'b0000, 0);
    if (!scan_enable) fail("CONTROL write without strobes took effect");
    write_expect(CONTROL, 32'h0, OKAY, "CONTROL clear");
    owt_stalled = 1'b1;
    read_expect(STATUS, 32'h3, 32'hffff_ffff, OKAY, "REPLICA_STALLED");
    owt_stalled = 1'b0;
    write_expect(STATUS, 32'h1, OKAY, "RESYNC_REQUIRED clear");
    read_expect(STATUS, 32'h2, 32'hffff_ffff, OKAY, "REPLICA_STALLED kept after the stall");
    write_expect(STATUS, 32'h2, OKAY, "REPLICA_STALLED clear");
    read_expect(STATUS, 32'h0, 32'hffff_ffff, OKAY, "STATUS after W1C");

    // event counters
    for (k = 0; k < 8; k = k + 1) pulses[k] = 3 + 2 * k;
    core_cycles(200);
    for (k = 0; k < 8; k = k + 1) begin
      read_expect(COUNTERS + 4 * k, 3 + 2 * k, 32'hffff_ffff, OKAY, "event counter");
    end

    // commands on an entry that was never prepared
    stage(9'd300, entry(1'b1, 3'b011, 6'd8, 48'h0003_0002_0001));
    command(6'd2, SLVERR, "MAP_WRITE of an unprepared volume");
    read_expect(STATUS, 32'h8, 32'h8, OKAY, "COMMAND_REFUSED set");
    read_expect(COMMAND, 32'd0, 32'hffff_ffff, OKAY, "COMMAND after a refusal");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");
    read_expect(STATUS, 32'h0, 32'h8, OKAY, "COMMAND_REFUSED cleared");
    command(6'd0, SLVERR, "opcode 0");
    command(6'd8, SLVERR, "opcode 8");
    command(6'd15, SLVERR, "opcode 15");
    command(6'h36, SLVERR, "PORT_RETIRE of port 3");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");

    // BITMAP_CLEAR, then MAP_WRITE must keep to the stored layout
    command(6'd4, OKAY, "BITMAP_CLEAR volume 300");
    if (bcmd_seen != 1 || last_set !== 1'b0 || last_volume !== 9'd300) fail("bitmap clear request");
    wait_idle(100);
    if (stored(9'd300) !== 64'h0000_0000_0000_0400) fail("prepared 1 not recorded");
    command(6'd2, SLVERR, "MAP_WRITE with a new layout after BITMAP_CLEAR");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");
    command(6'd5, OKAY, "BITMAP_SET volume 300");
    if (bcmd_seen != 2 || last_set !== 1'b1 || last_volume !== 9'd300) fail("bitmap set request");
    command(6'd1, SLVERR, "MAP_READ while BITMAP_SET runs");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");
    wait_idle(100);
    if (stored(9'd300) !== 64'h0000_0000_0000_0800) fail("prepared 2 not recorded");

    // entries that must be refused
    stage(9'd300, entry(1'b0, 3'b011, 6'd8, 48'h0003_0002_0001));
    command(6'd2, SLVERR, "MAP_WRITE of an invalid entry");
    stage(9'd300, entry(1'b1, 3'b100, 6'd8, 48'h0003_0002_0001));
    command(6'd2, SLVERR, "MAP_WRITE with one port");
    stage(9'd300, entry(1'b1, 3'b011, 6'd41, 48'h0003_0002_0001));
    command(6'd2, SLVERR, "MAP_WRITE with shift 41");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");

    // a good one, read back; prepared reads zero once mapped
    stage(9'd300, entry(1'b1, 3'b011, 6'd40, 48'h0003_0002_0001) | 64'hf000);
    command(6'd2, OKAY, "MAP_WRITE volume 300");
    if (stored(9'd300) !== entry(1'b1, 3'b011, 6'd40, 48'h0003_0002_0001)) fail("stored entry");
    write_expect(MAP_DATA_LO, 32'd0, OKAY, "MAP_DATA_LO");
    write_expect(MAP_DATA_HI, 32'd0, OKAY, "MAP_DATA_HI");
    command(6'd1, OKAY, "MAP_READ volume 300");
    read_expect(MAP_DATA_LO, 32'h0001_0287, 32'hffff_ffff, OKAY, "MAP_DATA_LO read back");
    read_expect(MAP_DATA_HI, 32'h0003_0002, 32'hffff_ffff, OKAY, "MAP_DATA_HI read back");
    command(6'd2, SLVERR, "MAP_WRITE over a valid entry");
    command(6'd4, SLVERR, "BITMAP_CLEAR of a valid entry");
    command(6'd5, SLVERR, "BITMAP_SET of a valid entry");
    read_expect(COMMAND, 32'd1, 32'hffff_ffff, OKAY, "COMMAND after refusals");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");

    invalidate_case;

    // retire and restore
    command(6'h16, OKAY, "PORT_RETIRE port 1");
    if (retire_seen != 1 || last_restore !== 1'b0 || last_port !== 2'd1) fail("retire request");
    read_expect(STATUS, 32'h24, 32'h74, OKAY, "busy with port 1 retired");
    command(6'h07, SLVERR, "PORT_RESTORE while PORT_RETIRE runs");
    write_expect(STATUS, 32'h8, OKAY, "COMMAND_REFUSED clear");
    wait_idle(100);
    read_expect(COMMAND, 32'h16, 32'hffff_ffff, OKAY, "COMMAND after PORT_RETIRE");
    command(6'h26, OKAY, "PORT_RETIRE port 2");
    wait_idle(100);
    read_expect(STATUS, 32'h60, 32'h74, OKAY, "ports 1 and 2 retired");
    command(6'h17, OKAY, "PORT_RESTORE port 1");
    if (retire_seen != 3 || last_restore !== 1'b1 || last_port !== 2'd1) fail("restore request");
    wait_idle(100);
    read_expect(STATUS, 32'h40, 32'h74, OKAY, "port 2 retired");

    // a core access abandoned by a core reset in the cycle its request rises
    write_expect(MAP_VOLUME, 32'd7, OKAY, "MAP_VOLUME 7");
    fork
      axi_write(COMMAND, 32'd1, 4'hf, 0);
      begin
        wait (dut.req === 1'b1);
        rst = 1'b1;
      end
    join
    if (last_resp !== SLVERR) fail("access not abandoned by a core reset");
    core_cycles(8);
    rst = 1'b0;
    while (init_busy) core_cycles(1);
    read_expect(STATUS, 32'h1, 32'hffff_ffff, OKAY, "STATUS after a core reset");
    read_expect(MAP_VOLUME, 32'd0, 32'hffff_ffff, OKAY, "MAP_VOLUME after a core reset");
    read_expect(COMMAND, 32'd0, 32'hffff_ffff, OKAY, "COMMAND after a core reset");
    if (stored(9'd300) !== 64'd0) fail("entry not cleared by the walk");

    // an axi reset in the cycle a core access is raised, and an access right after it
    write_expect(MAP_VOLUME, 32'd7, OKAY, "MAP_VOLUME 7");
    fork
      axi_write(COMMAND, 32'd1, 4'hf, 0);
      begin
        wait (dut.req === 1'b1);
        axi_rst = 1'b1;
        repeat (4) @(posedge axi_clk);
        #0.1;
        axi_rst = 1'b0;
      end
    join
    if (s_axi_bvalid || s_axi_rvalid) fail("response after an axi reset");
    read_expect(MAP_VOLUME, 32'd7, 32'hffff_ffff, OKAY, "first read after an axi reset");
    if (s_axi_bvalid) fail("stale write response after an axi reset");
    wait_idle(100);
    read_expect(COMMAND, 32'd1, 32'hffff_ffff, OKAY, "a command that reached the core took effect");
    write_expect(MAP_DATA_LO, 32'h1234_5678, OKAY, "write after an axi reset");
    read_expect(MAP_DATA_LO, 32'h1234_5678, 32'hffff_ffff, OKAY, "read back after an axi reset");

    if (errors == 0) $display("PASS csr_tb");
    else $display("FAIL csr_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL csr_tb: time-out");
    $finish;
  end

endmodule

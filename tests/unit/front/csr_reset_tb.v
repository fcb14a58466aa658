`timescale 1ps/1ps
module csr_reset_unit (
  input         clk,
  input         rst,
  input         axi_clk,
  input         axi_rst,
  input         awvalid,
  output        awready,
  input  [11:0] awaddr,
  input         wvalid,
  output        wready,
  input  [31:0] wdata,
  output        bvalid,
  output [1:0]  bresp,
  input         arvalid,
  output        arready,
  input  [11:0] araddr,
  output        rvalid,
  output [31:0] rdata,
  output [1:0]  rresp,
  output        init_busy,
  output        core_ack,
  output [19:0] age_limit,
  output        mapc_req,
  output        mapc_write,
  output        bcmd_valid,
  output        retire_valid
);

  // the map's initialization walk, set by rst as in the block but 16 cycles long
  reg [4:0] walk;
  assign init_busy = walk != 5'd0;

  always @(posedge clk) begin
    if (rst)
      walk <= 5'd16;
    else if (init_busy)
      walk <= walk - 5'd1;
  end

  // map port and command partners
  reg mapc_ack;
  reg bcmd_done;
  reg retire_done;

  always @(posedge clk) begin
    mapc_ack <= mapc_req & ~mapc_ack & ~rst;
    bcmd_done <= bcmd_valid & ~bcmd_done;
    retire_done <= retire_valid;
  end

  wire [8:0]  mapc_volume;
  wire [63:0] mapc_wdata;
  wire [8:0]  chk_volume;
  wire        bcmd_set;
  wire [8:0]  bcmd_volume;
  wire        retire_restore;
  wire [1:0]  retire_port;
  wire        scan_enable;

  mwt_csr u_csr (
    .clk                (clk),
    .rst                (rst),
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .scan_en            (1'b0),
    .init_busy          (init_busy),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (awready),
    .s_axi_awaddr       (awaddr),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (wready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (4'hf),
    .s_axi_bvalid       (bvalid),
    .s_axi_bready       (1'b1),
    .s_axi_bresp        (bresp),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (arready),
    .s_axi_araddr       (araddr),
    .s_axi_rvalid       (rvalid),
    .s_axi_rready       (1'b1),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .mapc_req           (mapc_req),
    .mapc_write         (mapc_write),
    .mapc_volume        (mapc_volume),
    .mapc_wdata         (mapc_wdata),
    .mapc_ack           (mapc_ack),
    .mapc_rdata         (64'h0000_0003_0002_0287),
    .chk_volume         (chk_volume),
    .map_holds_volume   (1'b0),
    .ovl_holds_volume   (1'b0),
    .ovl_volume_windows (1'b0),
    .alloc_ptr          (11'd0),
    .reclaim_ptr        (11'd0),
    .bcmd_valid         (bcmd_valid),
    .bcmd_set           (bcmd_set),
    .bcmd_volume        (bcmd_volume),
    .bcmd_done          (bcmd_done),
    .retire_valid       (retire_valid),
    .retire_restore     (retire_restore),
    .retire_port        (retire_port),
    .retire_done        (retire_done),
    .port_retired       (3'd0),
    .scan_enable        (scan_enable),
    .scan_position      (11'd0),
    .win_count          (7'd0),
    .age_limit          (age_limit),
    .owt_stalled        (1'b0),
    .ev_completed       (1'b0),
    .ev_partial         (1'b0),
    .ev_error           (1'b0),
    .ev_held            (1'b0),
    .ev_ack_dropped     (1'b0),
    .ev_done_dropped    (1'b0),
    .ev_copy_ok         (1'b0),
    .ev_copy_failed     (1'b0)
  );

  assign core_ack = u_csr.ack;

endmodule

module csr_reset_tb;

  // every clock edge lies on a 25 ps grid and every reset time 13 ps off it, so no reset meets an edge
  reg clk = 1'b1;
  reg axi_clk = 1'b1;
  always #600 clk = ~clk;
  always #1200 axi_clk = ~axi_clk;

  localparam OKAY = 2'b00;
  localparam SLVERR = 2'b10;

  localparam AGE_LIMIT = 12'h010;
  localparam COMMAND = 12'h020;

  localparam AGE_WRITE = 0;
  localparam AGE_READ = 1;
  localparam COMMAND_WRITE = 2;

  localparam LATE_REQUEST = 0;
  localparam LATE_REQUEST_PAIR = 1;
  localparam LATE_REQ = 2;
  localparam LATE_BRESP = 3;
  localparam LATE_RRESP = 4;

  localparam POINTS = 361;
  localparam STEP = 25;
  localparam FIRST = 1213;

  reg         rst_a;
  reg         rst_b;
  reg         axi_rst_a;
  reg         axi_rst_b;

  reg         awvalid;
  reg  [11:0] awaddr;
  reg         wvalid;
  reg  [31:0] wdata;
  reg         arvalid;
  reg  [11:0] araddr;

  wire        a_awready, b_awready;
  wire        a_wready, b_wready;
  wire        a_bvalid, b_bvalid;
  wire [1:0]  a_bresp, b_bresp;
  wire        a_arready, b_arready;
  wire        a_rvalid, b_rvalid;
  wire [31:0] a_rdata, b_rdata;
  wire [1:0]  a_rresp, b_rresp;
  wire        a_init_busy, b_init_busy;
  wire        a_ack, b_ack;
  wire [19:0] a_age_limit, b_age_limit;
  wire        a_mapc_req, b_mapc_req;
  wire        a_mapc_write, b_mapc_write;
  wire        a_bcmd_valid, b_bcmd_valid;
  wire        a_retire_valid, b_retire_valid;

  // a is judged; b sees the reset late and lends its late registers to a
  csr_reset_unit a (
    .clk          (clk),
    .rst          (rst_a),
    .axi_clk      (axi_clk),
    .axi_rst      (axi_rst_a),
    .awvalid      (awvalid),
    .awready      (a_awready),
    .awaddr       (awaddr),
    .wvalid       (wvalid),
    .wready       (a_wready),
    .wdata        (wdata),
    .bvalid       (a_bvalid),
    .bresp        (a_bresp),
    .arvalid      (arvalid),
    .arready      (a_arready),
    .araddr       (araddr),
    .rvalid       (a_rvalid),
    .rdata        (a_rdata),
    .rresp        (a_rresp),
    .init_busy    (a_init_busy),
    .core_ack     (a_ack),
    .age_limit    (a_age_limit),
    .mapc_req     (a_mapc_req),
    .mapc_write   (a_mapc_write),
    .bcmd_valid   (a_bcmd_valid),
    .retire_valid (a_retire_valid)
  );

  csr_reset_unit b (
    .clk          (clk),
    .rst          (rst_b),
    .axi_clk      (axi_clk),
    .axi_rst      (axi_rst_b),
    .awvalid      (awvalid),
    .awready      (b_awready),
    .awaddr       (awaddr),
    .wvalid       (wvalid),
    .wready       (b_wready),
    .wdata        (wdata),
    .bvalid       (b_bvalid),
    .bresp        (b_bresp),
    .arvalid      (arvalid),
    .arready      (b_arready),
    .araddr       (araddr),
    .rvalid       (b_rvalid),
    .rdata        (b_rdata),
    .rresp        (b_rresp),
    .init_busy    (b_init_busy),
    .core_ack     (b_ack),
    .age_limit    (b_age_limit),
    .mapc_req     (b_mapc_req),
    .mapc_write   (b_mapc_write),
    .bcmd_valid   (b_bcmd_valid),
    .retire_valid (b_retire_valid)
  );

  integer errors = 0;

  // case under test
  reg         core_fault;
  integer     kind;
  integer     group;
  integer     late;
  reg  [31:0] sent;
  reg  [31:0] junk;

  // records of one point
  reg         recording;
  time        reset_time;
  time        handshake_time;
  reg         reset_seen;
  reg         axi_released;
  reg         apart;
  reg         copied;
  integer     responses;
  integer     responses_after;
  reg  [1:0]  resp;
  reg  [31:0] resp_data;
  integer     edges_after;
  integer     slverr_edge;
  reg         age_written;
  reg         acked;
  reg         foreign;
  integer     map_reads;
  reg         mapc_req_was;

  wire reset_a = core_fault ? rst_a : axi_rst_a;
  wire reset_b = core_fault ? rst_b : axi_rst_b;

  // late group, copied from b into a just after each edge between the two views
  always @(posedge axi_clk) begin
    if (recording & reset_a & ~reset_b) begin
      #1;
      copied = 1'b1;
      case (group)
        LATE_REQUEST: begin
          a.u_csr.req = b.u_csr.req;
          a.u_csr.req_write = b.u_csr.req_write;
          a.u_csr.last_write = b.u_csr.last_write;
        end
        LATE_REQUEST_PAIR: begin
          a.u_csr.req = b.u_csr.req;
          a.u_csr.req_write = b.u_csr.req_write;
        end
        LATE_REQ: a.u_csr.req = b.u_csr.req;
        LATE_BRESP: a.u_csr.s_axi_bresp = b.u_csr.s_axi_bresp;
        LATE_RRESP: a.u_csr.s_axi_rresp = b.u_csr.s_axi_rresp;
        default: ;
      endcase
    end
  end

  // responses as the master takes them, bready and rready held high
  always @(posedge axi_clk) begin
    if (recording) begin
      if (reset_seen) edges_after = edges_after + 1;
      if (~axi_rst_a & (a_bvalid | a_rvalid)) begin
        responses = responses + 1;
        if (axi_released) responses_after = responses_after + 1;
        resp = a_bvalid ? a_bresp : a_rresp;
        resp_data = a_rdata;
        if (resp == SLVERR && slverr_edge < 0) slverr_edge = edges_after - 1;
      end
      if ((awvalid & a_awready) | (arvalid & a_arready)) handshake_time = $time;
    end
  end

  // what the core carried out
  always @(a_age_limit) begin
    if (recording) begin
      if (a_age_limit == 20'h12345) age_written = 1'b1;
      else if (a_age_limit != 20'hfffff) foreign = 1'b1;
    end
  end

  always @(posedge a_ack) begin
    if (recording && !reset_seen) acked = 1'b1;
  end

  always @(posedge clk) begin
    if (recording) begin
      if (a_retire_valid | a_bcmd_valid | (a_mapc_req & a_mapc_write)) foreign = 1'b1;
      if (a_mapc_req & ~mapc_req_was) map_reads = map_reads + 1;
      mapc_req_was = a_mapc_req;
    end
  end

  // one access by the master
  task access;
    reg aw_fire;
    reg w_fire;
    reg ar_fire;
    begin
      #100;
      if (kind == AGE_READ) begin
        araddr = AGE_LIMIT;
        arvalid = 1'b1;
      end else begin
        awaddr = (kind == COMMAND_WRITE) ? COMMAND : AGE_LIMIT;
        wdata = sent;
        awvalid = 1'b1;
        wvalid = 1'b1;
      end
      while (awvalid | wvalid | arvalid) begin
        @(posedge axi_clk);
        aw_fire = awvalid & a_awready;
        w_fire = wvalid & a_wready;
        ar_fire = arvalid & a_arready;
        #100;
        if (aw_fire) awvalid = 1'b0;
        if (w_fire) begin
          wvalid = 1'b0;
          wdata = junk;
        end
        if (ar_fire) arvalid = 1'b0;
      end
    end
  endtask

  // the reset reaches a, then b
  task strike;
    begin
      #(reset_time - $time);
      if (a_bvalid !== b_bvalid || a_rvalid !== b_rvalid || a_awready !== b_awready || a_wready !== b_wready ||
          a_arready !== b_arready || a_age_limit !== b_age_limit || a_mapc_req !== b_mapc_req)
        apart = 1'b1;
      reset_seen = 1'b1;
      if (core_fault) begin
        rst_a = 1'b1;
      end else begin
        // the master shares the axi reset and drops its valids at once
        axi_rst_a = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
      end
      #(late);
      if (core_fault) rst_b = 1'b1;
      else axi_rst_b = 1'b1;

      repeat (6) @(posedge axi_clk);
      #300;
      rst_a = 1'b0;
      rst_b = 1'b0;
      axi_rst_a = 1'b0;
      axi_rst_b = 1'b0;
      axi_released = ~core_fault;
      repeat (16) @(posedge axi_clk);
    end
  endtask

  task run_case(input [8*64-1:0] name);
    integer k;
    integer failed;
    integer shown;
    integer none;
    integer one;
    integer more;
    integer okay;
    integer slverr;
    integer wrong_code;
    integer wrong_data;
    integer copies;
    integer carried_out;
    integer slverr_min;
    integer slverr_max;
    reg     carried;
    reg     bad;
    begin
      failed = 0;
      shown = 0;
      none = 0;
      one = 0;
      more = 0;
      okay = 0;
      slverr = 0;
      wrong_code = 0;
      wrong_data = 0;
      copies = 0;
      carried_out = 0;
      slverr_min = 1000;
      slverr_max = -1;

      for (k = 0; k < POINTS; k = k + 1) begin
        // fresh reset of both copies
        recording = 1'b0;
        rst_a = 1'b1;
        rst_b = 1'b1;
        axi_rst_a = 1'b1;
        axi_rst_b = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        awaddr = 12'd0;
        araddr = 12'd0;
        wdata = 32'd0;
        repeat (4) @(posedge axi_clk);
        #300;
        rst_a = 1'b0;
        rst_b = 1'b0;
        axi_rst_a = 1'b0;
        axi_rst_b = 1'b0;
        repeat (10) @(posedge axi_clk);
        if (a_init_busy || b_init_busy || !a_awready || !a_arready) begin
          $display("FAIL %0s: slave not ready after the walk", name);
          errors = errors + 1;
        end

        reset_seen = 1'b0;
        axi_released = 1'b0;
        apart = 1'b0;
        copied = 1'b0;
        responses = 0;
        responses_after = 0;
        resp = 2'bxx;
        resp_data = 32'hx;
        edges_after = 0;
        slverr_edge = -1;
        handshake_time = 0;
        age_written = 1'b0;
        acked = 1'b0;
        foreign = 1'b0;
        map_reads = 0;
        mapc_req_was = 1'b0;
        recording = 1'b1;

        @(posedge axi_clk);
        reset_time = $time + FIRST + STEP * k;
        fork
          access;
          strike;
        join

        // judge the point
        carried = (kind == COMMAND_WRITE) ? map_reads != 0 : (kind == AGE_READ) ? acked : age_written;
        if (map_reads > 1) foreign = 1'b1;
        if (responses == 0) none = none + 1;
        else if (responses == 1) one = one + 1;
        else more = more + 1;
        if (responses == 1 && resp == OKAY) okay = okay + 1;
        if (responses == 1 && resp == SLVERR) slverr = slverr + 1;
        if (copied) copies = copies + 1;
        if (carried) carried_out = carried_out + 1;

        bad = apart | foreign;
        if (core_fault) begin
          if (responses != 1) bad = 1'b1;
          else if ((resp == OKAY) != carried || (resp != OKAY && resp != SLVERR) ||
                   (kind == AGE_READ && resp == OKAY && resp_data !== 32'h000fffff)) begin
            bad = 1'b1;
            wrong_code = wrong_code + 1;
          end
          if (slverr_edge >= 0 && handshake_time != 0 && handshake_time < reset_time) begin
            if (slverr_edge < slverr_min) slverr_min = slverr_edge;
            if (slverr_edge > slverr_max) slverr_max = slverr_edge;
          end
        end else begin
          if (responses > 1 || responses_after != 0) bad = 1'b1;
          else if (responses == 1 && (resp != OKAY || !carried)) begin
            bad = 1'b1;
            wrong_code = wrong_code + 1;
          end
        end
        if (foreign) wrong_data = wrong_data + 1;

        if (bad) begin
          failed = failed + 1;
          if (shown < 3) begin
            $display("  %0s: reset %0d ps into the access: %0d responses, last %b, core %0s%0s%0s", name,
                     FIRST + STEP * k, responses, resp, carried ? "carried it out" : "did not carry it out",
                     foreign ? ", other data carried out" : "", apart ? ", copies apart before the reset" : "");
            shown = shown + 1;
          end
        end
      end

      $display("%0s: %0d points, %0d copied, responses 0/1/2+ %0d/%0d/%0d, OKAY %0d, SLVERR %0d, carried out %0d, wrong code %0d, other data %0d",
               name, POINTS, copies, none, one, more, okay, slverr, carried_out, wrong_code, wrong_data);
      if (core_fault && slverr_max >= 0)
        $display("%0s: a waiting access answered SLVERR from axi_clk edge %0d to %0d after rst", name, slverr_min, slverr_max);
      if (copies == 0) begin
        $display("FAIL %0s: the late group was never copied", name);
        errors = errors + 1;
      end
      if (failed != 0) begin
        $display("FAIL %0s: %0d of %0d reset times", name, failed, POINTS);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    recording = 1'b0;
    rst_a = 1'b1;
    rst_b = 1'b1;
    axi_rst_a = 1'b1;
    axi_rst_b = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;

    // core reset, the axi half's registers apart
    core_fault = 1'b1;
    late = 300;
    sent = 32'h0001_2345;
    junk = 32'h0000_0000;
    kind = AGE_WRITE;
    group = LATE_REQUEST;
    run_case("core reset, AGE_LIMIT write, req req_write last_write late");
    kind = AGE_READ;
    run_case("core reset, AGE_LIMIT read, req req_write last_write late");
    kind = AGE_WRITE;
    group = LATE_BRESP;
    run_case("core reset, AGE_LIMIT write, s_axi_bresp late");
    kind = AGE_READ;
    group = LATE_RRESP;
    run_case("core reset, AGE_LIMIT read, s_axi_rresp late");

    // axi reset, the write-data gate ahead of the request
    core_fault = 1'b0;
    late = 100;
    kind = COMMAND_WRITE;
    sent = 32'h0000_0001;
    junk = 32'h0000_0016;
    group = LATE_REQUEST_PAIR;
    run_case("axi reset, COMMAND write, req req_write late");
    group = LATE_REQ;
    run_case("axi reset, COMMAND write, req late");
    kind = AGE_WRITE;
    sent = 32'h0001_2345;
    junk = 32'h0000_dead;
    group = LATE_REQUEST_PAIR;
    run_case("axi reset, AGE_LIMIT write, req req_write late");
    group = LATE_REQ;
    run_case("axi reset, AGE_LIMIT write, req late");

    if (errors == 0) $display("PASS csr_reset_tb");
    else $display("FAIL csr_reset_tb %0d errors", errors);
    $finish;
  end

endmodule

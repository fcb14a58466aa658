module mwt_csr (
  input             clk,
  input             rst,
  input             axi_clk,
  input             axi_rst,
  input             scan_en,
  input             init_busy,

  input             s_axi_awvalid,
  output reg        s_axi_awready,
  input      [11:0] s_axi_awaddr,
  input             s_axi_wvalid,
  output reg        s_axi_wready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  output reg        s_axi_bvalid,
  input             s_axi_bready,
  output reg [1:0]  s_axi_bresp,
  input             s_axi_arvalid,
  output reg        s_axi_arready,
  input      [11:0] s_axi_araddr,
  output reg        s_axi_rvalid,
  input             s_axi_rready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0]  s_axi_rresp,

  output reg        mapc_req,
  output reg        mapc_write,
  output     [8:0]  mapc_volume,
  output reg [63:0] mapc_wdata,
  input             mapc_ack,
  input      [63:0] mapc_rdata,

  output     [8:0]  chk_volume,
  input             map_holds_volume,
  input             ovl_holds_volume,
  input             ovl_volume_windows,
  input      [10:0] alloc_ptr,
  input      [10:0] reclaim_ptr,

  output reg        bcmd_valid,
  output            bcmd_set,
  output     [8:0]  bcmd_volume,
  input             bcmd_done,

  output reg        retire_valid,
  output            retire_restore,
  output     [1:0]  retire_port,
  input             retire_done,
  input      [2:0]  port_retired,

  output reg        scan_enable,
  input      [10:0] scan_position,
  input      [6:0]  win_count,
  output reg [19:0] age_limit,
  input             owt_stalled,

  input             ev_completed,
  input             ev_partial,
  input             ev_error,
  input             ev_held,
  input             ev_ack_dropped,
  input             ev_done_dropped,
  input             ev_copy_ok,
  input             ev_copy_failed
);

  // register word index, address bits [11:2]
  localparam ID_INDEX       = 10'h000;
  localparam STATE_INDEX    = 10'h001;
  localparam CONTROL_INDEX  = 10'h002;
  localparam STATUS_INDEX   = 10'h003;
  localparam AGE_INDEX      = 10'h004;
  localparam VOLUME_INDEX   = 10'h005;
  localparam DATA_LO_INDEX  = 10'h006;
  localparam DATA_HI_INDEX  = 10'h007;
  localparam COMMAND_INDEX  = 10'h008;
  localparam POSITION_INDEX = 10'h009;
  localparam WINDOWS_INDEX  = 10'h00A;

  localparam [31:0] BLOCK_ID = 32'h4D575431;

  localparam OKAY   = 2'b00;
  localparam SLVERR = 2'b10;

  localparam MAP_READ     = 4'd1;
  localparam MAP_WRITE    = 4'd2;
  localparam INVALIDATE   = 4'd3;
  localparam BITMAP_CLEAR = 4'd4;
  localparam BITMAP_SET   = 4'd5;
  localparam PORT_RETIRE  = 4'd6;
  localparam PORT_RESTORE = 4'd7;

  function core_index;
    input [9:0] index;
    begin
      core_index = (index >= CONTROL_INDEX & index <= WINDOWS_INDEX) | (index[9:3] == 7'h02);
    end
  endfunction

  function local_index;
    input [9:0] index;
    begin
      local_index = index[9:1] == 9'd0;
    end
  endfunction

  // level handshake between the halves
  reg         req;
  reg         req_write;
  reg         ack;
  reg         ack_error;
  reg  [31:0] ack_rdata;

  reg  [9:0]  aw_index;
  reg  [9:0]  ar_index;
  reg  [31:0] w_data;
  reg  [3:0]  w_strb;

  wire [9:0]  req_index = req_write ? aw_index : ar_index;

  // axi half

  reg aw_have;
  reg w_have;
  reg ar_have;
  reg last_write;

  // the core reset is asserted asynchronously, so this half sees it only through its own synchronizer
  wire core_down;

  mwt_sync #(
    .STAGES (2)
  ) u_core_seen (
    .clk   (axi_clk),
    .clear (1'b0),
    .d     (rst),
    .q     (core_down)
  );

  wire core_busy = core_down | init_busy;

  wire aw_take = s_axi_awvalid & s_axi_awready;
  wire w_take = s_axi_wvalid & s_axi_wready;
  wire ar_take = s_axi_arvalid & s_axi_arready;

  wire write_waiting = aw_have & w_have & ~s_axi_bvalid & ~(req & req_write);
  wire read_waiting = ar_have & ~s_axi_rvalid & ~(req & ~req_write);
  wire write_core = core_index(aw_index);
  wire read_core = core_index(ar_index);

  // ID, CORE_STATE and unlisted addresses answer here, as does every access while the core is down
  wire write_here = write_waiting & (~write_core | core_busy);
  wire read_here = read_waiting & (~read_core | core_busy);

  wire link_free = ~req & ~ack;
  wire write_ask = write_waiting & write_core & ~core_busy & link_free;
  wire read_ask = read_waiting & read_core & ~core_busy & link_free;
  wire grant_write = write_ask & (~read_ask | ~last_write);
  wire grant_read = read_ask & ~grant_write;

  wire req_done = req & ack;
  wire req_abandon = req & ~ack & core_busy;
  wire req_end = req_done | req_abandon;
  wire req_error = req_abandon | ack_error;

  wire b_load = write_here | (req_end & req_write);
  wire r_load = read_here | (req_end & ~req_write);

  wire aw_have_next = aw_take | (aw_have & ~b_load);
  wire w_have_next = w_take | (w_have & ~b_load);
  wire ar_have_next = ar_take | (ar_have & ~r_load);

  reg [31:0] read_local;

  always @* begin
    if (ar_index == ID_INDEX)
      read_local = BLOCK_ID;
    else
      read_local = {31'd0, ~core_busy & (ar_index == STATE_INDEX)};
  end

  wire [31:0] r_data = read_here ? read_local : ack_rdata;
  wire [1:0]  r_resp = (read_here ? ~local_index(ar_index) : req_error) ? SLVERR : OKAY;
  wire [1:0]  b_resp = (write_here ? ~local_index(aw_index) : req_error) ? SLVERR : OKAY;

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      req <= 1'b0;
      last_write <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      s_axi_awready <= ~aw_have_next;
      s_axi_wready <= ~w_have_next;
      s_axi_arready <= ~ar_have_next;

      if (b_load) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= b_resp;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (r_load) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= r_resp;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (req_end) begin
        req <= 1'b0;
        last_write <= req_write;
      end else if (grant_write | grant_read) begin
        req <= 1'b1;
        req_write <= grant_write;
      end
    end

    if (aw_take)
      aw_index <= s_axi_awaddr[11:2];
    if (ar_take)
      ar_index <= s_axi_araddr[11:2];
  end

  wire w_clk;
  wire rdata_clk;

  mwt_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always @(posedge w_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  mwt_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (r_load | axi_rst),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (axi_rst)
      s_axi_rdata <= 32'd0;
    else
      s_axi_rdata <= r_data;
  end

  // register half

  localparam C_IDLE   = 3'd0;
  localparam C_READ   = 3'd1;
  localparam C_CHECK  = 3'd2;
  localparam C_WRITE  = 3'd3;
  localparam C_HOLD   = 3'd4;
  localparam C_DRAIN  = 3'd5;
  localparam C_BITMAP = 3'd6;
  localparam C_RETIRE = 3'd7;

  reg        resync_required;
  reg        replica_stalled;
  reg        command_refused;
  reg [8:0]  map_volume;
  reg [31:0] map_data_lo;
  reg [31:0] map_data_hi;
  reg [5:0]  command;

  reg [2:0]  cmd_state;
  reg [5:0]  cmd_code;
  reg [8:0]  cmd_volume;
  reg [10:0] cmd_alloc;
  reg        drained;
  reg        pend;
  reg        req_lost;

  assign mapc_volume = cmd_volume;
  assign chk_volume = cmd_volume;
  assign bcmd_volume = cmd_volume;
  assign bcmd_set = cmd_code[0];
  assign retire_restore = cmd_code[0];
  assign retire_port = cmd_code[5:4];

  wire        command_busy = cmd_state != C_IDLE;
  wire        start = req & ~ack & ~pend & ~init_busy;
  wire        start_write = start & req_write;
  wire [3:0]  strobe = w_strb;
  wire [31:0] wdata = w_data;

  wire write_control = start_write & (req_index == CONTROL_INDEX);
  wire write_status = start_write & (req_index == STATUS_INDEX);
  wire write_age = start_write & (req_index == AGE_INDEX);
  wire write_volume = start_write & (req_index == VOLUME_INDEX);
  wire write_lo = start_write & (req_index == DATA_LO_INDEX);
  wire write_hi = start_write & (req_index == DATA_HI_INDEX);
  wire write_command = start_write & (req_index == COMMAND_INDEX) & strobe[0];

  // command admission
  wire [3:0] new_opcode = wdata[3:0];
  wire       new_map_op = new_opcode >= MAP_READ & new_opcode <= BITMAP_SET;
  wire       new_port_op = (new_opcode == PORT_RETIRE | new_opcode == PORT_RESTORE) & wdata[5:4] != 2'd3;
  wire       refuse_now = write_command & (command_busy | ~(new_map_op | new_port_op));
  wire       begin_map = write_command & ~command_busy & new_map_op;
  wire       begin_port = write_command & ~command_busy & new_port_op;

  // checks against the stored entry, which is held in mapc_wdata
  wire [63:0] staged = {map_data_hi, map_data_lo};
  wire        stored_valid = mapc_wdata[0];
  wire [1:0]  stored_prepared = mapc_wdata[11:10];
  wire [2:0]  staged_ports = staged[3:1];
  wire        two_ports = (staged_ports[0] & staged_ports[1]) | (staged_ports[0] & staged_ports[2]) | (staged_ports[1] & staged_ports[2]);
  wire        same_layout = (staged[9:1] == mapc_wdata[9:1]) & (staged[63:16] == mapc_wdata[63:16]);
  wire        prepared_ok = (stored_prepared == 2'd2) | ((stored_prepared == 2'd1) & same_layout);
  wire        write_refused = stored_valid | ~staged[0] | ~two_ports | (staged[9:4] > 6'd40) | ~prepared_ok;

  wire [3:0]  opcode = cmd_code[3:0];
  wire        check_refused = (opcode == MAP_WRITE) ? write_refused : ((opcode == INVALIDATE) ? ~stored_valid : stored_valid);
  wire        check_pass = cmd_state == C_CHECK & ~check_refused;
  wire        check_fail = cmd_state == C_CHECK & check_refused;
  wire        read_back = cmd_state == C_READ & mapc_ack & opcode == MAP_READ;
  wire        write_back = cmd_state == C_WRITE & mapc_ack;

  // the write response goes out when a command is accepted, or for map reads and writes when done
  wire finish_ok = read_back | (check_pass & opcode != MAP_WRITE & opcode != INVALIDATE) | (write_back & (opcode == MAP_WRITE | opcode == INVALIDATE));
  wire finish = finish_ok | check_fail;

  wire plain_done = start & ~begin_map;
  wire plain_error = refuse_now;

  always @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
      pend <= 1'b0;
      req_lost <= 1'b0;
    end else begin
      if (plain_done) begin
        ack <= 1'b1;
        ack_error <= plain_error;
      end else if (pend & finish) begin
        ack <= req & ~req_lost;
        ack_error <= check_fail;
      end else if (~req) begin
        ack <= 1'b0;
      end

      if (begin_map)
        pend <= 1'b1;
      else if (finish)
        pend <= 1'b0;

      if (finish)
        req_lost <= 1'b0;
      else if (pend & ~req)
        req_lost <= 1'b1;
    end
  end

  // counter read select
  wire [7:0]   events = {ev_copy_failed, ev_copy_ok, ev_done_dropped, ev_ack_dropped, ev_held, ev_error, ev_partial, ev_completed};
  wire [255:0] counters;
  wire [31:0]  counter_word = counters[32*req_index[2:0] +: 32];

  // read data
  always @(posedge clk) begin
    if (start & ~req_write) begin
      case (req_index)
        CONTROL_INDEX:  ack_rdata <= {31'd0, scan_enable};
        STATUS_INDEX:   ack_rdata <= {25'd0, port_retired, command_refused, command_busy, replica_stalled, resync_required};
        AGE_INDEX:      ack_rdata <= {12'd0, age_limit};
        VOLUME_INDEX:   ack_rdata <= {23'd0, map_volume};
        DATA_LO_INDEX:  ack_rdata <= map_data_lo;
        DATA_HI_INDEX:  ack_rdata <= map_data_hi;
        COMMAND_INDEX:  ack_rdata <= {26'd0, command};
        POSITION_INDEX: ack_rdata <= {21'd0, scan_position};
        WINDOWS_INDEX:  ack_rdata <= {25'd0, win_count};
        default:        ack_rdata <= counter_word;
      endcase
    end
  end

  // read-write registers
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      scan_enable <= 1'b0;
      resync_required <= 1'b1;
      replica_stalled <= 1'b0;
      command_refused <= 1'b0;
      age_limit <= 20'hFFFFF;
      map_volume <= 9'd0;
      map_data_lo <= 32'd0;
      map_data_hi <= 32'd0;
      command <= 6'd0;
    end else begin
      if (write_control & strobe[0])
        scan_enable <= wdata[0];

      if (write_status & strobe[0] & wdata[0])
        resync_required <= 1'b0;
      if (owt_stalled)
        replica_stalled <= 1'b1;
      else if (write_status & strobe[0] & wdata[1])
        replica_stalled <= 1'b0;
      if (refuse_now | check_fail)
        command_refused <= 1'b1;
      else if (write_status & strobe[0] & wdata[3])
        command_refused <= 1'b0;

      if (write_age & strobe[0])
        age_limit[7:0] <= wdata[7:0];
      if (write_age & strobe[1])
        age_limit[15:8] <= wdata[15:8];
      if (write_age & strobe[2])
        age_limit[19:16] <= wdata[19:16];

      if (write_volume & strobe[0])
        map_volume[7:0] <= wdata[7:0];
      if (write_volume & strobe[1])
        map_volume[8] <= wdata[8];

      for (i = 0; i < 4; i = i + 1) begin
        if (read_back)
          map_data_lo[8*i +: 8] <= mapc_rdata[8*i +: 8];
        else if (write_lo & strobe[i])
          map_data_lo[8*i +: 8] <= wdata[8*i +: 8];
        if (read_back)
          map_data_hi[8*i +: 8] <= mapc_rdata[32+8*i +: 8];
        else if (write_hi & strobe[i])
          map_data_hi[8*i +: 8] <= wdata[8*i +: 8];
      end

      if (begin_port | finish_ok)
        command <= begin_port ? wdata[5:0] : cmd_code;
    end
  end

  // command sequencer
  always @(posedge clk) begin
    if (rst) begin
      cmd_state <= C_IDLE;
      mapc_req <= 1'b0;
      mapc_write <= 1'b0;
      bcmd_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= 1'b0;
      case (cmd_state)
        C_IDLE: begin
          if (begin_map) begin
            mapc_req <= 1'b1;
            mapc_write <= 1'b0;
            cmd_state <= C_READ;
          end else if (begin_port) begin
            retire_valid <= 1'b1;
            cmd_state <= C_RETIRE;
          end
        end

        C_READ: begin
          if (mapc_ack) begin
            mapc_req <= 1'b0;
            cmd_state <= (opcode == MAP_READ) ? C_IDLE : C_CHECK;
          end
        end

        C_CHECK: begin
          if (check_refused) begin
            cmd_state <= C_IDLE;
          end else if (opcode == MAP_WRITE | opcode == INVALIDATE) begin
            mapc_req <= 1'b1;
            mapc_write <= 1'b1;
            cmd_state <= C_WRITE;
          end else begin
            bcmd_valid <= 1'b1;
            cmd_state <= C_BITMAP;
          end
        end

        C_WRITE: begin
          if (mapc_ack) begin
            mapc_req <= 1'b0;
            cmd_state <= (opcode == INVALIDATE) ? C_HOLD : C_IDLE;
          end
        end

        // wait for the volume's writes to pass commit, then for them to complete
        C_HOLD: begin
          if (~map_holds_volume & ~ovl_holds_volume)
            cmd_state <= C_DRAIN;
        end

        C_DRAIN: begin
          if ((drained | reclaim_ptr == cmd_alloc) & ~ovl_volume_windows)
            cmd_state <= C_IDLE;
        end

        C_BITMAP: begin
          if (bcmd_done) begin
            bcmd_valid <= 1'b0;
            mapc_req <= 1'b1;
            mapc_write <= 1'b1;
            cmd_state <= C_WRITE;
          end
        end

        C_RETIRE: begin
          if (retire_done)
            cmd_state <= C_IDLE;
        end

        default: cmd_state <= C_IDLE;
      endcase
    end
  end

  // command operands
  always @(posedge clk) begin
    if (write_command & ~command_busy) begin
      cmd_code <= wdata[5:0];
      cmd_volume <= map_volume;
    end
    if (cmd_state == C_HOLD)
      cmd_alloc <= alloc_ptr;
  end

  // the reclaim pointer may pass the saved pointer while a window of the volume is still open
  always @(posedge clk) begin
    if (cmd_state != C_DRAIN)
      drained <= 1'b0;
    else if (reclaim_ptr == cmd_alloc)
      drained <= 1'b1;
  end

  // entry staging for the map port; a new entry is stored with prepared 0
  wire entry_clk;
  wire entry_load = (cmd_state == C_READ & mapc_ack) | check_pass | (cmd_state == C_BITMAP & bcmd_done);

  mwt_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load | rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always @(posedge entry_clk) begin
    if (cmd_state == C_READ)
      mapc_wdata <= mapc_rdata;
    else if (cmd_state == C_BITMAP)
      mapc_wdata <= {mapc_wdata[63:12], cmd_code[0] ? 2'd2 : 2'd1, mapc_wdata[9:0]};
    else if (opcode == MAP_WRITE)
      mapc_wdata <= {staged[63:16], 6'd0, staged[9:0]};
    else
      mapc_wdata <= {mapc_wdata[63:1], 1'b0};
  end

  // event counters
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : counter
      reg  [31:0] count;
      wire        count_clk;

      mwt_clock_gate u_gate (
        .clk         (clk),
        .enable      (events[g] | rst),
        .test_enable (scan_en),
        .gclk        (count_clk)
      );

      always @(posedge count_clk) begin
        if (rst)
          count <= 32'd0;
        else
          count <= count + 32'd1;
      end

      assign counters[32*g +: 32] = count;
    end
  endgenerate

endmodule

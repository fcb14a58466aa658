module mwt #(
  parameter WINDOWS = 16
) (
  input          clk,
  input          axi_clk,
  input          rst_n,
  input          axi_rst_n,

  // scan
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  // write ingress, west
  input          wr_valid,
  input  [255:0] wr_desc,
  output         wr_credit,
  output         wr_link_up,

  // replica descriptors, east
  output         rdesc0_valid,
  output [127:0] rdesc0_data,
  input          rdesc0_ready,
  output         rdesc1_valid,
  output [127:0] rdesc1_data,
  input          rdesc1_ready,
  output         rdesc2_valid,
  output [127:0] rdesc2_data,
  input          rdesc2_ready,

  // replica acknowledgements, east
  input          rack0_valid,
  input  [63:0]  rack0_data,
  output         rack0_ready,
  input          rack1_valid,
  input  [63:0]  rack1_data,
  output         rack1_ready,
  input          rack2_valid,
  input  [63:0]  rack2_data,
  output         rack2_ready,

  // host completion, south
  output         cpl_valid,
  output [63:0]  cpl_data,
  input          cpl_ready,

  // resync copies, south
  output         rsy_copy_valid,
  output [127:0] rsy_copy_data,
  input          rsy_copy_ready,
  input          rsy_done_valid,
  input  [5:0]   rsy_done_window,
  input          rsy_done_gen,
  input          rsy_done_status,
  output         rsy_done_ready,

  // axi4-lite slave, north, on axi_clk
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  wire core_rst;
  wire axi_rst;

  mwt_reset_sync u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (core_rst)
  );

  mwt_reset_sync u_axi_reset (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .rst     (axi_rst)
  );

  // initialization walk
  wire        init_busy;
  wire [7:0]  init_addr;

  // ingress to map
  wire        ing_valid;
  wire        ing_ready;
  wire [8:0]  ing_volume;
  wire [47:0] ing_lba;
  wire [15:0] ing_length;
  wire [7:0]  ing_flags;
  wire [31:0] ing_tag;

  // map to overlap
  wire        map_valid;
  wire        map_ready;
  wire [8:0]  map_volume;
  wire [47:0] map_lba;
  wire [15:0] map_length;
  wire [7:0]  map_flags;
  wire [31:0] map_tag;
  wire [63:0] map_entry;

  // register access to the map
  wire        mapc_req;
  wire        mapc_write;
  wire [8:0]  mapc_volume;
  wire [63:0] mapc_wdata;
  wire        mapc_ack;
  wire [63:0] mapc_rdata;

  // scanner reads of the map
  wire        maps_req;
  wire [8:0]  maps_volume;
  wire        maps_ack;
  wire [63:0] maps_rdata;

  // overlap to fan-out (commit)
  wire        cmt_valid;
  wire        cmt_ready;
  wire [9:0]  cmt_slot;
  wire        cmt_gen;
  wire [2:0]  cmt_status;
  wire [8:0]  cmt_volume;
  wire [47:0] cmt_lba;
  wire [15:0] cmt_length;
  wire [7:0]  cmt_flags;
  wire [31:0] cmt_tag;
  wire [63:0] cmt_entry;
  wire [16:0] cmt_region;
  wire        cmt_span2;

  // table pointers
  wire [10:0] alloc_ptr;
  wire [10:0] reclaim_ptr;

  // windows
  wire                 win_open_valid;
  wire [16:0]          win_open_region;
  wire                 win_open_done;
  wire                 win_open_ok;
  wire [5:0]           win_open_id;
  wire [WINDOWS-1:0]   win_ready;
  wire [WINDOWS-1:0]   win_gen;
  wire [WINDOWS*17-1:0] win_region;
  wire                 win_issue_valid;
  wire [5:0]           win_issue_id;
  wire                 win_close_valid;
  wire [5:0]           win_close_id;
  wire [6:0]           win_count;

  // invalidation checks
  wire [8:0]  chk_volume;
  wire        map_holds_volume;
  wire        ovl_holds_volume;
  wire        ovl_volume_windows;

  // fan-out to table
  wire         rec_write;
  wire [9:0]   rec_slot;
  wire         rec_gen;
  wire [127:0] rec_data;
  wire [2:0]   rec_pending;
  wire [2:0]   rec_rejected;

  // fan-out to queues
  wire [2:0]   q_push;
  wire [127:0] q0_desc;
  wire [127:0] q1_desc;
  wire [127:0] q2_desc;
  wire [2:0]   q_room;

  // replica retirement
  wire        retire_valid;
  wire        retire_restore;
  wire [1:0]  retire_port;
  wire        retire_done;
  wire [2:0]  port_retired;

  // table to completion
  wire         done_valid;
  wire         done_ready;
  wire [127:0] done_record;
  wire [2:0]   done_accepted;
  wire [2:0]   done_rejected;
  wire         done_assumed;
  wire         cpl_fire;

  // bitmap clients
  wire        set_valid;
  wire [16:0] set_index;
  wire        set_span2;
  wire        set_done;
  wire        clr_valid;
  wire [16:0] clr_index;
  wire        clr_done;
  wire        scan_rd_valid;
  wire [10:0] scan_rd_word;
  wire        scan_rd_done;
  wire [63:0] scan_rd_data;
  wire        bcmd_valid;
  wire        bcmd_set;
  wire [8:0]  bcmd_volume;
  wire        bcmd_done;

  // scanner control and status
  wire        scan_enable;
  wire [10:0] scan_position;

  // age of the oldest parent
  wire [19:0] age_limit;
  wire        owt_stalled;

  // events for the counters
  wire        ev_completed;
  wire        ev_partial;
  wire        ev_error;
  wire        ev_held;
  wire        ev_ack_dropped;
  wire        ev_done_dropped;
  wire        ev_copy_ok;
  wire        ev_copy_failed;

  mwt_ingress u_ingress (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .init_busy   (init_busy),
    .wr_valid    (wr_valid),
    .wr_desc     (wr_desc),
    .wr_credit   (wr_credit),
    .wr_link_up  (wr_link_up),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_volume  (ing_volume),
    .ing_lba     (ing_lba),
    .ing_length  (ing_length),
    .ing_flags   (ing_flags),
    .ing_tag     (ing_tag)
  );

  mwt_map u_map (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_volume       (ing_volume),
    .ing_lba          (ing_lba),
    .ing_length       (ing_length),
    .ing_flags        (ing_flags),
    .ing_tag          (ing_tag),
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
    .maps_req         (maps_req),
    .maps_volume      (maps_volume),
    .maps_ack         (maps_ack),
    .maps_rdata       (maps_rdata),
    .chk_volume       (chk_volume),
    .map_holds_volume (map_holds_volume)
  );

  mwt_overlap #(
    .WINDOWS (WINDOWS)
  ) u_overlap (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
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

  mwt_fanout u_fanout (
    .clk          (clk),
    .rst          (core_rst),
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
    .q0_desc      (q0_desc),
    .q1_desc      (q1_desc),
    .q2_desc      (q2_desc),
    .q_room       (q_room)
  );

  mwt_replica_queue u_queue0 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .flush      (port_retired[0]),
    .push       (q_push[0]),
    .push_desc  (q0_desc),
    .room       (q_room[0]),
    .out_valid  (rdesc0_valid),
    .out_data   (rdesc0_data),
    .out_ready  (rdesc0_ready)
  );

  mwt_replica_queue u_queue1 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .flush      (port_retired[1]),
    .push       (q_push[1]),
    .push_desc  (q1_desc),
    .room       (q_room[1]),
    .out_valid  (rdesc1_valid),
    .out_data   (rdesc1_data),
    .out_ready  (rdesc1_ready)
  );

  mwt_replica_queue u_queue2 (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .flush      (port_retired[2]),
    .push       (q_push[2]),
    .push_desc  (q2_desc),
    .room       (q_room[2]),
    .out_valid  (rdesc2_valid),
    .out_data   (rdesc2_data),
    .out_ready  (rdesc2_ready)
  );

  mwt_owt u_owt (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .rec_write      (rec_write),
    .rec_slot       (rec_slot),
    .rec_gen        (rec_gen),
    .rec_data       (rec_data),
    .rec_pending    (rec_pending),
    .rec_rejected   (rec_rejected),
    .alloc_ptr      (alloc_ptr),
    .reclaim_ptr    (reclaim_ptr),
    .rack0_valid    (rack0_valid),
    .rack0_data     (rack0_data),
    .rack0_ready    (rack0_ready),
    .rack1_valid    (rack1_valid),
    .rack1_data     (rack1_data),
    .rack1_ready    (rack1_ready),
    .rack2_valid    (rack2_valid),
    .rack2_data     (rack2_data),
    .rack2_ready    (rack2_ready),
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
    .rst           (core_rst),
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

  mwt_bitmap u_bitmap (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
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

  mwt_scanner #(
    .WINDOWS (WINDOWS)
  ) u_scanner (
    .clk             (clk),
    .rst             (core_rst),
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

  mwt_csr u_csr (
    .clk                (clk),
    .rst                (core_rst),
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .scan_en            (scan_en),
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
    .ovl_holds_volume   (ovl_holds_volume),
    .ovl_volume_windows (ovl_volume_windows),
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
    .scan_position      (scan_position),
    .win_count          (win_count),
    .age_limit          (age_limit),
    .owt_stalled        (owt_stalled),
    .ev_completed       (ev_completed),
    .ev_partial         (ev_partial),
    .ev_error           (ev_error),
    .ev_held            (ev_held),
    .ev_ack_dropped     (ev_ack_dropped),
    .ev_done_dropped    (ev_done_dropped),
    .ev_copy_ok         (ev_copy_ok),
    .ev_copy_failed     (ev_copy_failed)
  );

endmodule

module mwt_overlap #(
  parameter WINDOWS = 32
) (
  input                      clk,
  input                      rst,
  input                      scan_en,

  input                      map_valid,
  output                     map_ready,
  input  [8:0]               map_volume,
  input  [47:0]              map_lba,
  input  [15:0]              map_length,
  input  [7:0]               map_flags,
  input  [31:0]              map_tag,
  input  [63:0]              map_entry,

  output                     cmt_valid,
  input                      cmt_ready,
  output [9:0]               cmt_slot,
  output                     cmt_gen,
  output [2:0]               cmt_status,
  output [8:0]               cmt_volume,
  output [47:0]              cmt_lba,
  output [15:0]              cmt_length,
  output [7:0]               cmt_flags,
  output [31:0]              cmt_tag,
  output [63:0]              cmt_entry,
  output [16:0]              cmt_region,
  output                     cmt_span2,

  output [10:0]              alloc_ptr,
  input  [10:0]              reclaim_ptr,

  input                      win_open_valid,
  input  [16:0]              win_open_region,
  output reg                 win_open_done,
  output reg                 win_open_ok,
  output reg [5:0]           win_open_id,
  output [WINDOWS-1:0]       win_ready,
  output reg [WINDOWS-1:0]   win_gen,
  output [WINDOWS*17-1:0]    win_region,
  input                      win_issue_valid,
  input  [5:0]               win_issue_id,
  input                      win_close_valid,
  input  [5:0]               win_close_id,
  output reg [6:0]           win_count,

  input  [8:0]               chk_volume,
  output                     ovl_holds_volume,
  output                     ovl_volume_windows,

  output                     ev_held
);

  localparam [2:0] STATUS_OK          = 3'd0;
  localparam [2:0] STATUS_UNMAPPED    = 3'd3;
  localparam [2:0] STATUS_LENGTH_ZERO = 3'd4;
  localparam [2:0] STATUS_RANGE       = 3'd5;
  localparam [2:0] STATUS_SPAN        = 3'd6;

  localparam [1:0] WIN_FREE    = 2'd0;
  localparam [1:0] WIN_BARRIER = 2'd1;
  localparam [1:0] WIN_READY   = 2'd2;
  localparam [1:0] WIN_ISSUED  = 2'd3;

  // held word: volume, lba, length, flags, tag, entry, start region, span flag
  localparam HELD_BITS   = 186;
  localparam HELD_VOLUME = 177;
  localparam HELD_LBA    = 129;
  localparam HELD_LENGTH = 113;
  localparam HELD_FLAGS  = 105;
  localparam HELD_TAG    = 73;
  localparam HELD_ENTRY  = 9;
  localparam HELD_START  = 1;

  // window table
  reg  [1:0]          win_state [0:WINDOWS-1];
  wire [WINDOWS*11-1:0] win_saved;
  reg  [WINDOWS-1:0]  win_live;
  reg  [WINDOWS-1:0]  win_free;
  reg  [WINDOWS-1:0]  win_first_free;
  reg  [WINDOWS-1:0]  win_close_hit;
  reg  [WINDOWS-1:0]  win_issue_hit;
  reg  [WINDOWS-1:0]  win_drained;
  reg  [WINDOWS-1:0]  win_same_region;
  reg  [WINDOWS-1:0]  win_of_volume;
  reg  [5:0]          first_free_id;
  reg                 free_seen;

  // slot allocation
  reg  [10:0] alloc_q;
  wire [10:0] alloc_next;
  wire        table_full;
  wire        commit;

  // region stage
  wire [5:0]  map_shift;
  wire [6:0]  range_shift;
  wire [15:0] map_last;
  wire [47:0] map_start;
  wire [15:0] map_last_shifted;
  wire [16:0] low_sum;
  wire [16:0] low_carry;
  reg  [71:0] map_carry;
  reg         high_run;

  // compare stage
  reg         cmp_valid;
  reg  [8:0]  cmp_volume;
  reg  [47:0] cmp_lba;
  reg  [15:0] cmp_length;
  reg  [7:0]  cmp_flags;
  reg  [31:0] cmp_tag;
  reg  [63:0] cmp_entry;
  reg  [7:0]  cmp_start;
  reg  [7:0]  cmp_next;
  reg         cmp_carry_start;
  reg         cmp_carry_range;
  reg         cmp_last_one;
  reg         cmp_last_two;
  reg         cmp_beyond;
  reg         cmp_zero;
  wire        cmp_take;
  wire        cmp_clk;
  wire        cmp_span2;
  wire        cmp_range;
  wire        cmp_wide;
  wire        cmp_error;
  reg  [2:0]  cmp_status;
  reg  [WINDOWS-1:0] cmp_hit;
  reg  [3:0]  cmp_share;
  wire        cmp_share_dec;
  wire [3:0]  cmp_wait;

  // decision stage
  reg         dec_valid;
  reg  [8:0]  dec_volume;
  reg  [47:0] dec_lba;
  reg  [15:0] dec_length;
  reg  [7:0]  dec_flags;
  reg  [31:0] dec_tag;
  reg  [63:0] dec_entry;
  reg  [7:0]  dec_start;
  reg  [7:0]  dec_next;
  reg         dec_span2;
  reg  [2:0]  dec_status;
  reg  [WINDOWS-1:0] dec_hit;
  reg         dec_hit_any;
  reg  [3:0]  dec_wait;
  wire [WINDOWS-1:0] dec_hit_kept;
  wire        dec_clk;
  wire        dec_hold;
  wire        dec_commit;
  wire        dec_enter;
  wire        dec_take;

  // holding queue
  wire [4*HELD_BITS-1:0] held_word;
  reg  [3:0]            held_valid;
  reg  [WINDOWS-1:0]    held_hit    [0:3];
  reg  [3:0]            held_wait   [0:3];
  reg  [3:0]            held_older  [0:3];
  reg  [8:0]            held_volume [0:3];
  reg  [7:0]            held_start  [0:3];
  reg  [7:0]            held_next   [0:3];
  reg  [3:0]            held_span2;
  reg  [3:0]            held_clear;
  reg  [3:0]            held_first;
  reg  [3:0]            held_leave;
  reg  [3:0]            held_free;
  reg  [3:0]            held_insert;
  reg  [3:0]            held_opens;
  reg  [3:0]            held_of_volume;
  reg  [HELD_BITS-1:0]  held_out;
  wire                  held_full;
  wire                  held_go;

  // window open
  wire        open_cmp;
  wire        open_dec;
  wire        open_ok;
  wire [WINDOWS-1:0] open_select;
  wire        close_live;

  // region arithmetic
  assign map_shift = map_entry[9:4];
  assign range_shift = {1'b0, map_shift} + 7'd8;
  assign map_last = map_length - 16'd1;
  assign map_start = map_lba >> map_shift;
  assign map_last_shifted = map_last >> map_shift;
  assign low_sum = {1'b0, map_lba[15:0]} + {1'b0, map_last};
  assign low_carry = low_sum ^ {1'b0, map_lba[15:0]} ^ {1'b0, map_last};

  // carry into each bit of lba + length - 1, an increment above bit 15
  always @* begin : carry_chain
    integer i;

    map_carry = 72'd0;
    map_carry[15:0] = low_carry[15:0];
    high_run = low_carry[16];
    for (i = 16; i < 48; i = i + 1) begin
      map_carry[i] = high_run;
      high_run = high_run & map_lba[i];
    end
    map_carry[48] = high_run;
  end

  // region register
  always @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else if (cmp_take) begin
      cmp_valid <= map_valid;
    end
  end

  mwt_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (rst | map_valid & cmp_take),
    .test_enable (scan_en),
    .gclk        (cmp_clk)
  );

  always @(posedge cmp_clk) begin
    cmp_volume <= map_volume;
    cmp_lba <= map_lba;
    cmp_length <= map_length;
    cmp_flags <= map_flags;
    cmp_tag <= map_tag;
    cmp_entry <= map_entry;
    cmp_start <= map_start[7:0];
    cmp_next <= map_start[7:0] + 8'd1;
    cmp_carry_start <= map_carry[{1'b0, map_shift}];
    cmp_carry_range <= map_carry[range_shift];
    cmp_last_one <= |map_last_shifted;
    cmp_last_two <= |map_last_shifted[15:1];
    cmp_beyond <= |map_start[47:8] | |map_last_shifted[15:8];
    cmp_zero <= map_length == 16'd0;
  end

  // span and error status
  assign cmp_span2 = cmp_last_one | cmp_carry_start;
  assign cmp_range = cmp_beyond | cmp_carry_range;
  assign cmp_wide = cmp_last_two | cmp_last_one & cmp_carry_start;
  assign cmp_error = ~cmp_entry[0] | cmp_zero | cmp_range | cmp_wide;

  always @* begin
    if (!cmp_entry[0]) begin
      cmp_status = STATUS_UNMAPPED;
    end else if (cmp_zero) begin
      cmp_status = STATUS_LENGTH_ZERO;
    end else if (cmp_range) begin
      cmp_status = STATUS_RANGE;
    end else if (cmp_wide) begin
      cmp_status = STATUS_SPAN;
    end else begin
      cmp_status = STATUS_OK;
    end
  end

  // window compare
  always @* begin : window_compare
    integer i;

    for (i = 0; i < WINDOWS; i = i + 1) begin
      cmp_hit[i] = win_live[i] & ~win_close_hit[i] & ~cmp_error & (win_region[i*17+8 +: 9] == cmp_volume) &
                   ((win_region[i*17 +: 8] == cmp_start) | cmp_span2 & (win_region[i*17 +: 8] == cmp_next));
    end
  end

  // older held writes on a shared region
  always @* begin : held_share
    integer j;

    for (j = 0; j < 4; j = j + 1) begin
      cmp_share[j] = held_valid[j] & ~cmp_error & (held_volume[j] == cmp_volume) &
                     ((held_start[j] == cmp_start) | held_span2[j] & (held_next[j] == cmp_start) |
                      cmp_span2 & (held_start[j] == cmp_next));
    end
  end

  // the decision write may enter the queue ahead of this one
  assign cmp_share_dec = ~cmp_error & (dec_volume == cmp_volume) &
                         ((dec_start == cmp_start) | dec_span2 & (dec_next == cmp_start) |
                          cmp_span2 & (dec_start == cmp_next));

  assign cmp_wait = cmp_share | held_free & {4{dec_enter & cmp_share_dec}};

  // decision register
  always @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (dec_take) begin
      dec_valid <= cmp_valid;
    end
  end

  mwt_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (rst | cmp_valid & dec_take),
    .test_enable (scan_en),
    .gclk        (dec_clk)
  );

  always @(posedge dec_clk) begin
    dec_volume <= cmp_volume;
    dec_lba <= cmp_lba;
    dec_length <= cmp_length;
    dec_flags <= cmp_flags;
    dec_tag <= cmp_tag;
    dec_entry <= cmp_entry;
    dec_start <= cmp_start;
    dec_next <= cmp_next;
    dec_span2 <= cmp_span2;
    dec_status <= cmp_status;
  end

  // hit bits follow every window close
  assign dec_hit_kept = dec_hit & ~win_close_hit;

  // a window opened at this edge also sets the hit bit of the write that will be in the decision stage
  always @(posedge clk) begin
    if (dec_take) begin
      dec_hit <= cmp_hit | open_select & {WINDOWS{open_cmp}};
      dec_hit_any <= |cmp_hit | open_ok & open_cmp;
      dec_wait <= cmp_wait & ~held_leave;
    end else begin
      dec_hit <= dec_hit_kept | open_select & {WINDOWS{open_dec}};
      dec_hit_any <= |dec_hit_kept | open_ok & open_dec;
      dec_wait <= dec_wait & ~held_leave;
    end
  end

  // hold or commit
  assign dec_hold = dec_hit_any | |dec_wait;
  assign held_full = &held_valid;
  assign held_go = |held_first;
  assign table_full = (alloc_q[9:0] == reclaim_ptr[9:0]) & (alloc_q[10] ^ reclaim_ptr[10]);
  assign cmt_valid = ~table_full & (held_go | dec_valid & ~dec_hold);
  assign commit = cmt_valid & cmt_ready;
  assign dec_commit = commit & ~held_go;
  assign dec_enter = dec_valid & dec_hold & ~held_full;
  assign dec_take = ~dec_valid | dec_commit | dec_enter;
  assign cmp_take = ~cmp_valid | dec_take;
  assign map_ready = cmp_take;
  assign ev_held = dec_enter;

  assign alloc_next = alloc_q + {10'd0, commit};

  always @(posedge clk) begin
    if (rst) begin
      alloc_q <= 11'd0;
    end else begin
      alloc_q <= alloc_next;
    end
  end

  assign alloc_ptr = alloc_q;

  // holding queue, oldest clear entry first
  always @* begin : held_select
    integer j;

    for (j = 0; j < 4; j = j + 1) begin
      held_volume[j] = held_word[j*HELD_BITS+HELD_VOLUME +: 9];
      held_start[j] = held_word[j*HELD_BITS+HELD_START +: 8];
      held_span2[j] = held_word[j*HELD_BITS];
    end
    for (j = 0; j < 4; j = j + 1) begin
      held_first[j] = held_clear[j] & ~|(held_older[j] & held_clear);
      held_leave[j] = held_first[j] & ~table_full & cmt_ready;
    end
    held_free = 4'd0;
    for (j = 3; j >= 0; j = j - 1) begin
      if (!held_valid[j]) begin
        held_free = 4'd0;
        held_free[j] = 1'b1;
      end
    end
    held_insert = held_free & {4{dec_enter}};
  end

  // holding queue state
  // The clear bit (no hit, no older entry on a shared region) is registered to keep the decision shallow,
  // because commit fans out to the map, the table pointer, the windows and the fan-out register.
  always @(posedge clk) begin : held_state
    integer j;

    if (rst) begin
      held_valid <= 4'd0;
      held_clear <= 4'd0;
    end else begin
      held_valid <= held_insert | held_valid & ~held_leave;
      for (j = 0; j < 4; j = j + 1) begin
        if (held_insert[j]) begin
          held_clear[j] <= ~|dec_hit_kept & ~(open_ok & open_dec) & ~|(dec_wait & ~held_leave);
        end else begin
          held_clear[j] <= held_valid[j] & ~held_leave[j] & ~|(held_hit[j] & ~win_close_hit) &
                           ~|(held_wait[j] & ~held_leave);
        end
      end
    end
  end

  always @(posedge clk) begin : held_update
    integer j;

    for (j = 0; j < 4; j = j + 1) begin
      if (held_insert[j]) begin
        held_hit[j] <= dec_hit_kept | open_select & {WINDOWS{open_dec}};
        held_wait[j] <= dec_wait & ~held_leave;
        held_older[j] <= held_valid & ~held_leave;
        held_next[j] <= dec_next;
      end else begin
        held_hit[j] <= held_hit[j] & ~win_close_hit;
        held_wait[j] <= held_wait[j] & ~held_leave;
        held_older[j] <= held_older[j] & ~held_leave;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : held
      wire                 held_clk;
      reg  [HELD_BITS-1:0] word;

      mwt_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | held_insert[g]),
        .test_enable (scan_en),
        .gclk        (held_clk)
      );

      always @(posedge held_clk) begin
        word <= {dec_volume, dec_lba, dec_length, dec_flags, dec_tag, dec_entry, dec_start, dec_span2};
      end

      assign held_word[g*HELD_BITS +: HELD_BITS] = word;
    end
  endgenerate

  // commit outputs
  always @* begin : held_output
    integer j;

    held_out = {HELD_BITS{1'b0}};
    for (j = 0; j < 4; j = j + 1) begin
      held_out = held_out | held_word[j*HELD_BITS +: HELD_BITS] & {HELD_BITS{held_first[j]}};
    end
  end

  assign cmt_slot = alloc_q[9:0];
  assign cmt_gen = alloc_q[10];
  assign cmt_status = held_go ? STATUS_OK : dec_status;
  assign cmt_volume = held_go ? held_out[HELD_VOLUME +: 9] : dec_volume;
  assign cmt_lba = held_go ? held_out[HELD_LBA +: 48] : dec_lba;
  assign cmt_length = held_go ? held_out[HELD_LENGTH +: 16] : dec_length;
  assign cmt_flags = held_go ? held_out[HELD_FLAGS +: 8] : dec_flags;
  assign cmt_tag = held_go ? held_out[HELD_TAG +: 32] : dec_tag;
  assign cmt_entry = held_go ? held_out[HELD_ENTRY +: 64] : dec_entry;
  assign cmt_region = held_go ? {held_out[HELD_VOLUME +: 9], held_out[HELD_START +: 8]} : {dec_volume, dec_start};
  assign cmt_span2 = held_go ? held_out[0] : dec_span2;

  // window decode
  always @* begin : window_decode
    integer i;

    free_seen = 1'b0;
    first_free_id = 6'd0;
    for (i = 0; i < WINDOWS; i = i + 1) begin
      win_live[i] = win_state[i] != WIN_FREE;
      win_free[i] = win_state[i] == WIN_FREE;
      win_close_hit[i] = win_live[i] & win_close_valid & (win_close_id == i[5:0]);
      win_issue_hit[i] = win_issue_valid & (win_issue_id == i[5:0]);
      win_drained[i] = win_saved[i*11 +: 11] == reclaim_ptr;
      win_same_region[i] = win_live[i] & (win_region[i*17 +: 17] == win_open_region);
      win_of_volume[i] = win_live[i] & (win_region[i*17+8 +: 9] == chk_volume);
      win_first_free[i] = win_free[i] & ~free_seen;
      if (win_free[i] && !free_seen) begin
        first_free_id = i[5:0];
      end
      free_seen = free_seen | win_free[i];
    end
  end

  // an open is refused while a held write waits for the region
  always @* begin : open_check
    integer j;

    for (j = 0; j < 4; j = j + 1) begin
      held_opens[j] = held_valid[j] & (held_volume[j] == win_open_region[16:8]) &
                      ((held_start[j] == win_open_region[7:0]) |
                       held_span2[j] & (held_next[j] == win_open_region[7:0]));
    end
  end

  assign open_cmp = cmp_valid & ~cmp_error & (cmp_volume == win_open_region[16:8]) &
                    ((cmp_start == win_open_region[7:0]) | cmp_span2 & (cmp_next == win_open_region[7:0]));
  assign open_dec = dec_valid & (dec_status == STATUS_OK) & (dec_volume == win_open_region[16:8]) &
                    ((dec_start == win_open_region[7:0]) | dec_span2 & (dec_next == win_open_region[7:0]));
  assign open_ok = win_open_valid & free_seen & ~|win_same_region & ~|held_opens;
  assign open_select = win_first_free & {WINDOWS{open_ok}};
  assign close_live = |win_close_hit;

  // window state
  always @(posedge clk) begin : window_update
    integer i;

    for (i = 0; i < WINDOWS; i = i + 1) begin
      if (rst) begin
        win_state[i] <= WIN_FREE;
      end else if (win_close_hit[i]) begin
        win_state[i] <= WIN_FREE;
      end else if (open_select[i]) begin
        win_state[i] <= WIN_BARRIER;
      end else if (win_state[i] == WIN_BARRIER && win_drained[i]) begin
        win_state[i] <= WIN_READY;
      end else if (win_state[i] == WIN_READY && win_issue_hit[i]) begin
        win_state[i] <= WIN_ISSUED;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      win_gen <= {WINDOWS{1'b0}};
    end else begin
      win_gen <= win_gen ^ open_select;
    end
  end

  generate
    for (g = 0; g < WINDOWS; g = g + 1) begin : window
      wire        window_clk;
      reg  [16:0] region;
      reg  [10:0] saved;

      mwt_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | open_select[g]),
        .test_enable (scan_en),
        .gclk        (window_clk)
      );

      always @(posedge window_clk) begin
        region <= win_open_region;
        saved <= alloc_next;
      end

      assign win_region[g*17 +: 17] = region;
      assign win_saved[g*11 +: 11] = saved;
      assign win_ready[g] = win_state[g] == WIN_READY;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      win_count <= 7'd0;
    end else begin
      win_count <= win_count + {6'd0, open_ok} - {6'd0, close_live};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      win_open_done <= 1'b0;
      win_open_ok <= 1'b0;
    end else begin
      win_open_done <= win_open_valid;
      win_open_ok <= open_ok;
    end
  end

  always @(posedge clk) begin
    win_open_id <= first_free_id;
  end

  // invalidation checks
  always @* begin : volume_check
    integer j;

    for (j = 0; j < 4; j = j + 1) begin
      held_of_volume[j] = held_valid[j] & (held_volume[j] == chk_volume);
    end
  end

  // writes that read an invalid entry commit as unmapped and are not waited for
  assign ovl_holds_volume = cmp_valid & cmp_entry[0] & (cmp_volume == chk_volume) |
                            dec_valid & dec_entry[0] & (dec_volume == chk_volume) |
                            |held_of_volume;
  assign ovl_volume_windows = |win_of_volume;

endmodule

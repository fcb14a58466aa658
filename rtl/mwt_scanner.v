module mwt_scanner #(
  parameter WINDOWS = 32
) (
  input                      clk,
  input                      rst,
  input                      init_busy,
  input                      scan_enable,
  output reg [10:0]          scan_position,

  output reg                 scan_rd_valid,
  output     [10:0]          scan_rd_word,
  input                      scan_rd_done,
  input      [63:0]          scan_rd_data,

  output reg                 clr_valid,
  output reg [16:0]          clr_index,
  input                      clr_done,

  output reg                 maps_req,
  output reg [8:0]           maps_volume,
  input                      maps_ack,
  input      [63:0]          maps_rdata,

  output reg                 win_open_valid,
  output reg [16:0]          win_open_region,
  input                      win_open_done,
  input                      win_open_ok,
  input      [5:0]           win_open_id,
  input      [WINDOWS-1:0]   win_ready,
  input      [WINDOWS-1:0]   win_gen,
  input      [2:0]           port_retired,
  input      [WINDOWS*17-1:0] win_region,
  output reg                 win_issue_valid,
  output reg [5:0]           win_issue_id,
  output reg                 win_close_valid,
  output reg [5:0]           win_close_id,

  output reg                 rsy_copy_valid,
  output reg [127:0]         rsy_copy_data,
  input                      rsy_copy_ready,
  input                      rsy_done_valid,
  input      [5:0]           rsy_done_window,
  input                      rsy_done_gen,
  input                      rsy_done_status,
  output reg                 rsy_done_ready,

  output reg                 ev_done_dropped,
  output reg                 ev_copy_ok,
  output reg                 ev_copy_failed
);

  localparam IDLE       = 4'd0;
  localparam DONE_CHECK = 4'd1;
  localparam CLEAR      = 4'd2;
  localparam ISSUE_READ = 4'd3;
  localparam ISSUE_MAP  = 4'd4;
  localparam ISSUE_LBA  = 4'd5;
  localparam SCAN_READ  = 4'd6;
  localparam SCAN_MAP   = 4'd7;
  localparam SCAN_OPEN  = 4'd8;
  localparam SCAN_WAIT  = 4'd9;

  // lowest set bit of a 64-bit vector, as a two-level tree
  function [2:0] lowest8;
    input [7:0] v;
    begin
      casez (v)
        8'b???????1: lowest8 = 3'd0;
        8'b??????10: lowest8 = 3'd1;
        8'b?????100: lowest8 = 3'd2;
        8'b????1000: lowest8 = 3'd3;
        8'b???10000: lowest8 = 3'd4;
        8'b??100000: lowest8 = 3'd5;
        8'b?1000000: lowest8 = 3'd6;
        default:     lowest8 = 3'd7;
      endcase
    end
  endfunction

  function [5:0] lowest64;
    input [63:0] v;
    reg   [7:0]  groups;
    reg   [2:0]  group;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1)
        groups[k] = |v[8*k +: 8];
      group = lowest8(groups);
      lowest64 = {group, lowest8(v[8*group +: 8])};
    end
  endfunction

  reg [3:0]          state;
  reg [5:0]          select;
  reg [WINDOWS-1:0]  issued;
  reg [WINDOWS-1:0]  tainted;
  reg [3*WINDOWS-1:0] window_ports;

  // scan context
  reg        word_loaded;
  reg        word_mapped;
  reg [63:0] word_bits;
  reg [5:0]  bit_index;

  // copy-done input register
  reg        done_full;
  reg [5:0]  done_window;
  reg        done_gen;
  reg        done_status;

  assign scan_rd_word = scan_position;

  // selected window
  wire [64*17-1:0] region_table = {{(64-WINDOWS)*17{1'b0}}, win_region};
  wire [63:0]      gen_table = {{(64-WINDOWS){1'b0}}, win_gen};
  wire [63:0]      issued_table = {{(64-WINDOWS){1'b0}}, issued};
  wire [16:0]      select_region = region_table[17*select +: 17];
  wire             select_gen = gen_table[select];
  wire             done_match = issued_table[select] & (select_gen == done_gen);
  wire [63:0]      tainted_table = {{(64-WINDOWS){1'b0}}, tainted};
  wire             done_good = done_match & ~done_status & ~tainted_table[select];
  wire [WINDOWS-1:0] select_hot = {{(WINDOWS-1){1'b0}}, 1'b1} << select;

  wire [WINDOWS-1:0] issue_pending = win_ready & ~issued;
  wire [5:0]         issue_id = lowest64({{(64-WINDOWS){1'b0}}, issue_pending});
  wire               word_empty = ~(|word_bits);
  wire               issue_wanted = (|issue_pending) & ~rsy_copy_valid & ~win_close_valid;

  // the scanner alone opens and closes windows, so it counts them and asks only while one is free
  reg  [6:0]         windows_used;
  wire               window_free = {25'd0, windows_used} != WINDOWS;

  always @(posedge clk) begin
    if (rst)
      windows_used <= 7'd0;
    else
      windows_used <= windows_used + {6'd0, win_open_done & win_open_ok} - {6'd0, win_close_valid};
  end

  // copy descriptor fields
  wire [5:0]  copy_shift = rsy_copy_data[21:16];
  wire [47:0] copy_region = {40'd0, rsy_copy_data[39:32]};
  wire [47:0] copy_lba = copy_region << copy_shift;

  // copy-done capture, ready only while the register is free
  wire done_take = rsy_done_valid & rsy_done_ready;
  wire done_release = (state == DONE_CHECK & ~done_good) | (state == CLEAR & clr_done);
  wire done_full_next = done_take | (done_full & ~done_release);

  always @(posedge clk) begin
    if (rst) begin
      done_full <= 1'b0;
      rsy_done_ready <= 1'b0;
    end else begin
      done_full <= done_full_next;
      rsy_done_ready <= ~init_busy & ~done_full_next;
    end
    if (done_take) begin
      done_window <= rsy_done_window;
      done_gen <= rsy_done_gen;
      done_status <= rsy_done_status;
    end
  end

  // sequencer
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      select <= 6'd0;
      issued <= {WINDOWS{1'b0}};
      scan_position <= 11'd0;
      word_loaded <= 1'b0;
      word_mapped <= 1'b0;
      scan_rd_valid <= 1'b0;
      clr_valid <= 1'b0;
      maps_req <= 1'b0;
      win_open_valid <= 1'b0;
      win_issue_valid <= 1'b0;
      win_close_valid <= 1'b0;
      rsy_copy_valid <= 1'b0;
      ev_done_dropped <= 1'b0;
      ev_copy_ok <= 1'b0;
      ev_copy_failed <= 1'b0;
    end else begin
      win_open_valid <= 1'b0;
      win_issue_valid <= 1'b0;
      win_close_valid <= 1'b0;
      ev_done_dropped <= 1'b0;
      ev_copy_ok <= 1'b0;
      ev_copy_failed <= 1'b0;
      if (rsy_copy_ready)
        rsy_copy_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (~scan_enable)
            word_loaded <= 1'b0;
          if (done_full) begin
            select <= done_window;
            state <= DONE_CHECK;
          end else if (issue_wanted) begin
            select <= issue_id;
            state <= ISSUE_READ;
          end else if (scan_enable & ~init_busy) begin
            if (~word_loaded) begin
              scan_rd_valid <= 1'b1;
              state <= SCAN_READ;
            end else if (word_empty) begin
              word_loaded <= 1'b0;
              scan_position <= scan_position + 11'd1;
            end else if (~word_mapped) begin
              maps_req <= 1'b1;
              maps_volume <= scan_position[10:2];
              state <= SCAN_MAP;
            end else if (window_free) begin
              bit_index <= lowest64(word_bits);
              state <= SCAN_OPEN;
            end
          end
        end

        // done_window beyond WINDOWS selects a zero issued flag and is dropped
        DONE_CHECK: begin
          if (~done_match) begin
            ev_done_dropped <= 1'b1;
            state <= IDLE;
          end else if (done_good) begin
            clr_valid <= 1'b1;
            clr_index <= select_region;
            ev_copy_ok <= 1'b1;
            state <= CLEAR;
          end else begin
            win_close_valid <= 1'b1;
            win_close_id <= select;
            issued <= issued & ~select_hot;
            ev_copy_failed <= 1'b1;
            state <= IDLE;
          end
        end

        CLEAR: begin
          if (clr_done) begin
            clr_valid <= 1'b0;
            win_close_valid <= 1'b1;
            win_close_id <= select;
            issued <= issued & ~select_hot;
            state <= IDLE;
          end
        end

        ISSUE_READ: begin
          maps_req <= 1'b1;
          maps_volume <= select_region[16:8];
          state <= ISSUE_MAP;
        end

        // a volume invalidated since the window opened gets no copy, and its bit stays set;
        // the window still reads ready in the cycle of its close, so IDLE holds off issue for that cycle
        ISSUE_MAP: begin
          if (maps_ack) begin
            maps_req <= 1'b0;
            if (maps_rdata[0]) begin
              state <= ISSUE_LBA;
            end else begin
              win_close_valid <= 1'b1;
              win_close_id <= select;
              state <= IDLE;
            end
          end
        end

        ISSUE_LBA: begin
          rsy_copy_valid <= 1'b1;
          win_issue_valid <= 1'b1;
          win_issue_id <= select;
          issued <= issued | select_hot;
          state <= IDLE;
        end

        // an empty word is passed over with the read request held, unless a copy-done or an issue waits
        SCAN_READ: begin
          if (scan_rd_done) begin
            if (~(|scan_rd_data) & ~done_full & ~issue_wanted & scan_enable) begin
              scan_position <= scan_position + 11'd1;
            end else begin
              scan_rd_valid <= 1'b0;
              word_loaded <= 1'b1;
              word_mapped <= 1'b0;
              state <= IDLE;
            end
          end
        end

        // an invalid volume skips the whole word
        SCAN_MAP: begin
          if (maps_ack) begin
            maps_req <= 1'b0;
            word_mapped <= maps_rdata[0];
            if (~maps_rdata[0]) begin
              word_loaded <= 1'b0;
              scan_position <= scan_position + 11'd1;
            end
            state <= IDLE;
          end
        end

        SCAN_OPEN: begin
          win_open_valid <= 1'b1;
          win_open_region <= {scan_position, bit_index};
          state <= SCAN_WAIT;
        end

        SCAN_WAIT: begin
          if (win_open_done)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // scanned word, bits leave as their windows are asked for
  // a clear of the loaded word also drops its bit, so that no window opens on a region just copied
  wire clear_in_word = state == CLEAR & clr_index[16:6] == scan_position;

  always @(posedge clk) begin
    if (state == SCAN_READ & scan_rd_done)
      word_bits <= scan_rd_data;
    else if (state == SCAN_OPEN)
      word_bits <= word_bits & ~(64'd1 << bit_index);
    else if (clear_in_word)
      word_bits <= word_bits & ~(64'd1 << clr_index[5:0]);
  end

  // a copy that overlaps the retirement of one of its volume's ports counts as failed, because the retired
  // replica may have missed it; the mark is cleared at issue and read only while the window is issued
  always @(posedge clk) begin : copy_taint
    integer w;
    for (w = 0; w < WINDOWS; w = w + 1) begin
      if (state == ISSUE_MAP && maps_ack && select == w[5:0])
        window_ports[3 * w +: 3] <= maps_rdata[3:1];
      if (state == ISSUE_LBA && select == w[5:0])
        tainted[w] <= 1'b0;
      else if (issued[w] && (|(window_ports[3 * w +: 3] & port_retired)))
        tainted[w] <= 1'b1;
    end
  end

  // copy descriptor, built in place while rsy_copy_valid is low
  always @(posedge clk) begin
    if (state == ISSUE_READ) begin
      rsy_copy_data[5:0] <= select;
      rsy_copy_data[6] <= select_gen;
      rsy_copy_data[15:7] <= select_region[16:8];
      rsy_copy_data[31:25] <= 7'd0;
      rsy_copy_data[79:32] <= {40'd0, select_region[7:0]};
    end
    if (state == ISSUE_MAP & maps_ack) begin
      rsy_copy_data[21:16] <= maps_rdata[9:4];
      rsy_copy_data[24:22] <= maps_rdata[3:1];
      rsy_copy_data[127:80] <= maps_rdata[63:16];
    end
    if (state == ISSUE_LBA)
      rsy_copy_data[79:32] <= copy_lba;
  end

endmodule

module mwt_owt (
  input              clk,
  input              rst,
  input              scan_en,
  input              init_busy,

  input              rec_write,
  input      [9:0]   rec_slot,
  input              rec_gen,
  input      [127:0] rec_data,
  input      [2:0]   rec_pending,
  input      [2:0]   rec_rejected,

  input      [10:0]  alloc_ptr,
  output reg [10:0]  reclaim_ptr,

  input              rack0_valid,
  input      [63:0]  rack0_data,
  output             rack0_ready,
  input              rack1_valid,
  input      [63:0]  rack1_data,
  output             rack1_ready,
  input              rack2_valid,
  input      [63:0]  rack2_data,
  output             rack2_ready,

  input              retire_valid,
  input              retire_restore,
  input      [1:0]   retire_port,
  output reg         retire_done,
  output reg [2:0]   port_retired,

  output             done_valid,
  input              done_ready,
  output     [127:0] done_record,
  output     [2:0]   done_accepted,
  output     [2:0]   done_rejected,
  output             done_assumed,
  input              cpl_fire,

  input      [19:0]  age_limit,
  output reg         owt_stalled,

  output reg         ev_ack_dropped
);

  genvar i;

  // live slots lie between the reclaim pointer and the fill pointer, which moves when the entry is written
  reg  [10:0] fill_ptr;

  always @(posedge clk) begin
    if (rst)
      fill_ptr <= 11'd0;
    else if (rec_write)
      fill_ptr <= {rec_gen, rec_slot} + 11'd1;
  end

  wire [10:0] occupied = fill_ptr - reclaim_ptr;

  // acknowledgement skid buffers
  wire [2:0]  rack_valid = {rack2_valid, rack1_valid, rack0_valid};
  wire [11:0] rack_word [0:2];
  reg  [2:0]  rack_ready;
  reg  [11:0] skid_head [0:2];
  reg  [11:0] skid_tail [0:2];
  reg  [1:0]  skid_count [0:2];
  wire [3:0]  grant;

  assign rack_word[0] = rack0_data[11:0];
  assign rack_word[1] = rack1_data[11:0];
  assign rack_word[2] = rack2_data[11:0];
  assign rack0_ready = rack_ready[0];
  assign rack1_ready = rack_ready[1];
  assign rack2_ready = rack_ready[2];

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_skid
      wire       push = rack_valid[i] & rack_ready[i];
      wire       pop = grant[i];
      wire [1:0] count_next = skid_count[i] + {1'b0, push} - {1'b0, pop};

      always @(posedge clk) begin
        if (rst) begin
          skid_count[i] <= 2'd0;
          rack_ready[i] <= 1'b0;
        end else begin
          skid_count[i] <= count_next;
          rack_ready[i] <= ~count_next[1] & ~init_busy;
        end
      end

      always @(posedge clk) begin
        if (pop)
          skid_head[i] <= skid_count[i][1] ? skid_tail[i] : rack_word[i];
        else if (push & (skid_count[i] == 2'd0))
          skid_head[i] <= rack_word[i];
        if (push)
          skid_tail[i] <= rack_word[i];
      end
    end
  endgenerate

  // retirement walk
  reg         walk_run;
  reg         walk_tail;
  reg  [10:0] walk_index;
  reg  [9:0]  walk_left;
  reg  [1:0]  walk_port;
  reg         m1_valid;
  reg         m1_walk;
  reg         m2_valid;
  reg         m2_walk;
  wire        walk_busy = walk_run | walk_tail;
  wire        walk_flush = walk_tail & ~(m1_valid & m1_walk) & ~(m2_valid & m2_walk);
  wire [2:0]  retire_mask = 3'd1 << retire_port;

  always @(posedge clk) begin
    if (rst) begin
      port_retired <= 3'd0;
      walk_run <= 1'b0;
      walk_tail <= 1'b0;
      retire_done <= 1'b0;
    end else begin
      retire_done <= walk_flush | (retire_valid & retire_restore & ~walk_busy);
      if (retire_valid & ~walk_busy) begin
        if (retire_restore)
          port_retired <= port_retired & ~retire_mask;
        else
          port_retired <= port_retired | retire_mask;
        walk_run <= ~retire_restore;
      end else if (grant[3] & (walk_left == 10'd0)) begin
        walk_run <= 1'b0;
        walk_tail <= 1'b1;
      end else if (walk_flush) begin
        walk_tail <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (retire_valid & ~walk_busy) begin
      walk_index <= reclaim_ptr;
      walk_left <= 10'd1023;
      walk_port <= retire_port;
    end else if (grant[3]) begin
      walk_index <= walk_index + 11'd1;
      walk_left <= walk_left - 10'd1;
    end
  end

  // round-robin choice among the three ports and the walk, starting above the last grant
  reg  [3:0]  above;
  wire [3:0]  request = {walk_run, skid_count[2] != 2'd0, skid_count[1] != 2'd0, skid_count[0] != 2'd0};
  wire [3:0]  upper = request & above;
  wire [3:0]  candidates = (|upper) ? upper : request;

  assign grant = candidates & ~(candidates - 4'd1);

  wire [1:0]  grant_index = {grant[3] | grant[2], grant[3] | grant[1]};
  wire [11:0] grant_word = grant[3] ? {1'b1, walk_index} : skid_head[grant_index];

  always @(posedge clk) begin
    if (rst)
      above <= 4'd0;
    else if (|request)
      above <= ~((grant << 1) - 4'd1);
  end

  // merge stage 1, low half of the scoreboard select
  reg  [9:0]  m1_slot;
  reg         m1_gen;
  reg         m1_reject;
  reg  [1:0]  m1_port;
  reg  [63:0] m1_low;

  always @(posedge clk) begin
    if (rst)
      m1_valid <= 1'b0;
    else
      m1_valid <= |request;
  end

  always @(posedge clk) begin
    m1_slot <= grant_word[9:0];
    m1_gen <= grant_word[10];
    m1_reject <= grant_word[11];
    m1_port <= grant[3] ? walk_port : grant_index;
    m1_walk <= grant[3];
    m1_low <= 64'd1 << grant_word[5:0];
  end

  // scoreboard reads, pending bits for the merge and a summary for the probe
  wire [3071:0] board;
  wire [4095:0] summary;

  reg  [47:0] merge_group;
  reg  [63:0] probe_group;
  reg  [63:0] probe_low;

  always @* begin : merge_read
    integer g;
    integer k;
    integer j;
    for (g = 0; g < 16; g = g + 1) begin
      for (k = 0; k < 3; k = k + 1) begin
        merge_group[g * 3 + k] = 1'b0;
        for (j = 0; j < 64; j = j + 1) begin
          merge_group[g * 3 + k] = merge_group[g * 3 + k] | (m1_low[j] & board[(g * 64 + j) * 3 + k]);
        end
      end
    end
  end

  always @* begin : probe_read
    integer g;
    integer k;
    integer j;
    for (g = 0; g < 16; g = g + 1) begin
      for (k = 0; k < 4; k = k + 1) begin
        probe_group[g * 4 + k] = 1'b0;
        for (j = 0; j < 64; j = j + 1) begin
          probe_group[g * 4 + k] = probe_group[g * 4 + k] | (probe_low[j] & summary[(g * 64 + j) * 4 + k]);
        end
      end
    end
  end

  // merge stage 2, high half of the select, liveness
  reg  [9:0]  m2_slot;
  reg         m2_reject;
  reg  [1:0]  m2_port;
  reg         m2_live;
  reg  [15:0] m2_high;
  reg  [47:0] m2_group;
  wire [10:0] m1_distance = {m1_gen, m1_slot} - reclaim_ptr;

  always @(posedge clk) begin
    if (rst)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
  end

  always @(posedge clk) begin
    m2_slot <= m1_slot;
    m2_reject <= m1_reject;
    m2_port <= m1_port;
    m2_walk <= m1_walk;
    m2_live <= m1_distance < occupied;
    m2_high <= 16'd1 << m1_slot[9:6];
    m2_group <= merge_group;
  end

  // merge stage 3, with the two writes that the read has not seen forwarded
  reg         m3_valid;
  reg  [9:0]  m3_slot;
  reg  [1:0]  m3_port;
  reg  [2:0]  m3_clear;
  reg  [2:0]  m3_set;
  reg         m4_valid;
  reg  [9:0]  m4_slot;
  reg  [1:0]  m4_port;

  reg  [2:0]  stored_bits;

  always @* begin : merge_pick
    integer g;
    integer k;
    for (k = 0; k < 3; k = k + 1) begin
      stored_bits[k] = 1'b0;
      for (g = 0; g < 16; g = g + 1) begin
        stored_bits[k] = stored_bits[k] | (m2_high[g] & m2_group[g * 3 + k]);
      end
    end
  end

  wire [2:0]  port_bit = 3'd1 << m2_port;
  wire        stored = |(stored_bits & port_bit);
  wire        cleared3 = m3_valid & (m3_slot == m2_slot) & (m3_port == m2_port);
  wire        cleared4 = m4_valid & (m4_slot == m2_slot) & (m4_port == m2_port);
  wire        counts = m2_valid & m2_live & stored & ~cleared3 & ~cleared4 & (m2_walk | ~(|(port_retired & port_bit)));

  always @(posedge clk) begin
    if (rst) begin
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      ev_ack_dropped <= 1'b0;
    end else begin
      m3_valid <= counts;
      m4_valid <= m3_valid;
      ev_ack_dropped <= m2_valid & ~m2_walk & ~counts;
    end
  end

  always @(posedge clk) begin
    m3_slot <= m2_slot;
    m3_port <= m2_port;
    m3_clear <= port_bit;
    m3_set <= port_bit & {3{m2_reject}};
    m4_slot <= m3_slot;
    m4_port <= m3_port;
  end

  // scoreboard writes, initialization from fan-out and update from the merge
  wire [31:0] init_low = 32'd1 << rec_slot[4:0];
  wire [31:0] init_high = {31'd0, rec_write} << rec_slot[9:5];
  wire [31:0] merge_low = 32'd1 << m3_slot[4:0];
  wire [31:0] merge_high = {31'd0, m3_valid} << m3_slot[9:5];
  wire [2:0]  init_pending = rec_pending & ~port_retired;
  wire [2:0]  retired_at_commit = rec_rejected | (rec_pending & port_retired);

  // a merge clears its pending bit and sets its rejected bit in place, so the read needs no other bits
  generate
    for (i = 0; i < 1024; i = i + 1) begin : g_entry
      wire      init_hit = init_low[i % 32] & init_high[i / 32];
      wire      merge_hit = merge_low[i % 32] & merge_high[i / 32];
      wire      entry_clk;
      reg [2:0] pending;
      reg [2:0] rejected;

      mwt_clock_gate u_gate (
        .clk         (clk),
        .enable      (init_hit | merge_hit),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        pending <= init_hit ? init_pending : (pending & ~m3_clear);
        rejected <= init_hit ? 3'd0 : (rejected | m3_set);
      end

      assign board[i * 3 +: 3] = pending;
      assign summary[i * 4 +: 4] = {rejected, ~(|pending)};
    end
  endgenerate

  // in-order probe of the oldest slot not yet passed on, stage 1
  reg  [10:0] probe_ptr;
  reg         p1_valid;
  reg  [10:0] p1_ptr;
  reg         p1_live;
  reg  [15:0] p1_high;
  reg  [63:0] p1_group;
  reg  [2:0]  used;
  reg  [3:0]  probe_word;

  always @* begin : probe_pick
    integer g;
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      probe_word[k] = 1'b0;
      for (g = 0; g < 16; g = g + 1) begin
        probe_word[k] = probe_word[k] | (p1_high[g] & p1_group[g * 4 + k]);
      end
    end
  end

  // stage 2 passes the slot on, or restarts the probe at it
  wire        pass = p1_valid & p1_live & probe_word[0] & ~used[2];
  wire        restart = p1_valid & ~pass;
  wire [10:0] probe_next = restart ? p1_ptr : probe_ptr + 11'd1;

  always @(posedge clk) begin
    if (rst) begin
      probe_ptr <= 11'd0;
      probe_low <= 64'd1;
      p1_valid <= 1'b0;
    end else begin
      probe_ptr <= probe_next;
      probe_low <= 64'd1 << probe_next[5:0];
      p1_valid <= ~restart;
    end
  end

  always @(posedge clk) begin
    p1_ptr <= probe_ptr;
    p1_live <= probe_ptr != fill_ptr;
    p1_high <= 16'd1 << probe_ptr[9:6];
    p1_group <= probe_group;
  end

  // record macros, interleaved by slot[1:0]
  reg  [3:0]   bank_ce;
  reg  [3:0]   bank_we;
  reg  [7:0]   bank_addr [0:3];
  reg  [3:0]   read_wait;
  reg  [7:0]   wait_addr [0:3];
  reg  [3:0]   arriving;
  reg  [3:0]   record_valid;
  wire [70:0]  record [0:3];
  reg  [2:0]   rejected [0:3];
  reg  [70:0]  write_data;
  reg  [1:0]   head;
  wire [127:0] macro_data [0:3];
  wire         write_clk;

  mwt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rec_write),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= {retired_at_commit, rec_data[67:0]};
  end

  wire pop = done_valid & done_ready;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_bank
      wire write_here = rec_write & (rec_slot[1:0] == i);
      wire pass_here = pass & (p1_ptr[1:0] == i);
      wire read_here = pass_here | read_wait[i];
      wire record_clk;
      reg  [70:0] record_word;

      always @(posedge clk) begin
        if (rst) begin
          bank_ce[i] <= 1'b0;
          bank_we[i] <= 1'b0;
          read_wait[i] <= 1'b0;
          arriving[i] <= 1'b0;
          record_valid[i] <= 1'b0;
        end else begin
          bank_ce[i] <= write_here | read_here;
          bank_we[i] <= write_here;
          read_wait[i] <= read_here & write_here;
          arriving[i] <= bank_ce[i] & ~bank_we[i];
          record_valid[i] <= arriving[i] | (record_valid[i] & ~(pop & (head == i)));
        end
      end

      always @(posedge clk) begin
        if (write_here)
          bank_addr[i] <= rec_slot[9:2];
        else if (read_wait[i])
          bank_addr[i] <= wait_addr[i];
        else
          bank_addr[i] <= p1_ptr[9:2];
        if (pass_here) begin
          wait_addr[i] <= p1_ptr[9:2];
          rejected[i] <= probe_word[3:1];
        end
      end

      mwt_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (arriving[i]),
        .test_enable (scan_en),
        .gclk        (record_clk)
      );

      always @(posedge record_clk) begin
        record_word <= macro_data[i][70:0];
      end

      assign record[i] = record_word;

      mwt_sram_256x128 u_macro (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (bank_ce[i]),
        .we          (bank_we[i]),
        .addr        (bank_addr[i]),
        .wdata       ({57'd0, write_data}),
        .rdata       (macro_data[i])
      );
    end
  endgenerate

  // records to the completion unit in slot order
  assign done_valid = record_valid[head];
  wire [2:0] head_rejected = rejected[head] | record[head][70:68];

  assign done_record = {60'd0, record[head][67:0]};
  assign done_rejected = head_rejected;
  assign done_accepted = record[head][61:59] & ~head_rejected;

  // slots that were outstanding when a port was retired, up to the allocation pointer of the latest walk
  reg  [10:0] done_ptr;
  reg  [2:0]  zone_ports;
  reg  [10:0] zone_end;
  wire [10:0] done_ptr_next = done_ptr + {10'd0, pop};
  wire        walk_start = retire_valid & ~walk_busy & ~retire_restore;

  always @(posedge clk) begin
    if (rst) begin
      done_ptr <= 11'd0;
      zone_ports <= 3'd0;
    end else begin
      done_ptr <= done_ptr_next;
      if (walk_start)
        zone_ports <= (alloc_ptr == done_ptr_next) ? 3'd0 : (zone_ports | retire_mask);
      else if (done_ptr_next == zone_end)
        zone_ports <= 3'd0;
    end
  end

  always @(posedge clk) begin
    if (walk_start)
      zone_end <= alloc_ptr;
  end

  // a rejection that the walk entered leaves the retired replica's copy unknown
  assign done_assumed = |(head_rejected & ~record[head][70:68] & zone_ports);

  always @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      used <= 3'd0;
      reclaim_ptr <= 11'd0;
    end else begin
      if (pop)
        head <= head + 2'd1;
      used <= used + {2'd0, pass} - {2'd0, pop};
      if (cpl_fire)
        reclaim_ptr <= reclaim_ptr + 11'd1;
    end
  end

  // age of the oldest parent, one bit wider than the limit so that it can pass FFFFF
  reg [20:0] age;

  always @(posedge clk) begin
    if (rst) begin
      age <= 21'd0;
      owt_stalled <= 1'b0;
    end else begin
      if ((alloc_ptr == reclaim_ptr) | cpl_fire)
        age <= 21'd0;
      else if (~(&age))
        age <= age + 21'd1;
      owt_stalled <= age > {1'b0, age_limit};
    end
  end

endmodule

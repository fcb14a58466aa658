module mwt_bitmap (
  input             clk,
  input             rst,
  input             scan_en,
  input             init_busy,
  input      [7:0]  init_addr,

  input             set_valid,
  input      [16:0] set_index,
  input             set_span2,
  output reg        set_done,

  input             clr_valid,
  input      [16:0] clr_index,
  output reg        clr_done,

  input             scan_rd_valid,
  input      [10:0] scan_rd_word,
  output reg        scan_rd_done,
  output reg [63:0] scan_rd_data,

  input             bcmd_valid,
  input             bcmd_set,
  input      [8:0]  bcmd_volume,
  output reg        bcmd_done
);

  // request bookkeeping, each request is level until its done pulse
  reg set_first_issued;
  reg set_all_issued;
  reg clr_issued;
  reg scan_issued;
  reg bcmd_issued;

  // pipeline: s1 macro read, s2 macro output, s3 merge and write
  reg        s1_valid;
  reg [10:0] s1_word;
  reg        s1_set;
  reg [5:0]  s1_set_bit;
  reg        s1_set_pair;
  reg        s1_set_last;
  reg        s1_clr;
  reg [5:0]  s1_clr_bit;
  reg        s1_read;

  reg        s2_valid;
  reg [10:0] s2_word;
  reg [7:0]  s2_bank;
  reg        s2_set;
  reg [5:0]  s2_set_bit;
  reg        s2_set_pair;
  reg        s2_set_last;
  reg        s2_clr;
  reg [5:0]  s2_clr_bit;
  reg        s2_read;

  reg        s3_valid;
  reg [10:0] s3_word;
  reg [7:0]  s3_bank;
  reg        s3_set;
  reg [5:0]  s3_set_bit;
  reg        s3_set_pair;
  reg        s3_set_last;
  reg        s3_clr;
  reg [5:0]  s3_clr_bit;
  reg        s3_read;
  reg        s3_hit1;
  reg        s3_hit2;

  // last two merged words, for forwarding
  reg        hist1_valid;
  reg [10:0] hist1_word;
  reg [63:0] write_word;
  reg [63:0] hist2_data;

  reg        set_write_seen;
  reg        clr_write_seen;
  reg        bcmd_write_seen;

  // set request, split in two when the second region starts the next word
  wire        set_cross = set_span2 & (&set_index[5:0]);
  wire        set_second = set_cross & set_first_issued;
  wire [1:0]  set_next_quarter = set_index[7:6] + 2'd1;
  wire [10:0] set_word = set_second ? {set_index[16:8], set_next_quarter} : set_index[16:6];
  wire [5:0]  set_bit = set_second ? 6'd0 : set_index[5:0];
  wire        set_pair = set_span2 & ~set_cross;
  wire        set_last = ~set_cross | set_first_issued;

  wire        set_want = set_valid & ~set_all_issued;
  wire        clr_want = clr_valid & ~clr_issued;
  wire        scan_want = scan_rd_valid & ~scan_issued;
  wire        bcmd_want = bcmd_valid & ~bcmd_issued;

  // one access a cycle, set first; a clear or scan read of the same word rides along
  wire [10:0] clr_word = clr_index[16:6];
  wire [10:0] lead_word = set_want ? set_word : (clr_want ? clr_word : scan_rd_word);
  wire        take_set = set_want;
  wire        take_clr = clr_want & (~set_want | (clr_word == set_word));
  wire        take_scan = scan_want & (scan_rd_word == lead_word);

  // the bank that s3 writes at this edge cannot start a read at it
  wire        s3_write = s3_valid & (s3_set | s3_clr);
  wire        bank_busy = s3_write & (s3_word[2:0] == lead_word[2:0]);
  wire        issue = (set_want | clr_want | scan_want) & ~bank_busy & ~bcmd_want & ~init_busy;
  wire        bcmd_go = bcmd_want & ~init_busy & ~s1_valid & ~s2_valid & ~s3_valid;

  always @(posedge clk) begin
    if (rst) begin
      set_first_issued <= 1'b0;
      set_all_issued <= 1'b0;
      clr_issued <= 1'b0;
      scan_issued <= 1'b0;
      bcmd_issued <= 1'b0;
    end else begin
      if (set_done) begin
        set_first_issued <= 1'b0;
        set_all_issued <= 1'b0;
      end else if (issue & take_set) begin
        set_first_issued <= 1'b1;
        set_all_issued <= set_last;
      end

      if (clr_done)
        clr_issued <= 1'b0;
      else if (issue & take_clr)
        clr_issued <= 1'b1;

      if (scan_rd_done)
        scan_issued <= 1'b0;
      else if (issue & take_scan)
        scan_issued <= 1'b1;

      if (bcmd_done)
        bcmd_issued <= 1'b0;
      else if (bcmd_go)
        bcmd_issued <= 1'b1;
    end
  end

  // stage 1
  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
    s1_word <= lead_word;
    s1_set <= take_set;
    s1_set_bit <= set_bit;
    s1_set_pair <= set_pair;
    s1_set_last <= set_last;
    s1_clr <= take_clr;
    s1_clr_bit <= clr_index[5:0];
    s1_read <= take_scan;
  end

  // stage 2
  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_bank <= 8'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_bank <= {8{s1_valid}} & (8'd1 << s1_word[2:0]);
    end
    s2_word <= s1_word;
    s2_set <= s1_set;
    s2_set_bit <= s1_set_bit;
    s2_set_pair <= s1_set_pair;
    s2_set_last <= s1_set_last;
    s2_clr <= s1_clr;
    s2_clr_bit <= s1_clr_bit;
    s2_read <= s1_read;
  end

  // stage 3, hit flags prepared one cycle early
  always @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_word <= s2_word;
    s3_bank <= s2_bank;
    s3_set <= s2_set;
    s3_set_bit <= s2_set_bit;
    s3_set_pair <= s2_set_pair;
    s3_set_last <= s2_set_last;
    s3_clr <= s2_clr;
    s3_clr_bit <= s2_clr_bit;
    s3_read <= s2_read;
    s3_hit1 <= s3_write & (s3_word == s2_word);
    s3_hit2 <= hist1_valid & (hist1_word == s2_word);
  end

  // merge
  wire [511:0] bank_out;
  reg  [63:0]  stored;
  integer b;

  always @* begin
    stored = 64'd0;
    for (b = 0; b < 8; b = b + 1)
      stored = stored | ({64{s3_bank[b]}} & bank_out[64*b +: 64]);
  end

  wire [63:0] old_word = s3_hit1 ? write_word : (s3_hit2 ? hist2_data : stored);
  // masks are gated by their request flags, so an idle index never reaches the stored word
  wire [63:0] set_one = {64{s3_set}} & (64'd1 << s3_set_bit);
  wire [63:0] set_mask = set_one | ({64{s3_set_pair}} & {set_one[62:0], 1'b0});
  wire [63:0] clr_mask = {64{s3_clr}} & (64'd1 << s3_clr_bit);
  wire [63:0] merged = (old_word & ~clr_mask) | set_mask;

  // forwarding history; the write register of the banks is also the newest history entry
  wire        fill = init_busy | bcmd_go;
  wire [63:0] fill_word = {64{bcmd_set & ~init_busy}};
  wire        write_clk;
  wire        hist2_clk;

  mwt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s3_write | fill | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  mwt_clock_gate u_hist2_gate (
    .clk         (clk),
    .enable      (hist1_valid | rst),
    .test_enable (scan_en),
    .gclk        (hist2_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      hist1_valid <= 1'b0;
    end else begin
      hist1_valid <= s3_write;
    end
    hist1_word <= s3_word;
  end

  always @(posedge write_clk)
    write_word <= fill ? fill_word : merged;

  always @(posedge hist2_clk)
    hist2_data <= write_word;

  // scan read result
  wire scan_data_clk;

  mwt_clock_gate u_scan_data_gate (
    .clk         (clk),
    .enable      ((s3_valid & s3_read) | rst),
    .test_enable (scan_en),
    .gclk        (scan_data_clk)
  );

  always @(posedge scan_data_clk)
    scan_rd_data <= merged;

  // done pulses, a write is reported after the edge that writes its macro
  always @(posedge clk) begin
    if (rst) begin
      set_write_seen <= 1'b0;
      clr_write_seen <= 1'b0;
      bcmd_write_seen <= 1'b0;
      set_done <= 1'b0;
      clr_done <= 1'b0;
      scan_rd_done <= 1'b0;
      bcmd_done <= 1'b0;
    end else begin
      set_write_seen <= s3_valid & s3_set & s3_set_last;
      clr_write_seen <= s3_valid & s3_clr;
      bcmd_write_seen <= bcmd_go;
      set_done <= set_write_seen;
      clr_done <= clr_write_seen;
      scan_rd_done <= s3_valid & s3_read;
      bcmd_done <= bcmd_write_seen;
    end
  end

  // banks
  wire [7:0] read_bank = {8{issue}} & (8'd1 << lead_word[2:0]);
  wire [7:0] merge_bank = {8{s3_write}} & s3_bank;
  wire [7:0] volume_bank = {8{bcmd_go}} & {{4{bcmd_volume[0]}}, {4{~bcmd_volume[0]}}};
  wire [7:0] fill_addr = init_busy ? init_addr : bcmd_volume[8:1];
  wire [7:0] idle_addr = fill ? fill_addr : lead_word[10:3];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : bank
      reg        ce_q;
      reg        we_q;
      reg [7:0]  addr_q;
      reg [63:0] out_q;
      wire [63:0] rdata;
      wire       out_clk;
      wire       write_now = init_busy | volume_bank[g] | merge_bank[g];

      mwt_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (s2_bank[g] | rst),
        .test_enable (scan_en),
        .gclk        (out_clk)
      );

      always @(posedge clk) begin
        if (rst) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= write_now | read_bank[g];
          we_q <= write_now;
        end
        addr_q <= merge_bank[g] ? s3_word[10:3] : idle_addr;
      end

      always @(posedge out_clk)
        out_q <= rdata;

      mwt_sram_256x64 u_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (ce_q),
        .we          (we_q),
        .addr        (addr_q),
        .wdata       (write_word),
        .rdata       (rdata)
      );

      assign bank_out[64*g +: 64] = out_q;
    end
  endgenerate

endmodule

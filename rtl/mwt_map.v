module mwt_map (
  input         clk,
  input         rst,
  input         scan_en,

  output        init_busy,
  output [7:0]  init_addr,

  input         ing_valid,
  output        ing_ready,
  input  [8:0]  ing_volume,
  input  [47:0] ing_lba,
  input  [15:0] ing_length,
  input  [7:0]  ing_flags,
  input  [31:0] ing_tag,

  output        map_valid,
  input         map_ready,
  output [8:0]  map_volume,
  output [47:0] map_lba,
  output [15:0] map_length,
  output [7:0]  map_flags,
  output [31:0] map_tag,
  output [63:0] map_entry,

  input         mapc_req,
  input         mapc_write,
  input  [8:0]  mapc_volume,
  input  [63:0] mapc_wdata,
  output        mapc_ack,
  output [63:0] mapc_rdata,

  input         maps_req,
  input  [8:0]  maps_volume,
  output        maps_ack,
  output [63:0] maps_rdata,

  input  [8:0]  chk_volume,
  output        map_holds_volume
);

  localparam FIELDS = 113;

  // initialization walk
  reg       walking;
  reg [7:0] walk_addr;

  always @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_addr <= 8'd0;
    end else if (walking) begin
      walk_addr <= walk_addr + 8'd1;
      walking <= walk_addr != 8'd255;
    end
  end

  assign init_busy = walking;
  assign init_addr = walk_addr;

  // lookups held between the address register and the output
  reg                a_lookup;
  reg                r_lookup;
  reg                o_valid;
  reg  [1:0]         skid_count;

  wire [2:0] held = {2'd0, a_lookup} + {2'd0, r_lookup} + {2'd0, o_valid} + {1'd0, skid_count};

  // start selection, a lookup first, then register access, then scanner
  reg  control_busy;
  reg  scanner_busy;

  wire lookup_start = ing_valid & ing_ready;
  wire control_start = mapc_req & ~control_busy & ~walking & ~lookup_start;
  wire scanner_start = maps_req & ~scanner_busy & ~walking & ~lookup_start & ~control_start;

  assign ing_ready = ~walking & (held < 3'd3);

  // address register, drives both macros
  reg                a_control;
  reg                a_scanner;
  reg                a_write;
  reg                a_bank;
  reg  [7:0]         a_addr;
  reg  [63:0]        a_wdata;
  reg  [FIELDS-10:0] a_fields;
  reg                a_ce0;
  reg                a_ce1;

  wire       start = lookup_start | control_start | scanner_start;
  wire [8:0] start_volume = lookup_start ? ing_volume : control_start ? mapc_volume : maps_volume;

  always @(posedge clk) begin
    if (rst) begin
      a_lookup <= 1'b0;
      a_control <= 1'b0;
      a_scanner <= 1'b0;
      a_write <= 1'b0;
      a_ce0 <= 1'b0;
      a_ce1 <= 1'b0;
    end else begin
      a_lookup <= lookup_start;
      a_control <= control_start;
      a_scanner <= scanner_start;
      a_write <= walking | (control_start & mapc_write);
      a_ce0 <= walking | (start & ~start_volume[8]);
      a_ce1 <= walking | (start & start_volume[8]);
    end
  end

  always @(posedge clk) begin
    if (walking) begin
      a_addr <= walk_addr;
    end else if (start) begin
      a_addr <= start_volume[7:0];
      a_bank <= start_volume[8];
    end
  end

  wire wdata_clk;
  wire fields_clk;

  mwt_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (rst | walking | control_start),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    a_wdata <= walking ? 64'd0 : mapc_wdata;
  end

  mwt_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (rst | lookup_start),
    .test_enable (scan_en),
    .gclk        (fields_clk)
  );

  always @(posedge fields_clk) begin
    a_fields <= {ing_lba, ing_length, ing_flags, ing_tag};
  end

  // map macros, banked by volume bit 8
  wire [63:0] rdata0;
  wire [63:0] rdata1;

  mwt_sram_256x64 u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (a_ce0),
    .we          (a_write),
    .addr        (a_addr),
    .wdata       (a_wdata),
    .rdata       (rdata0)
  );

  mwt_sram_256x64 u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (a_ce1),
    .we          (a_write),
    .addr        (a_addr),
    .wdata       (a_wdata),
    .rdata       (rdata1)
  );

  // macro read stage
  reg                r_control;
  reg                r_scanner;
  reg                r_write;
  reg  [FIELDS-1:0]  r_fields;

  always @(posedge clk) begin
    if (rst) begin
      r_lookup <= 1'b0;
      r_control <= 1'b0;
      r_scanner <= 1'b0;
    end else begin
      r_lookup <= a_lookup;
      r_control <= a_control;
      r_scanner <= a_scanner;
    end
  end

  wire read_clk;

  mwt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst | a_lookup | a_control | a_scanner),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always @(posedge read_clk) begin
    r_write <= a_write;
    r_fields <= {a_bank, a_addr, a_fields};
  end

  wire [63:0]        rdata = r_fields[FIELDS-1] ? rdata1 : rdata0;
  wire [FIELDS+63:0] arriving = {r_fields, rdata};

  // register access and scanner replies
  reg        control_ack;
  reg [63:0] control_rdata;
  reg        scanner_ack;
  reg [63:0] scanner_rdata;

  always @(posedge clk) begin
    if (rst) begin
      control_busy <= 1'b0;
      control_ack <= 1'b0;
      scanner_busy <= 1'b0;
      scanner_ack <= 1'b0;
    end else begin
      control_busy <= control_start | (control_busy & ~control_ack);
      control_ack <= r_control;
      scanner_busy <= scanner_start | (scanner_busy & ~scanner_ack);
      scanner_ack <= r_scanner;
    end
  end

  wire control_clk;
  wire scanner_clk;

  mwt_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | (r_control & ~r_write)),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always @(posedge control_clk) begin
    control_rdata <= rdata;
  end

  mwt_clock_gate u_scanner_gate (
    .clk         (clk),
    .enable      (rst | r_scanner),
    .test_enable (scan_en),
    .gclk        (scanner_clk)
  );

  always @(posedge scanner_clk) begin
    scanner_rdata <= rdata;
  end

  assign mapc_ack = control_ack;
  assign mapc_rdata = control_rdata;
  assign maps_ack = scanner_ack;
  assign maps_rdata = scanner_rdata;

  // output register and two-entry skid buffer
  reg [FIELDS+63:0] o_word;
  reg [FIELDS+63:0] skid0;
  reg [FIELDS+63:0] skid1;

  wire o_free = ~o_valid | map_ready;
  wire skid_empty = skid_count == 2'd0;

  always @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      skid_count <= 2'd0;
    end else if (o_free) begin
      o_valid <= r_lookup | ~skid_empty;
      skid_count <= skid_count - {1'b0, ~skid_empty} + {1'b0, r_lookup & ~skid_empty};
    end else begin
      skid_count <= skid_count + {1'b0, r_lookup};
    end
  end

  // a lookup count below three at the start keeps the skid from overflowing
  wire output_load = o_free & (r_lookup | ~skid_empty);
  wire skid0_load = o_free ? (skid_count == 2'd2) | (r_lookup & (skid_count == 2'd1)) : r_lookup & skid_empty;
  wire skid1_load = r_lookup & (o_free ? skid_count == 2'd2 : skid_count == 2'd1);

  wire output_clk;
  wire skid0_clk;
  wire skid1_clk;

  mwt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst | output_load),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always @(posedge output_clk) begin
    o_word <= skid_empty ? arriving : skid0;
  end

  mwt_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (rst | skid0_load),
    .test_enable (scan_en),
    .gclk        (skid0_clk)
  );

  always @(posedge skid0_clk) begin
    skid0 <= (o_free & (skid_count == 2'd2)) ? skid1 : arriving;
  end

  mwt_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (rst | skid1_load),
    .test_enable (scan_en),
    .gclk        (skid1_clk)
  );

  always @(posedge skid1_clk) begin
    skid1 <= arriving;
  end

  assign map_valid = o_valid;
  assign {map_volume, map_lba, map_length, map_flags, map_tag, map_entry} = o_word;

  // lookups of the volume that read a valid entry
  // The register half asks only after its entry write is acknowledged, and a lookup then in the address or read
  // stage reads the written entry. Those stages are left out, so a stream of unmapped writes cannot hold the check.
  wire hold_output = o_valid & o_word[0] & (o_word[FIELDS+63:FIELDS+55] == chk_volume);
  wire hold_skid0 = ~skid_empty & skid0[0] & (skid0[FIELDS+63:FIELDS+55] == chk_volume);
  wire hold_skid1 = (skid_count == 2'd2) & skid1[0] & (skid1[FIELDS+63:FIELDS+55] == chk_volume);

  assign map_holds_volume = hold_output | hold_skid0 | hold_skid1;

endmodule

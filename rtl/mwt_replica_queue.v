module mwt_replica_queue (
  input              clk,
  input              rst,
  input              scan_en,

  input              flush,
  input              push,
  input      [127:0] push_desc,
  output             room,

  output reg         out_valid,
  output reg [127:0] out_data,
  input              out_ready
);

  // macro pointers and count
  reg  [5:0]   wr_ptr;
  reg  [5:0]   rd_ptr;
  reg  [6:0]   count;
  reg          full;

  // macro inputs
  reg          wr_en;
  reg  [5:0]   wr_addr;
  reg  [127:0] wr_data;
  reg          rd_en;
  reg  [5:0]   rd_addr;

  // read return
  reg          arriving;
  reg          held;
  reg  [127:0] held_data;
  wire [127:0] macro_data;

  // a read starts only while the read stages and the output register hold at most one descriptor
  wire [2:0]   in_flight = {2'd0, rd_en} + {2'd0, arriving} + {2'd0, held} + {2'd0, out_valid};
  // an output register that the replica empties in this cycle counts as free
  wire         idle = (count == 7'd0) & ~rd_en & ~arriving & ~held & (~out_valid | out_ready);
  wire         bypass = push & idle & ~flush;
  wire         store = push & ~idle & ~flush;
  wire         fetch = (count != 7'd0) & (in_flight < 3'd2) & ~flush;
  wire         take = ~out_valid | out_ready;
  wire         load = bypass | (held & take);
  wire [6:0]   count_next = count + {6'd0, store} - {6'd0, fetch};

  assign room = ~full | flush;

  always @(posedge clk) begin
    if (rst | flush) begin
      wr_ptr <= 6'd0;
      rd_ptr <= 6'd0;
      count <= 7'd0;
      full <= 1'b0;
      wr_en <= 1'b0;
      rd_en <= 1'b0;
      arriving <= 1'b0;
      held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (store)
        wr_ptr <= wr_ptr + 6'd1;
      if (fetch)
        rd_ptr <= rd_ptr + 6'd1;
      count <= count_next;
      full <= count_next[6];
      wr_en <= store;
      rd_en <= fetch;
      arriving <= rd_en;
      held <= arriving | (held & ~take);
      out_valid <= load | (out_valid & ~out_ready);
    end
  end

  // pointers move at the edge that loads the address, so the address trails by one cycle
  always @(posedge clk) begin
    wr_addr <= wr_ptr;
    rd_addr <= rd_ptr;
  end

  // wide registers behind clock gates
  wire store_clk;
  wire held_clk;
  wire out_clk;

  mwt_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (rst | store),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  mwt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rst | arriving),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  mwt_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always @(posedge store_clk) begin
    wr_data <= push_desc;
  end

  always @(posedge held_clk) begin
    held_data <= macro_data;
  end

  always @(posedge out_clk) begin
    out_data <= held ? held_data : push_desc;
  end

  // storage, low and high halves
  mwt_regfile_64x64 u_low (
    .clk         (clk),
    .test_enable (scan_en),
    .wen         (wr_en),
    .waddr       (wr_addr),
    .wdata       (wr_data[63:0]),
    .ren         (rd_en),
    .raddr       (rd_addr),
    .rdata       (macro_data[63:0])
  );

  mwt_regfile_64x64 u_high (
    .clk         (clk),
    .test_enable (scan_en),
    .wen         (wr_en),
    .waddr       (wr_addr),
    .wdata       (wr_data[127:64]),
    .ren         (rd_en),
    .raddr       (rd_addr),
    .rdata       (macro_data[127:64])
  );

endmodule

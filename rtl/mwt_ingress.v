module mwt_ingress (
  input          clk,
  input          rst,
  input          scan_en,
  input          init_busy,

  input          wr_valid,
  input  [255:0] wr_desc,
  output         wr_credit,
  output         wr_link_up,

  output         ing_valid,
  input          ing_ready,
  output [8:0]   ing_volume,
  output [47:0]  ing_lba,
  output [15:0]  ing_length,
  output [7:0]   ing_flags,
  output [31:0]  ing_tag
);

  localparam WIDTH = 113;
  localparam DEPTH = 8;

  // input register at the pins
  reg             arrived;
  reg [WIDTH-1:0] arrival;

  always @(posedge clk) begin
    arrived <= wr_valid;
    arrival <= {wr_desc[8:0], wr_desc[63:16], wr_desc[79:64], wr_desc[87:80], wr_desc[127:96]};
  end

  // link state
  reg link_up;
  reg link_was_up;

  always @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
      link_was_up <= 1'b0;
    end else begin
      link_up <= ~init_busy;
      link_was_up <= link_up;
    end
  end

  assign wr_link_up = link_up;

  // a descriptor counts only if the link was up when it was sent
  wire accepted = arrived & link_was_up;

  // descriptor fifo
  reg  [2:0]             write_ptr;
  reg  [2:0]             read_ptr;
  reg                    empty;
  wire [DEPTH*WIDTH-1:0] store;

  wire bypass = empty & accepted & ing_ready;
  wire push = accepted & ~bypass;
  wire pop = ~empty & ing_ready;

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (push) begin
        empty <= 1'b0;
      end else if (pop) begin
        empty <= (read_ptr + 3'd1) == write_ptr;
      end
    end
  end

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : slot
      wire            gclk;
      reg [WIDTH-1:0] word;

      mwt_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (push & (write_ptr == k))),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk) begin
        word <= arrival;
      end

      assign store[k*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // head of the fifo, or the input register when the fifo is empty
  wire [WIDTH-1:0] head = empty ? arrival : store[read_ptr*WIDTH +: WIDTH];

  assign ing_valid = ~empty | accepted;
  assign {ing_volume, ing_lba, ing_length, ing_flags, ing_tag} = head;

  // credit return
  reg [3:0] owed;
  reg       credit;

  wire taken = ing_valid & ing_ready;

  always @(posedge clk) begin
    if (rst) begin
      owed <= 4'd0;
      credit <= 1'b0;
    end else begin
      if (~link_up & ~init_busy) begin
        owed <= 4'd8;
      end else if ((owed != 4'd0) & ~taken) begin
        owed <= owed - 4'd1;
      end
      credit <= (owed != 4'd0) | taken;
    end
  end

  assign wr_credit = credit;

endmodule

`timescale 1ps/1ps

module netlist_reset_tb;

  localparam CONTROLS = 16;

  reg          clk;
  reg          axi_clk;
  reg          rst_n;
  reg          axi_rst_n;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  wire         wr_credit;
  wire         wr_link_up;
  wire         rdesc0_valid;
  wire [127:0] rdesc0_data;
  wire         rdesc1_valid;
  wire [127:0] rdesc1_data;
  wire         rdesc2_valid;
  wire [127:0] rdesc2_data;
  wire         rack0_ready;
  wire         rack1_ready;
  wire         rack2_ready;
  wire         cpl_valid;
  wire [63:0]  cpl_data;
  wire         rsy_copy_valid;
  wire [127:0] rsy_copy_data;
  wire         rsy_done_ready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;

  // every input other than clocks and resets idle at 0
  mwt dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .wr_valid        (1'b0),
    .wr_desc         (256'd0),
    .wr_credit       (wr_credit),
    .wr_link_up      (wr_link_up),
    .rdesc0_valid    (rdesc0_valid),
    .rdesc0_data     (rdesc0_data),
    .rdesc0_ready    (1'b0),
    .rdesc1_valid    (rdesc1_valid),
    .rdesc1_data     (rdesc1_data),
    .rdesc1_ready    (1'b0),
    .rdesc2_valid    (rdesc2_valid),
    .rdesc2_data     (rdesc2_data),
    .rdesc2_ready    (1'b0),
    .rack0_valid     (1'b0),
    .rack0_data      (64'd0),
    .rack0_ready     (rack0_ready),
    .rack1_valid     (1'b0),
    .rack1_data      (64'd0),
    .rack1_ready     (rack1_ready),
    .rack2_valid     (1'b0),
    .rack2_data      (64'd0),
    .rack2_ready     (rack2_ready),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_ready       (1'b0),
    .rsy_copy_valid  (rsy_copy_valid),
    .rsy_copy_data   (rsy_copy_data),
    .rsy_copy_ready  (1'b0),
    .rsy_done_valid  (1'b0),
    .rsy_done_window (6'd0),
    .rsy_done_gen    (1'b0),
    .rsy_done_status (1'b0),
    .rsy_done_ready  (rsy_done_ready),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (12'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (12'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  wire [CONTROLS-1:0] controls = {
    wr_credit, wr_link_up, rdesc0_valid, rdesc1_valid, rdesc2_valid, rack0_ready, rack1_ready, rack2_ready,
    cpl_valid, rsy_copy_valid, rsy_done_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
    s_axi_rvalid
  };
  reg [8*16-1:0] names [0:CONTROLS-1];

  integer cycles;
  integer cycle;
  integer index;
  integer samples;
  integer unknown;
  integer first_unknown [0:CONTROLS-1];

  // 850 MHz core clock, and the AXI4-Lite clock divided by two from it
  initial begin
    clk = 1'b0;
    forever #588 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever begin
      @(posedge clk);
      axi_clk = ~axi_clk;
    end
  end

  // both resets held for 16 core cycles, released away from any clock edge
  initial begin
    names[0] = "wr_credit";
    names[1] = "wr_link_up";
    names[2] = "rdesc0_valid";
    names[3] = "rdesc1_valid";
    names[4] = "rdesc2_valid";
    names[5] = "rack0_ready";
    names[6] = "rack1_ready";
    names[7] = "rack2_ready";
    names[8] = "cpl_valid";
    names[9] = "rsy_copy_valid";
    names[10] = "rsy_done_ready";
    names[11] = "s_axi_awready";
    names[12] = "s_axi_wready";
    names[13] = "s_axi_bvalid";
    names[14] = "s_axi_arready";
    names[15] = "s_axi_rvalid";
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 600;
    end
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = 0;
    end
    scan_in = 16'd0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #300;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  end

  // from eight core cycles after the release, every control output is known at each falling edge of clk
  initial begin
    samples = 0;
    unknown = 0;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 24) begin
        samples = samples + 1;
        for (index = 0; index < CONTROLS; index = index + 1) begin
          if (controls[CONTROLS - 1 - index] !== 1'b0 && controls[CONTROLS - 1 - index] !== 1'b1) begin
            unknown = unknown + 1;
            if (first_unknown[index] == 0) begin
              first_unknown[index] = cycle;
              $display("UNKNOWN %0s from cycle %0d", names[index], cycle);
            end
          end
        end
      end
    end
    $display("SUMMARY cycles %0d samples %0d unknown %0d", cycles, samples, unknown);
    $finish;
  end

endmodule

module mwt_completion (
  input              clk,
  input              rst,

  input              done_valid,
  output             done_ready,
  input      [127:0] done_record,
  input      [2:0]   done_accepted,
  input      [2:0]   done_rejected,
  input              done_assumed,
  output reg         cpl_fire,

  output reg         set_valid,
  output     [16:0]  set_index,
  output             set_span2,
  input              set_done,

  output reg         cpl_valid,
  output     [63:0]  cpl_data,
  input              cpl_ready,

  output reg         ev_completed,
  output reg         ev_partial,
  output reg         ev_error
);

  // record fields
  wire [31:0] rec_tag = done_record[31:0];
  wire [8:0]  rec_volume = done_record[40:32];
  wire [16:0] rec_region = done_record[57:41];
  wire        rec_span2 = done_record[58];
  wire [2:0]  rec_status = done_record[64:62];

  // final status
  wire        missed = rec_status == 3'd0 & (|done_rejected);
  wire        partial = missed & (|done_accepted);
  wire [2:0]  status = missed ? (partial ? 3'd1 : 3'd2) : rec_status;
  wire        marked = partial | (missed & done_assumed);

  // parent stage, waits here for the bitmap set
  reg         parent_valid;
  reg [49:0]  parent_word;
  reg [16:0]  parent_region;
  reg         parent_span2;

  // output skid entry
  reg         spare_valid;
  reg [49:0]  spare_word;

  wire        parent_go = parent_valid & ~set_valid & ~spare_valid;
  wire        take = done_valid & done_ready;
  wire        open = ~cpl_valid | cpl_ready;

  assign done_ready = ~parent_valid | parent_go;
  assign set_index = parent_region;
  assign set_span2 = parent_span2;

  always @(posedge clk) begin
    if (rst) begin
      parent_valid <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      parent_valid <= take | (parent_valid & ~parent_go);
      if (take)
        set_valid <= marked;
      else if (set_done)
        set_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      parent_word <= {rec_volume, done_rejected, done_accepted, status, rec_tag};
      parent_region <= rec_region;
      parent_span2 <= rec_span2;
    end
  end

  // completion register and skid entry, cpl_ready only selects hold
  reg  [49:0] cpl_word;
  wire [49:0] next_word = spare_valid ? spare_word : parent_word;
  wire        next_valid = spare_valid | parent_go;

  always @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (open)
        cpl_valid <= next_valid;
      spare_valid <= (spare_valid | parent_go) & ~open;
    end
  end

  always @(posedge clk) begin
    if (open)
      cpl_word <= next_word;
    if (~spare_valid)
      spare_word <= parent_word;
  end

  assign cpl_data = {7'd0, cpl_word[49:41], 2'd0, cpl_word[40:35], 5'd0, cpl_word[34:0]};

  // events, one cycle after the host takes the completion
  wire [2:0] cpl_status = cpl_word[34:32];

  always @(posedge clk) begin
    if (rst) begin
      cpl_fire <= 1'b0;
      ev_completed <= 1'b0;
      ev_partial <= 1'b0;
      ev_error <= 1'b0;
    end else begin
      cpl_fire <= cpl_valid & cpl_ready;
      ev_completed <= cpl_valid & cpl_ready;
      ev_partial <= cpl_valid & cpl_ready & (cpl_status == 3'd1 | cpl_status == 3'd2);
      ev_error <= cpl_valid & cpl_ready & (cpl_status > 3'd2);
    end
  end

endmodule

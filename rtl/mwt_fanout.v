module mwt_fanout (
  input              clk,
  input              rst,

  input              cmt_valid,
  output             cmt_ready,
  input      [9:0]   cmt_slot,
  input              cmt_gen,
  input      [2:0]   cmt_status,
  input      [8:0]   cmt_volume,
  input      [47:0]  cmt_lba,
  input      [15:0]  cmt_length,
  input      [7:0]   cmt_flags,
  input      [31:0]  cmt_tag,
  input      [63:0]  cmt_entry,
  input      [16:0]  cmt_region,
  input              cmt_span2,

  input      [2:0]   port_retired,

  output reg         rec_write,
  output     [9:0]   rec_slot,
  output             rec_gen,
  output     [127:0] rec_data,
  output     [2:0]   rec_pending,
  output     [2:0]   rec_rejected,

  output     [2:0]   q_push,
  output     [127:0] q0_desc,
  output     [127:0] q1_desc,
  output     [127:0] q2_desc,
  input      [2:0]   q_room
);

  // fan-out register
  reg         held;
  reg [2:0]   need;
  reg [2:0]   refused;
  reg [9:0]   slot;
  reg         gen;
  reg [2:0]   status;
  reg [8:0]   volume;
  reg [47:0]  lba;
  reg [15:0]  length;
  reg [2:0]   flags;
  reg [31:0]  tag;
  reg [47:0]  target;
  reg [16:0]  region;
  reg         span2;

  wire        go = held & (&(q_room | ~need));
  wire        commit = cmt_valid & cmt_ready;
  wire        mapped = cmt_status == 3'd0;
  wire [2:0]  ports = cmt_entry[3:1] & {3{mapped}};

  assign cmt_ready = ~held | go;

  always @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      rec_write <= 1'b0;
    end else begin
      held <= commit | (held & ~go);
      rec_write <= commit;
    end
  end

  // a port retired while the parent waits is walked as a rejection, so it is sent nothing
  always @(posedge clk) begin
    if (commit)
      need <= ports & ~port_retired;
    else
      need <= need & ~port_retired;
  end

  always @(posedge clk) begin
    if (commit) begin
      refused <= ports & port_retired;
      slot <= cmt_slot;
      gen <= cmt_gen;
      status <= cmt_status;
      volume <= cmt_volume;
      lba <= cmt_lba;
      length <= cmt_length;
      flags <= cmt_flags[2:0];
      tag <= cmt_tag;
      target <= cmt_entry[63:16];
      region <= cmt_region;
      span2 <= cmt_span2;
    end
  end

  // record and scoreboard entry, written the cycle after commit
  assign rec_slot = slot;
  assign rec_gen = gen;
  assign rec_pending = need;
  assign rec_rejected = refused;
  assign rec_data = {60'd0, flags, status, need | refused, span2, region, volume, tag};

  // replica descriptors
  assign q_push = need & {3{go}};
  assign q0_desc = {tag, length, lba, target[15:0], flags, 2'd0, gen, slot};
  assign q1_desc = {tag, length, lba, target[31:16], flags, 2'd1, gen, slot};
  assign q2_desc = {tag, length, lba, target[47:32], flags, 2'd2, gen, slot};

endmodule

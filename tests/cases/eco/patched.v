// synthesized netlist of the ECO self-test's change: STATUS bit 0 reads a sticky copy of the stall flag, which
// clear resets
module eco_case (clk, event, clear, sel, a, b, rdata, y);
  input clk;
  input event;
  input clear;
  input sel;
  input a;
  input b;
  output rdata;
  output y;

  wire stall_n;
  wire sticky_n;
  wire sticky_q;
  wire sticky_set;
  wire sticky_d;
  wire clear_n;
  wire sel_n;
  wire rdata_d;
  wire rdata_n;
  wire hold_d;
  wire hold_n;

  DFFHQNx1_ASAP7_75t_L \u_status.stalled  (.CLK(clk), .D(event), .QN(stall_n));
  DFFHQNx1_ASAP7_75t_L \u_status.sticky  (.CLK(clk), .D(sticky_d), .QN(sticky_n));
  NAND2x1_ASAP7_75t_L u10 (.A(sticky_n), .B(stall_n), .Y(sticky_set));
  INVx1_ASAP7_75t_L u11 (.A(clear), .Y(clear_n));
  AND2x2_ASAP7_75t_L u12 (.A(sticky_set), .B(clear_n), .Y(sticky_d));
  INVx1_ASAP7_75t_L u13 (.A(sticky_n), .Y(sticky_q));
  INVx1_ASAP7_75t_L u2 (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_L u3 (.A1(sel), .A2(sticky_q), .B1(sel_n), .B2(a), .Y(rdata_d));
  DFFHQNx1_ASAP7_75t_L \u_status.rdata[0]  (.CLK(clk), .D(rdata_d), .QN(rdata_n));
  INVx1_ASAP7_75t_L u4 (.A(rdata_n), .Y(rdata));
  AND2x2_ASAP7_75t_L u5 (.A(a), .B(b), .Y(hold_d));
  DFFHQNx1_ASAP7_75t_L \u_status.hold  (.CLK(clk), .D(hold_d), .QN(hold_n));
  INVx1_ASAP7_75t_L u6 (.A(hold_n), .Y(y));
endmodule

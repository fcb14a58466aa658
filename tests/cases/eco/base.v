// final netlist of the ECO self-test's base: three scan registers on one chain and one spare cluster
module eco_case (clk, scan_en, scan_in, event, clear, sel, a, b, rdata, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input event;
  input clear;
  input sel;
  input a;
  input b;
  output rdata;
  output y;
  output scan_out;

  wire clk_leaf;
  wire stall_n;
  wire stall_q;
  wire sel_n;
  wire rdata_d;
  wire rdata_n;
  wire hold_d;
  wire hold_n;
  wire spare_g00_lo;
  wire spare_g00_hi;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));

  SDFHx1_ASAP7_75t_L \u_status.stalled  (.CLK(clk_leaf), .D(event), .SE(scan_en), .SI(scan_in), .QN(stall_n));
  INVx1_ASAP7_75t_L u1 (.A(stall_n), .Y(stall_q));
  INVx1_ASAP7_75t_L u2 (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_L u3 (.A1(sel), .A2(stall_q), .B1(sel_n), .B2(a), .Y(rdata_d));
  SDFHx1_ASAP7_75t_L \u_status.rdata[0]  (.CLK(clk_leaf), .D(rdata_d), .SE(scan_en), .SI(stall_n), .QN(rdata_n));
  INVx1_ASAP7_75t_L u4 (.A(rdata_n), .Y(rdata));
  AND2x2_ASAP7_75t_L u5 (.A(a), .B(b), .Y(hold_d));
  SDFHx1_ASAP7_75t_L \u_status.hold  (.CLK(clk_leaf), .D(hold_d), .SE(scan_en), .SI(rdata_n), .QN(hold_n));
  INVx1_ASAP7_75t_L u6 (.A(hold_n), .Y(y));
  BUFx2_ASAP7_75t_L u7 (.A(hold_n), .Y(scan_out));

  TIELOx1_ASAP7_75t_L spare_g00_tielo_0 (.L(spare_g00_lo));
  TIEHIx1_ASAP7_75t_L spare_g00_tiehi_0 (.H(spare_g00_hi));
  INVx2_ASAP7_75t_L spare_g00_inv_0 (.A(spare_g00_lo), .Y());
  INVx2_ASAP7_75t_L spare_g00_inv_1 (.A(spare_g00_lo), .Y());
  NAND2x1_ASAP7_75t_L spare_g00_nand_0 (.A(spare_g00_hi), .B(spare_g00_hi), .Y());
  NAND2x1_ASAP7_75t_L spare_g00_nand_1 (.A(spare_g00_hi), .B(spare_g00_hi), .Y());
  NOR2x1_ASAP7_75t_L spare_g00_nor_0 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  NOR2x1_ASAP7_75t_L spare_g00_nor_1 (.A(spare_g00_lo), .B(spare_g00_lo), .Y());
  AO22x1_ASAP7_75t_L spare_g00_ao_0 (.A1(spare_g00_lo), .A2(spare_g00_lo), .B1(spare_g00_lo), .B2(spare_g00_lo), .Y());
  AO22x1_ASAP7_75t_L spare_g00_ao_1 (.A1(spare_g00_lo), .A2(spare_g00_lo), .B1(spare_g00_lo), .B2(spare_g00_lo), .Y());
  SDFHx1_ASAP7_75t_L spare_g00_flop_0 (.CLK(clk_leaf), .D(spare_g00_lo), .SE(spare_g00_lo), .SI(spare_g00_lo), .QN());
endmodule

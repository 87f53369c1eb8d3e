// The netlist of detectable.v with a spare gate and flop tied to their own tie cell

module spare (clk, scan_en, a, b, scan_in, scan_out, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;

  wire n1, n2, q0, q1, spare_00_low;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n2), .SE(scan_en), .SI(q0), .QN(q1));
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(q1), .Y(n1));
  XOR2x1_ASAP7_75t_R g2 (.A(b), .B(q0), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(q1), .Y(y));
  BUFx2_ASAP7_75t_R g4 (.A(q1), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_low));
  NAND2x1_ASAP7_75t_R spare_00_nand2_0 (.A(spare_00_low), .B(spare_00_low), .Y());
  DFFHQNx1_ASAP7_75t_R spare_00_flop_0 (.CLK(clk), .D(spare_00_low), .QN());
endmodule

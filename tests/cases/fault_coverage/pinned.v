// Three scan flops, the third of which gates the first flop's data through a NAND3

module pinned (clk, scan_en, a, b, scan_in, scan_out, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;

  wire n1, n2, n3, q0, q1, q2;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n2), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R hold (.CLK(clk), .D(n3), .SE(scan_en), .SI(q1), .QN(q2));
  NAND3xp33_ASAP7_75t_R g1 (.A(a), .B(q1), .C(q2), .Y(n1));
  XOR2x1_ASAP7_75t_R g2 (.A(b), .B(q0), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(q1), .Y(y));
  INVx1_ASAP7_75t_R g4 (.A(b), .Y(n3));
  BUFx2_ASAP7_75t_R g5 (.A(q2), .Y(scan_out[0]));
endmodule

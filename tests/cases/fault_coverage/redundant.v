// The same flops with a planted redundant term, whose faults no pattern detects

module redundant (clk, scan_en, a, b, scan_in, scan_out, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;

  wire n0, n1, n2, q0, q1, a_bar, never;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n2), .SE(scan_en), .SI(q0), .QN(q1));
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(q1), .Y(n0));
  INVx1_ASAP7_75t_R g5 (.A(a), .Y(a_bar));
  AND2x2_ASAP7_75t_R g6 (.A(a), .B(a_bar), .Y(never));
  OR2x2_ASAP7_75t_R g7 (.A(n0), .B(never), .Y(n1));
  XOR2x1_ASAP7_75t_R g2 (.A(b), .B(q0), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(q1), .Y(y));
  BUFx2_ASAP7_75t_R g4 (.A(q1), .Y(scan_out[0]));
endmodule

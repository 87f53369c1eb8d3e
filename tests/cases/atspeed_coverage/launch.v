// Three scan flops whose every transition fault a launch and a capture detect

module launch (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire n0, n1, n2, q0, q1, q2;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(n2), .SE(scan_en), .SI(q1), .QN(scan_out[0]));
  XOR2x1_ASAP7_75t_R g0 (.A(q1), .B(q2), .Y(n0));
  XOR2x1_ASAP7_75t_R g1 (.A(q0), .B(q2), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(q0), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(scan_out[0]), .Y(q2));
endmodule

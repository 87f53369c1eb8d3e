// Two clk flops and a ring_clk flop between them: g0 reaches only the ring_clk flop and g1 only it feeds

module ring (clk, ring_clk, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire n0, n1, n2, n3, q0, q1, r0;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n2), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R r (.CLK(ring_clk), .D(n0), .SE(scan_en), .SI(q0), .QN(r0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(r0), .QN(scan_out[0]));
  BUFx2_ASAP7_75t_R g4 (.A(scan_out[0]), .Y(q1));
  INVx1_ASAP7_75t_R g0 (.A(q0), .Y(n0));
  INVx1_ASAP7_75t_R g1 (.A(r0), .Y(n3));
  XOR2x1_ASAP7_75t_R g2 (.A(q1), .B(n3), .Y(n1));
  XOR2x1_ASAP7_75t_R g3 (.A(q1), .B(q0), .Y(n2));
endmodule

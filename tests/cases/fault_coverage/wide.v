// A 24-input AND that only the solver covers

module wide (clk, scan_en, a, scan_in, scan_out, y);
  input clk;
  input scan_en;
  input [23:0] a;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;

  wire g0, g1, g2, g3, g4, g5, h0, h1, q0;

  AND4x1_ASAP7_75t_R u0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(g0));
  AND4x1_ASAP7_75t_R u1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(g1));
  AND4x1_ASAP7_75t_R u2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(g2));
  AND4x1_ASAP7_75t_R u3 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(g3));
  AND4x1_ASAP7_75t_R u4 (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .Y(g4));
  AND4x1_ASAP7_75t_R u5 (.A(a[20]), .B(a[21]), .C(a[22]), .D(a[23]), .Y(g5));
  AND3x1_ASAP7_75t_R v0 (.A(g0), .B(g1), .C(g2), .Y(h0));
  AND3x1_ASAP7_75t_R v1 (.A(g3), .B(g4), .C(g5), .Y(h1));
  AND2x2_ASAP7_75t_R w0 (.A(h0), .B(h1), .Y(y));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(y), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  INVx1_ASAP7_75t_R w1 (.A(q0), .Y(scan_out[0]));
endmodule

// One scan flop, for the timing checks of the simulation cell models
module scan_flop_case (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output wire QN
);
  SDFHx1_ASAP7_75t_R u_flop (.CLK(CLK), .QN(QN), .D(D), .SE(SE), .SI(SI));
endmodule

`timescale 1ns/1ps
// Drive SI, or D, 10 ps before each rising clock edge, with SE low or high (+se=0 or 1, +pin=si or d), for the
// SDF timing checks of the simulation cell models: a change of a pin that the flop does not select must raise none.
module scan_flop_checks_tb;
  logic clk = 0;
  logic d = 0;
  logic se = 0;
  logic si = 0;
  wire  qn;
  int   select;
  bit   on_si;
  string pin;

  scan_flop_case dut (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn));

  initial begin
    if (!$value$plusargs("se=%d", select)) $fatal(1, "scan-flop-checks: no +se=");
    if (!$value$plusargs("pin=%s", pin)) $fatal(1, "scan-flop-checks: no +pin=");
    on_si = pin == "si";
    se = select[0];
    #5;
    repeat (8) begin
      #4.99;
      if (on_si) si = !si; else d = !d;
      #0.01 clk = 1;
      #2.5 clk = 0;
      #2.5;
    end
    $display("scan-flop-checks: done, %s toggled 10 ps before 8 clock edges with SE %0d", pin, select);
    $finish;
  end
endmodule

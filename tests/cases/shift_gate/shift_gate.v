// Macro bypass write gate in shift

module shift_gate_case (clk, scan_en, scan_mode, write_req, data_in, data_out);
  input  clk;
  input  scan_en;
  input  scan_mode;
  input  write_req;
  input  data_in;
  output data_out;

  wire scan_en_n;
  wire test_enable;
  wire write_enable;
  wire write_clk;

  // Take the enable low in shift and the test enable from scan_en, as the collar does
  INVx1_ASAP7_75t_R u_scan_en_inv (.A(scan_en), .Y(scan_en_n));
  AND2x2_ASAP7_75t_R u_write_and (.A(write_req), .B(scan_en_n), .Y(write_enable));
  BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en), .Y(test_enable));

  ICGx1_ASAP7_75t_R u_write_gate (.CLK(clk), .ENA(write_enable), .SE(test_enable), .GCLK(write_clk));
  DFFHQNx1_ASAP7_75t_R u_shadow (.CLK(write_clk), .D(data_in), .QN(data_out));
endmodule

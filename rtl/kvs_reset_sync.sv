// Reset synchronizer

module kvs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic logic_stage;

  // Synchronize assertion and release alike, since the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
    logic_stage <= second_stage;
  end

  // Pass the raw reset only in scan mode
  // A kit gate keeps the bypass apart from the logic, so that scan_mode held low cuts the raw reset.
  logic bypass_n;
  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A(reset_in_n),
    .B(scan_mode),
    .Y(bypass_n)
  );

  // Reset the port flops one edge ahead of the logic behind them
  assign port_rst_n = bypass_n | (second_stage & !scan_mode);
  assign rst_n = bypass_n | (logic_stage & !scan_mode);

endmodule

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

  // Reset the port flops one edge ahead of the logic behind them
  assign port_rst_n = scan_mode ? reset_in_n : second_stage;
  assign rst_n = scan_mode ? reset_in_n : logic_stage;

endmodule

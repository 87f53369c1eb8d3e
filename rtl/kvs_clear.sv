// Bucket bank clear sequencer

module kvs_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_start,
  output logic       busy,
  output logic [7:0] row
);

  // Start after reset and on request, then write one row of every bank a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      row <= '0;
    end else if (clear_start) begin
      busy <= 1'b1;
      row <= '0;
    end else if (busy) begin
      row <= row + 8'd1;
      if (row == 8'hFF) begin
        busy <= 1'b0;
      end
    end
  end

endmodule

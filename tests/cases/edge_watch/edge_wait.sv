// Edge watch case: a process waits half a period after each rising clk edge and then on the next rising edge.
// Built with BAD_WAIT, the half-period wait is a timed one that ends on the falling edge; under Verilator 5.046 that
// falling edge then reaches no process, and the edge watch must fail. Built without it, the process waits on the
// falling edge itself, as the bench does, and the watch must pass.

`timescale 1ns/1ps

module edge_wait_case;

  real  clk_period_ns = 1.0;
  logic clk = 0;
  int   falls = 0;

  initial begin
    forever begin
      #(clk_period_ns / 2) clk_watch.made();
      clk = 1;
      #(clk_period_ns / 2) clk_watch.made();
      clk = 0;
    end
  end

  kvs_edge_watch #(.NAME("clk")) clk_watch (.clock(clk));

  always @(negedge clk) falls++;

  initial begin
    repeat (100) begin
      @(posedge clk);
`ifdef BAD_WAIT
      #(clk_period_ns / 2);
`else
      @(negedge clk);
`endif
      @(posedge clk);
    end
    $display("edge-wait-case: %0d falling edges seen in %0.3f ns", falls, $realtime);
    $display("BENCH PASS edge wait case");
    $finish;
  end

endmodule

// Edge watch case: a process waits on a clk edge, then half a period, then on the next edge of the same kind.
// Built with BAD_FALL (after each rising edge) or BAD_RISE (after each falling edge), the half-period wait is a timed
// one that ends on the opposite edge; under Verilator 5.046 that edge then reaches no process, the flop below
// included, and the edge watch must fail. Built with neither, the process waits on the opposite edge itself, as the
// bench does, and the watch must pass.

`timescale 1ns/1ps

module edge_wait_case;

  real    clk_period_ns = 1.0;
  logic   clk = 0;
  int     falls = 0;
  longint rises_made = 0;
  logic [31:0] flop_count = '0;

  initial begin
    forever begin
      #(clk_period_ns / 2) clk_watch.made();
      clk = 1;
      rises_made++;
      #(clk_period_ns / 2) clk_watch.made();
      clk = 0;
    end
  end

  kvs_edge_watch #(.NAME("clk")) clk_watch (.clock(clk));

  always @(negedge clk) falls++;
  always_ff @(posedge clk) flop_count <= flop_count + 1;

  final $display("edge-wait-case: a flop counted %0d of %0d rising edges made", flop_count, rises_made);

  initial begin
    repeat (100) begin
`ifdef BAD_FALL
      @(posedge clk);
      #(clk_period_ns / 2);
      @(posedge clk);
`elsif BAD_RISE
      @(negedge clk);
      #(clk_period_ns / 2);
      @(negedge clk);
`else
      @(posedge clk);
      @(negedge clk);
      @(posedge clk);
`endif
    end
    $display("edge-wait-case: %0d falling edges seen in %0.3f ns", falls, $realtime);
    $display("BENCH PASS edge wait case");
    $finish;
  end

endmodule

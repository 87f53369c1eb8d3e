// Edge watch of a bench clock
//
// The process that makes a clock calls made() just before each edge. An edge that no process saw then shows, half
// a period later, as a count of seen edges one short of the edges made, and the run fails.
//
// Under Verilator 5.046 an edge can reach no process at all: when the clock's process and another process resume
// from timed waits at the same instant, and the other one waits at once on the opposite edge of the same clock,
// every process waiting on the clock's edge of that instant misses it, the design's flops too. A bench wait of half
// a period after a rising clk edge followed by a wait on the next rising edge drops the falling edge between them.
// tests/cases/edge_watch holds that case, which this watch must fail, and its twin that waits on the falling edge.

`timescale 1ns/1ps

module kvs_edge_watch #(
  parameter string NAME = "clock"
) (
  input logic clock
);

  longint seen = 0;
  longint made_count = 0;

  // Edges count from the first one that the clock's process makes, so that a clock set to its first level at the
  // start, from X, adds none
  always @(posedge clock) if (made_count != 0) seen++;
  always @(negedge clock) if (made_count != 0) seen++;

  // Called by the clock's process just before it makes an edge
  function automatic void made();
    if (seen != made_count) begin
      $display("BENCH FAIL edge watch: %s made %0d edges but the bench saw %0d (at %0.3f ns)", NAME, made_count, seen,
               $realtime);
      $finish;
    end
    made_count++;
  endfunction

endmodule

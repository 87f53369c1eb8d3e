// Collar access monitor

`timescale 1ns/1ps

module kvs_collar_monitor #(
  parameter string COLLAR = "collar"
) (
  input logic clk,
  input logic bypass,
  input logic mode,
  input logic sram_ce,
  input logic sram_we,
  input logic address_from_run
);

  bit read_before = 0;
  bit bypass_before = 0;
  int bist_accesses = 0;
  int bypass_rises = 0;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("invariant-watch: FAIL, collar %s: %s (at %0.3f ns)", COLLAR, text, $realtime);
    $finish;
  endfunction

  // Sample just before each edge, where the flops still hold the cycle's values.
  // A read's data is taken on the edge after the read, through the bypass multiplexer
  // as it stands then. The match flop behind it only follows the address compare while
  // the bypass is on, so a read issued with the bypass off must not be answered with it on.
  always @(posedge clk) begin
    if (bypass === 1'b1 && bypass_before === 1'b0) begin
      bypass_rises++;
      if (read_before) fail("bypass switched on with a read of the macro in flight");
    end

    // Check that a BIST access, or an enable not known to be off, takes an address that the sequencer stepped in its run
    if (mode === 1'b1 && sram_ce !== 1'b0) begin
      bist_accesses++;
      if (address_from_run !== 1'b1) fail("BIST access with an address taken outside the run");
    end

    read_before = sram_ce === 1'b1 && sram_we === 1'b0;
    bypass_before = bypass;
  end

endmodule

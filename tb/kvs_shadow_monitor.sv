// Collar shadow register monitor

`timescale 1ns/1ps

module kvs_shadow_monitor #(
  parameter int    WIDTH = 64,
  parameter string COLLAR = "collar"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_mode,
  input logic             scan_en,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] data,
  input logic             match
);

  logic [7:0]       last_addr;
  logic [WIDTH-1:0] last_data;
  logic             last_match;
  bit               released = 0;
  bit               armed = 0;
  bit               serving = 0;
  int               samples = 0;
  int               changes = 0;

  // Start checking on the first clk edge after rst_n rises
  always @(posedge clk) if (rst_n === 1'b1) released = 1;

  // Report one register that moved between two samples in service
  function automatic void report(string register, string was, string now);
    changes++;
    $error("shadow-watch: FAIL, collar %s: %s changed in service from %s to %s (at %0.3f ns)",
           COLLAR, register, was, now, $realtime);
  endfunction

  // Sample between the edges, and compare only two samples that are both in service.
  // The shadow flops have no reset, so an unknown or random value that stays put is
  // accepted, and any move away from it fails.
  always @(negedge clk) begin
    serving = released && scan_mode === 1'b0 && scan_en === 1'b0;
    if (armed && serving) begin
      samples++;
      if (addr !== last_addr) report("bypass_addr_q", $sformatf("%h", last_addr), $sformatf("%h", addr));
      if (data !== last_data) report("bypass_data_q", $sformatf("%h", last_data), $sformatf("%h", data));
      if (match !== last_match) report("bypass_match_q", $sformatf("%b", last_match), $sformatf("%b", match));
      if (changes != 0) $finish;
    end
    armed = serving;
    last_addr = addr;
    last_data = data;
    last_match = match;
  end

endmodule

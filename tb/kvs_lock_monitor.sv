// Bucket lock monitor

`timescale 1ns/1ps

module kvs_lock_monitor #(
  parameter int ENTRIES = 16,
  parameter int LIMIT = 8
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] held
);

  // A lock spans the issue cycle, the cycles its entry is valid and the write-back cycle
  localparam int ISSUE_AND_WRITEBACK = 2;

  // Lock counts
  int limit = LIMIT;
  int held_cycles [ENTRIES];
  int lengths [int];
  int locks = 0;
  int longest = 0;
  int failures = 0;
  bit armed = 0;
  bit in_reset = 1;

  // Take the limit from +lock_limit
  initial begin
    void'($value$plusargs("lock_limit=%d", limit));
    foreach (held_cycles[entry]) held_cycles[entry] = 0;
    $display("lock-monitor: %0d entries, limit %0d cycles from issue to write-back", ENTRIES, limit);
  end

  // Fail and end the run
  function automatic void fail(string text);
    failures++;
    $display("lock-monitor: FAIL, %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  // Sample between the edges, so the flops of the cycle have settled
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      in_reset = 1;
      foreach (held_cycles[entry]) held_cycles[entry] = 0;
    end else if (in_reset) begin
      in_reset = 0;
      armed = 1;
      if (held !== '0) fail($sformatf("entries %b held as the reset ends", held));
    end else if ($isunknown(held)) begin
      fail($sformatf("entries %b unknown", held));
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (held[entry]) begin
          held_cycles[entry]++;
          if (held_cycles[entry] + ISSUE_AND_WRITEBACK > limit) begin
            longest = held_cycles[entry] + ISSUE_AND_WRITEBACK;
            fail($sformatf("entry %0d locked for %0d cycles, over the limit of %0d",
                           entry, held_cycles[entry] + ISSUE_AND_WRITEBACK, limit));
          end
        end else if (held_cycles[entry] != 0) begin
          record(held_cycles[entry] + ISSUE_AND_WRITEBACK);
          held_cycles[entry] = 0;
        end
      end
    end
  end

  // Count one finished lock
  function automatic void record(int cycles);
    locks++;
    if (cycles > longest) longest = cycles;
    if (lengths.exists(cycles)) lengths[cycles]++;
    else lengths[cycles] = 1;
  endfunction

  // Report the longest lock and the count of each length
  final begin
    string counts;
    counts = "";
    foreach (lengths[cycles]) counts = {counts, $sformatf(" %0d:%0d", cycles, lengths[cycles])};
    if (failures == 0 && !armed) begin
      failures++;
      $display("lock-monitor: FAIL, the reset never ended");
    end else if (failures == 0 && locks == 0) begin
      failures++;
      $display("lock-monitor: FAIL, no lock seen");
    end
    $display("lock-monitor: %0d locks, cycles:count%s", locks, counts);
    $display("FIGURE lock_cycles_max %0d", longest);
    if (failures == 0) $display("lock-monitor: PASS, longest lock %0d cycles, limit %0d", longest, limit);
  end

endmodule

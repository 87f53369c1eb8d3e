// Pipeline, BIST and ring invariants beside the bench

`timescale 1ns/1ps

module invariant_watch;

  // State codes of the sequencer and the ring bridge
  localparam logic [2:0] BIST_CLEAR = 3'd2;
  localparam logic [2:0] BIST_RUN = 3'd3;
  localparam logic [1:0] BRIDGE_IDLE = 2'd0;
  localparam int LOW_ENTRIES = 4;

  wire clk = kvs_slice_tb.clk;
  wire core_rst_n = kvs_slice_tb.dut.core_rst_n;

  int cycles = 0;
  int forwards = 0;
  int writers = 0;
  int request_starts = 0;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("invariant-watch: FAIL, %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  // Check that the forward select of S4 names one write buffer entry at most. The forwarded row is the OR of the
  // selected entries, so a second bit would merge two rows.
  always @(posedge clk) if (core_rst_n === 1'b1) begin
    logic [3:0] select;
    select = kvs_slice_tb.dut.u_core.s4_buffer_entry;
    cycles++;
    if (kvs_slice_tb.dut.u_core.s4_valid === 1'b1 && $isunknown(select))
      fail($sformatf("write buffer select %b unknown with a request in S4", select));
    if (!$isunknown(select) && !$onehot0(select))
      fail($sformatf("write buffer select %b names more than one entry", select));
    if (kvs_slice_tb.dut.u_core.s4_valid === 1'b1 && kvs_slice_tb.dut.u_core.u_bucket.s4_buffer_hit === 1'b1)
      forwards++;
  end

  // Check that in-flight entries 4 to 15 stay free. S3 takes the lowest free entry and at most three writers are
  // past it (S4, S5 and S6), so no stage may hold one of them either.
  always @(posedge clk) if (core_rst_n === 1'b1) begin
    logic [15:0] held;
    held = kvs_slice_tb.dut.u_core.u_issue.table_valid;
    if ($isunknown(held)) fail($sformatf("in-flight entries %b unknown", held));
    if (held[15:LOW_ENTRIES] != 0 || $countones(held) > 3)
      fail($sformatf("in-flight entries %b, beyond the three lowest or more than three", held));
    if (kvs_slice_tb.dut.u_core.s4_valid === 1'b1 && kvs_slice_tb.dut.u_core.s4_holds === 1'b1) begin
      writers++;
      if (!(kvs_slice_tb.dut.u_core.s4_entry < LOW_ENTRIES))
        fail($sformatf("S4 holds in-flight entry %0d", kvs_slice_tb.dut.u_core.s4_entry));
    end
    if (kvs_slice_tb.dut.u_core.s5_valid === 1'b1 && kvs_slice_tb.dut.u_core.s5_holds === 1'b1 &&
        !(kvs_slice_tb.dut.u_core.s5_entry < LOW_ENTRIES))
      fail($sformatf("S5 holds in-flight entry %0d", kvs_slice_tb.dut.u_core.s5_entry));
    if (kvs_slice_tb.dut.u_core.holder_valid === 1'b1 && !(kvs_slice_tb.dut.u_core.holder_entry < LOW_ENTRIES))
      fail($sformatf("S6 releases in-flight entry %0d", kvs_slice_tb.dut.u_core.holder_entry));
  end

  // Check that the ring side holds write, address and data in every cycle whose synchronized request is high
  logic [40:0] request_before;
  bit          request_seen = 0;

  always @(posedge clk) begin
    logic [40:0] request;
    request = {kvs_slice_tb.dut.handshake_write, kvs_slice_tb.dut.handshake_addr, kvs_slice_tb.dut.handshake_wdata};
    if (kvs_slice_tb.dut.u_ring_bridge.req_synced === 1'b1) begin
      if ($isunknown(request)) fail($sformatf("ring request %h unknown under the synchronized request", request));
      if (request_seen && request !== request_before)
        fail($sformatf("ring request changed from %h to %h under the synchronized request", request_before, request));
      if (kvs_slice_tb.dut.u_ring_bridge.state === BRIDGE_IDLE) request_starts++;
    end
    request_before = request;
    request_seen = 1;
  end

  // Keep the sequencer state of the last two cycles. It loads the BIST address in CLEAR and steps it in RUN, and a
  // collar registers the address, so an access must follow CLEAR or RUN by two cycles.
  logic [2:0] bist_state_before [2];
  logic       address_from_run;

  assign address_from_run = bist_state_before[1] inside {BIST_CLEAR, BIST_RUN};

  always @(posedge clk) begin
    bist_state_before[1] <= bist_state_before[0];
    bist_state_before[0] <= kvs_slice_tb.dut.u_mbist.state;
  end

  // Watch every collar
  kvs_collar_monitor #("u_key_mem_0") u_key_mem_0 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_key_mem_0.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_key_mem_0.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_key_mem_0.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_key_mem_1") u_key_mem_1 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_key_mem_1.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_key_mem_1.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_key_mem_1.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_key_mem_2") u_key_mem_2 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_key_mem_2.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_key_mem_2.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_key_mem_2.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_key_mem_3") u_key_mem_3 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_key_mem_3.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_key_mem_3.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_key_mem_3.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_meta_mem_0") u_meta_mem_0 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_meta_mem_0.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_meta_mem_0.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_meta_mem_0.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_meta_mem_1") u_meta_mem_1 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_meta_mem_1.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_meta_mem_1.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_meta_mem_1.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_meta_mem_2") u_meta_mem_2 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_meta_mem_2.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_meta_mem_2.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_meta_mem_2.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_meta_mem_3") u_meta_mem_3 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_meta_mem_3.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_meta_mem_3.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_meta_mem_3.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_bucket_mem_0") u_bucket_mem_0 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_bucket_mem_0.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_bucket_mem_0.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_bucket_mem_0.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_bucket_mem_1") u_bucket_mem_1 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_bucket_mem_1.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_bucket_mem_1.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_bucket_mem_1.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_bucket_mem_2") u_bucket_mem_2 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_bucket_mem_2.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_bucket_mem_2.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_bucket_mem_2.u_collar.sram_we),
    .address_from_run (address_from_run));
  kvs_collar_monitor #("u_bucket_mem_3") u_bucket_mem_3 (
    .clk (clk), .bypass (kvs_slice_tb.dut.macro_bypass), .mode (kvs_slice_tb.dut.u_bucket_mem_3.u_collar.mode_q),
    .sram_ce (kvs_slice_tb.dut.u_bucket_mem_3.u_collar.sram_ce), .sram_we (kvs_slice_tb.dut.u_bucket_mem_3.u_collar.sram_we),
    .address_from_run (address_from_run));

  // Give the verdict, which needs sampled cycles and at least one ring access
  final begin
    int bist_accesses;
    int bypass_rises;
    bist_accesses = u_key_mem_0.bist_accesses + u_key_mem_1.bist_accesses + u_key_mem_2.bist_accesses +
                    u_key_mem_3.bist_accesses + u_meta_mem_0.bist_accesses + u_meta_mem_1.bist_accesses +
                    u_meta_mem_2.bist_accesses + u_meta_mem_3.bist_accesses + u_bucket_mem_0.bist_accesses +
                    u_bucket_mem_1.bist_accesses + u_bucket_mem_2.bist_accesses + u_bucket_mem_3.bist_accesses;
    bypass_rises = u_key_mem_0.bypass_rises;
    failures += u_key_mem_0.failures + u_key_mem_1.failures + u_key_mem_2.failures + u_key_mem_3.failures +
                u_meta_mem_0.failures + u_meta_mem_1.failures + u_meta_mem_2.failures + u_meta_mem_3.failures +
                u_bucket_mem_0.failures + u_bucket_mem_1.failures + u_bucket_mem_2.failures + u_bucket_mem_3.failures;
    if (failures != 0)
      $display("invariant-watch: %0d failures", failures);
    else if (cycles == 0)
      $display("invariant-watch: FAIL, no clk cycle out of reset was sampled");
    else if (request_starts == 0)
      $display("invariant-watch: FAIL, no ring access was seen");
    else
      $display("invariant-watch: PASS over %0d cycles: %0d rows forwarded, %0d writers in S4, %0d ring accesses, %0d BIST accesses, bypass switched on %0d times",
               cycles, forwards, writers, request_starts, bist_accesses, bypass_rises);
  end

endmodule

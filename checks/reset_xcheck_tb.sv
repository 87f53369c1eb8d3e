// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 16;
  localparam real TRST_NS = 20.0;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  SETTLE_EDGES = 4;
  localparam int  CLK_CYCLES_AFTER = 1200;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         tck = 0;
  logic         rst_n = 1;
  logic         ring_rst_n = 1;
  logic         trst_n = 1;
  logic         req_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tdo;
  logic [15:0]  scan_out;

  // Idle traffic: no request, responses taken, no flit, TAP held in Test-Logic-Reset by TMS
  kvs_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       ('0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_data       (rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Run the three clocks out of phase with each other
  initial forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #0.9;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end
  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  bit  core_checked = 0;
  bit  ring_checked = 0;
  bit  tap_checked = 0;
  bit  core_released = 0;
  bit  ring_released = 0;
  bit  tap_released = 0;
  int  unknown_count = 0;
  int  wrong_count = 0;
  int  samples [string];
  int  unknowns [string];
  int  core_cycles_after = 0;
  int  ready_rise = -1;

  // Report an unknown or wrong output, the first few in full
  function automatic void check_output(string name, logic value, bit expect_known_value, logic expected);
    samples[name]++;
    if ($isunknown(value)) begin
      unknown_count++;
      unknowns[name]++;
      if (unknown_count <= 10) $display("reset-xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end else if (expect_known_value && value !== expected) begin
      wrong_count++;
      if (wrong_count <= 10) $display("reset-xcheck: %s is %b at %0.3f ns, expected %b", name, value, $realtime, expected);
    end
  endfunction

  // Sample each domain's outputs in the middle of its cycle
  always @(negedge clk) if (core_checked) begin
    check_output("req_ready", req_ready, !core_released || core_cycles_after < CLEAR_CYCLES, 1'b0);
    check_output("rsp_valid", rsp_valid, 1, 1'b0);
    for (int chain = 0; chain < 16; chain++) check_output("scan_out", scan_out[chain], 0, 1'b0);
  end

  always @(negedge ring_clk) if (ring_checked) check_output("ring_out_valid", ring_out_valid, 1, 1'b0);

  always @(posedge tck) if (tap_checked) check_output("tdo", tdo, 1, 1'b0);

  // Count core cycles after release and note when req_ready rises
  always @(posedge clk) if (core_released) begin
    core_cycles_after++;
    if (req_ready === 1'b1 && ready_rise < 0) ready_rise = core_cycles_after;
  end

  // Hold each reset for its minimum length, checking from the fifth edge after it asserts
  task automatic core_reset();
    rst_n = 0;
    repeat (SETTLE_EDGES + 1) @(posedge clk);
    core_checked = 1;
    repeat (RESET_CYCLES - SETTLE_EDGES - 1) @(posedge clk);
    #(CLK_PERIOD_NS * 0.3) rst_n = 1;
    core_released = 1;
    $display("reset-xcheck: rst_n released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
  endtask

  task automatic ring_reset();
    ring_rst_n = 0;
    repeat (SETTLE_EDGES + 1) @(posedge ring_clk);
    ring_checked = 1;
    repeat (RING_RESET_CYCLES - SETTLE_EDGES - 1) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.6) ring_rst_n = 1;
    ring_released = 1;
    $display("reset-xcheck: ring_rst_n released at %0.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  endtask

  // The TAP resets without a TCK edge, so tdo is checked from 1 ns after trst_n falls
  task automatic tap_reset();
    trst_n = 0;
    #1.0 tap_checked = 1;
    #(TRST_NS - 1.0) trst_n = 1;
    tap_released = 1;
    $display("reset-xcheck: trst_n released at %0.3f ns after %0.0f ns", $realtime, TRST_NS);
  endtask

  initial begin
    #9.0;
    $display("reset-xcheck: clocks running, resets not yet asserted, response word %s",
             $isunknown(rsp_data) ? "unknown" : $sformatf("%h", rsp_data));
    #1.0;
    $display("reset-xcheck: resets asserted at %0.3f ns", $realtime);
    fork
      core_reset();
      ring_reset();
      tap_reset();
    join
    repeat (CLK_CYCLES_AFTER) @(posedge clk);
    @(negedge clk);

    foreach (samples[name])
      $display("reset-xcheck: %s unknown in %0d of %0d samples", name, unknowns.exists(name) ? unknowns[name] : 0, samples[name]);
    if (ready_rise < 0) begin
      wrong_count++;
      $display("reset-xcheck: req_ready never rose in %0d cycles after release", CLK_CYCLES_AFTER);
    end else begin
      $display("reset-xcheck: req_ready rose %0d cycles after rst_n release", ready_rise);
      if (req_ready !== 1'b1) begin
        wrong_count++;
        $display("reset-xcheck: req_ready fell again");
      end
    end
    if (unknown_count == 0 && wrong_count == 0) begin
      $display("reset-xcheck: PASS, no control output unknown after reset");
    end else begin
      $display("reset-xcheck: FAIL, %0d unknown and %0d wrong samples", unknown_count, wrong_count);
      $error("reset-xcheck: %0d unknown and %0d wrong samples", unknown_count, wrong_count);
    end
    $finish;
  end

endmodule

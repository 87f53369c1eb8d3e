// Scan pattern testbench

`timescale 1ns/1ps

module scan_pattern_tb;

  localparam int CHAINS = 16;
  localparam int INPUT_BITS = 408;
  localparam int OUTPUT_BITS = 148;
  localparam real PERIOD_NS = 10.0;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         tck = 0;
  logic         scan_en = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         rst_n = 1;
  logic         req_valid = 0;
  logic [351:0] req_data = '0;
  logic         rsp_ready = 0;
  logic         ring_rst_n = 1;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = '0;
  logic         tms = 0;
  logic         tdi = 0;
  logic         trst_n = 0;
  logic         req_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tdo;

  kvs_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int compared = 0;
  int mismatches = 0;
  int shifts = 0;
  int captures = 0;
  int first_pattern = 0;
  int chain_mismatches[CHAINS];

  // Compare one observed bit with its expected character, skipping unknowns
  function automatic void check_bit(logic observed, byte expected, string where);
    if (expected == "x") return;
    compared++;
    if (observed !== (expected == "1")) begin
      mismatches++;
      if (mismatches <= 20)
        $display("scan-pattern: mismatch at %s: observed %b, expected %s", where, observed, expected);
    end
  endfunction

  // Pulse the three clocks together, in shift and in the stuck-at capture
  task automatic pulse();
    #(PERIOD_NS * 0.1) {clk, ring_clk, tck} = '1;
    #(PERIOD_NS * 0.5) {clk, ring_clk, tck} = '0;
  endtask

  // Launch and capture on clk alone, one core period apart and each half a period wide, after scan_en has settled
  // for a shift period. The unload's first shift edge comes a shift period after the capture edge.
  real core_period_ns = 0;
  bit  drop_launch = 0;

  task automatic launch_capture();
    #(PERIOD_NS) clk = !drop_launch;
    #(core_period_ns / 2) clk = 0;
    #(core_period_ns / 2) clk = 1;
    #(core_period_ns / 2) clk = 0;
    #(PERIOD_NS * 0.5 - core_period_ns / 2);
  endtask

  // Watch the clock pins from the fall of scan_en to the end of each at-speed capture
  // The last shift pulse falls as the window opens, so a fall counts only after a rise inside the window.
  bit      at_speed = 0;
  bit      window = 0;
  realtime scan_en_fall = 0;
  realtime clk_rise = -1;
  realtime clk_rises[$];
  realtime widths[$];
  int      other_pulses = 0;

  always @(negedge scan_en) scan_en_fall = $realtime;

  always @(posedge clk)
    if (window) begin
      clk_rise = $realtime;
      clk_rises.push_back($realtime);
    end

  always @(negedge clk)
    if (window && clk_rise >= 0) begin
      widths.push_back($realtime - clk_rise);
      clk_rise = -1;
    end

  always @(posedge ring_clk or posedge tck)
    if (window) other_pulses++;

  // Lowest and highest of each waveform figure over the at-speed captures, in ps
  int pulses[2];
  int settle[2];
  int spacing[2];
  int width[2];

  function automatic void widen(ref int bounds[2], input int value, input bit first);
    if (first || value < bounds[0]) bounds[0] = value;
    if (first || value > bounds[1]) bounds[1] = value;
  endfunction

  function automatic string bounds_text(int bounds[2]);
    return bounds[0] == bounds[1] ? $sformatf("%0d", bounds[0]) : $sformatf("%0d to %0d", bounds[0], bounds[1]);
  endfunction

  // Fold the pulses of one capture into the run's figures
  function automatic void close_capture(bit first);
    widen(pulses, clk_rises.size(), first);
    widen(settle, clk_rises.size() ? int'((clk_rises[0] - scan_en_fall) * 1000) : 0, first);
    widen(spacing, clk_rises.size() == 2 ? int'((clk_rises[1] - clk_rises[0]) * 1000) : 0, first);
    foreach (widths[index]) widen(width, int'(widths[index] * 1000), first && index == 0);
    clk_rises.delete();
    widths.delete();
  endfunction

  initial begin
    string path;
    string kind;
    string driven_text;
    string expected_text;
    int file;
    int period_ps;
    logic [INPUT_BITS-1:0] inputs;
    logic [OUTPUT_BITS-1:0] outputs;

    void'($value$plusargs("first=%d", first_pattern));
    if ($value$plusargs("clk_period_ps=%d", period_ps)) core_period_ns = period_ps / 1000.0;
    drop_launch = $test$plusargs("drop_launch");
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("scan-pattern: no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan-pattern: cannot open %s", path);
      $finish;
    end
    $display("scan-pattern: vectors from %s, scan_mode 1, trst_n 0", path);
    if (core_period_ns > 0)
      $display("scan-pattern: at-speed captures give clk two pulses %0.3f ns apart%s, ring_clk and tck none",
               core_period_ns, drop_launch ? ", the launch pulse dropped" : "");

    while ($fscanf(file, "%s", kind) == 1 && kind != "E") begin
      if (kind == "S") begin
        // Shift one bit into every chain after comparing the scan outputs
        void'($fscanf(file, "%s %s", driven_text, expected_text));
        scan_en = 1;
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = driven_text[CHAINS - 1 - chain] == "1";
        #(PERIOD_NS * 0.4);
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int counted = mismatches;
          check_bit(scan_out[chain], expected_text[CHAINS - 1 - chain], $sformatf("shift %0d chain %0d, unload of pattern %0d", shifts, chain,
                                                          first_pattern + captures - 1));
          chain_mismatches[chain] += mismatches - counted;
        end
        pulse();
        shifts++;
      end else if (kind == "C") begin
        // Apply the inputs, strobe the outputs and pulse the capture clock
        void'($fscanf(file, "%s %s", driven_text, expected_text));
        if (driven_text.len() != INPUT_BITS || expected_text.len() != OUTPUT_BITS) begin
          $error("scan-pattern: capture line of %0d and %0d bits", driven_text.len(), expected_text.len());
          $finish;
        end
        for (int bit_index = 0; bit_index < INPUT_BITS; bit_index++)
          inputs[INPUT_BITS - 1 - bit_index] = driven_text[bit_index] == "1";
        {rst_n, req_valid, req_data, rsp_ready, ring_rst_n, ring_in_valid, ring_in_data, tms, tdi, trst_n} = inputs;
        scan_en = 0;
        #(PERIOD_NS * 0.4);
        outputs = {req_ready, rsp_valid, rsp_data, ring_out_valid, ring_out_data, tdo};
        for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++)
          check_bit(outputs[OUTPUT_BITS - 1 - bit_index], expected_text[bit_index],
                    $sformatf("pattern %0d output bit %0d", first_pattern + captures, OUTPUT_BITS - 1 - bit_index));
        pulse();
        captures++;
        $display("scan-pattern: pattern %0d captured after %0d shifts, %0d bits compared, %0d mismatches",
                 first_pattern + captures - 1, shifts, compared, mismatches);
      end else if (kind == "A") begin
        // Apply the inputs, let scan_en settle, then launch and capture at the core period without an output strobe
        void'($fscanf(file, "%s", driven_text));
        if (driven_text.len() != INPUT_BITS) begin
          $error("scan-pattern: at-speed capture line of %0d bits", driven_text.len());
          $finish;
        end
        if (core_period_ns <= 0 || core_period_ns > PERIOD_NS) begin
          $display("scan-pattern: FAIL, an at-speed capture needs +clk_period_ps= of the core clock, up to the shift period");
          $error("scan-pattern: no core period");
          $finish;
        end
        for (int bit_index = 0; bit_index < INPUT_BITS; bit_index++)
          inputs[INPUT_BITS - 1 - bit_index] = driven_text[bit_index] == "1";
        {rst_n, req_valid, req_data, rsp_ready, ring_rst_n, ring_in_valid, ring_in_data, tms, tdi, trst_n} = inputs;
        at_speed = 1;
        scan_en = 0;
        window = 1;
        launch_capture();
        window = 0;
        close_capture(captures == 0);
        captures++;
        $display("scan-pattern: pattern %0d launched and captured after %0d shifts, %0d bits compared, %0d mismatches",
                 first_pattern + captures - 1, shifts, compared, mismatches);
      end else begin
        $error("scan-pattern: unknown vector line %s", kind);
        $finish;
      end
    end
    $fclose(file);

    // Report the at-speed waveform as the clock pins saw it, and the chains that differ
    if (at_speed) begin
      string counts = "";
      $display("scan-pattern: at speed, %0d captures, %s clk pulses each, rising edges %s ps apart, %s ps wide, scan_en low %0d ps or more before launch, %0d ring_clk or tck pulses",
               captures, bounds_text(pulses), bounds_text(spacing), bounds_text(width), settle[0], other_pulses);
      foreach (chain_mismatches[chain]) counts = {counts, $sformatf(" %0d", chain_mismatches[chain])};
      if (mismatches) $display("scan-pattern: unload mismatches of chains 0 to %0d:%s", CHAINS - 1, counts);
    end

    if (captures == 0 || compared == 0) begin
      $display("scan-pattern: FAIL, no pattern was applied");
      $error("scan-pattern: no pattern");
    end else if (mismatches == 0) begin
      $display("scan-pattern: PASS, %0d patterns from %0d, %0d shifts, %0d bits compared", captures, first_pattern,
               shifts, compared);
    end else begin
      $display("scan-pattern: FAIL, %0d of %0d bits differ in %0d patterns from %0d", mismatches, compared, captures,
               first_pattern);
      $error("scan-pattern: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule

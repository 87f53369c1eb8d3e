// Scan pattern testbench

`timescale 1ns/1ps

module scan_pattern_tb;

  localparam int CHAINS = 16;
  localparam int INPUT_BITS = 408;
  localparam int OUTPUT_BITS = 148;
  localparam real PERIOD_NS = 10.0;

  logic         shift_clock = 0;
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

  // Every clock takes the shift clock, so capture pulses all domains at once
  kvs_slice dut (
    .clk            (shift_clock),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .ring_clk       (shift_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (shift_clock),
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

  task automatic pulse();
    #(PERIOD_NS * 0.1) shift_clock = 1;
    #(PERIOD_NS * 0.5) shift_clock = 0;
  endtask

  initial begin
    string path;
    string kind;
    string driven_text;
    string expected_text;
    int file;
    logic [INPUT_BITS-1:0] inputs;
    logic [OUTPUT_BITS-1:0] outputs;

    void'($value$plusargs("first=%d", first_pattern));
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

    while ($fscanf(file, "%s", kind) == 1 && kind != "E") begin
      if (kind == "S") begin
        // Shift one bit into every chain after comparing the scan outputs
        void'($fscanf(file, "%s %s", driven_text, expected_text));
        scan_en = 1;
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = driven_text[CHAINS - 1 - chain] == "1";
        #(PERIOD_NS * 0.4);
        for (int chain = 0; chain < CHAINS; chain++)
          check_bit(scan_out[chain], expected_text[CHAINS - 1 - chain], $sformatf("shift %0d chain %0d, unload of pattern %0d", shifts, chain,
                                                          first_pattern + captures - 1));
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
      end else begin
        $error("scan-pattern: unknown vector line %s", kind);
        $finish;
      end
    end
    $fclose(file);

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

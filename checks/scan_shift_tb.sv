// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_SHIFTS = 2 * MAX_LENGTH + 64;
  localparam int HEADER = 14;
  localparam real PERIOD_NS = 10.0;

  logic         shift_clock = 0;
  logic         req_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tdo;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Every clock takes the shift clock, so the chains shift in one phase
  kvs_slice dut (
    .clk            (shift_clock),
    .rst_n          (1'b0),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       ('0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b0),
    .rsp_data       (rsp_data),
    .ring_clk       (shift_clock),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (shift_clock),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int       expected_length [CHAINS];
  int       expected_inversion [CHAINS];
  int       shifts;
  logic     observed [CHAINS][MAX_SHIFTS];

  // Three ones, the chain number with each bit followed by its complement, three zeros, then 0011 repeated
  // The header fixes the delay of the sequence at scan_out and tells the chains apart.
  function automatic bit pattern(int chain, int index);
    if (index < 3) return 1'b1;
    if (index < 11) return bit'(chain >> ((index - 3) / 2)) ^ bit'((index - 3) % 2);
    if (index < HEADER) return 1'b0;
    return ((index - HEADER) % 4) >= 2;
  endfunction

  // Read the expected length and inversion of every chain
  task automatic read_expectations();
    string path;
    int file;
    int chain;
    int length;
    int inversion;
    int count = 0;
    int longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("scan-shift: no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan-shift: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $error("scan-shift: bad table row: chain %0d length %0d", chain, length);
        $finish;
      end
      expected_length[chain] = length;
      expected_inversion[chain] = inversion;
      if (length > longest) longest = length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $error("scan-shift: %0d chains in %s, expected %0d", count, path, CHAINS);
      $finish;
    end
    shifts = 2 * longest + 32;
  endtask

  // Drive one bit into every chain, sample the outputs, then pulse the clock
  task automatic shift_all();
    for (int index = 0; index < shifts; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, index);
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][index] = scan_out[chain];
      #(PERIOD_NS * 0.1) shift_clock = 1;
      #(PERIOD_NS * 0.5) shift_clock = 0;
      if (index % 256 == 255) $display("scan-shift: %0d of %0d shifts", index + 1, shifts);
    end
  endtask

  // Count the output bits that match the input sequence delayed by a length and inverted or not
  function automatic int match_count(int chain, int length, bit inversion);
    int count = 0;
    for (int index = length; index < shifts; index++)
      if (observed[chain][index] === (pattern(chain, index - length) ^ inversion)) count++;
    return count;
  endfunction

  function automatic bit fits(int chain, int length, bit inversion);
    for (int index = length; index < shifts; index++)
      if (observed[chain][index] !== (pattern(chain, index - length) ^ inversion)) return 0;
    return 1;
  endfunction

  initial begin
    automatic int failures = 0;
    read_expectations();
    $display("scan-shift: %0d shifts at %0.0f MHz on %0d chains, scan_mode 1, scan_en 1, trst_n 0",
             shifts, 1000.0 / PERIOD_NS, CHAINS);
    shift_all();

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = 0;
      automatic int length = 0;
      automatic int inversion = 0;
      automatic int first_known = -1;
      automatic int best = -1;
      automatic int best_length = 0;
      automatic int best_inversion = 0;

      for (int index = 0; index < shifts && first_known < 0; index++)
        if (!$isunknown(observed[chain][index])) first_known = index;

      // Find every length and inversion that reproduces the whole sequence
      for (int candidate = 1; candidate < shifts - HEADER; candidate++)
        for (int flip = 0; flip < 2; flip++)
          if (fits(chain, candidate, bit'(flip))) begin
            found++;
            length = candidate;
            inversion = flip;
          end

      // Find the closest fit for the report
      if (found != 1)
        for (int candidate = 1; candidate < shifts - HEADER; candidate++)
          for (int flip = 0; flip < 2; flip++) begin
            automatic int share = match_count(chain, candidate, bit'(flip)) * 1000 / (shifts - candidate);
            if (share > best) begin
              best = share;
              best_length = candidate;
              best_inversion = flip;
            end
          end

      if (found == 1 && length == expected_length[chain] && inversion == expected_inversion[chain]) begin
        $display("scan-shift: chain %2d length %0d inversion %0d, first known output after %0d shifts",
                 chain, length, inversion, first_known);
      end else begin
        failures++;
        if (found == 1)
          $display("scan-shift: chain %2d length %0d inversion %0d, expected length %0d inversion %0d",
                   chain, length, inversion, expected_length[chain], expected_inversion[chain]);
        else
          $display("scan-shift: chain %2d sequence not found at scan_out (%0d fits; closest %0d.%0d%% at length %0d inversion %0d), expected length %0d inversion %0d",
                   chain, found, best / 10, best % 10, best_length, best_inversion,
                   expected_length[chain], expected_inversion[chain]);
      end
    end

    if (failures == 0) begin
      $display("scan-shift: PASS, %0d chains shift their length", CHAINS);
    end else begin
      $display("scan-shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
      $error("scan-shift: %0d chains wrong", failures);
    end
    $finish;
  end

endmodule

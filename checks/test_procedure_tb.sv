// Test note procedure

`timescale 1ns/1ps

module test_procedure_tb;
  import test_note_pkg::*;

  localparam int CHAINS = $size(CHAIN_FLOPS);
  localparam int RECORDS = $size(RECORD_INSTANCE);
  localparam int MAX_WIDTH = 256;
  localparam int MAX_PULSES = 4096;
  localparam int MAX_POLLS = 50;

  // Stuck cells of the metadata and bucket macros
  // The key macro takes the stuck cell of the note's worked example.
  localparam string META_FAULT_INSTANCE = "u_meta_mem_1";
  localparam int    META_FAULT_ROW = 165;
  localparam int    META_FAULT_BIT = 63;
  localparam bit    META_FAULT_STUCK = 1'b1;
  localparam string BUCKET_FAULT_INSTANCE = "u_bucket_mem_3";
  localparam int    BUCKET_FAULT_ROW = 3;
  localparam int    BUCKET_FAULT_BIT = 127;
  localparam bit    BUCKET_FAULT_STUCK = 1'b0;

  // Subset of macros for the masked run: K0, K1, M0, M2, B1 and B3
  localparam bit [11:0] SUBSET_MASK = 12'b1010_0101_0011;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         tck = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         trst_n = 0;
  logic         scan_en = 0;
  logic         scan_en_delayed = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic         req_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tdo;
  logic [15:0]  scan_out;

  kvs_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       ('0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b0),
    .rsp_data       (rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en_delayed),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real clk_period_ns = 1000.0 / BIST_CLK_MHZ;
  localparam real POWER_UP_SETTLE_NS = 5.0;
  real ring_period_ns = 1000.0 / BIST_RING_CLK_MHZ;
  real tck_period_ns = 1000.0 / BIST_TCK_MHZ;
  real shift_period_ns = 1000.0 / SHIFT_MHZ;
  real capture_period_ns = 1000.0 / CAPTURE_CLK_MHZ;
  real scan_en_budget_ns = -1.0;

  string   steps = "tap,bist,faults,flush,capture";
  int      failures = 0;
  int      checks = 0;
  int      steps_run = 0;
  bit      free_clocks = 0;
  bit      in_reset_state = 1;
  realtime edge_time;
  int      tck_edges = 0;
  realtime capture_time;
  realtime apply_time;
  int      tdo_faults = 0;
  bit      in_flush = 0;
  realtime last_rise;
  realtime last_fall;
  realtime tck_rise = 0;
  real     scan_out_latest = 0;
  real     tdo_latest = 0;

  // Deliver scan_en as late as its shift budget allows
  // No sign-off mode times scan_en, so the netlist gets it after the budget of its port in shift mode, and a
  // capture pulse that comes sooner after its fall acts as a shift.
  always @(scan_en) scan_en_delayed <= #(scan_en_budget_ns) scan_en;

  // Time the outputs against the clock edge that launched them
  always @(scan_out) if (in_flush && $realtime - last_rise > scan_out_latest) scan_out_latest = $realtime - last_rise;
  always @(negedge tck) last_fall = $realtime;
  always @(tdo) if (free_clocks && trst_n === 1'b1 && $realtime - last_fall > tdo_latest) tdo_latest = $realtime - last_fall;

  // Run the three clocks apart at the BIST frequencies, stopping low
  always begin
    wait (free_clocks);
    #(clk_period_ns / 2) clk = 1;
    #(clk_period_ns / 2) clk = 0;
  end

  always begin
    wait (free_clocks);
    #(ring_period_ns / 2) ring_clk = 1;
    #(ring_period_ns / 2) ring_clk = 0;
  end

  // Note the time of each rising TCK edge before the edge wakes the tasks
  always begin
    wait (free_clocks);
    #(tck_period_ns / 2);
    tck_rise = $realtime;
    tck = 1;
    #(tck_period_ns / 2) tck = 0;
  end

  function automatic bit selected(string name);
    for (int position = 0; position + name.len() <= steps.len(); position++)
      if (steps.substr(position, position + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  function automatic void check(bit ok, string step, string text);
    checks++;
    if (!ok) failures++;
    $display("test-procedure: %s: %s: %s", step, ok ? "PASS" : "FAIL", text);
  endfunction

  //--------------------------------------------------------------------------
  // TAP, by the note's edge tables

  // Wait until the given time after a rising TCK edge, after the next edge once that time has passed
  task automatic after_rise(real offset_ns);
    if ($realtime - tck_rise > offset_ns) @(posedge tck);
    #(tck_rise + offset_ns - $realtime);
  endtask

  // One rising TCK edge: set TMS and TDI late in the note's window, sample TDO at the edge
  task automatic tap_edge(bit tms_level, bit tdi_level, output logic tdo_level);
    after_rise(TAP_INPUT_LATEST_NS);
    tms = tms_level;
    tdi = tdi_level;
    @(posedge tck);
    tdo_level = tdo;
    edge_time = $realtime;
    tck_edges++;
  endtask

  // TDO must be 0 outside the shift states
  task automatic expect_tdo_low(logic tdo_level, string where);
    if (tdo_level !== 1'b0) begin
      tdo_faults++;
      if (tdo_faults <= 5) $display("test-procedure: tdo is %b %s at %0.3f ns", tdo_level, where, $realtime);
    end
  endtask

  task automatic goto_idle();
    logic out;
    if (in_reset_state) begin
      tap_edge(1'b0, 1'b0, out);
      expect_tdo_low(out, "leaving Test-Logic-Reset");
      in_reset_state = 0;
    end
  endtask

  task automatic idle(int cycles);
    logic out;
    goto_idle();
    repeat (cycles) begin
      tap_edge(1'b0, 1'b0, out);
      expect_tdo_low(out, "in Run-Test/Idle");
    end
  endtask

  task automatic reset_by_tms();
    logic out;
    repeat (TMS_RESET_EDGES) tap_edge(1'b1, 1'b0, out);
    in_reset_state = 1;
  endtask

  // Pull trst_n low at the start of the note's window and release it at the end, after the note's low time
  task automatic reset_by_trst();
    after_rise(TRST_EARLIEST_NS);
    trst_n = 0;
    #(TRST_LOW_NS);
    after_rise(TRST_LATEST_NS);
    trst_n = 1;
    in_reset_state = 1;
  endtask

  // Load an instruction, leaving out the first edge from Run-Test/Idle
  task automatic load_instruction(int code, output int captured);
    logic out;
    int first;
    captured = 0;
    first = in_reset_state ? 1 : 2;
    for (int edge_number = first; edge_number <= IR_TMS.len(); edge_number++) begin
      automatic int bit_number = edge_number - IR_FIRST_BIT_EDGE;
      automatic bit data = (bit_number >= 0 && bit_number < IR_WIDTH) ? code[bit_number] : 1'b0;
      tap_edge(IR_TMS[edge_number - 1] == "1", data, out);
      if (bit_number >= 0 && bit_number < IR_WIDTH) captured[bit_number] = out;
      else expect_tdo_low(out, $sformatf("at instruction load edge %0d", edge_number));
    end
    in_reset_state = 0;
  endtask

  // Shift a data register from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_data(bit [MAX_WIDTH-1:0] data_in, int width, output logic [MAX_WIDTH-1:0] data_out);
    logic out;
    int head;
    int total;
    goto_idle();
    data_out = '0;
    head = DR_HEAD_TMS.len();
    total = head + width + DR_TAIL_TMS.len();
    for (int edge_number = 1; edge_number <= total; edge_number++) begin
      automatic int shift_index = edge_number - head - 1;
      automatic int tail_index = edge_number - head - width - 1;
      automatic int bit_number = edge_number - DR_FIRST_TDO_EDGE;
      automatic bit tms_level;
      automatic bit data;
      if (edge_number <= head) tms_level = DR_HEAD_TMS[edge_number - 1] == "1";
      else if (shift_index < width) tms_level = shift_index == width - 1;
      else tms_level = DR_TAIL_TMS[tail_index] == "1";
      data = (shift_index >= 0 && shift_index < width) ? data_in[shift_index] : 1'b0;
      tap_edge(tms_level, data, out);
      if (bit_number >= 0 && bit_number < width) data_out[bit_number] = out;
      else expect_tdo_low(out, $sformatf("at data shift edge %0d", edge_number));
      if (edge_number == DR_CAPTURE_EDGE) capture_time = edge_time;
      if (tail_index == DR_APPLY_EDGE_AFTER_SHIFT - 1) apply_time = edge_time;
    end
  endtask

  //--------------------------------------------------------------------------
  // BIST, by the note's steps

  function automatic bit [MAX_WIDTH-1:0] control_value(bit start, bit [11:0] mask);
    bit [MAX_WIDTH-1:0] value = '0;
    value[START_BIT] = start;
    for (int i = 0; i <= MASK_HIGH - MASK_LOW; i++) value[MASK_LOW + i] = mask[i];
    return value;
  endfunction

  function automatic bit [MAX_WIDTH-1:0] done_value(bit [11:0] mask);
    bit [MAX_WIDTH-1:0] value = '0;
    value[CTRL_DONE_BIT] = 1'b1;
    for (int i = 0; i <= MASK_HIGH - MASK_LOW; i++) value[MASK_LOW + i] = mask[i];
    return value;
  endfunction

  function automatic bit [31:0] record_of(logic [MAX_WIDTH-1:0] result, int record);
    bit [31:0] value = '0;
    for (int i = 0; i < RECORD_WIDTH; i++) value[i] = result[RECORD_LOW_BIT[record] + i];
    return value;
  endfunction

  function automatic int field(bit [31:0] record, int low, int high);
    return int'((record >> low) & ((32'd1 << (high - low + 1)) - 1));
  endfunction

  // Start, wait, poll until done and read the records
  task automatic run_bist(string step, bit [MAX_WIDTH-1:0] start, bit [11:0] mask,
                          output logic [MAX_WIDTH-1:0] result, output int cycles, output int edges);
    int captured;
    int first_edge = tck_edges;
    int polls;
    logic [MAX_WIDTH-1:0] out;
    bit [MAX_WIDTH-1:0] poll;
    realtime started;
    load_instruction(IR_BIST_CTRL, captured);
    check(captured == IR_CAPTURE, step, $sformatf("Capture-IR gave 0x%0h while loading BIST_CTRL", captured));
    shift_data(start, BIST_CTRL_WIDTH, out);
    started = apply_time;
    $display("test-procedure: %s: BIST_CTRL 0x%0h applied at %0.3f ns, %0d TCK cycles in Run-Test/Idle",
             step, start, started, IDLE_BEFORE_POLL);
    idle(IDLE_BEFORE_POLL);
    poll = start;
    poll[START_BIT] = 1'b0;
    polls = 0;
    do begin
      shift_data(poll, BIST_CTRL_WIDTH, out);
      polls++;
    end while (out[CTRL_DONE_BIT] !== 1'b1 && polls < MAX_POLLS);
    cycles = int'((capture_time - started) / clk_period_ns);
    check(out[CTRL_DONE_BIT] === 1'b1, step, $sformatf("done seen in poll %0d, %0d clk cycles (%0.2f us) after the start",
                                                       polls, cycles, (capture_time - started) / 1000.0));
    check(out[BIST_CTRL_WIDTH-1:0] === done_value(mask), step,
          $sformatf("BIST_CTRL captured 0x%0h when done, expected 0x%0h", out[BIST_CTRL_WIDTH-1:0], done_value(mask)));
    check(cycles >= MARCH_CYCLES, step, $sformatf("run of %0d clk cycles covers the %0d March C- operations",
                                                   cycles, MARCH_CYCLES));
    load_instruction(IR_BIST_RESULT, captured);
    shift_data('0, BIST_RESULT_WIDTH, result);
    edges = tck_edges - first_edge;
    check(result[RESULT_VALID_BIT] === 1'b1 && result[RESULT_BUSY_BIT] === 1'b0 && !$isunknown(result), step,
          $sformatf("BIST_RESULT valid %b busy %b, %0s", result[RESULT_VALID_BIT], result[RESULT_BUSY_BIT],
                    $isunknown(result) ? "unknown bits" : "every bit known"));
  endtask

  // Find the failing records and name the cell by the note's tables
  task automatic locate(string step, logic [MAX_WIDTH-1:0] result, string planted_instance, int row, int bit_index,
                        bit stuck, output int failing_record);
    int failing = 0;
    failing_record = -1;
    for (int record = 0; record < RECORDS; record++) begin
      automatic bit [31:0] value = record_of(result, record);
      if (field(value, FIELD_PASS_LOW, FIELD_PASS_HIGH) == 0 && field(value, FIELD_ELEMENT_LOW, FIELD_ELEMENT_HIGH) != 0) begin
        automatic int element = field(value, FIELD_ELEMENT_LOW, FIELD_ELEMENT_HIGH);
        automatic int found_row = field(value, FIELD_ADDRESS_LOW, FIELD_ADDRESS_HIGH);
        automatic int found_bit = field(value, FIELD_BIT_LOW, FIELD_BIT_HIGH);
        automatic int found_stuck = element == STUCK_AT_0_ELEMENT ? 0 : element == STUCK_AT_1_ELEMENT ? 1 : -1;
        failing++;
        failing_record = record;
        check(RECORD_INSTANCE[record] == planted_instance && found_row == row && found_bit == bit_index &&
              found_stuck == int'(stuck) && found_bit < RECORD_WORD_WIDTH[record], step,
              $sformatf("record %0d reads 0x%05h: %s (%s) row %0d bit %0d, element %0d, stuck at %0d; planted %s row %0d bit %0d stuck at %0d",
                        record, value, RECORD_NAME[record], RECORD_INSTANCE[record], found_row, found_bit, element,
                        found_stuck, planted_instance, row, bit_index, stuck));
      end else if (value != RECORD_PASSED) begin
        failing++;
        check(0, step, $sformatf("record %0d reads 0x%05h, neither a pass nor a failure", record, value));
      end
    end
    check(failing == 1, step, $sformatf("%0d failing records, expected one", failing));
  endtask

  // Plant a stuck cell in a macro model, run all macros and locate the cell
  task automatic fault_run(string step, string planted_instance, int row, int bit_index, bit stuck,
                           output logic [MAX_WIDTH-1:0] result, output int failing_record);
    int number;
    int cycles;
    int edges;
    int base;
    base = planted_instance.substr(2, 4) == "key" ? kvs_sram_fault_pkg::KEY_BASE :
           planted_instance.substr(2, 5) == "meta" ? kvs_sram_fault_pkg::META_BASE : kvs_sram_fault_pkg::BUCKET_BASE;
    number = kvs_sram_fault_pkg::number_from_path(planted_instance, base);
    $display("test-procedure: %s: planting %s row %0d bit %0d stuck at %0d", step, planted_instance, row, bit_index, stuck);
    kvs_sram_fault_pkg::inject(number, row, bit_index, stuck);
    run_bist(step, START_ALL, 12'hFFF, result, cycles, edges);
    kvs_sram_fault_pkg::remove();
    locate(step, result, planted_instance, row, bit_index, stuck, failing_record);
  endtask

  //--------------------------------------------------------------------------
  // Steps

  task automatic power_up();
    $display("test-procedure: power-up: scan_mode %0d, scan_en %0d, clk %0d MHz, ring_clk %0d MHz, TCK %0d MHz",
             BIST_SCAN_MODE, BIST_SCAN_EN, BIST_CLK_MHZ, BIST_RING_CLK_MHZ, BIST_TCK_MHZ);
    scan_mode = BIST_SCAN_MODE;
    scan_en = BIST_SCAN_EN;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;

    // Let the power-up levels settle before the first clock edge
    // With routed delays at SS the levels of time 0 ripple on for up to 0.83 ns, which the first clk edge reached
    // at 1 GHz.
    #(POWER_UP_SETTLE_NS);
    free_clocks = 1;
    fork
      #(RESET_CLK_CYCLES * clk_period_ns + 0.3) rst_n = 1;
      #(RING_RESET_CYCLES * ring_period_ns + 0.3) ring_rst_n = 1;
    join
    $display("test-procedure: power-up: rst_n released after %0d clk cycles, ring_rst_n after %0d ring_clk cycles",
             RESET_CLK_CYCLES, RING_RESET_CYCLES);
    after_rise(TRST_LATEST_NS);
    trst_n = 1;
    in_reset_state = 1;
  endtask

  task automatic tap_steps();
    logic [MAX_WIDTH-1:0] out;
    bit [MAX_WIDTH-1:0] pattern;
    int captured;

    // IDCODE after the trst_n reset, without an instruction load
    shift_data('0, IDCODE_WIDTH, out);
    check(out[31:0] === IDCODE_VALUE, "idcode", $sformatf("IDCODE after trst_n reads 0x%08h, note 0x%08h",
                                                          out[31:0], IDCODE_VALUE));

    // Capture-IR value and IDCODE by its instruction
    load_instruction(IR_IDCODE, captured);
    check(captured == IR_CAPTURE, "idcode", $sformatf("Capture-IR gave 0b%04b, note 0b%04b", captured, IR_CAPTURE));
    shift_data('0, IDCODE_WIDTH, out);
    check(out[31:0] === IDCODE_VALUE, "idcode", $sformatf("IDCODE instruction reads 0x%08h", out[31:0]));

    // BYPASS and an unlisted code: one bit of delay after the captured bit
    pattern = 256'hA5C3_0F96_6E1D_B247;
    for (int i = 0; i < 3; i++) begin
      automatic int code = i == 0 ? IR_BYPASS : i == 1 ? OTHER_CODES[0] : OTHER_CODES[$size(OTHER_CODES) - 1];
      automatic int capture = i == 0 ? BYPASS_CAPTURE : OTHER_CAPTURE;
      automatic int width = i == 0 ? BYPASS_WIDTH : OTHER_WIDTH;
      automatic int delayed = 0;
      load_instruction(code, captured);
      shift_data(pattern, 64 + width, out);
      for (int k = 0; k < 64; k++) if (out[k + width] === pattern[k]) delayed++;
      check(out[0] === 1'(capture) && delayed == 64, "bypass",
            $sformatf("code 0x%0h captures %b, %0d of 64 bits come out after %0d bit of delay",
                      code, out[0], delayed, width));
    end

    // Five TMS-high edges from Shift-DR with BYPASS selected, then IDCODE again
    load_instruction(IR_BYPASS, captured);
    begin
      logic unused;
      for (int edge_number = 1; edge_number <= DR_HEAD_TMS.len(); edge_number++)
        tap_edge(DR_HEAD_TMS[edge_number - 1] == "1", 1'b0, unused);
      repeat (7) tap_edge(1'b0, 1'b1, unused);
    end
    reset_by_tms();
    shift_data('0, IDCODE_WIDTH, out);
    check(out[31:0] === IDCODE_VALUE, "tms-reset",
          $sformatf("IDCODE after %0d TMS-high edges from Shift-DR reads 0x%08h", TMS_RESET_EDGES, out[31:0]));

    // trst_n from Run-Test/Idle with BYPASS selected
    load_instruction(IR_BYPASS, captured);
    reset_by_trst();
    shift_data('0, IDCODE_WIDTH, out);
    check(out[31:0] === IDCODE_VALUE, "trst-reset",
          $sformatf("IDCODE after trst_n low for %0d ns reads 0x%08h", TRST_LOW_NS, out[31:0]));
    reset_by_tms();
  endtask

  task automatic bist_steps();
    logic [MAX_WIDTH-1:0] result;
    int cycles;
    int edges;
    bit [MAX_WIDTH-1:0] subset_start;

    // All 12 macros, with the note's values
    check(control_value(1'b1, 12'hFFF) == START_ALL && control_value(1'b0, 12'hFFF) == POLL_ALL &&
          done_value(12'hFFF) == DONE_CAPTURE_ALL, "bist-all",
          $sformatf("start 0x%0h, poll 0x%0h and done 0x%0h agree with the BIST_CTRL table",
                    START_ALL, POLL_ALL, DONE_CAPTURE_ALL));
    run_bist("bist-all", START_ALL, 12'hFFF, result, cycles, edges);
    check(result[BIST_RESULT_WIDTH-1:0] === RESULT_PASS_ALL[BIST_RESULT_WIDTH-1:0], "bist-all",
          $sformatf("BIST_RESULT reads 0x%0h", result[BIST_RESULT_WIDTH-1:0]));
    for (int record = 0; record < RECORDS; record++)
      if (record_of(result, record) != RECORD_PASSED)
        check(0, "bist-all", $sformatf("record %0d (%s) reads 0x%05h", record, RECORD_NAME[record], record_of(result, record)));
    check(cycles - START_TO_DONE_SEEN <= int'(tck_period_ns / clk_period_ns) + 1 &&
          START_TO_DONE_SEEN - cycles <= int'(tck_period_ns / clk_period_ns) + 1, "bist-all",
          $sformatf("start to the poll that saw done %0d clk cycles, %0.2f us; note %0d, within one TCK period",
                    cycles, cycles * clk_period_ns / 1000.0, START_TO_DONE_SEEN));
    check(edges == RUN_TCK_CYCLES, "bist-all",
          $sformatf("%0d TCK cycles from loading BIST_CTRL to the last BIST_RESULT bit, %0.2f us; note %0d", edges,
                    edges * tck_period_ns / 1000.0, RUN_TCK_CYCLES));
    reset_by_tms();

    // A subset by the note's formula, returning by trst_n
    subset_start = MASK_OFFSET + MASK_FACTOR * SUBSET_MASK;
    check(subset_start == control_value(1'b1, SUBSET_MASK), "bist-subset",
          $sformatf("%0d + %0d x mask 0x%03h gives 0x%0h, as the BIST_CTRL table", MASK_OFFSET, MASK_FACTOR,
                    SUBSET_MASK, subset_start));
    run_bist("bist-subset", subset_start, SUBSET_MASK, result, cycles, edges);
    begin
      automatic int right = 0;
      for (int record = 0; record < RECORDS; record++)
        if (record_of(result, record) == (SUBSET_MASK[record] ? RECORD_PASSED : RECORD_OUT_OF_MASK)) right++;
      check(right == RECORDS, "bist-subset",
            $sformatf("%0d of %0d records read passed inside the mask 0x%03h and 0x%05h outside", right, RECORDS,
                      SUBSET_MASK, RECORD_OUT_OF_MASK));
    end
    reset_by_trst();
  endtask

  task automatic fault_steps();
    logic [MAX_WIDTH-1:0] result;
    int record;

    // The worked example in a key macro
    fault_run("fault-key", EXAMPLE_INSTANCE, EXAMPLE_ROW, EXAMPLE_BIT, EXAMPLE_STUCK, result, record);
    check(record == EXAMPLE_RECORD_NUMBER && record_of(result, record) == EXAMPLE_RECORD, "fault-key",
          $sformatf("record %0d reads 0x%05h, the worked example gives record %0d 0x%05h", record,
                    record >= 0 ? record_of(result, record) : 0, EXAMPLE_RECORD_NUMBER, EXAMPLE_RECORD));
    check(result[BIST_RESULT_WIDTH-1:0] === EXAMPLE_RESULT[BIST_RESULT_WIDTH-1:0], "fault-key",
          $sformatf("BIST_RESULT reads 0x%0h, as the worked example", result[BIST_RESULT_WIDTH-1:0]));
    reset_by_tms();

    fault_run("fault-meta", META_FAULT_INSTANCE, META_FAULT_ROW, META_FAULT_BIT, META_FAULT_STUCK, result, record);
    reset_by_tms();
    fault_run("fault-bucket", BUCKET_FAULT_INSTANCE, BUCKET_FAULT_ROW, BUCKET_FAULT_BIT, BUCKET_FAULT_STUCK, result,
              record);
    reset_by_trst();
  endtask

  // Shift zeros as long as each chain, then the flush pattern, and compare from pulse N on
  task automatic flush_steps();
    int longest = 0;
    int pulses;
    bit stimulus [CHAINS][MAX_PULSES];
    logic observed [CHAINS][MAX_PULSES];

    free_clocks = 0;
    #(2 * ring_period_ns + tck_period_ns);
    scan_mode = SHIFT_SCAN_MODE;
    scan_en = SHIFT_SCAN_EN;
    trst_n = SHIFT_TRST_N;
    rst_n = 0;
    ring_rst_n = 0;
    clk = 0;
    ring_clk = 0;
    tck = 0;
    foreach (CHAIN_FLOPS[chain]) if (CHAIN_FLOPS[chain] > longest) longest = CHAIN_FLOPS[chain];
    pulses = 2 * longest + FLUSH_EXTRA;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int pulse = 0; pulse < pulses; pulse++)
        stimulus[chain][pulse] = pulse < CHAIN_FLOPS[chain] ? 1'b0 :
                                 FLUSH_PATTERN[(pulse - CHAIN_FLOPS[chain]) % FLUSH_PATTERN.len()] == "1";
    $display("test-procedure: flush: %0d pulses of clk, ring_clk and tck together at %0d MHz, scan_mode %0d, scan_en %0d, trst_n %0d, scan_in by %0.1f ns, strobe at %0.1f ns",
             pulses, SHIFT_MHZ, SHIFT_SCAN_MODE, SHIFT_SCAN_EN, SHIFT_TRST_N, SCAN_IN_LATEST_NS, SCAN_OUT_STROBE_NS);

    // Drive scan_in late and strobe scan_out early in each period, as the shift timing table allows
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][0];
    #(shift_period_ns);
    in_flush = 1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      clk = 1;
      ring_clk = 1;
      tck = 1;
      last_rise = $realtime;
      fork
        begin
          #(SCAN_IN_LATEST_NS);
          for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = pulse + 1 < pulses ? stimulus[chain][pulse + 1] : 1'b0;
        end
        begin
          #(shift_period_ns / 2);
          clk = 0;
          ring_clk = 0;
          tck = 0;
        end
        begin
          #(SCAN_OUT_STROBE_NS);
          for (int chain = 0; chain < CHAINS; chain++) observed[chain][pulse + 1] = scan_out[chain];
        end
      join
      #(shift_period_ns - $realtime + last_rise);
      if ((pulse + 1) % 256 == 0) $display("test-procedure: flush: %0d of %0d pulses", pulse + 1, pulses);
    end
    in_flush = 0;
    check(scan_out_latest < SCAN_OUT_STROBE_NS, "flush",
          $sformatf("scan_out settled %0.3f ns after the rising edge at the latest, strobed at %0.3f ns",
                    scan_out_latest, SCAN_OUT_STROBE_NS));

    // Compare every bit that has passed the whole chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_FLOPS[chain];
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int after = length; after <= pulses; after++) begin
        automatic bit expected = stimulus[chain][after - length] ^ bit'(CHAIN_INVERTED[chain]);
        if (observed[chain][after] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = after;
        end
      end
      check(wrong == 0, "flush", $sformatf("chain %2d, %0d flops, %0s: %0d bits compared, %0d wrong%0s", chain, length,
                                           CHAIN_INVERTED[chain] ? "inverted" : "not inverted", pulses - length + 1, wrong,
                                           first_wrong < 0 ? "" : $sformatf(", first after %0d pulses", first_wrong)));
    end
  endtask

  // One shift period from its rising edge: scan_in changes late and scan_out is strobed early
  task automatic shift_pulse(logic [15:0] next_in, output logic [15:0] strobed);
    realtime rise;
    clk = 1;
    ring_clk = 1;
    tck = 1;
    rise = $realtime;
    fork
      #(SCAN_IN_LATEST_NS) scan_in = next_in;
      begin
        #(shift_period_ns / 2);
        clk = 0;
        ring_clk = 0;
        tck = 0;
      end
      #(SCAN_OUT_STROBE_NS) strobed = scan_out;
    join
    #(shift_period_ns - $realtime + rise);
  endtask

  // Load TEST bit 0 with 0, capture once with rst_n low after the note's settle time, and unload the bit
  task automatic capture_steps();
    int length = CHAIN_FLOPS[TEST_CHAIN];
    logic [15:0] load_in = '0;
    logic [15:0] strobed;
    logic unloaded;
    logic loaded;
    free_clocks = 0;
    #(2 * ring_period_ns + tck_period_ns);
    clk = 0;
    ring_clk = 0;
    tck = 0;
    scan_mode = SHIFT_SCAN_MODE;
    scan_en = SHIFT_SCAN_EN;
    trst_n = SHIFT_TRST_N;
    rst_n = 0;
    ring_rst_n = 0;

    // A constant level into the chain leaves every flop as it is if a capture pulse shifts instead
    load_in[TEST_CHAIN] = bit'(TEST_INVERTED);
    scan_in = load_in;
    $display("test-procedure: capture: loading chain %0d with %0d pulses of %b, so that TEST bit 0 at flop %0d holds 0",
             TEST_CHAIN, length, load_in[TEST_CHAIN], TEST_FLOP);
    #(shift_period_ns);
    repeat (length) shift_pulse(load_in, strobed);
    loaded = strobed[TEST_CHAIN];

    // Drop scan_en the note's time before one capture pulse at the part's clk frequency
    $display("test-procedure: capture: scan_en low %0.1f ns before one clk pulse at %0d MHz, scan_en reaches the netlist after %0.1f ns",
             SCAN_EN_SETTLE_NS, CAPTURE_CLK_MHZ, scan_en_budget_ns);
    scan_en = 0;
    #(SCAN_EN_SETTLE_NS);
    clk = 1;
    #(capture_period_ns / 2) clk = 0;
    #(capture_period_ns / 2);

    // Unload until the bit reaches scan_out
    scan_en = SHIFT_SCAN_EN;
    #(shift_period_ns);
    #(SCAN_OUT_STROBE_NS) strobed = scan_out;
    #(shift_period_ns - SCAN_OUT_STROBE_NS);
    repeat (length - TEST_FLOP) shift_pulse(load_in, strobed);
    unloaded = strobed[TEST_CHAIN] ^ bit'(TEST_INVERTED) ^ bit'(CHAIN_INVERTED[TEST_CHAIN]);
    check(loaded === bit'(TEST_INVERTED) ^ bit'(CHAIN_INVERTED[TEST_CHAIN]), "capture",
          $sformatf("chain %0d gave scan_out %b at the end of the load", TEST_CHAIN, loaded));
    check(unloaded === 1'b1, "capture",
          $sformatf("TEST bit 0 (chain %0d, flop %0d) unloads %b after %0d pulses, expected 1 from the capture with rst_n low",
                    TEST_CHAIN, TEST_FLOP, unloaded, length - TEST_FLOP));
  endtask

  initial begin
    void'($value$plusargs("steps=%s", steps));
    $display("test-procedure: steps %s", steps);
    if (!$value$plusargs("scan_en_budget_ns=%f", scan_en_budget_ns) || scan_en_budget_ns <= 0) begin
      $display("test-procedure: FAIL, no scan_en budget given (+scan_en_budget_ns)");
      $finish;
    end
    if (selected("tap") || selected("bist") || selected("faults")) begin
      power_up();
      if (selected("tap")) begin
        tap_steps();
        steps_run++;
      end
      if (selected("bist")) begin
        bist_steps();
        steps_run++;
      end
      if (selected("faults")) begin
        fault_steps();
        steps_run++;
      end
      check(tdo_faults == 0, "tdo", $sformatf("tdo 0 outside the shift states at every edge checked, %0d faults", tdo_faults));
      check(tdo_latest < tck_period_ns / 2, "tdo", $sformatf("tdo settled %0.3f ns after the falling TCK edge at the latest",
                                                             tdo_latest));
    end
    if (selected("flush")) begin
      flush_steps();
      steps_run++;
    end
    if (selected("capture")) begin
      capture_steps();
      steps_run++;
    end

    if (steps_run == 0) begin
      $display("test-procedure: FAIL, no step selected by %s", steps);
    end else if (failures == 0) begin
      $display("test-procedure: PASS, %0d checks in %0d groups of steps", checks, steps_run);
    end else begin
      $display("test-procedure: FAIL, %0d of %0d checks failed", failures, checks);
      $error("test-procedure: %0d checks failed", failures);
    end
    $finish;
  end

endmodule

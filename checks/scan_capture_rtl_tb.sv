// Scan capture reference on the RTL

`timescale 1ns/1ps

module scan_capture_rtl_tb;

  import kvs_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real CAPTURE_PERIOD_NS = 1.176;
  localparam int  CAPTURE_PULSES = 4;
  localparam int  PATTERNS = 2;

  // Directed words at row 150, item slot 602 in K2 and M2, bucket 601 in B1
  localparam logic [7:0]   ROW = 8'h96;
  localparam logic [9:0]   SLOT = {ROW, 2'd2};
  localparam logic [9:0]   BUCKET = {ROW, 2'd1};
  localparam logic [255:0] KEY = 256'hC3A5_5A3C_0F1E_2D4B_8796_A5B4_C3D2_E1F0_1357_9BDF_2468_ACE0_FEDC_BA98_7654_3218;
  localparam logic [39:0]  VALUE_PTR = 40'h5E_6F70_8190;
  localparam logic [23:0]  VALUE_LEN = 24'h01_2340;
  localparam logic [15:0]  HASH_TAG = 16'hBEEF;
  localparam logic [4:0]   LEN_MINUS_ONE = 5'd19;
  localparam int           CANDIDATE_WAY = 2;
  localparam logic [2:0]   ELEMENT = 3'd2;
  // The second lookup carries the key with this bit flipped, so its compare misses
  localparam int           MISS_BIT = 77;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         tck = 0;
  logic         scan_en = 1;
  logic         req_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tdo;
  logic [15:0]  scan_out;

  // Scan mode, TAP in reset
  kvs_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       ('0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b0),
    .rsp_data       (rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (1'b0),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  capture_state u_state ();

  int failures = 0;

  // Build the bucket row
  // Way 2 is the candidate, way 0 differs in length, way 1 is free and way 3 differs in tag.
  function automatic logic [127:0] bucket_row();
    way_t [3:0] ways;
    ways[0] = '{len_minus_one: LEN_MINUS_ONE + 5'd1, slot: 10'h0F3, hash_tag: HASH_TAG, valid: 1'b1};
    ways[1] = '{len_minus_one: LEN_MINUS_ONE, slot: 10'h12C, hash_tag: HASH_TAG, valid: 1'b0};
    ways[2] = '{len_minus_one: LEN_MINUS_ONE, slot: SLOT, hash_tag: HASH_TAG, valid: 1'b1};
    ways[3] = '{len_minus_one: LEN_MINUS_ONE, slot: 10'h301, hash_tag: HASH_TAG ^ 16'h0100, valid: 1'b1};
    return ways;
  endfunction

  function automatic logic [63:0] metadata_word();
    metadata_t metadata;
    metadata.value_len = VALUE_LEN;
    metadata.value_ptr = VALUE_PTR;
    return metadata;
  endfunction

  // Find the lowest set bit
  function automatic int lowest_one(logic [255:0] word);
    for (int index = 0; index < 256; index++) if (word[index]) return index;
    return -1;
  endfunction

  // Give every clock one pulse per shift with scan_en high
  // The macro models drive unknown read data after a cycle without access, as they do after shift in the netlist.
  task automatic emulate_shift();
    scan_en = 1'b1;
    for (int index = 0; index < u_state.LONGEST; index++) begin
      #(SHIFT_PERIOD_NS * 0.5);
      clk = 1;
      ring_clk = 1;
      tck = 1;
      #(SHIFT_PERIOD_NS * 0.5);
      clk = 0;
      ring_clk = 0;
      tck = 0;
    end
  endtask

  // Capture on clk at speed
  task automatic capture();
    #(SHIFT_PERIOD_NS * 0.5) scan_en = 1'b0;
    #(SHIFT_PERIOD_NS * 0.5);
    for (int pulse = 0; pulse < CAPTURE_PULSES; pulse++) begin
      clk = 1;
      #(CAPTURE_PERIOD_NS * 0.5) clk = 0;
      #(CAPTURE_PERIOD_NS * 0.5);
    end
    #(SHIFT_PERIOD_NS * 0.5) scan_en = 1'b1;
  endtask

  // Fill with random bits
  task automatic fill_background();
    for (int chain = 0; chain < u_state.CHAINS; chain++)
      for (int position = 1; position <= u_state.LENGTHS[chain]; position++)
        u_state.state[chain][position] = 1'($urandom);
    u_state.write_state();
  endtask

  // Set one collar
  `define SET_COLLAR(MACRO, MODE, WRITE, DATA) \
    dut.MACRO.u_collar.mode_q = MODE; \
    dut.MACRO.u_collar.valid_q = 1'b1; \
    dut.MACRO.u_collar.write_q = WRITE; \
    dut.MACRO.u_collar.data_q = DATA; \
    dut.MACRO.u_collar.addr_q = ROW; \
    dut.MACRO.u_collar.element_q = ELEMENT; \
    dut.MACRO.u_collar.read_q = 1'b0; \
    dut.MACRO.u_collar.compare_q = 1'b0; \
    dut.MACRO.u_collar.read_expect_q = 1'b0; \
    dut.MACRO.u_collar.clear_q = 1'b0; \
    dut.MACRO.u_collar.finish_q = 1'b0; \
    dut.MACRO.u_collar.select_q = 1'b1; \
    dut.MACRO.u_collar.selected = 1'b1; \
    dut.MACRO.u_collar.first_element = 3'd0;

  // Set the shared state
  task automatic set_common();
    // Keep the sequencer idle while it broadcasts a BIST read of ROW. Every collar then reads ROW from the
    // second pulse on, so that every macro output, and every collar compare, is known at the last pulse.
    dut.u_mbist.state = dut.u_mbist.state.first();
    dut.u_mbist.u_start_sync.first_stage = 1'b0;
    dut.u_mbist.u_start_sync.second_stage = 1'b0;
    dut.u_mbist.start_previous = 1'b0;
    dut.u_mbist.bist_hold = 1'b0;
    dut.u_mbist.clear_start = 1'b0;
    dut.u_mbist.bist_mode = 1'b1;
    dut.u_mbist.bist_valid = 1'b1;
    dut.u_mbist.bist_write = 1'b0;
    dut.u_mbist.bist_data = 1'b0;
    dut.u_mbist.bist_addr = ROW;
    dut.u_mbist.bist_element = ELEMENT;
    dut.u_mbist.bist_clear = 1'b0;
    dut.u_mbist.bist_finish = 1'b0;
    dut.u_mbist.bist_mask = '1;

    // Stop the rest of the pipeline
    dut.u_core.u_clear.busy = 1'b0;
    dut.u_core.u_ingress.count = '0;
    dut.u_core.u_hash.s1_valid = 1'b0;
    dut.u_core.u_hash.s2_valid = 1'b0;
    dut.u_core.u_bucket.s4_valid = 1'b0;
    dut.u_core.u_bucket.s4_first = 1'b0;
    dut.u_core.u_keycmp.s6_valid = 1'b0;
    dut.u_core.u_writeback.s7_valid = 1'b0;
    dut.u_core.u_item.freeze = 1'b0;
    dut.u_core.u_item.s5_second = 1'b0;

    // Empty the response queue
    dut.u_core.u_rspq.count = '0;
    dut.u_core.u_rspq.write_pointer = '0;
    dut.u_core.u_rspq.read_pointer = '0;
    dut.u_core.u_issue.owed = '0;
  endtask

  // Set the write pattern
  task automatic set_write_pattern();
    set_common();
    `SET_COLLAR(u_key_mem_0, 1'b1, 1'b1, 1'b0)
    `SET_COLLAR(u_key_mem_1, 1'b1, 1'b1, 1'b1)
    `SET_COLLAR(u_key_mem_2, 1'b0, 1'b0, 1'b0)
    `SET_COLLAR(u_key_mem_3, 1'b1, 1'b1, 1'b1)
    `SET_COLLAR(u_meta_mem_0, 1'b1, 1'b1, 1'b0)
    `SET_COLLAR(u_meta_mem_1, 1'b1, 1'b1, 1'b1)
    `SET_COLLAR(u_meta_mem_2, 1'b0, 1'b0, 1'b0)
    `SET_COLLAR(u_meta_mem_3, 1'b1, 1'b1, 1'b1)
    `SET_COLLAR(u_bucket_mem_0, 1'b1, 1'b1, 1'b0)
    `SET_COLLAR(u_bucket_mem_1, 1'b0, 1'b0, 1'b0)
    `SET_COLLAR(u_bucket_mem_2, 1'b1, 1'b1, 1'b0)
    `SET_COLLAR(u_bucket_mem_3, 1'b1, 1'b1, 1'b1)

    // Set of slot 602 in S5
    dut.u_core.u_item.s5_valid = 1'b1;
    dut.u_core.u_item.s5_command.opcode = OP_SET;
    dut.u_core.u_item.s5_command.error = 1'b0;
    dut.u_core.u_item.s5_command.slot = SLOT;
    dut.u_core.u_item.s5_command.value_ptr = VALUE_PTR;
    dut.u_core.u_item.s5_command.value_len = VALUE_LEN;
    dut.u_core.u_item.s5_key = KEY;

    // Buffered row for B1
    dut.u_core.u_issue.s3_valid = 1'b0;
    dut.u_core.u_write_buffer.g_bank[1].count = 3'd1;
    dut.u_core.u_write_buffer.g_bank[1].head = 2'd2;
    dut.u_core.u_write_buffer.g_bank[1].tail = 2'd3;
    dut.u_core.u_write_buffer.g_bank[1].entry_valid = 4'b0100;
    dut.u_core.u_write_buffer.g_bank[1].g_entry[2].stored_row = ROW;
    dut.u_core.u_write_buffer.g_bank[1].g_entry[2].stored_data = bucket_row();
  endtask

  // Set the read pattern
  task automatic set_read_pattern();
    set_common();
    `SET_COLLAR(u_key_mem_0, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_key_mem_1, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_key_mem_2, 1'b0, 1'b0, 1'b0)
    `SET_COLLAR(u_key_mem_3, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_meta_mem_0, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_meta_mem_1, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_meta_mem_2, 1'b0, 1'b0, 1'b0)
    `SET_COLLAR(u_meta_mem_3, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_bucket_mem_0, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_bucket_mem_1, 1'b0, 1'b0, 1'b0)
    `SET_COLLAR(u_bucket_mem_2, 1'b1, 1'b0, 1'b0)
    `SET_COLLAR(u_bucket_mem_3, 1'b1, 1'b0, 1'b0)

    // Get of slot 602 in S5
    dut.u_core.u_item.s5_valid = 1'b1;
    dut.u_core.u_item.s5_command.opcode = OP_GET;
    dut.u_core.u_item.s5_command.error = 1'b0;
    dut.u_core.u_item.s5_lookup.candidate = 1'b1;
    dut.u_core.u_item.s5_lookup.way = 2'(CANDIDATE_WAY);
    dut.u_core.u_item.s5_lookup.old_slot = SLOT;
    dut.u_core.u_item.s5_lookup.double_cycle = 1'b0;
    dut.u_core.u_item.s5_key = KEY;

    // Get of bucket 601 in S3
    dut.u_core.u_issue.s3_valid = 1'b1;
    dut.u_core.u_issue.s3_match = '0;
    dut.u_core.u_issue.s3_command.opcode = OP_GET;
    dut.u_core.u_issue.s3_command.error = 1'b0;
    dut.u_core.u_issue.s3_command.bucket = BUCKET;
    dut.u_core.u_issue.s3_command.hash_tag = HASH_TAG;
    dut.u_core.u_issue.s3_command.len_minus_one = LEN_MINUS_ONE;
    dut.u_core.u_issue.s3_key = KEY ^ (256'd1 << MISS_BIT);
    dut.u_core.u_write_buffer.g_bank[1].count = 3'd0;
    dut.u_core.u_write_buffer.g_bank[1].entry_valid = 4'b0000;
  endtask

  // Write the chain states
  task automatic save_state(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("scan-capture-rtl: FAIL, cannot write %s", path);
      $finish;
    end
    for (int chain = 0; chain < u_state.CHAINS; chain++) begin
      string line;
      line = "";
      for (int position = 1; position <= u_state.LENGTHS[chain]; position++)
        line = {line, (u_state.state[chain][position] === 1'b1) ? "1" : (u_state.state[chain][position] === 1'b0) ? "0" : "x"};
      $fdisplay(file, "%0d %s", chain, line);
    end
    $fclose(file);
  endtask

  function automatic int unknown_count();
    int count = 0;
    for (int chain = 0; chain < u_state.CHAINS; chain++)
      for (int position = 1; position <= u_state.LENGTHS[chain]; position++)
        if ($isunknown(u_state.state[chain][position])) count++;
    return count;
  endfunction

  // Check one intended value
  task automatic expect_value(string what, logic [255:0] value, logic [255:0] wanted);
    if (value === wanted) begin
      $display("scan-capture-rtl: %s 0x%0h", what, value);
    end else begin
      failures++;
      $display("scan-capture-rtl: %s 0x%0h, the pattern should give 0x%0h", what, value, wanted);
    end
  endtask

  // Check the writes
  task automatic check_writes();
    expect_value("K2 row 150 after pattern 1, key", dut.u_key_mem_2.g_macro.u_sram.memory[ROW], KEY);
    expect_value("M2 row 150 after pattern 1, metadata", dut.u_meta_mem_2.g_macro.u_sram.memory[ROW], metadata_word());
    expect_value("B1 row 150 after pattern 1, bucket row", dut.u_bucket_mem_1.g_macro.u_sram.memory[ROW], bucket_row());
    expect_value("K1 row 150 after pattern 1, all ones", dut.u_key_mem_1.g_macro.u_sram.memory[ROW], {256{1'b1}});
    expect_value("B2 row 150 after pattern 1, all zeros", dut.u_bucket_mem_2.g_macro.u_sram.memory[ROW], '0);
    expect_value("K2 collar record after pattern 1 (element, bit, row, pass)", dut.u_key_mem_2.u_collar.record,
                 {ELEMENT, 8'(lowest_one(KEY)), ROW, dut.u_key_mem_2.u_collar.pass});
  endtask

  // Check the reads
  task automatic check_reads();
    response_t response;
    compare_result_t result;
    lookup_t lookup;
    response = dut.u_core.u_rspq.g_entry[0].stored;
    result = dut.u_core.u_writeback.s7_result;
    lookup = dut.u_core.u_item.s5_lookup;
    expect_value("bucket merge, S4 held row", dut.u_core.u_bucket.held_row, bucket_row());
    expect_value("tag compare, S5 candidate", lookup.candidate, 1'b1);
    expect_value("tag compare, S5 way", lookup.way, 256'(CANDIDATE_WAY));
    expect_value("tag compare, S5 old slot", lookup.old_slot, SLOT);
    expect_value("key compare hit, response status", response.status, STATUS_HIT);
    expect_value("key compare hit, response value pointer", response.value_ptr, VALUE_PTR);
    expect_value("key compare hit, response value length", response.value_len, VALUE_LEN);
    expect_value("key compare hit, response slot", response.slot, SLOT);
    expect_value("key compare miss, S7 match", result.match, 1'b0);
    expect_value("key compare miss, S7 metadata", result.metadata, metadata_word());
    expect_value("K2 collar record after pattern 2 (element, bit, row)", dut.u_key_mem_2.u_collar.record[19:1],
                 {ELEMENT, 8'(lowest_one(KEY)), ROW});
    expect_value("M2 collar record after pattern 2 (element, bit, row)", dut.u_meta_mem_2.u_collar.record[19:1],
                 {ELEMENT, 8'(lowest_one(metadata_word())), ROW});
    expect_value("B1 collar record after pattern 2 (element, bit, row)", dut.u_bucket_mem_1.u_collar.record[19:1],
                 {ELEMENT, 8'(lowest_one(bucket_row())), ROW});
  endtask

  initial begin
    string directory;
    int seed;
    if (!$value$plusargs("out=%s", directory)) begin
      $display("scan-capture-rtl: FAIL, no +out= folder given");
      $finish;
    end
    if (!$value$plusargs("background=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (u_state.width_errors() != 0) begin
      $display("scan-capture-rtl: FAIL, the chain registers do not fit the RTL");
      $finish;
    end
    $display("scan-capture-rtl: %0d chains, %0d shifts a load, %0d capture pulses at %0.3f ns, background seed %0d",
             u_state.CHAINS, u_state.LONGEST, CAPTURE_PULSES, CAPTURE_PERIOD_NS, seed);
    $display("scan-capture-rtl: %0d RTL bits of the chain registers have no flop in the netlist and are not loaded",
             u_state.dropped_bits());

    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
      emulate_shift();
      fill_background();
      if (pattern == 1) set_write_pattern();
      else set_read_pattern();
      u_state.set_directed();
      u_state.read_state();
      save_state($sformatf("%s/load_%0d.txt", directory, pattern));
      capture();
      u_state.read_state();
      save_state($sformatf("%s/expect_%0d.txt", directory, pattern));
      $display("scan-capture-rtl: pattern %0d captured, %0d flop states unknown in the RTL", pattern, unknown_count());
      failures += u_state.directed_errors();
      if (pattern == 1) check_writes();
      else check_reads();
    end

    if (failures == 0) begin
      $display("scan-capture-rtl: PASS, load and expected states of %0d patterns in %s", PATTERNS, directory);
    end else begin
      $display("scan-capture-rtl: FAIL, %0d values differ from what the patterns should give", failures);
      $error("scan-capture-rtl: %0d values wrong", failures);
    end
    $finish;
  end

endmodule

// Scan capture testbench on a netlist

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int  CHAINS = 16;
  localparam int  MAX_LENGTH = 1024;
  localparam int  PATTERNS = 2;
  localparam int  CAPTURE_PULSES = 4;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real CAPTURE_PERIOD_NS = 1.176;
  localparam int  REPORTED_MISMATCHES = 20;
  localparam int  WATCHES = 12;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         tck = 0;
  logic         scan_en = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         req_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tdo;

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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int     lengths [CHAINS];
  bit     out_inversion [CHAINS];
  bit     inversion [CHAINS][MAX_LENGTH + 1];
  string  register_name [CHAINS][MAX_LENGTH + 1];
  string  clock_name [CHAINS][MAX_LENGTH + 1];
  int     bit_index [CHAINS][MAX_LENGTH + 1];
  logic   load [PATTERNS + 1][CHAINS][MAX_LENGTH + 1];
  logic   expected [PATTERNS + 1][CHAINS][MAX_LENGTH + 1];
  logic   observed [CHAINS][MAX_LENGTH + 1];
  int     longest = 0;
  int     flops = 0;
  int     compared = 0;
  int     skipped = 0;
  int     mismatches = 0;
  int     watch_failures = 0;
  int     shift_mismatches = 0;

  // Name the watched registers
  string  watch_register [PATTERNS + 1][WATCHES];
  string  watch_label [PATTERNS + 1][WATCHES];

  task automatic set_watches();
    watch_register[1] = '{"u_key_mem_2.u_collar.group_found_q", "u_key_mem_2.u_collar.first_bit",
                          "u_key_mem_2.u_collar.first_addr", "u_key_mem_2.u_collar.first_element",
                          "u_meta_mem_2.u_collar.first_bit", "u_bucket_mem_1.u_collar.first_bit",
                          "u_key_mem_1.u_collar.first_element", "u_bucket_mem_2.u_collar.first_element",
                          "", "", "", ""};
    watch_label[1] = '{"K2 word, group compare in its collar", "K2 word, lowest failing bit in its collar record",
                       "K2 word, failing row in its collar record", "K2 word, March element in its collar record",
                       "M2 word, lowest failing bit in its collar record", "B1 word, lowest failing bit in its collar record",
                       "K1 all-ones word, element in its collar record", "B2 all-zeros word, element in its collar record",
                       "", "", "", ""};
    watch_register[2] = '{"u_core.u_bucket.held_row", "u_core.u_item.s5_lookup",
                          "u_core.u_rspq.g_entry[0].stored", "u_core.u_writeback.s7_result",
                          "u_key_mem_2.u_collar.group_found_q", "u_key_mem_2.u_collar.first_bit",
                          "u_meta_mem_2.u_collar.group_found_q", "u_meta_mem_2.u_collar.first_bit",
                          "u_bucket_mem_1.u_collar.group_found_q", "u_bucket_mem_1.u_collar.first_bit",
                          "u_key_mem_0.u_collar.first_element", "u_meta_mem_3.u_collar.first_element"};
    watch_label[2] = '{"B1 word through the bucket merge, S4 held row", "B1 word through the tag compare, S5 lookup",
                       "K2 and M2 words through the key compare, hit response", "K2 and M2 words through the key compare, miss in S7",
                       "K2 word, group compare in its collar", "K2 word, lowest failing bit in its collar record",
                       "M2 word, group compare in its collar", "M2 word, lowest failing bit in its collar record",
                       "B1 word, group compare in its collar", "B1 word, lowest failing bit in its collar record",
                       "K0 all-zeros word, element in its collar record", "M3 all-ones word, element in its collar record"};
  endtask

  // Read the flop table
  task automatic read_table(string path);
    int file;
    string tag;
    int chains = 0;
    int total = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-capture: FAIL, cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%s", tag) == 1) begin
      int chain;
      int position;
      int flip;
      string name;
      string clock;
      int index;
      if (tag == "chain") begin
        void'($fscanf(file, "%d %d %d", chain, position, flip));
        lengths[chain] = position;
        out_inversion[chain] = flip;
        chains++;
        if (position > longest) longest = position;
      end else if (tag == "flop" && $fscanf(file, "%d %d %d %s %d %s", chain, position, flip, name, index, clock) == 6) begin
        inversion[chain][position] = flip;
        register_name[chain][position] = name;
        bit_index[chain][position] = index;
        clock_name[chain][position] = clock;
        flops++;
      end else begin
        $display("scan-capture: FAIL, unreadable line in %s at %s", path, tag);
        $finish;
      end
    end
    $fclose(file);
    foreach (lengths[chain]) total += lengths[chain];
    if (chains != CHAINS || flops != total) begin
      $display("scan-capture: FAIL, %s holds %0d chains and %0d flops for %0d positions", path, chains, flops, total);
      $finish;
    end
  endtask

  // Read one reference state
  task automatic read_states(string path, bit is_load, int pattern);
    int file;
    int chain;
    string line;
    int count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-capture: FAIL, cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %s", chain, line) == 2) begin
      if (line.len() != lengths[chain]) begin
        $display("scan-capture: FAIL, chain %0d has %0d states in %s and %0d flops", chain, line.len(), path, lengths[chain]);
        $finish;
      end
      for (int position = 1; position <= lengths[chain]; position++) begin
        logic value;
        value = (line[position - 1] == "1") ? 1'b1 : (line[position - 1] == "0") ? 1'b0 : 1'bx;
        if (is_load) load[pattern][chain][position] = value;
        else expected[pattern][chain][position] = value;
      end
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("scan-capture: FAIL, %0d chains in %s", count, path);
      $finish;
    end
  endtask

  // Shift in and out together
  // All clocks pulse in one phase. A flop at position p takes the bit driven p shifts before the end, and
  // pattern 0 loads zeros.
  task automatic shift(int pattern);
    for (int index = 0; index < longest; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = longest - index;
        scan_in[chain] = (pattern > 0 && position <= lengths[chain]) ?
                         load[pattern][chain][position] ^ inversion[chain][position] : 1'b0;
      end
      #(SHIFT_PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = lengths[chain] - index;
        if (position >= 1)
          observed[chain][position] = scan_out[chain] ^ inversion[chain][position] ^ out_inversion[chain];
      end
      #(SHIFT_PERIOD_NS * 0.1);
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

  // Write the unloaded state
  task automatic save_observed(string path);
    int file;
    file = $fopen(path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string line;
      line = "";
      for (int position = 1; position <= lengths[chain]; position++)
        line = {line, (observed[chain][position] === 1'b1) ? "1" : (observed[chain][position] === 1'b0) ? "0" : "x"};
      $fdisplay(file, "%0d %s", chain, line);
    end
    $fclose(file);
  endtask

  // Count differing flops by clock
  // Capture pulses clk alone, so a difference at a tck or ring_clk flop comes from the load or unload.
  task automatic show_by_clock(string what, int by_clock [string]);
    string text;
    text = "";
    foreach (by_clock[clock]) text = {text, (text == "") ? "" : ", ", $sformatf("%s %0d", clock, by_clock[clock])};
    $display("scan-capture: %s, differing flops by clock: %s", what, text);
  endtask

  // Unload the first load without capture
  task automatic check_shift();
    int by_clock [string];
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 1; position <= lengths[chain]; position++)
        if (observed[chain][position] !== load[1][chain][position]) begin
          shift_mismatches++;
          by_clock[clock_name[chain][position]]++;
          if (shift_mismatches <= REPORTED_MISMATCHES)
            $display("scan-capture: shift check chain %0d position %0d %s[%0d]: unloaded %b, loaded %b",
                     chain, position, register_name[chain][position], bit_index[chain][position],
                     observed[chain][position], load[1][chain][position]);
        end
    $display("scan-capture: shift check, pattern 1 unloaded without capture, %0d flop states compared, %0d differ",
             flops, shift_mismatches);
    if (shift_mismatches != 0) show_by_clock("shift check", by_clock);
  endtask

  // Compare with the reference
  task automatic compare(int pattern);
    int by_clock [string];
    int pattern_compared = 0;
    int pattern_skipped = 0;
    int pattern_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 1; position <= lengths[chain]; position++) begin
        logic want;
        logic got;
        want = expected[pattern][chain][position];
        got = observed[chain][position];
        if ($isunknown(want)) begin
          pattern_skipped++;
        end else if (got !== want) begin
          pattern_mismatches++;
          by_clock[clock_name[chain][position]]++;
          if (mismatches + pattern_mismatches <= REPORTED_MISMATCHES)
            $display("scan-capture: pattern %0d chain %0d position %0d %s[%0d]: netlist %b, RTL %b",
                     pattern, chain, position, register_name[chain][position], bit_index[chain][position], got, want);
        end else begin
          pattern_compared++;
        end
      end
    compared += pattern_compared + pattern_mismatches;
    skipped += pattern_skipped;
    mismatches += pattern_mismatches;
    $display("scan-capture: pattern %0d unloaded, %0d flop states compared, %0d differ, %0d unknown in the RTL not compared",
             pattern, pattern_compared + pattern_mismatches, pattern_mismatches, pattern_skipped);
    if (pattern_mismatches != 0) show_by_clock($sformatf("pattern %0d", pattern), by_clock);
  endtask

  // Show the watched registers
  // Each carries a macro word, so it must be known in the RTL and match in full.
  task automatic show_watches(int pattern);
    for (int watch = 0; watch < WATCHES; watch++) begin
      string name;
      logic [255:0] netlist_value;
      logic [255:0] rtl_value;
      int width = 0;
      int differ = 0;
      int unknown = 0;
      name = watch_register[pattern][watch];
      if (name == "") continue;
      netlist_value = '0;
      rtl_value = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        for (int position = 1; position <= lengths[chain]; position++)
          if (register_name[chain][position] == name) begin
            automatic int index = (bit_index[chain][position] < 0) ? 0 : bit_index[chain][position];
            netlist_value[index] = observed[chain][position];
            rtl_value[index] = expected[pattern][chain][position];
            if (index + 1 > width) width = index + 1;
            if ($isunknown(expected[pattern][chain][position])) unknown++;
            else if (observed[chain][position] !== expected[pattern][chain][position]) differ++;
          end
      if (width == 0 || unknown != 0 || differ != 0) begin
        watch_failures++;
        $display("scan-capture: pattern %0d %s, %s: %0d bits, %0d differ, %0d unknown in the RTL, netlist 0x%0h, RTL 0x%0h",
                 pattern, watch_label[pattern][watch], name, width, differ, unknown, netlist_value, rtl_value);
      end else begin
        $display("scan-capture: pattern %0d %s, %s: %0d bits match, 0x%0h",
                 pattern, watch_label[pattern][watch], name, width, netlist_value);
      end
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("scan-capture: FAIL, no +dir= folder given");
      $finish;
    end
    set_watches();
    read_table({directory, "/flops.txt"});
    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
      read_states($sformatf("%s/load_%0d.txt", directory, pattern), 1'b1, pattern);
      read_states($sformatf("%s/expect_%0d.txt", directory, pattern), 1'b0, pattern);
      for (int chain = 0; chain < CHAINS; chain++)
        for (int position = 1; position <= lengths[chain]; position++)
          if ($isunknown(load[pattern][chain][position])) begin
            $display("scan-capture: FAIL, pattern %0d loads an unknown state into %s[%0d]",
                     pattern, register_name[chain][position], bit_index[chain][position]);
            $finish;
          end
    end
    $display("scan-capture: %0d flops in %0d chains, %0d shifts a load at %0.0f MHz, %0d capture pulses at %0.3f ns",
             flops, CHAINS, longest, 1000.0 / SHIFT_PERIOD_NS, CAPTURE_PULSES, CAPTURE_PERIOD_NS);

    // Load, capture and unload
    $display("scan-capture: loading pattern 1");
    shift(1);
    $display("scan-capture: shift check, unloading pattern 1 while loading it again");
    shift(1);
    check_shift();
    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
      $display("scan-capture: capturing pattern %0d", pattern);
      capture();
      if (pattern < PATTERNS) $display("scan-capture: unloading pattern %0d while loading pattern %0d", pattern, pattern + 1);
      else $display("scan-capture: unloading pattern %0d", pattern);
      shift(pattern < PATTERNS ? pattern + 1 : 0);
      save_observed($sformatf("%s/observed_%0d.txt", directory, pattern));
      compare(pattern);
      show_watches(pattern);
    end

    if (mismatches == 0 && watch_failures == 0 && shift_mismatches == 0 && compared > 0) begin
      $display("scan-capture: PASS, %0d flop states of %0d patterns match the RTL (%0d unknown in the RTL not compared); the words written into K2, M2 and B1 by capture came back through the key compare, bucket merge, tag compare and collar comparators",
               compared, PATTERNS, skipped);
    end else begin
      $display("scan-capture: FAIL, %0d of %0d flop states differ from the RTL, %0d watched registers wrong, %0d differ in the shift check",
               mismatches, compared, watch_failures, shift_mismatches);
      $error("scan-capture: %0d flop states differ", mismatches);
    end
    $finish;
  end

endmodule

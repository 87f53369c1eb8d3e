// Slice testbench

`timescale 1ns/1ps

module kvs_slice_tb;
  import kvs_ref_model_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  MARCH_CYCLES = 2560;
  localparam int  RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 16;
  localparam int  BIST_RESULT_BITS = 244;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_BIST_CTRL = 4'h8;
  localparam bit [3:0] IR_BIST_RESULT = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam bit [31:0] IDCODE_VALUE = 32'h24B5_6001;
  localparam bit [11:0] ALL_MACROS = 12'hFFF;

  real   clk_period_ns = 1.176;
  string test = "workload";

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         req_valid;
  logic         req_ready;
  logic [351:0] req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [95:0]  rsp_data;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kvs_host host (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  kvs_ring_controller ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  kvs_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // Core clock from +period_ns, ring clock at 5 ns
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2) clk = 1;
      #(clk_period_ns / 2) clk = 0;
    end
  end

  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // Spans of req_ready low, for the BIST and clear checks, and the time of the last core edge
  int ready_low_run = 0;
  int ready_low_last = 0;
  int ready_falls = 0;
  realtime clk_rise_time = 0;
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (!req_ready) begin
      if (ready_low_run == 0) ready_falls++;
      ready_low_run++;
    end else begin
      if (ready_low_run != 0) ready_low_last = ready_low_run;
      ready_low_run = 0;
    end
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test, text, $realtime);
    $finish;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Wait a random fraction of a core cycle, away from both edges
  task automatic cycle_fraction();
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
  endtask

  //--------------------------------------------------------------------------
  // Keys

  function automatic void random_key(output bit [255:0] key, output bit [5:0] key_len, input int min_len = 4);
    kvs_key::random(key, key_len, min_len);
  endfunction

  function automatic bit [31:0] crc_of(bit [255:0] key, bit [5:0] key_len);
    return key_crc(key, key_len);
  endfunction

  function automatic void key_in_bucket(int bucket, output bit [255:0] key, output bit [5:0] key_len);
    do random_key(key, key_len); while (int'(crc_of(key, key_len) & 32'h3FF) != bucket);
  endfunction

  function automatic void key_in_bank(int bank, output bit [255:0] key, output bit [5:0] key_len);
    do random_key(key, key_len); while (int'(crc_of(key, key_len) & 32'h3) != bank);
  endfunction

  // Two keys of one length with the same bucket and hash tag
  function automatic void tag_twins(output bit [255:0] first, output bit [255:0] second, output bit [5:0] key_len);
    int seen[int];
    bit [255:0] keys[$];
    bit [255:0] key;
    bit [31:0] crc;
    int signature;
    key_len = 6'(8 + $urandom_range(16));
    for (int n = 0; n < 200000; n++) begin
      key = '0;
      for (int i = 0; i < int'(key_len); i++) key[8*i +: 8] = 8'($urandom);
      crc = crc_of(key, key_len);
      signature = int'({crc[31:16], crc[9:0]});
      if (seen.exists(signature) && keys[seen[signature]] != key) begin
        first = keys[seen[signature]];
        second = key;
        return;
      end
      seen[signature] = keys.size();
      keys.push_back(key);
    end
    fail("no keys with a shared bucket and hash tag found");
  endfunction

  function automatic void check_crc();
    bit [7:0] check_string[$] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    bit [7:0] message[$];
    bit [255:0] key;
    bit [5:0] key_len;
    if (kvs_key::crc_bytes(check_string) != 32'hE306_9283) fail("CRC32C check value wrong");
    for (int n = 0; n < 20; n++) begin
      random_key(key, key_len, 1);
      message.delete();
      for (int i = 0; i < 32; i++) message.push_back(i < int'(key_len) ? key[8*i +: 8] : 8'h00);
      message.push_back({2'b00, key_len});
      if (kvs_key::crc_bytes(message) != crc_of(host.noisy_key(key, key_len), key_len)) fail("table CRC disagrees");
    end
  endfunction

  //--------------------------------------------------------------------------
  // Requests

  function automatic void push_op(bit [1:0] opcode, bit [255:0] key, bit [5:0] key_len, int slot = 0,
                                  int expect_status = -1);
    host.push(host.make_request(opcode, host.noisy_key(key, key_len), key_len, slot,
                                {$urandom, $urandom}, 24'($urandom)), expect_status);
  endfunction

  function automatic void push_set(bit [255:0] key, bit [5:0] key_len, int expect_status = -1);
    int slot = host.alloc_slot();
    if (slot < 0) fail("free list empty");
    push_op(OP_SET, key, key_len, slot, expect_status);
  endfunction

  function automatic void push_set_at(bit [255:0] key, bit [5:0] key_len, int slot, int expect_status = -1);
    push_op(OP_SET, key, key_len, slot, expect_status);
  endfunction

  function automatic void push_replace(bit [255:0] key, bit [5:0] key_len, int expect_status = -1);
    int slot = host.alloc_slot();
    if (slot < 0) fail("free list empty");
    push_op(OP_REPLACE, key, key_len, slot, expect_status);
  endfunction

  function automatic void push_get(bit [255:0] key, bit [5:0] key_len, int expect_status = -1);
    push_op(OP_GET, key, key_len, 0, expect_status);
  endfunction

  function automatic void push_delete(bit [255:0] key, bit [5:0] key_len, int expect_status = -1);
    push_op(OP_DELETE, key, key_len, 0, expect_status);
  endfunction

  task automatic wait_serving();
    while (!req_ready) @(posedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic power_up();
    $display("phase: power-up reset");
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_CYCLES * clk_period_ns + 25.3);
    ring_rst_n = 1;
    #0.37;
    rst_n = 1;
    wait_serving();
  endtask

  // Hold rst_n low for a number of core cycles from the current time
  task automatic core_reset(int length = RESET_CYCLES);
    rst_n = 0;
    #(length * clk_period_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(int length = RING_RESET_CYCLES);
    ring_rst_n = 0;
    #(length * RING_PERIOD_NS);
    ring_rst_n = 1;
  endtask

  // Check the port flops after an rst_n fall away from a clk edge.
  // The first edge then samples the fall, so the ports must clear on the third
  // edge, one ahead of the logic behind them, and no transfer can reach reset logic.
  task automatic expect_ports_reset();
    repeat (3) @(posedge clk);
    #0.01;
    if (rst_n) return;
    if (req_ready) fail("req_ready still high after the third edge of rst_n");
    if (rsp_valid) fail("rsp_valid still high after the third edge of rst_n");
  endtask

  //--------------------------------------------------------------------------
  // Registers

  task automatic expect_register(bit [7:0] address, bit [31:0] value);
    bit [31:0] data;
    ring.read(address, data);
    if (data != value) fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, value));
  endtask

  // Compare every counter with the model while the slice is quiet
  task automatic check_counters(string where, output longint unsigned lock_wait);
    longint unsigned value;
    longint unsigned expected;
    host.wait_drained(8);
    for (int n = 0; n < COUNTERS; n++) begin
      ring.read_counter(n, value);
      case (n)
        CNT_LOCK_WAIT: lock_wait = value;
        CNT_INGRESS_FULL: begin
          expected = host.ingress_full_seen;
          if (host.ingress_exact ? value != expected : (value + 8 < expected || value > expected + 8))
            fail($sformatf("%s: ingress_full counter %0d, seen %0d cycles", where, value, expected));
        end
        CNT_RESPONSE_STALL: begin
          if (value != host.response_stall_seen)
            fail($sformatf("%s: response_stall counter %0d, seen %0d cycles", where, value, host.response_stall_seen));
        end
        default: begin
          if (value != host.model.counter[n])
            fail($sformatf("%s: counter %0d reads %0d, model %0d", where, n, value, host.model.counter[n]));
        end
      endcase
    end
    $display("%s: counters match (get %0d set %0d replace %0d delete %0d hits %0d misses %0d stores %0d evictions %0d deletes %0d errors %0d lock_wait %0d)",
             where, host.model.counter[0], host.model.counter[1], host.model.counter[2], host.model.counter[3],
             host.model.counter[4], host.model.counter[5], host.model.counter[6], host.model.counter[7],
             host.model.counter[8], host.model.counter[9], lock_wait);
  endtask

  // Read one counter in traffic: between the responses seen and the requests taken
  task automatic check_counter_live(int n);
    longint unsigned low_bound = host.seen_counter[n];
    longint unsigned value;
    ring.read_counter(n, value);
    if (value < low_bound || value > host.model.counter[n])
      fail($sformatf("counter %0d reads %0d in traffic, expected %0d to %0d", n, value, low_bound, host.model.counter[n]));
  endtask

  task automatic clear_counters();
    host.wait_drained(8);
    ring.write(REG_CONTROL, 32'h1);
    host.model.clear_counters();
    host.clear_seen_counters();
  endtask

  //--------------------------------------------------------------------------
  // Memory BIST through the TAP

  task automatic tap_start();
    tap.running = 1;
    tap.release_trst();
    tap.goto_idle();
  endtask

  task automatic bist_start(bit [11:0] mask);
    bit [3:0] captured;
    bit [255:0] out;
    tap.shift_ir(IR_BIST_CTRL, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR loaded %b", captured));
    host.bist_pending = 1;
    tap.shift_dr({243'd0, mask, 1'b1}, 16, out);
    if (out[15:14] != 0) fail($sformatf("BIST_CTRL captured %h with bits 15:14 set", out[15:0]));
  endtask

  // Poll BIST_CTRL until done; return the capture time of the poll that saw it
  task automatic bist_wait_done(bit [11:0] mask, output realtime seen_at, output bit busy_seen);
    bit [255:0] out;
    int polls = 0;
    busy_seen = 0;
    do begin
      tap.shift_dr({243'd0, mask, 1'b0}, 16, out);
      polls++;
      if (out[0]) busy_seen = 1;
      if (polls > 1 && out[12:1] != mask) fail($sformatf("BIST_CTRL mask reads %h, written %h", out[12:1], mask));
      if (out[15:14] != 0) fail($sformatf("BIST_CTRL bits 15:14 read %b", out[15:14]));
      if (polls > 400) fail("BIST done never seen");
    end while (!out[13]);
    seen_at = tap.capture_time;
  endtask

  // A capture just after a start reads busy 1 and done 0
  task automatic check_started(bit [11:0] mask);
    bit [255:0] out;
    tap.shift_dr({243'd0, mask, 1'b0}, 16, out);
    if (out[15:0] != {3'b000, mask, 1'b1}) fail($sformatf("BIST_CTRL reads %h just after a start", out[15:0]));
  endtask

  task automatic bist_read(output bit [255:0] result);
    bit [3:0] captured;
    tap.shift_ir(IR_BIST_RESULT, captured);
    tap.shift_dr('0, BIST_RESULT_BITS, result);
  endtask

  // Read STATUS over the ring and compare its BIST bits, 4 failed, 3 done and 2 busy
  task automatic expect_bist_status(string where, bit failed, bit done, bit busy);
    bit [31:0] bist_bits = STATUS_BIST_FAILED | STATUS_BIST_DONE | STATUS_BIST_BUSY;
    bit [31:0] expected = (failed ? STATUS_BIST_FAILED : 0) | (done ? STATUS_BIST_DONE : 0) | (busy ? STATUS_BIST_BUSY : 0);
    bit [31:0] data;
    ring.read(REG_STATUS, data);
    if ((data & bist_bits) != expected)
      fail($sformatf("%s: STATUS reads 0x%08h, expected BIST failed %0d, done %0d, busy %0d", where, data, failed, done, busy));
    $display("%s: STATUS 0x%08h, BIST failed %0d, done %0d, busy %0d", where, data, failed, done, busy);
  endtask

  // Check the records: one macro may fail at a given cell and element
  task automatic bist_check(bit [255:0] result, bit [11:0] mask, int bad_macro = -1, int row = 0,
                            int bit_index = 0, int element = 0);
    bit [19:0] record;
    if (!result[0]) fail("BIST_RESULT valid bit low after done");
    if (result[1]) fail("BIST_RESULT busy after done");
    if (result[3:2] != 0) fail("BIST_RESULT bits 3:2 set");
    for (int m = 0; m < 12; m++) begin
      record = result[4 + 20*m +: 20];
      if (!mask[m]) begin
        if (record != 0) fail($sformatf("macro %0d outside the mask reads record %h", m, record));
      end else if (m == bad_macro) begin
        if (record[0] || record[8:1] != 8'(row) || record[16:9] != 8'(bit_index) || record[19:17] != 3'(element))
          fail($sformatf("macro %0d record %h: pass %0d address %0d bit %0d element %0d, expected fail at %0d bit %0d element %0d",
                         m, record, record[0], record[8:1], record[16:9], record[19:17], row, bit_index, element));
      end else begin
        if (record != 20'h1) fail($sformatf("macro %0d record %h, expected a clean pass", m, record));
      end
    end
  endtask

  // Return one core edge ahead of the given edge after the TCK edge of the last BIST start, so that
  // a request queued now is taken on that edge. Edges 2 to 4 put a lone request in S1 while the
  // sequencer first waits for the slice to drain.
  task automatic wait_start_edge(int start_edge);
    int edges = clk_rise_time > tap.update_time ? 1 : 0;
    while (edges < start_edge - 1) begin
      @(posedge clk);
      edges++;
    end
  endtask

  task automatic get_on_start_edge(int start_edge, bit [255:0] key, bit [5:0] key_len);
    wait_start_edge(start_edge);
    push_get(key, key_len, ST_HIT);
  endtask

  // Empty-mask run with a lone set to one bank taken on the second edge after the start. The
  // sequencer leaves its wait only once the set's row has left the bank write buffer, so the
  // cycles from the set's transfer to the return of req_ready must not depend on the bank.
  task automatic bist_lone_set(int bank, output int span);
    realtime seen_at;
    bit busy_seen;
    bit [255:0] result;
    bit [255:0] key;
    bit [5:0] key_len;
    host.bist_settled();
    host.wait_drained(16);
    key_in_bank(bank, key, key_len);
    bist_start(12'h000);
    wait_start_edge(2);
    push_set(key, key_len, ST_STORED);
    check_started(12'h000);
    bist_wait_done(12'h000, seen_at, busy_seen);
    bist_read(result);
    bist_check(result, 12'h000);
    while (!req_ready) @(posedge clk);
    cycles(2);
    if (host.ready_span < MARCH_CYCLES || host.accept_to_ready <= host.ready_span)
      fail($sformatf("set to bank %0d not taken ahead of the BIST wait (req_ready low %0d cycles, %0d from the set)",
                     bank, host.ready_span, host.accept_to_ready));
    span = host.accept_to_ready;
    host.wait_drained();
    host.bist_settled();
    $display("set to bank %0d taken on core edge 2 after the start, req_ready back %0d cycles after it", bank, span);
  endtask

  // Full BIST run with done polling and the records checked, and optionally a lone get of a stored
  // key taken on a core edge just after the start, which must be answered from the table
  task automatic bist_run(bit [11:0] mask, int bad_macro = -1, int row = 0, int bit_index = 0, int element = 0,
                          int get_edge = 0);
    realtime started;
    realtime seen_at;
    bit busy_seen;
    bit [255:0] result;
    bit [255:0] key;
    bit [5:0] key_len;
    if (get_edge > 0) begin
      host.bist_settled();
      random_key(key, key_len);
      push_set(key, key_len, ST_STORED);
      host.wait_drained(16);
    end
    bist_start(mask);
    started = tap.update_time;
    if (get_edge > 0) get_on_start_edge(get_edge, key, key_len);
    check_started(mask);
    expect_bist_status($sformatf("mask %03h busy", mask), 0, 0, 1);
    bist_wait_done(mask, seen_at, busy_seen);
    if (seen_at - started < MARCH_CYCLES * clk_period_ns)
      fail($sformatf("BIST done after %0.1f ns, shorter than the March run", seen_at - started));
    bist_read(result);
    bist_check(result, mask, bad_macro, row, bit_index, element);
    expect_bist_status($sformatf("mask %03h done", mask), bist_failed(result, mask), 1, 0);
    if (get_edge > 0) begin
      host.wait_drained();
      host.bist_settled();
      $display("get taken on core edge %0d after the start answered from the table", get_edge);
    end
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    longint start_accepted;
    longint start_cycle;
    longint window;
    longint accepted;
    longint unsigned lock_wait;
    longint unsigned lock_start, lock_end, ingress_start, ingress_end;
    int replaces_start;
    int warmup = 8000;
    int window_cycles = 20000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window_cycles));
    power_up();

    $display("phase: warm-up, %0d requests", warmup);
    host.make_pool(WORKLOAD_KEYS);
    host.mode = TRAFFIC_WORKLOAD;
    host.traffic_on = 1;
    while (host.accepted < warmup) @(posedge clk);

    $display("phase: measured window, %0d cycles, %0d items live", window_cycles, host.model.live_items());
    ring.read_counter(CNT_LOCK_WAIT, lock_start);
    ring.read_counter(CNT_INGRESS_FULL, ingress_start);
    replaces_start = host.same_macro_replaces;
    start_accepted = host.accepted;
    start_cycle = host.cycles;
    fork
      cycles(window_cycles);
      begin
        for (int n = 0; n < 10; n++) check_counter_live(n);
      end
    join
    window = host.cycles - start_cycle;
    accepted = host.accepted - start_accepted;
    ring.read_counter(CNT_LOCK_WAIT, lock_end);
    ring.read_counter(CNT_INGRESS_FULL, ingress_end);
    host.traffic_on = 0;
    $display("FIGURE requests_per_kcycle %0d", accepted * 1000 / window);
    $display("window stall cycles: ingress_full %0d, lock_wait %0d, same-macro replaces %0d, response_stall 0, other causes %0d",
             ingress_end - ingress_start, lock_end - lock_start, host.same_macro_replaces - replaces_start,
             longint'(ingress_end - ingress_start) - longint'(lock_end - lock_start) - (host.same_macro_replaces - replaces_start));

    $display("phase: drain and read the counters");
    check_counters("workload", lock_wait);
    if (host.response_stall_seen != 0) fail("response stall counted with rsp_ready high");
    $display("window: %0d requests in %0d cycles, %0d items live", accepted, window, host.model.live_items());
  endtask

  task automatic test_mbist_all();
    realtime started;
    realtime seen_at;
    bit busy_seen;
    bit [255:0] result;
    int wait_cycles;
    power_up();
    tap_start();

    $display("phase: March C- on all 12 macros");
    bist_start(ALL_MACROS);
    started = tap.update_time;
    $display("FIGURE march_start_ns %0.3f", started);

    // Poll once the March should be over, to keep the TAP out of the window
    wait_cycles = int'($ceil(((MARCH_CYCLES + 40) * clk_period_ns + 2 * TCK_PERIOD_NS) / TCK_PERIOD_NS)) - 4;
    tap.goto_idle();
    tap.idle(wait_cycles);
    bist_wait_done(ALL_MACROS, seen_at, busy_seen);
    $display("FIGURE march_end_ns %0.3f", seen_at);
    $display("march run seen done after %0.1f ns (%0d core cycles)", seen_at - started,
             int'((seen_at - started) / clk_period_ns));
    if (seen_at - started < MARCH_CYCLES * clk_period_ns) fail("BIST done before the March run could end");

    $display("phase: read the records, and STATUS with every macro passed");
    bist_read(result);
    bist_check(result, ALL_MACROS);
    expect_bist_status("all passed", 0, 1, 0);
    while (!req_ready) @(posedge clk);
    cycles(2);
    if (ready_low_last < MARCH_CYCLES + CLEAR_CYCLES || ready_low_last > MARCH_CYCLES + CLEAR_CYCLES + 100)
      fail($sformatf("req_ready low for %0d cycles around BIST", ready_low_last));
    $display("req_ready low for %0d cycles around BIST", ready_low_last);

    // Two pause cycles make five edges outside Shift-DR, an odd count that shows a bit that toggles instead of holding
    $display("phase: read the records again with a pause in Shift-DR");
    begin
      bit [255:0] again;
      int pause_after = $urandom_range(8, 170);
      tap.shift_paused(0, '0, BIST_RESULT_BITS, pause_after, 2, again);
      if (again[BIST_RESULT_BITS-1:0] != result[BIST_RESULT_BITS-1:0])
        fail($sformatf("BIST_RESULT paused after bit %0d reads %h, read without a pause %h", pause_after,
                       again[BIST_RESULT_BITS-1:0], result[BIST_RESULT_BITS-1:0]));
    end

    $display("phase: traffic after BIST");
    host.bist_settled();
    host.make_pool(64);
    host.mode = TRAFFIC_STRESS;
    host.traffic_on = 1;
    cycles(600);
    host.traffic_on = 0;
    host.wait_drained();
  endtask

  // March C- read of one address in one element, as an operation count from the start
  function automatic int march_read_op(int element, int row);
    case (element)
      1: return 256 + 2 * row;
      2: return 768 + 2 * row;
      3: return 1280 + 2 * (255 - row);
      4: return 1792 + 2 * (255 - row);
      default: return 2304 + row;
    endcase
  endfunction

  // One failure per macro, each stuck cell present only around its own read
  task automatic bist_fault_schedule(int run);
    int element[12];
    int row[12];
    int bit_index[12];
    int slot_in_element[6];
    int order[$];
    int op;
    realtime started;
    bit [255:0] result;
    realtime seen_at;
    bit busy_seen;
    for (int e = 0; e < 6; e++) slot_in_element[e] = 0;
    for (int m = 0; m < 12; m++) begin
      int width = m < 4 ? 256 : m < 8 ? 64 : 128;
      element[m] = ((m + run) % 5) + 1;
      row[m] = 16 + (element[m] == 5 ? 80 : 40) * slot_in_element[element[m]] + (run * 3 + m) % 5;
      slot_in_element[element[m]]++;
      if (run < 4) bit_index[m] = (m == run) ? width - 1 : (m == run + 4) ? 0 : (m * 37 + run * 53 + 11) % width;
      else bit_index[m] = $urandom_range(width - 1);
    end

    // Order the faults by the time of their read
    for (int m = 0; m < 12; m++) order.push_back(m);
    order.sort() with (march_read_op(element[item], row[item]));

    bist_start(ALL_MACROS);
    started = tap.update_time;
    foreach (order[i]) begin
      int m = order[i];
      op = march_read_op(element[m], row[m]);
      if (started + (op + 10 - 28) * clk_period_ns > $realtime) #(started + (op + 10 - 28) * clk_period_ns - $realtime);
      kvs_sram_fault_pkg::inject(m, row[m], bit_index[m], element[m] == 2 || element[m] == 4 ? 0 : 1);
      #(56 * clk_period_ns);
      kvs_sram_fault_pkg::remove();
    end
    bist_wait_done(ALL_MACROS, seen_at, busy_seen);
    bist_read(result);
    for (int m = 0; m < 12; m++) begin
      bit [19:0] record = result[4 + 20*m +: 20];
      if (record != {3'(element[m]), 8'(bit_index[m]), 8'(row[m]), 1'b0})
        fail($sformatf("run %0d macro %0d record %h: address %0d bit %0d element %0d, expected address %0d bit %0d element %0d",
                       run, m, record, record[8:1], record[16:9], record[19:17], row[m], bit_index[m], element[m]));
    end
    expect_bist_status($sformatf("run %0d done", run), 1, 1, 0);
  endtask

  task automatic test_mbist_fault();
    power_up();
    tap_start();
    expect_bist_status("before the first run", 0, 0, 0);

    $display("phase: stuck cells present through the whole run");
    kvs_sram_fault_pkg::inject(2, 8'h5A, 200, 0);
    bist_run(ALL_MACROS, 2, 8'h5A, 200, 2);
    kvs_sram_fault_pkg::inject(9, 8'hA5, 0, 1);
    bist_run(ALL_MACROS, 9, 8'hA5, 0, 1);
    kvs_sram_fault_pkg::remove();

    $display("phase: stuck cells in K0 bits 180 to 183, one pair of the bit 160 to 191 encoder");
    kvs_sram_fault_pkg::inject(0, 8'h3C, 180, 0);
    bist_run(ALL_MACROS, 0, 8'h3C, 180, 2);
    kvs_sram_fault_pkg::inject(0, 8'hC3, 183, 1);
    bist_run(ALL_MACROS, 0, 8'hC3, 183, 1);
    kvs_sram_fault_pkg::remove();

    for (int run = 0; run < 6; run++) begin
      $display("phase: a failure in every macro, run %0d", run);
      bist_fault_schedule(run);
    end

    $display("phase: clean run, so every record cleared at the start reads a pass, with a get taken as it starts");
    bist_run(ALL_MACROS, -1, 0, 0, 0, 3);

    $display("phase: a start while busy is ignored, and the run keeps its mask");
    begin
      bit [255:0] out;
      bit [255:0] result;
      realtime seen_at;
      bit busy_seen;
      bist_start(12'h0F0);
      check_started(12'h0F0);
      tap.shift_dr({243'd0, ALL_MACROS, 1'b1}, 16, out);
      bist_wait_done(ALL_MACROS, seen_at, busy_seen);
      bist_read(result);
      bist_check(result, 12'h0F0);
      expect_bist_status("start while busy, done", 0, 1, 0);
    end

    // Hold the slice full with rsp_ready low, so that the sequencer waits for it to drain
    $display("phase: a start while BIST waits for the slice to drain is ignored");
    begin
      bit [255:0] out;
      bit [255:0] result;
      bit [255:0] key;
      bit [5:0] key_len;
      realtime seen_at;
      bit busy_seen;
      host.bist_settled();
      host.ready_mode = READY_LOW;
      for (int i = 0; i < 15; i++) begin
        random_key(key, key_len);
        push_get(key, key_len, ST_MISS);
      end
      while (host.send_queue.size() != 0 || host.offer_valid) @(posedge clk);
      bist_start(12'h0F0);
      check_started(12'h0F0);
      tap.shift_dr({243'd0, 12'hF0F, 1'b1}, 16, out);
      if (out[15:0] != {3'b000, 12'h0F0, 1'b1}) fail($sformatf("BIST_CTRL reads %h while BIST waits for the slice", out[15:0]));
      host.ready_mode = READY_ALWAYS;
      bist_wait_done(12'hF0F, seen_at, busy_seen);
      bist_read(result);
      bist_check(result, 12'h0F0);
      expect_bist_status("start while draining, done", 0, 1, 0);
      host.wait_drained();
      host.bist_settled();
    end

    $display("phase: empty mask, with a get taken as it starts");
    bist_run(12'h000, -1, 0, 0, 0, 2);

    $display("phase: empty mask, with a set to bank 0 and then to bank 1 taken as it starts");
    begin
      int bank0_span;
      int bank1_span;
      bist_lone_set(0, bank0_span);
      bist_lone_set(1, bank1_span);
      if (bank0_span != bank1_span)
        fail($sformatf("req_ready back %0d cycles after a set to bank 0 and %0d after one to bank 1", bank0_span, bank1_span));
    end

    // The failed record outlives rst_n, and must reach STATUS bit 4 neither with done low nor in the runs after it
    $display("phase: faulty macro found, rst_n, then an empty mask and the macro left out of the mask");
    kvs_sram_fault_pkg::inject(6, 8'h33, 9, 1);
    bist_run(ALL_MACROS, 6, 8'h33, 9, 1);
    cycle_fraction();
    core_reset();
    wait_serving();
    expect_register(REG_STATUS, STATUS_SERVING);
    $display("rst_n after the failed run: STATUS reads serving alone");
    bist_run(12'h000);
    bist_run(12'hFBD);
    kvs_sram_fault_pkg::remove();

    $display("phase: BIST started under traffic drains the slice first");
    host.bist_settled();
    host.make_pool(64);
    host.mode = TRAFFIC_STRESS;
    host.ready_mode = READY_RANDOM;
    host.ready_percent = 70;
    host.traffic_on = 1;
    cycles(500);
    bist_run(ALL_MACROS);
    cycles(800);
    host.traffic_on = 0;
    host.ready_mode = READY_ALWAYS;
    host.wait_drained();
    if (host.bist_clears != 1) fail("traffic saw no BIST gap");
  endtask

  // Set W on bucket X, unrelated requests, a same-macro replace, then the get of W
  task automatic dr1_case(int unrelated, int variant);
    bit [255:0] w_key, r_key, d_key, w2_key;
    bit [5:0] w_len, r_len, d_len, w2_len;
    bit [255:0] u_key[6];
    bit [5:0] u_len[6];
    int x_bucket;
    int r_slot;
    int h_slot;
    int w_slot;

    key_in_bank(0, w_key, w_len);
    x_bucket = int'(crc_of(w_key, w_len) & 32'h3FF);
    key_in_bank(variant[0] ? 0 : 2, r_key, r_len);
    r_slot = host.alloc_slot();
    push_set_at(r_key, r_len, r_slot, ST_STORED);

    // Leave an old key in the host slot of the replace
    random_key(d_key, d_len);
    h_slot = host.alloc_slot_in_macro(r_slot[1:0]);
    if (h_slot < 0) fail("no free slot in the candidate's macro");
    push_set_at(d_key, d_len, h_slot, ST_STORED);
    push_delete(d_key, d_len, ST_DELETED);
    for (int i = 0; i < unrelated; i++) begin
      do key_in_bank(0, u_key[i], u_len[i]); while (int'(crc_of(u_key[i], u_len[i]) & 32'h3FF) == x_bucket);
      if (!variant[1]) push_set(u_key[i], u_len[i], ST_STORED);
    end
    host.wait_drained();
    if (!host.take_slot(h_slot)) fail("host slot of the replace not returned");

    // Send the sequence back to back
    w_slot = host.alloc_slot();
    push_set_at(w_key, w_len, w_slot, ST_STORED);
    for (int i = 0; i < unrelated; i++) begin
      if (variant[1]) push_set(u_key[i], u_len[i], ST_STORED);
      else push_get(u_key[i], u_len[i], ST_HIT);
    end
    push_op(OP_REPLACE, r_key, r_len, h_slot, ST_STORED);
    if (variant[2]) begin
      key_in_bucket(x_bucket, w2_key, w2_len);
      push_set(w2_key, w2_len, ST_STORED);
      push_get(w_key, w_len, ST_HIT);
      push_get(w2_key, w2_len, ST_HIT);
    end else begin
      push_get(w_key, w_len, ST_HIT);
    end
    push_get(r_key, r_len, ST_HIT);

    // Remove the keys so later cases find empty buckets
    push_delete(w_key, w_len, ST_DELETED);
    push_delete(r_key, r_len, ST_DELETED);
    if (variant[2]) push_delete(w2_key, w2_len, ST_DELETED);
    for (int i = 0; i < unrelated; i++) push_delete(u_key[i], u_len[i], ST_DELETED);
    host.wait_drained();
  endtask

  // Send a short sequence on an idle slice and compare the lock-wait cycles it adds.
  // A follower on the bucket of a set, replace or delete waits while the holder is in S4 and S5.
  task automatic expect_lock_wait(string name, longint unsigned expected);
    longint unsigned before_value;
    longint unsigned after_value;
    ring.read_counter(CNT_LOCK_WAIT, before_value);
    host.release_queue();
    host.wait_drained(8);
    ring.read_counter(CNT_LOCK_WAIT, after_value);
    host.hold_queue();
    if (after_value - before_value != expected)
      fail($sformatf("%s: %0d lock-wait cycles, expected %0d", name, after_value - before_value, expected));
  endtask

  task automatic test_pipeline();
    bit [255:0] key_a, key_b, key_c, key_d, twin_1, twin_2;
    bit [5:0] len_a, len_b, len_c, len_d, twin_len;
    bit [255:0] bucket_key[6];
    bit [5:0] bucket_len[6];
    int slot;
    int bucket;
    int evicted;
    longint unsigned lock_wait;
    longint unsigned lock_before;
    power_up();

    $display("phase: DR-1, set, unrelated requests, same-macro replace, get");
    for (int unrelated = 0; unrelated <= 5; unrelated++)
      for (int variant = 0; variant < 8; variant++) dr1_case(unrelated, variant);
    check_counters("DR-1", lock_wait);

    $display("phase: same-macro replace of a present key, and of a key that is absent");
    random_key(key_a, len_a);
    slot = host.alloc_slot();
    push_set_at(key_a, len_a, slot, ST_STORED);
    host.wait_drained();
    push_op(OP_REPLACE, key_a, len_a, host.alloc_slot_in_macro(slot[1:0]), ST_STORED);
    push_get(key_a, len_a, ST_HIT);
    push_op(OP_REPLACE, key_a, len_a, host.alloc_slot_in_macro(slot[1:0] ^ 2'd1), ST_STORED);
    push_get(key_a, len_a, ST_HIT);
    random_key(key_b, len_b);
    push_op(OP_REPLACE, key_b, len_b, host.alloc_slot(), ST_NOT_STORED);
    push_get(key_b, len_b, ST_MISS);

    $display("phase: delete then get");
    random_key(key_c, len_c);
    push_set(key_c, len_c, ST_STORED);
    push_delete(key_c, len_c, ST_DELETED);
    push_get(key_c, len_c, ST_MISS);
    push_delete(key_c, len_c, ST_NOT_FOUND);
    push_replace(key_c, len_c, ST_NOT_STORED);
    host.wait_drained();

    check_counters("after replace and delete cases", lock_wait);

    $display("phase: slot reuse");
    random_key(key_a, len_a);
    random_key(key_b, len_b);
    slot = host.alloc_slot();
    push_set_at(key_a, len_a, slot, ST_STORED);
    push_delete(key_a, len_a, ST_DELETED);
    host.wait_drained();
    if (!host.take_slot(slot)) fail("deleted slot not returned");
    push_set_at(key_b, len_b, slot, ST_STORED);
    push_get(key_b, len_b, ST_HIT);
    push_get(key_a, len_a, ST_MISS);
    push_set(key_b, len_b, ST_STORED);
    host.wait_drained();
    if (!host.take_slot(slot)) fail("overwritten slot not returned");
    push_set_at(key_a, len_a, slot, ST_STORED);
    push_get(key_a, len_a, ST_HIT);
    push_get(key_b, len_b, ST_HIT);
    host.wait_drained();

    check_counters("after slot reuse", lock_wait);

    $display("phase: full bucket, eviction and lowest free way");
    bucket = $urandom_range(1023);
    for (int i = 0; i < 6; i++) key_in_bucket(bucket, bucket_key[i], bucket_len[i]);
    for (int i = 0; i < 4; i++) push_set(bucket_key[i], bucket_len[i], ST_STORED);
    push_set(bucket_key[4], bucket_len[4], ST_STORED);
    evicted = int'(crc_of(bucket_key[4], bucket_len[4]) >> 10) & 3;
    for (int i = 0; i < 5; i++) push_get(bucket_key[i], bucket_len[i], i == evicted ? ST_MISS : ST_HIT);
    push_delete(bucket_key[evicted == 1 ? 2 : 1], bucket_len[evicted == 1 ? 2 : 1], ST_DELETED);
    push_set(bucket_key[5], bucket_len[5], ST_STORED);
    push_get(bucket_key[5], bucket_len[5], ST_HIT);
    push_set(bucket_key[evicted], bucket_len[evicted], ST_STORED);
    for (int i = 0; i < 6; i++) push_get(bucket_key[i], bucket_len[i]);
    host.wait_drained();

    check_counters("after eviction", lock_wait);

    $display("phase: set over a different key with the same hash tag and length");
    tag_twins(twin_1, twin_2, twin_len);
    push_set(twin_1, twin_len, ST_STORED);
    push_get(twin_2, twin_len, ST_MISS);
    push_replace(twin_2, twin_len, ST_NOT_STORED);
    push_delete(twin_2, twin_len, ST_NOT_FOUND);
    push_get(twin_1, twin_len, ST_HIT);
    push_set(twin_2, twin_len, ST_STORED);
    push_get(twin_1, twin_len, ST_MISS);
    push_get(twin_2, twin_len, ST_HIT);
    push_set(twin_1, twin_len, ST_STORED);
    push_delete(twin_1, twin_len, ST_DELETED);
    push_get(twin_2, twin_len, ST_MISS);
    host.wait_drained();

    check_counters("after tag twins", lock_wait);

    $display("phase: error lengths 0 and 33 to 63");
    random_key(key_d, len_d);
    push_set(key_d, len_d, ST_STORED);
    for (int len = 0; len < 64; len++) begin
      if (len >= 1 && len <= 32) continue;
      for (int op = 0; op < 4; op++) begin
        if (op == OP_SET || op == OP_REPLACE) push_op(2'(op), key_d, 6'(len), host.alloc_slot(), ST_ERROR);
        else push_op(2'(op), key_d, 6'(len), 0, ST_ERROR);
      end
      push_get(key_d, len_d, ST_HIT);
    end
    host.wait_drained();

    check_counters("after error lengths", lock_wait);

    $display("phase: back-to-back requests on one bucket");
    ring.read_counter(CNT_LOCK_WAIT, lock_before);
    bucket = $urandom_range(1023);
    key_in_bucket(bucket, key_a, len_a);
    key_in_bucket(bucket, key_b, len_b);
    key_in_bucket(bucket, key_c, len_c);
    key_in_bank(bucket & 3, key_d, len_d);
    for (int round = 0; round < 4; round++) begin
      push_set(key_a, len_a);
      push_get(key_a, len_a, ST_HIT);
      push_set(key_b, len_b);
      push_get(key_b, len_b, ST_HIT);
      push_get(key_a, len_a, ST_HIT);
      push_replace(key_a, len_a, ST_STORED);
      push_get(key_a, len_a, ST_HIT);
      push_delete(key_b, len_b, ST_DELETED);
      push_get(key_b, len_b, ST_MISS);
      push_set(key_d, len_d);
      push_set(key_c, len_c);
      push_delete(key_a, len_a, ST_DELETED);
      push_get(key_c, len_c, ST_HIT);
      push_set(key_a, len_a, ST_STORED);
      push_set(key_a, len_a, ST_STORED);
      push_get(key_a, len_a, ST_HIT);
      push_delete(key_a, len_a, ST_DELETED);
      push_delete(key_a, len_a, ST_NOT_FOUND);
      push_delete(key_c, len_c);
      push_get(key_d, len_d, ST_HIT);
    end
    host.wait_drained();
    ring.read_counter(CNT_LOCK_WAIT, lock_wait);
    if (lock_wait <= lock_before) fail("back-to-back writes on one bucket counted no lock wait");
    $display("lock_wait cycles for the bucket sequence: %0d", lock_wait - lock_before);

    $display("phase: lock-wait cycles of isolated sequences");
    bucket = $urandom_range(1023);
    key_in_bucket(bucket, key_a, len_a);
    key_in_bucket(bucket, key_b, len_b);
    key_in_bank(bucket & 3, key_c, len_c);
    while (int'(crc_of(key_c, len_c) & 32'h3FF) == bucket) key_in_bank(bucket & 3, key_c, len_c);
    key_in_bank((bucket + 1) & 3, key_d, len_d);
    host.hold_queue();
    push_set(key_a, len_a, ST_STORED);
    expect_lock_wait("lone set", 0);
    push_get(key_a, len_a, ST_HIT);
    expect_lock_wait("lone get", 0);
    push_set(key_a, len_a, ST_STORED);
    push_get(key_a, len_a, ST_HIT);
    expect_lock_wait("set then get", 2);
    push_set(key_a, len_a, ST_STORED);
    push_set(key_b, len_b, ST_STORED);
    expect_lock_wait("set then set", 2);
    push_get(key_a, len_a, ST_HIT);
    push_get(key_b, len_b, ST_HIT);
    expect_lock_wait("get then get", 0);
    push_get(key_a, len_a, ST_HIT);
    push_set(key_b, len_b, ST_STORED);
    expect_lock_wait("get then set", 0);
    push_set(key_a, len_a, ST_STORED);
    push_get(key_c, len_c);
    expect_lock_wait("set then get in another bucket of the bank", 0);
    push_set(key_a, len_a, ST_STORED);
    push_get(key_d, len_d);
    push_get(key_a, len_a, ST_HIT);
    expect_lock_wait("set, one other, get", 1);
    push_set(key_a, len_a, ST_STORED);
    push_get(key_d, len_d);
    push_get(key_c, len_c);
    push_get(key_a, len_a, ST_HIT);
    expect_lock_wait("set, two others, get", 0);
    push_delete(key_b, len_b, ST_DELETED);
    push_get(key_b, len_b, ST_MISS);
    expect_lock_wait("delete then get", 2);
    push_op(OP_REPLACE, key_a, len_a, host.alloc_slot_in_macro((host.model.slot_of(key_a, len_a) & 3) ^ 2), ST_STORED);
    push_get(key_a, len_a, ST_HIT);
    expect_lock_wait("replace then get", 2);
    // An error request has no bucket, even when its bytes and length hash to a locked one
    do begin
      for (int i = 0; i < 32; i++) key_b[8*i +: 8] = 8'($urandom);
      len_b = 6'(33 + $urandom_range(30));
    end while (int'(crc_of(key_b, len_b) & 32'h3FF) != bucket);
    push_set(key_a, len_a, ST_STORED);
    push_op(OP_GET, key_b, len_b, 0, ST_ERROR);
    push_op(OP_SET, key_b, len_b, host.alloc_slot(), ST_ERROR);
    expect_lock_wait("set then errors hashing to its bucket", 0);
    host.release_queue();
    check_counters("after lock-wait sequences", lock_wait);

    $display("phase: response backpressure");
    host.make_pool(48);
    host.mode = TRAFFIC_STRESS;
    host.ready_mode = READY_RANDOM;
    host.ready_percent = 35;
    host.traffic_on = 1;
    cycles(1500);
    host.ready_mode = READY_LOW;
    cycles(300);
    if (req_ready) fail("req_ready still high after 300 cycles without rsp_ready");
    $display("requests held with rsp_ready low: %0d", host.expect_queue.size());
    if (host.expect_queue.size() != 15) fail($sformatf("%0d requests held with rsp_ready low, expected 15", host.expect_queue.size()));
    host.ready_mode = READY_RANDOM;
    host.ready_percent = 80;
    cycles(1000);
    host.traffic_on = 0;
    host.ready_mode = READY_ALWAYS;
    check_counters("pipeline", lock_wait);
  endtask

  // Few keys in few buckets, errors, idle gaps and response backpressure
  task automatic test_stress();
    bit [255:0] twin_1, twin_2;
    bit [5:0] twin_len;
    int buckets[4];
    int k = 0;
    longint unsigned lock_wait;
    int total = 6000;
    void'($value$plusargs("requests=%d", total));
    power_up();

    $display("phase: build a key pool on four buckets");
    buckets[0] = $urandom_range(1023);
    buckets[1] = (buckets[0] + 4 * (1 + $urandom_range(200))) & 1023;
    buckets[2] = (buckets[0] ^ 1) & 1023;
    buckets[3] = $urandom_range(1023);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 8; i++) begin
        key_in_bucket(buckets[b], twin_1, twin_len);
        host.pool_key[k] = twin_1;
        host.pool_len[k] = twin_len;
        k++;
      end
    for (int t = 0; t < 2; t++) begin
      tag_twins(twin_1, twin_2, twin_len);
      host.pool_key[k] = twin_1;
      host.pool_len[k] = twin_len;
      host.pool_key[k + 1] = twin_2;
      host.pool_len[k + 1] = twin_len;
      k += 2;
    end
    for (int i = 0; i < 4; i++) begin
      random_key(twin_1, twin_len, 1);
      host.pool_key[k] = twin_1;
      host.pool_len[k] = twin_len;
      k++;
    end
    host.pool_size = k;

    $display("phase: %0d requests, rsp_ready always high, no gaps", total / 2);
    host.mode = TRAFFIC_STRESS;
    host.traffic_on = 1;
    while (host.accepted < total / 2) @(posedge clk);
    check_counter_live(CNT_STORES);

    $display("phase: %0d requests with gaps and response backpressure", total / 2);
    host.idle_percent = 15;
    host.ready_mode = READY_RANDOM;
    host.ready_percent = 60;
    while (host.accepted < total) @(posedge clk);
    check_counter_live(CNT_HITS);
    host.traffic_on = 0;
    host.ready_mode = READY_ALWAYS;
    check_counters("stress", lock_wait);
    if (lock_wait == 0) fail("stress traffic counted no lock wait");

    $display("phase: %0d requests on six buckets of one bank, response ready in bursts", total / 2);
    k = 0;
    for (int b = 0; b < 6; b++)
      for (int i = 0; i < 6; i++) begin
        key_in_bucket((buckets[0] + 4 * 37 * b) & 1023, twin_1, twin_len);
        host.pool_key[k] = twin_1;
        host.pool_len[k] = twin_len;
        k++;
      end
    host.pool_size = k;
    host.idle_percent = 0;
    host.ready_mode = READY_BURSTS;
    host.traffic_on = 1;
    while (host.accepted < total + total / 2) @(posedge clk);
    host.traffic_on = 0;
    host.ready_mode = READY_ALWAYS;
    check_counters("one bank", lock_wait);
  endtask

  // Set up one pair of handshake phases, wait for an edge that shows it, and reset within the next cycle
  task automatic reset_in_phase(int request_phase, int response_phase, int pass);
    int waited = 0;
    host.traffic_on = 0;
    host.ready_mode = READY_ALWAYS;
    host.wait_drained(2);
    if (request_phase == 1 && response_phase == 0) begin
      // Requests held while the bucket clear runs
      host.traffic_on = 1;
      cycles(20);
      core_reset();
    end else begin
      host.ready_mode = response_phase == 1 ? READY_LOW : request_phase == 1 && response_phase == 2 ? READY_RANDOM : READY_ALWAYS;
      host.ready_percent = 50;
      host.traffic_on = 1;
      if (request_phase == 0) begin
        cycles(response_phase == 1 ? 3 : response_phase == 2 ? 100 : 0);
        host.traffic_on = 0;
      end
    end
    forever begin
      @(posedge clk);
      #0.01;
      if (host.request_phase == request_phase && host.response_phase == response_phase) break;
      waited++;
      if (waited > 3000) fail($sformatf("request phase %0d with response phase %0d never came", request_phase, response_phase));
    end
    #(clk_period_ns * (0.1 + 0.7 * real'($urandom_range(1000)) / 1000.0));
    fork expect_ports_reset(); join_none
    core_reset(RESET_CYCLES + (pass == 0 ? 0 : $urandom_range(40)));
    host.traffic_on = 0;
    host.ready_mode = READY_ALWAYS;
    wait_serving();
  endtask

  task automatic test_reset_core();
    int resets = 0;
    int read_id;
    bit [31:0] data;
    bit was_lost;
    longint unsigned lock_wait;
    power_up();
    host.make_pool(40);
    host.mode = TRAFFIC_STRESS;

    $display("phase: rst_n alone in mid-traffic, exactly 64 cycles, request held across it");
    host.traffic_on = 1;
    cycles(1500);
    cycle_fraction();
    $display("%0d items live before the reset", host.model.live_items());
    rst_n = 0;
    fork expect_ports_reset(); join_none
    host.traffic_on = 0;
    #(RESET_CYCLES * clk_period_ns);
    rst_n = 1;

    $display("phase: the table reads empty after the reset");
    for (int k = 0; k < host.pool_size; k++) push_get(host.pool_key[k], host.pool_len[k]);
    host.wait_drained();
    check_counters("after rst_n", lock_wait);

    $display("phase: minimum reset with the ring read waiting on the core");
    cycle_fraction();
    rst_n = 0;
    fork expect_ports_reset(); join_none
    cycles(8);
    read_id = ring.issue(0, REG_ID);
    #((RESET_CYCLES - 8) * clk_period_ns);
    rst_n = 1;
    ring.wait_op(read_id, data, was_lost);
    if (was_lost || data != ID_VALUE) fail($sformatf("ring read of ID across rst_n gave %h", data));
    wait_serving();
    push_get(host.pool_key[0], host.pool_len[0], ST_MISS);
    host.wait_drained();
    check_counters("after minimum rst_n", lock_wait);

    $display("phase: rst_n in every phase of both handshakes");
    for (int pass = 0; pass < 2; pass++)
      for (int request_phase = 0; request_phase < 3; request_phase++)
        for (int response_phase = 0; response_phase < 3; response_phase++) begin
          reset_in_phase(request_phase, response_phase, pass);
          resets++;
        end
    host.traffic_on = 1;
    $display("%0d resets covered all request and response phase pairs", resets);
    wait_serving();
    cycles(600);
    host.traffic_on = 0;
    host.idle_percent = 0;
    host.ready_mode = READY_ALWAYS;
    host.wait_drained();
    check_counters("after reset sweep", lock_wait);
  endtask

  task automatic test_reset_ring();
    int ids[$];
    bit [31:0] data;
    bit was_lost;
    int id;
    realtime offset;
    longint unsigned lock_wait;
    power_up();
    host.make_pool(200);
    host.mode = TRAFFIC_WORKLOAD;

    $display("phase: ring_rst_n alone with core traffic and eight ring reads outstanding");
    host.traffic_on = 1;
    ring.other_percent = 30;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int i = 0; i < 8; i++) ids.push_back(ring.issue(0, i % 2 ? REG_ID : REG_COUNTER + 8'(2 * i)));
      ring_cycles(2 + $urandom_range(12));
      #(RING_PERIOD_NS * real'($urandom_range(100)) / 100.0);
      ring_reset();
      foreach (ids[i]) begin
        ring.wait_op(ids[i], data, was_lost);
        if (!was_lost && i % 2 && data != ID_VALUE) fail($sformatf("ID read around ring_rst_n gave %h", data));
      end
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_STATUS, STATUS_SERVING);
    end
    ring.other_percent = 0;
    host.traffic_on = 0;
    check_counters("after ring_rst_n", lock_wait);

    $display("phase: ring_rst_n swept across a register access");
    for (int step = 0; step < 64; step++) begin
      id = ring.issue(step % 3 == 0 ? 1 : 0, step % 3 == 0 ? 8'h40 : step % 3 == 1 ? REG_ID : REG_CONFIG);
      @(negedge ring_clk);
      #(1.25 * step);
      ring_reset();
      ring.wait_op(id, data, was_lost);
      if (!was_lost && step % 3 == 1 && data != ID_VALUE) fail($sformatf("ID read swept by ring_rst_n gave %h", data));
      expect_register(REG_ID, ID_VALUE);
    end
    $display("%0d ring accesses lost to ring resets", ring.lost);

    // A read across rst_n returns the value before or after the reset
    $display("phase: rst_n swept across a register access");
    for (int step = 0; step < 40; step++) begin
      if (step % 2) begin
        wait_serving();
        for (int i = 0; i < 3; i++) push_get(host.pool_key[i], host.pool_len[i]);
        host.wait_drained(8);
        id = ring.issue(0, REG_COUNTER + 8'(2 * CNT_GET));
      end else begin
        id = ring.issue(step % 4 == 0 ? 1 : 0, step % 4 == 0 ? REG_CONTROL : REG_ID, 32'h1);
      end
      @(negedge ring_clk);
      #(clk_period_ns * step + 0.3);
      core_reset();
      ring.wait_op(id, data, was_lost);
      if (was_lost) fail("register access lost to rst_n");
      if (step % 4 == 2 && data != ID_VALUE) fail($sformatf("ID read swept by rst_n gave %h", data));
      if (step % 2 && data != 0 && data != 3) fail($sformatf("get counter read swept by rst_n gave %0d, expected 3 or 0", data));
    end
    wait_serving();
    check_counters("after rst_n sweep", lock_wait);

    $display("phase: both resets together from busy states");
    for (int round = 0; round < 6; round++) begin
      host.mode = TRAFFIC_STRESS;
      host.make_pool(40);
      host.ready_mode = READY_RANDOM;
      host.ready_percent = 50;
      host.traffic_on = 1;
      ring.other_percent = 40;
      for (int i = 0; i < 6; i++) void'(ring.issue(0, REG_COUNTER + 8'(2 * i)));
      cycles(100 + $urandom_range(600));
      cycle_fraction();
      rst_n = 0;
      ring_rst_n = 0;
      offset = (round % 3) * 7.3;
      #(RING_RESET_CYCLES * RING_PERIOD_NS);
      if (round % 2) begin
        ring_rst_n = 1;
        #(offset) rst_n = 1;
      end else begin
        rst_n = 1;
        #(offset) ring_rst_n = 1;
      end
      ring.other_percent = 0;
      host.traffic_on = (round % 3) != 2;
      ring.wait_idle();
      wait_serving();
      cycles(200);
      host.traffic_on = 0;
      host.ready_mode = READY_ALWAYS;
      check_counters($sformatf("both resets, round %0d", round), lock_wait);
    end
  endtask

  task automatic test_ring();
    bit [31:0] data;
    int ids[$];
    bit [7:0] address;
    bit [7:0] unlisted[$] = '{8'h04, 8'h0F, 8'h2A, 8'h2B, 8'h40, 8'h7F, 8'h80, 8'hFF};
    longint unsigned value;
    longint unsigned lock_wait;
    power_up();

    $display("phase: every counter zero after power-up");
    for (int n = 0; n < COUNTERS; n++) begin
      ring.read_counter(n, value);
      if (value != 0) fail($sformatf("counter %0d reads %0d after power-up", n, value));
    end

    $display("phase: ID, STATUS, CONFIG and unlisted addresses");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, STATUS_SERVING);
    ring.read(REG_CONFIG, data);
    if (data < 12 || data > 24) fail($sformatf("CONFIG reads %0d in-flight entries", data));
    $display("CONFIG: %0d in-flight entries", data);
    foreach (unlisted[i]) expect_register(unlisted[i], 0);

    $display("phase: writes to read-only and unlisted addresses are ignored");
    ring.write(REG_ID, 32'hFFFF_FFFF);
    ring.write(REG_STATUS, 32'hFFFF_FFFF);
    ring.write(REG_CONFIG, 32'h0);
    ring.write(8'h13, 32'h1234_5678);
    ring.write(8'h90, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, STATUS_SERVING);
    expect_register(8'h90, 0);
    begin
      bit [31:0] config_again;
      ring.read(REG_CONFIG, config_again);
      if (config_again != data) fail("CONFIG changed by a write");
    end

    $display("phase: eight reads back to back, with flits for other nodes");
    host.make_pool(128);
    host.mode = TRAFFIC_STRESS;
    host.traffic_on = 1;
    cycles(300);
    host.traffic_on = 0;
    host.wait_drained(8);
    for (int round = 0; round < 24; round++) begin
      ring.other_percent = (round % 4) * 25;
      ids.delete();
      for (int i = 0; i < 8; i++) begin
        address = (round + i) % 5 == 0 ? REG_ID : (round + i) % 5 == 1 ? 8'h05 : REG_COUNTER + 8'((round + i) % 26);
        ids.push_back(ring.issue(0, address));
      end
      foreach (ids[i]) begin
        bit was_lost;
        int n;
        ring.wait_op(ids[i], data, was_lost);
        address = ring.op_address[ids[i]];
        n = (int'(address) - int'(REG_COUNTER)) / 2;
        if (address == REG_ID && data != ID_VALUE) fail($sformatf("ID reads %h", data));
        if (address == 8'h05 && data != 0) fail($sformatf("unlisted 0x05 reads %h", data));
        if (address >= REG_COUNTER && address[0] && data != 0) fail($sformatf("CNT_HI(%0d) reads %h", n, data));
        if (address >= REG_COUNTER && !address[0] && n <= CNT_ERRORS && data != 32'(host.model.counter[n]))
          fail($sformatf("CNT_LO(%0d) reads %0d, model %0d", n, data, host.model.counter[n]));
      end
    end
    ring.other_percent = 0;
    $display("%0d flits forwarded, %0d responses, at most %0d accesses outstanding", ring.forwards, ring.responses,
             ring.outstanding_max);
    if (ring.forwards < 50) fail("too few flits for other nodes checked");
    if (ring.outstanding_max != 8) fail("the ring never had eight accesses outstanding");

    $display("phase: counters in traffic, then CONTROL");
    host.traffic_on = 1;
    for (int n = 0; n < 10; n++) check_counter_live(n);
    host.traffic_on = 0;
    check_counters("ring", lock_wait);
    ring.write(REG_CONTROL, 32'h0);
    check_counters("after CONTROL write of 0", lock_wait);

    // The stall counter steps once a cycle here. A clear acts on its access, about five cycles
    // ahead of where a read would sample, so the read right behind it reads 0 to 9 under the
    // spacing of two reads sent back to back. A clear repeated through its handshake reads far less.
    $display("phase: CONTROL clear under a response stall, then a read sent right behind it");
    begin
      bit [7:0] stall_low = REG_COUNTER + 8'(2 * CNT_RESPONSE_STALL);
      bit [255:0] key;
      bit [5:0] key_len;
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] after_clear;
      bit [31:0] ack;
      bit was_lost;
      int first_id;
      int second_id;
      int spacing;
      host.ready_mode = READY_LOW;
      random_key(key, key_len);
      push_get(key, key_len);
      while (!rsp_valid) @(posedge clk);
      first_id = ring.issue(0, stall_low);
      second_id = ring.issue(0, stall_low);
      ring.wait_op(first_id, first, was_lost);
      ring.wait_op(second_id, second, was_lost);
      spacing = int'(second - first);
      first_id = ring.issue(1, REG_CONTROL, 32'h1);
      second_id = ring.issue(0, stall_low);
      ring.wait_op(first_id, ack, was_lost);
      ring.wait_op(second_id, after_clear, was_lost);
      if (int'(after_clear) + 9 < spacing || int'(after_clear) > spacing)
        fail($sformatf("stall counter reads %0d just after a CONTROL clear, two reads are %0d cycles apart", after_clear, spacing));
      $display("stall counter reads %0d just after a CONTROL clear, two reads are %0d cycles apart", after_clear, spacing);
      host.ready_mode = READY_ALWAYS;
    end
    clear_counters();
    for (int n = 0; n < COUNTERS; n++) begin
      ring.read_counter(n, value);
      if (value != 0) fail($sformatf("counter %0d reads %0d after CONTROL clear", n, value));
    end
    host.traffic_on = 1;
    cycles(400);
    host.traffic_on = 0;
    check_counters("after CONTROL clear", lock_wait);

    $display("phase: STATUS during the bucket clear");
    cycle_fraction();
    core_reset();
    ring_cycles(6);
    expect_register(REG_STATUS, STATUS_CLEARING);
    wait_serving();
    expect_register(REG_STATUS, STATUS_SERVING);
  endtask

  task automatic test_tap();
    bit [3:0] captured;
    bit [255:0] out;
    bit [255:0] pattern;
    bit unused;
    realtime seen_at;
    bit busy_seen;
    bit [3:0] unknown[$] = '{4'h0, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};

    $display("phase: TCK stopped and trst_n low at power-up");
    power_up();
    begin
      int falls = ready_falls;
      cycles(3000);
      if (ready_falls != falls || !req_ready) fail("req_ready fell with the TAP held in reset");
    end
    expect_register(REG_STATUS, STATUS_SERVING);

    $display("phase: DR-6, TMS 0,1,1,0,0 from the first TCK edge after trst_n");
    tap.running = 1;
    tap.release_with_tms(0);
    tap.clock(1, 0, unused);
    tap.clock(1, 0, unused);
    tap.clock(0, 0, unused);
    tap.clock(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      bit out_bit;
      tap.clock(i == 3, IR_IDCODE[i], out_bit);
      captured[i] = out_bit;
    end
    if (captured != 4'b0001) fail($sformatf("Shift-IR after trst_n shifted out %b", captured));
    tap.clock(1, 0, unused);

    $display("phase: IDCODE, 32 bits then TDI");
    pattern = {$urandom, $urandom};
    tap.shift_dr(pattern, 64, out);
    if (out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h", out[31:0]));
    if (out[63:32] != pattern[31:0]) fail("IDCODE register is not 32 bits long");
    tap.reset_by_tms();
    tap.shift_dr('0, 32, out);
    if (out[31:0] != IDCODE_VALUE) fail("Test-Logic-Reset did not select IDCODE");

    $display("phase: scans paused in Pause-DR and Pause-IR, and captures without a shift");
    pattern = {$urandom, $urandom};
    tap.shift_paused(0, pattern, 64, 13, 3, out);
    if (out[31:0] != IDCODE_VALUE || out[63:32] != pattern[31:0]) fail($sformatf("paused IDCODE scan shifted %h", out[63:0]));
    tap.capture_only(0);
    tap.capture_only(1);
    tap.shift_paused(1, {252'd0, IR_BYPASS}, 4, 1, 2, out);
    if (out[3:0] != 4'b0001) fail($sformatf("paused Shift-IR shifted out %b", out[3:0]));
    tap.shift_dr(pattern, 8, out);
    if (out[7:0] != {pattern[6:0], 1'b0}) fail("paused Shift-IR did not load BYPASS");
    tap.shift_ir(IR_IDCODE, captured);

    $display("phase: BYPASS and unknown codes");
    tap.shift_ir(IR_BYPASS, captured);
    pattern = {$urandom, $urandom};
    tap.shift_dr(pattern, 24, out);
    if (out[23:0] != {pattern[22:0], 1'b0}) fail($sformatf("BYPASS shifted %h for %h", out[23:0], pattern[23:0]));
    foreach (unknown[i]) begin
      tap.shift_ir(unknown[i], captured);
      if (captured != 4'b0001) fail($sformatf("Capture-IR loaded %b", captured));
      pattern = {$urandom, $urandom};
      tap.shift_dr(pattern, 12, out);
      if (out[11:0] != {pattern[10:0], 1'b0}) fail($sformatf("code %h is not a bypass", unknown[i]));
    end

    $display("phase: BIST_CTRL readback");
    tap.shift_ir(IR_BIST_CTRL, captured);
    tap.shift_dr({240'd0, 3'b111, 12'hA5C, 1'b0}, 16, out);
    tap.shift_dr({240'd0, 3'b000, 12'h3C6, 1'b0}, 16, out);
    if (out[15:0] != {3'b000, 12'hA5C, 1'b0}) fail($sformatf("BIST_CTRL captured %h after writing mask A5C", out[15:0]));
    tap.shift_dr({240'd0, 3'b000, 12'h3C6, 1'b0}, 16, out);
    if (out[15:0] != {3'b000, 12'h3C6, 1'b0}) fail($sformatf("BIST_CTRL captured %h after writing mask 3C6", out[15:0]));
    begin
      int falls = ready_falls;
      cycles(200);
      if (ready_falls != falls || !req_ready) fail("BIST_CTRL writes without start stopped the slice");
    end

    $display("phase: trst_n pulse of 20 ns in Shift-DR, and with TCK stopped");
    tap.goto_select_dr();
    tap.clock(0, 0, unused);
    tap.clock(0, 0, unused);
    tap.clock(0, 0, unused);
    @(negedge tck);
    #2;
    tap.pulse_trst(20.0);
    tap.shift_dr('0, 32, out);
    if (out[31:0] != IDCODE_VALUE) fail("trst_n did not select IDCODE");
    tap.shift_ir(IR_BIST_CTRL, captured);
    tap.shift_ir(IR_IDCODE, captured);
    tap.goto_select_dr();
    tap.clock(0, 0, unused);
    tap.clock(0, 0, unused);
    tap.running = 0;
    #100;
    if (tdo !== 1'b1) fail("TDO does not show IDCODE bit 0 in Shift-DR");
    tap.pulse_trst(20.0);
    #1;
    if (tdo !== 1'b0) fail("trst_n with TCK stopped left TDO high");
    #32;
    tap.running = 1;
    tap.shift_dr('0, 32, out);
    if (out[31:0] != IDCODE_VALUE) fail("trst_n with TCK stopped did not select IDCODE");

    $display("phase: BIST with a trst_n pulse in the run, which goes on");
    tap.goto_idle();
    bist_start(ALL_MACROS);
    tap.idle(4);
    tap.shift_dr({243'd0, ALL_MACROS, 1'b0}, 16, out);
    if (out[15:0] != {3'b000, ALL_MACROS, 1'b1}) fail($sformatf("BIST_CTRL reads %h while BIST runs", out[15:0]));
    expect_register(REG_STATUS, STATUS_BIST_BUSY);
    bist_read(out);
    if (out[BIST_RESULT_BITS-1:0] != 2) fail($sformatf("BIST_RESULT reads %h while BIST runs, expected busy alone", out));
    tap.pulse_trst(20.0);
    tap.goto_idle();
    tap.shift_ir(IR_BIST_CTRL, captured);
    bist_wait_done(ALL_MACROS, seen_at, busy_seen);
    begin
      bit [255:0] result;
      bist_read(result);
      bist_check(result, ALL_MACROS);
    end
    wait_serving();
    host.bist_settled();

    $display("phase: done stays through polls and TMS reset");
    tap.reset_by_tms();
    tap.shift_ir(IR_BIST_CTRL, captured);
    tap.shift_dr({243'd0, ALL_MACROS, 1'b0}, 16, out);
    if (out[15:0] != 16'h2000) fail($sformatf("BIST_CTRL reads %h after done and a TAP reset, expected done alone", out[15:0]));
    expect_register(REG_STATUS, STATUS_SERVING | STATUS_BIST_DONE);

    $display("phase: core reset after BIST starts no run and clears done");
    cycle_fraction();
    core_reset();
    wait_serving();
    begin
      int falls = ready_falls;
      cycles(3500);
      if (ready_falls != falls || !req_ready) fail("req_ready fell after the core reset, so BIST ran again");
    end
    tap.shift_dr({243'd0, ALL_MACROS, 1'b0}, 16, out);
    if (out[13] || out[0]) fail($sformatf("BIST_CTRL reads %h after the core reset", out[15:0]));
    bist_read(out);
    if (out[BIST_RESULT_BITS-1:0] != 0) fail("BIST_RESULT not zero with done low");
    expect_register(REG_STATUS, STATUS_SERVING);
    host.make_pool(32);
    host.mode = TRAFFIC_STRESS;
    host.traffic_on = 1;
    cycles(300);
    host.traffic_on = 0;
    host.wait_drained();
  endtask

  // DR-7 and BIST abort
  task automatic test_bist_reset();
    bit [255:0] result;
    bit [3:0] captured;
    bit [255:0] out;
    int whole = 0;
    int empty = 0;
    power_up();
    tap_start();

    $display("phase: BIST aborted by rst_n");
    bist_start(ALL_MACROS);
    cycles(1200);
    cycle_fraction();
    core_reset();
    wait_serving();
    tap.shift_dr({243'd0, ALL_MACROS, 1'b0}, 16, out);
    if (out[0] || out[13]) fail($sformatf("BIST_CTRL reads %h after the abort", out[15:0]));
    begin
      int falls = ready_falls;
      cycles(3000);
      if (ready_falls != falls || !req_ready) fail("BIST went on after rst_n");
    end
    host.make_pool(32);
    host.mode = TRAFFIC_STRESS;
    host.traffic_on = 1;
    cycles(200);
    host.traffic_on = 0;
    host.wait_drained();

    $display("phase: rst_n swept across the BIST_RESULT readout");
    for (int step = 0; step < 10; step++) begin
      bist_run(ALL_MACROS);
      wait_serving();
      host.bist_settled();
      tap.shift_ir(IR_BIST_RESULT, captured);
      fork
        tap.shift_dr('0, BIST_RESULT_BITS, result);
        begin
          #(TCK_PERIOD_NS * (step < 6 ? step * 0.7 : 3 + (step - 6) * 40));
          core_reset();
        end
      join
      bist_read(out);
      if (out[BIST_RESULT_BITS-1:0] != 0) fail("BIST_RESULT not zero after rst_n");
      if (result[0]) begin
        bist_check(result, ALL_MACROS);
        whole++;
      end else begin
        if (result[BIST_RESULT_BITS-1:2] != 0 || result[1]) fail($sformatf("BIST_RESULT half cleared: %h", result));
        empty++;
      end
      wait_serving();
    end
    $display("readouts with records whole: %0d, with done already low: %0d", whole, empty);
    if (whole == 0 || empty == 0) fail("reset sweep did not reach both sides of Capture-DR");
  endtask

  // Rows in a bank write buffer, read back while the bank port stays busy
  task automatic test_write_buffer();
    bit [255:0] way_key[4];
    bit [5:0] way_len[4];
    bit [255:0] filler_key[8];
    bit [5:0] filler_len[8];
    bit [255:0] writer_key[12];
    bit [5:0] writer_len[12];
    int buckets[$];
    int bucket;
    int slot;
    longint unsigned lock_wait;
    power_up();

    for (int bank = 0; bank < 4; bank++) begin
      $display("phase: bank %0d, a get behind a set of its bucket, with gets of the bank between", bank);
      bucket = 4 * $urandom_range(255) + bank;
      for (int w = 0; w < 4; w++) key_in_bucket(bucket, way_key[w], way_len[w]);
      for (int i = 0; i < 8; i++)
        do key_in_bank(bank, filler_key[i], filler_len[i]);
        while (int'(crc_of(filler_key[i], filler_len[i]) & 32'h3FF) == bucket);

      // Fill the four ways with odd slots
      for (int w = 0; w < 4; w++) begin
        slot = host.alloc_slot_in_macro(w[0] ? 3 : 1);
        if (slot < 0) fail("no free odd slot");
        push_set_at(way_key[w], way_len[w], slot, ST_STORED);
      end
      host.wait_drained();

      // Rewrite one way to a new odd slot and read it back from the buffered row
      for (int distance = 0; distance < 8; distance++)
        for (int w = 0; w < 4; w++) begin
          slot = host.alloc_slot_in_macro((distance + w) % 2 ? 3 : 1);
          if (slot < 0) fail("no free odd slot");
          push_set_at(way_key[w], way_len[w], slot, ST_STORED);
          for (int i = 0; i < distance; i++) push_get(filler_key[i], filler_len[i], ST_MISS);
          push_get(way_key[w], way_len[w], ST_HIT);
          for (int i = 0; i < 4; i++) push_get(way_key[(w + 1 + i) % 4], way_len[(w + 1 + i) % 4], ST_HIT);
        end
      host.wait_drained();

      $display("phase: bank %0d, twelve writers back to back fill its write buffer", bank);
      buckets.delete();
      for (int i = 0; i < 12; i++) begin
        do key_in_bank(bank, writer_key[i], writer_len[i]);
        while (int'(crc_of(writer_key[i], writer_len[i]) & 32'h3FF) inside {bucket, buckets});
        buckets.push_back(int'(crc_of(writer_key[i], writer_len[i]) & 32'h3FF));
      end
      for (int i = 0; i < 12; i++) push_set(writer_key[i], writer_len[i], ST_STORED);
      for (int i = 0; i < 12; i++) push_get(writer_key[i], writer_len[i], ST_HIT);
      for (int i = 0; i < 12; i++) begin
        push_set(writer_key[i], writer_len[i], ST_STORED);
        push_get(writer_key[(i + 6) % 12], writer_len[(i + 6) % 12], ST_HIT);
      end
      for (int i = 0; i < 12; i++) push_delete(writer_key[i], writer_len[i], ST_DELETED);
      for (int i = 0; i < 12; i++) push_replace(writer_key[i], writer_len[i], ST_NOT_STORED);
      for (int i = 0; i < 12; i++) push_get(writer_key[i], writer_len[i], ST_MISS);
      for (int w = 0; w < 4; w++) push_delete(way_key[w], way_len[w], ST_DELETED);
      host.wait_drained();
      check_counters($sformatf("bank %0d", bank), lock_wait);
    end

    $display("phase: writers to all four banks back to back");
    for (int i = 0; i < 12; i++) random_key(writer_key[i], writer_len[i]);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++) push_set(writer_key[i], writer_len[i]);
      for (int i = 0; i < 12; i++) push_get(writer_key[i], writer_len[i], ST_HIT);
    end
    for (int i = 0; i < 12; i++) push_delete(writer_key[i], writer_len[i]);
    host.wait_drained();
    check_counters("write buffer", lock_wait);
  endtask

  //--------------------------------------------------------------------------
  // Macro bypass of scan mode

  localparam int DRAIN_CYCLES = 16;

  // Buckets that later bypass keys leave alone
  int bypass_kept_buckets[$];

  function automatic int bucket_of_key(bit [255:0] key, bit [5:0] key_len);
    return int'(crc_of(key, key_len) & 32'h3FF);
  endfunction

  // Pick K1 and K2 in bank P and K3 in another bank, with the slots of K2 and K3 in macro P and
  // the slot of K1 in the next macro, on buckets that no earlier bypass key used
  function automatic void bypass_keys_placed(int place, output bit [255:0] key[3], output bit [5:0] key_len[3],
                                             output int slot[3]);
    do key_in_bank(place, key[0], key_len[0]);
    while (bucket_of_key(key[0], key_len[0]) inside {bypass_kept_buckets});
    do key_in_bank(place, key[1], key_len[1]);
    while (bucket_of_key(key[1], key_len[1]) inside {bypass_kept_buckets, bucket_of_key(key[0], key_len[0])});
    do random_key(key[2], key_len[2]);
    while ((bucket_of_key(key[2], key_len[2]) & 3) == place || bucket_of_key(key[2], key_len[2]) inside {bypass_kept_buckets});
    slot[0] = host.alloc_slot_in_macro((place + 1) & 3);
    slot[1] = host.alloc_slot_in_macro(place);
    slot[2] = host.alloc_slot_in_macro(place);
    if (slot[0] < 0 || slot[1] < 0 || slot[2] < 0) fail("no free slots for the bypass keys");
  endfunction

  // Pick K1 and K2 on two rows of one bank and K3 in another bank, with slots in
  // different macros for K1 and K2 and in K2's macro for K3
  function automatic void bypass_keys(output bit [255:0] key[3], output bit [5:0] key_len[3], output int slot[3]);
    int bucket;
    random_key(key[0], key_len[0]);
    bucket = int'(crc_of(key[0], key_len[0]) & 32'h3FF);
    do key_in_bank(bucket & 3, key[1], key_len[1]);
    while (int'(crc_of(key[1], key_len[1]) & 32'h3FF) == bucket);
    do random_key(key[2], key_len[2]);
    while (int'(crc_of(key[2], key_len[2]) & 32'h3) == (bucket & 3));
    slot[0] = host.alloc_slot();
    slot[1] = host.alloc_slot_in_macro((slot[0] + 1) & 3);
    slot[2] = host.alloc_slot_in_macro(slot[1] & 3);
    if (slot[0] < 0 || slot[1] < 0 || slot[2] < 0) fail("no free slots for the bypass keys");
  endfunction

  function automatic string bypass_key_text(bit [255:0] key[3], bit [5:0] key_len[3], int slot[3]);
    string text = "";
    for (int k = 0; k < 3; k++) begin
      int bucket = int'(crc_of(key[k], key_len[k]) & 32'h3FF);
      if (k != 0) text = {text, ", "};
      text = {text, $sformatf("K%0d bank %0d row %0d slot %0d (macro %0d row %0d)", k + 1, bucket & 3, bucket >> 2,
                              slot[k], slot[k] & 3, slot[k] >> 2)};
    end
    return text;
  endfunction

  // Set K1 and K2, read both, set K3 and read K2 and K3.
  // With the bypass acting, K1 and then K2 miss, because their bank and key macro keep
  // only the row written last. Each access that must see a macro waits until the write
  // buffers drain, since a row still in a buffer has not reached the bank. This holds for
  // the set of K2 too, which must find K1's row in the bank word, at another address.
  task automatic bypass_sequence(string where, bit one_word, output bit [255:0] key[3],
                                 output bit [5:0] key_len[3], input int place = -1);
    int slot[3];
    string outcome = one_word ? "miss" : "hit";
    if (place < 0) bypass_keys(key, key_len, slot);
    else bypass_keys_placed(place, key, key_len, slot);
    for (int k = 0; k < 3; k++) bypass_kept_buckets.push_back(bucket_of_key(key[k], key_len[k]));
    $display("%s: %s", where, bypass_key_text(key, key_len, slot));

    push_set_at(key[0], key_len[0], slot[0], ST_STORED);
    host.wait_drained(DRAIN_CYCLES);
    push_set_at(key[1], key_len[1], slot[1], ST_STORED);
    host.wait_drained(DRAIN_CYCLES);
    push_get(key[1], key_len[1], ST_HIT);
    push_get(key[0], key_len[0], one_word ? ST_MISS : ST_HIT);
    host.wait_drained(DRAIN_CYCLES);
    $display("%s: set K1, set K2, get K2 hit, get K1 %s", where, outcome);

    push_set_at(key[2], key_len[2], slot[2], ST_STORED);
    host.wait_drained(DRAIN_CYCLES);
    push_get(key[1], key_len[1], one_word ? ST_MISS : ST_HIT);
    push_get(key[2], key_len[2], ST_HIT);
    host.wait_drained(DRAIN_CYCLES);
    $display("%s: set K3, get K2 %s, get K3 hit", where, outcome);
  endtask

  task automatic test_scan_bypass();
    kvs_one_word_model one_word = new();
    bit [255:0] key[3];
    bit [5:0] key_len[3];
    bit [255:0] scan_key[3];
    bit [5:0] scan_len[3];
    longint unsigned lock_wait;

    $display("phase: TEST register with scan_mode low");
    power_up();
    expect_register(REG_TEST, 32'h1);
    ring.write(REG_TEST, 32'h0);
    expect_register(REG_TEST, 32'h0);
    ring.write(REG_TEST, 32'h1);
    expect_register(REG_TEST, 32'h1);

    $display("phase: service answers with scan_mode low and the bypass bit at 1");
    bypass_sequence("bit 1", 0, key, key_len);
    ring.write(REG_TEST, 32'h0);
    expect_register(REG_TEST, 32'h0);
    $display("phase: service answers with scan_mode low and the bypass bit at 0");
    bypass_sequence("bit 0", 0, key, key_len);
    check_counters("scan_mode low", lock_wait);

    // Reset with the bit left at 0, so that rst_n must set it
    $display("phase: scan_mode high from before rst_n, bypass bit 1 after reset");
    scan_mode = 1;
    host.model = one_word;
    power_up();
    one_word.bank_clear();
    one_word.set_bypass(1);
    expect_register(REG_TEST, 32'h1);
    bypass_sequence("one-word macros", 1, scan_key, scan_len);
    check_counters("one-word macros", lock_wait);

    // K2 and K3 hit through the bank and the key and metadata macros of P, so that every wrapper returns its word
    $display("phase: one-word macros, a hit through every bank and every key and metadata macro");
    for (int place = 0; place < 4; place++)
      bypass_sequence($sformatf("one-word bank and macro %0d", place), 1, key, key_len, place);
    check_counters("one-word macros in every bank", lock_wait);

    $display("phase: bypass bit 0 in scan mode, the macros read as in service");
    ring.write(REG_TEST, 32'h0);
    expect_register(REG_TEST, 32'h0);
    one_word.set_bypass(0);
    for (int k = 0; k < 3; k++) push_get(scan_key[k], scan_len[k], ST_HIT);
    host.wait_drained(DRAIN_CYCLES);
    $display("bit 0 in scan mode: K1, K2 and K3 written under the bypass hit");
    bypass_sequence("bit 0 in scan mode", 0, key, key_len);
    check_counters("bit 0 in scan mode", lock_wait);
  endtask

  //--------------------------------------------------------------------------
  // Run the test named by +test

  initial begin
    real limit_us = 600.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("watchdog_us=%f", limit_us));
    $display("bench: test %s, clk period %0.3f ns", test, clk_period_ns);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", limit_us));
      end
    join_none
    check_crc();
    case (test)
      "workload": test_workload();
      "mbist_all": test_mbist_all();
      "mbist_fault": test_mbist_fault();
      "pipeline": test_pipeline();
      "stress": test_stress();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "tap": test_tap();
      "bist_reset": test_bist_reset();
      "write_buffer": test_write_buffer();
      "scan_bypass": test_scan_bypass();
      default: fail("unknown test");
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule

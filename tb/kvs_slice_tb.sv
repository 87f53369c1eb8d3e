// Slice testbench

`timescale 1ns/1ps

module kvs_slice_tb;
  import kvs_ref_model_pkg::*;

  localparam real DEFAULT_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  MARCH_CYCLES = 2560;
  localparam int  DONE_CYCLES = 2572;
  localparam int  DONE_TO_READY = 259;
  localparam int  RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 16;
  localparam real TRST_RESET_NS = 20.0;
  localparam int  BIST_RESULT_BITS = 244;
  localparam int  WATCHDOG_CYCLES = 510000;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_BIST_CTRL = 4'h8;
  localparam bit [3:0] IR_BIST_RESULT = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam bit [11:0] ALL_MACROS = 12'hFFF;

  // IDCODE of the part, from the bench defines of its design file
  localparam bit [31:0] IDCODE_VALUE = 32'h`KVS_EXPECTED_IDCODE;

  // Core clock period from +period_ns, else the 850 MHz part's
  real   clk_period_ns = DEFAULT_PERIOD_NS;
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

  // Whether a clock's period is a whole number of core cycles, so that it keeps one phase against clk
  function automatic bit locked_to_clk(real period_ns, real core_period_ns);
    real core_cycles = period_ns / core_period_ns;
    return core_cycles - $floor(core_cycles + 0.5) < 1.0e-6 && core_cycles - $floor(core_cycles + 0.5) > -1.0e-6;
  endfunction

  // Ring and TCK periods of the run.
  // The runs that sweep the crossings give both clocks a period a few picoseconds off their own, so that their
  // phase against clk walks through the whole core period. Each half period of theirs is an even number of
  // picoseconds and they start on an odd one, while every clk edge falls on an even picosecond in both parts, so
  // none of their edges ever meets a clk edge. +lock_clocks locks both to the nearest whole number of core cycles.
  localparam real RING_WALK_NS = 5.004;
  localparam real TCK_WALK_NS = 20.064;

  function automatic bit run_walks_clocks();
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    return !$test$plusargs("lock_clocks") && name inside {"ring", "reset_ring", "tap", "bist_reset", "mbist_fault",
                                                             "bist_ingress", "bist_status"};
  endfunction

  function automatic real run_period_ns(real own_ns, real walking_ns);
    real core_period_ns = DEFAULT_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if ($test$plusargs("lock_clocks")) return core_period_ns * $floor(own_ns / core_period_ns + 0.5);
    return run_walks_clocks() ? walking_ns : own_ns;
  endfunction

  bit  clocks_walk = run_walks_clocks();
  real ring_period_ns = run_period_ns(RING_PERIOD_NS, RING_WALK_NS);
  real tck_period_ns = run_period_ns(TCK_PERIOD_NS, TCK_WALK_NS);

  // Time of the first ring_clk edge, a rising one.
  // A ring clock locked to clk, as at 1 GHz, would rise on clk's rising edges, so it rises three eighths of a
  // core cycle after them instead, clear of the edges of clk and TCK. The periods are read here, since this runs
  // ahead of the clock process.
  function automatic real ring_start_ns();
    real core_period_ns = DEFAULT_PERIOD_NS;
    real period_ns = run_period_ns(RING_PERIOD_NS, RING_WALK_NS);
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (locked_to_clk(period_ns, core_period_ns)) return core_period_ns * 7 / 8;
    return run_walks_clocks() ? period_ns / 2 + 0.001 : period_ns / 2;
  endfunction

  // Core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2) clk_watch.made();
      clk = 1;
      #(clk_period_ns / 2) clk_watch.made();
      clk = 0;
    end
  end

  // Every edge of the core and ring clocks reaches the bench
  kvs_edge_watch #(.NAME("clk")) clk_watch (.clock(clk));
  kvs_edge_watch #(.NAME("ring_clk")) ring_clk_watch (.clock(ring_clk));

  // Ring clock
  real ring_delay_ns = ring_start_ns();
  always begin
    #(ring_delay_ns) ring_clk_watch.made();
    ring_clk = ~ring_clk;
    ring_delay_ns = ring_period_ns / 2;
  end

  //--------------------------------------------------------------------------
  // Crossing phases

  // Each crossing event is binned by its time after the last rising clk edge, in sixteenths of the core period
  localparam int PHASE_BINS = 16;
  localparam int CROSSINGS = 6;
  localparam int CROSS_RING = 0;
  localparam int CROSS_BIST_START = 1;
  localparam int CROSS_BIST_DONE = 2;
  localparam int CROSS_RST = 3;
  localparam int CROSS_RING_RST = 4;
  localparam int CROSS_TRST = 5;

  // Rising TCK edges of an instruction load from Run-Test/Idle, and of a BIST_CTRL scan up to its Update-DR edge
  localparam int IR_LOAD_EDGES = 10;
  localparam int CTRL_UPDATE_EDGES = 21;

  bit [PHASE_BINS-1:0] phases_seen[CROSSINGS];
  int phase_events[CROSSINGS];

  function automatic string crossing_name(int crossing);
    case (crossing)
      CROSS_RING: return "ring request and acknowledge";
      CROSS_BIST_START: return "BIST start";
      CROSS_BIST_DONE: return "BIST done";
      CROSS_RST: return "rst_n";
      CROSS_RING_RST: return "ring_rst_n";
      default: return "trst_n";
    endcase
  endfunction

  // Sixteenths of the core period that a run must show at a crossing it walks. The bench steers BIST starts to
  // phases not yet seen, so those runs must show all sixteen. The other crossings are sampled where the walking
  // clocks happen to be, and must show fourteen, or twelve for rst_n, which sees fewer events. BIST done follows
  // its start by a fixed count of core cycles, and must show eight, since a TCK edge more or less between the two
  // folds pairs of starts onto one sixteenth.
  function automatic int phase_claim(int crossing);
    case (test)
      "ring": return crossing == CROSS_RING ? 14 : 0;
      "reset_ring": return crossing == CROSS_RST ? 12 : crossing inside {CROSS_RING, CROSS_RING_RST} ? 14 : 0;
      "tap": return crossing inside {CROSS_BIST_START, CROSS_TRST} ? PHASE_BINS : 0;
      "mbist_fault": return crossing == CROSS_BIST_START ? PHASE_BINS : crossing == CROSS_BIST_DONE ? 8 : 0;
      "bist_reset": return crossing == CROSS_BIST_START ? 8 : 0;
      default: return 0;
    endcase
  endfunction

  // Time from the last rising clk edge in picoseconds. Each half period of clk rounds to the same picoseconds, so
  // the edges keep their period exactly.
  function automatic longint clk_offset_ps(realtime at);
    longint half_ps = longint'(clk_period_ns * 500.0);
    longint offset_ps = (longint'(at * 1000.0) - half_ps) % (2 * half_ps);
    return offset_ps < 0 ? offset_ps + 2 * half_ps : offset_ps;
  endfunction

  function automatic int phase_bin(realtime at);
    return int'(clk_offset_ps(at) * PHASE_BINS / (2 * longint'(clk_period_ns * 500.0)));
  endfunction

  function automatic void note_phase(int crossing, realtime at);
    phases_seen[crossing][phase_bin(at)] = 1;
    phase_events[crossing]++;
  endfunction

  // Idle in Run-Test/Idle until an instruction load and a BIST_CTRL scan would reach Update-DR on a TCK edge in a
  // sixteenth of the core period not yet visited, the nearest one, and return that sixteenth
  task automatic steer_start(bit [PHASE_BINS-1:0] visited, output int bin);
    longint period_ps = longint'(tck_period_ns * 1000.0);
    longint update_ps;
    bin = -1;
    if (&visited) return;
    tap.goto_idle();
    tap.idle(1);
    for (int edges = 0; edges < 3 * PHASE_BINS; edges++) begin
      update_ps = longint'(tap.rise_time * 1000.0) + (edges + IR_LOAD_EDGES + CTRL_UPDATE_EDGES) * period_ps;
      bin = phase_bin(real'(update_ps) / 1000.0);
      if (!visited[bin]) begin
        tap.idle(edges);
        return;
      end
    end
    bin = -1;
  endtask

  // BIST done, at the first rising TCK edge after it. req_ready rises DONE_TO_READY core cycles after done, once
  // the bucket clear is over, and a running TCK keeps its period between the two.
  function automatic void note_bist_done(realtime ready_at);
    longint period_ps = longint'(tck_period_ns * 1000.0);
    longint done_ps = longint'(ready_at * 1000.0) - longint'(DONE_TO_READY * clk_period_ns * 1000.0);
    longint edge_ps = longint'(tap.rise_time * 1000.0);
    if (!tap.running) return;
    while (edge_ps - period_ps > done_ps) edge_ps -= period_ps;
    note_phase(CROSS_BIST_DONE, real'(edge_ps) / 1000.0);
  endfunction

  // Judge every crossing at the end of the run. Each ring access counts at the rising ring_clk edge that first
  // sampled its acknowledge, four ring cycles before its response reached the controller.
  function automatic bit check_phases();
    foreach (ring.op_time[id]) note_phase(CROSS_RING, ring.op_time[id] - 4 * ring_period_ns);
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      int seen = $countones(phases_seen[crossing]);
      if (phase_events[crossing] == 0 && phase_claim(crossing) == 0) continue;
      $display("phases: %s at %0d of %0d sixteenths of the core period in %0d events, %0d required",
               crossing_name(crossing), seen, PHASE_BINS, phase_events[crossing], phase_claim(crossing));
      if (seen < phase_claim(crossing)) begin
        fail($sformatf("%s seen at %0d phases, under the %0d this run walks", crossing_name(crossing), seen,
                       phase_claim(crossing)));
        return 0;
      end
    end
    return 1;
  endfunction

  // Spans of req_ready low and their edges, for the BIST and clear checks, and the time of the last core edge
  int ready_low_run = 0;
  int ready_low_last = 0;
  int ready_falls = 0;
  realtime ready_fall_time = 0;
  realtime ready_rise_time = 0;
  realtime clk_rise_time = 0;
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (!req_ready) begin
      if (ready_low_run == 0) begin
        ready_falls++;
        ready_fall_time = $realtime;
      end
      ready_low_run++;
    end else begin
      if (ready_low_run != 0) begin
        ready_low_last = ready_low_run;
        ready_rise_time = $realtime;
        if (ready_low_run >= MARCH_CYCLES) note_bist_done(ready_rise_time);
      end
      ready_low_run = 0;
    end
  end

  // Port events by core edge
  longint core_edges = 0;
  longint ready_high_edge = 0;
  int     ready_low_edges = 0;
  longint bist_entry_edge = 0;
  longint bist_exit_edge = 0;
  int     bist_gaps = 0;
  longint offer_edge = 0;
  longint take_edge = 0;
  longint response_edge = 0;
  longint response_edge_at_take = 0;
  bit     valid_last = 0;
  bit     taken_last = 0;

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

  // Hold both resets 25.3 ns past 64 core cycles, which also covers the 16 ring_clk cycles of ring_rst_n at
  // 850 MHz and at 1 GHz, then release ring_rst_n, and rst_n 0.37 ns after it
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
    #(length * ring_period_ns);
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

  // Start TCK.
  // A TCK locked to clk, as at 1 GHz, and started on a clk edge would have all its edges on clk edges, so it
  // starts a quarter of a core cycle after one instead.
  // A walking TCK starts a picosecond later, on an odd one.
  task automatic tck_start();
    tap.period_ns = tck_period_ns;
    if (locked_to_clk(tck_period_ns, clk_period_ns)) begin
      @(posedge clk);
      #(clk_period_ns / 4);
    end else if (clocks_walk) begin
      @(posedge clk);
      #(clk_period_ns / 4 + 0.001);
    end
    tap.running = 1;
  endtask

  task automatic tap_start();
    tck_start();
    tap.release_trst();
    tap.goto_idle();
  endtask

  task automatic bist_start(bit [11:0] mask);
    bit [3:0] captured;
    bit [255:0] out;
    int bin;
    if (clocks_walk) steer_start(phases_seen[CROSS_BIST_START], bin);
    tap.shift_ir(IR_BIST_CTRL, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR loaded %b", captured));
    host.bist_pending = 1;
    tap.shift_dr({243'd0, mask, 1'b1}, 16, out);
    note_phase(CROSS_BIST_START, tap.update_time);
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

    // Read the host's counts on a falling edge, away from the rising edge on which the host adds to them. A timed
    // wait of half a period after a rising edge would end on the falling edge, and the wait on a rising edge that
    // follows it made Verilator drop that falling edge for the host too (see kvs_edge_watch): the host then offered
    // an accepted request a second time, and from some random starts gave a slot that the model still held.
    @(negedge clk);
    replaces_start = host.same_macro_replaces;
    start_accepted = host.accepted;
    start_cycle = host.cycles;
    fork
      cycles(window_cycles);
      begin
        for (int n = 0; n < 10; n++) check_counter_live(n);
      end
    join
    @(negedge clk);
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

    // Poll once done is due, to keep the TAP out of the window. Done rises within DONE_CYCLES + 1 core cycles of
    // the start edge, and a capture sees it from the second TCK edge after the first edge that samples it. The
    // first poll captures three TCK cycles after the idle ones, one TCK cycle later than that at any period.
    wait_cycles = int'($ceil((DONE_CYCLES + 1) * clk_period_ns / tck_period_ns));
    tap.goto_idle();
    tap.idle(wait_cycles);
    bist_wait_done(ALL_MACROS, seen_at, busy_seen);
    $display("FIGURE march_end_ns %0.3f", seen_at);
    $display("march run seen done after %0.1f ns (%0d core cycles)", seen_at - started,
             int'((seen_at - started) / clk_period_ns));
    if (seen_at - started < MARCH_CYCLES * clk_period_ns) fail("BIST done before the March run could end");
    if (seen_at - started > (wait_cycles + 3.5) * tck_period_ns)
      fail($sformatf("BIST done not seen by the first poll after %0d idle TCK cycles", wait_cycles));

    $display("phase: read the records, and STATUS with every macro passed");
    bist_read(result);
    bist_check(result, ALL_MACROS);
    expect_bist_status("all passed", 0, 1, 0);
    while (!req_ready) @(posedge clk);
    cycles(2);
    if (ready_low_last < MARCH_CYCLES + CLEAR_CYCLES || ready_low_last > MARCH_CYCLES + CLEAR_CYCLES + 100)
      fail($sformatf("req_ready low for %0d cycles around BIST", ready_low_last));
    $display("req_ready low for %0d cycles around BIST", ready_low_last);

    // Check that the FIGURE window holds the March. The March starts no earlier than req_ready falls, an edge
    // before the first edge that sees it low, and ends with done, at least the bucket clear before req_ready rises.
    if (started > ready_fall_time - clk_period_ns || seen_at < ready_rise_time - CLEAR_CYCLES * clk_period_ns)
      fail($sformatf("window %0.3f to %0.3f ns misses the March, req_ready seen low from %0.3f to %0.3f ns",
                     started, seen_at, ready_fall_time, ready_rise_time));
    $display("window %0.3f to %0.3f ns holds the March, req_ready seen low from %0.3f to %0.3f ns", started, seen_at,
             ready_fall_time, ready_rise_time);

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
      // Requests held while the bucket clear runs, from a reset that starts and ends mid-cycle
      host.traffic_on = 1;
      cycles(20);
      #(clk_period_ns / 2);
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
    realtime reset_start;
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

    // Time the release from the fall, which keeps the reset 64 cycles long and its release off the clk edges
    $display("phase: minimum reset with the ring read waiting on the core");
    cycle_fraction();
    rst_n = 0;
    reset_start = $realtime;
    fork expect_ports_reset(); join_none
    cycles(8);
    read_id = ring.issue(0, REG_ID);
    #(reset_start + RESET_CYCLES * clk_period_ns - $realtime);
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
      // Reset an odd hundredth of a ring cycle after a rising edge, so never on an edge
      ring_cycles(2 + $urandom_range(12));
      #(ring_period_ns * real'(2 * $urandom_range(49) + 1) / 100.0);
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

    // Steps of a quarter ring cycle from an eighth past the falling edge keep every reset edge an eighth of a
    // ring cycle away from the ring_clk edges, where its order against the edge would be up to the simulator.
    $display("phase: ring_rst_n swept across a register access");
    for (int step = 0; step < 64; step++) begin
      id = ring.issue(step % 3 == 0 ? 1 : 0, step % 3 == 0 ? 8'h40 : step % 3 == 1 ? REG_ID : REG_CONFIG);
      @(negedge ring_clk);
      #(ring_period_ns * (step + 0.5) / 4);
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

      // Hold both for the longer of their minimums
      #(RESET_CYCLES * clk_period_ns > RING_RESET_CYCLES * ring_period_ns ?
        RESET_CYCLES * clk_period_ns : RING_RESET_CYCLES * ring_period_ns);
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

    $display("phase: counters in traffic, then CONTROL");
    host.traffic_on = 1;
    for (int n = 0; n < 10; n++) check_counter_live(n);
    host.traffic_on = 0;
    check_counters("ring", lock_wait);
    ring.write(REG_CONTROL, 32'h0);
    check_counters("after CONTROL write of 0", lock_wait);

    // The stall counter steps once a cycle here. A clear and a read both act on the core edge of their access, so
    // the read right behind a clear reads the core cycles between the two accesses, less one. Each access raises
    // its acknowledge on the next core edge, and its response reaches the controller a fixed number of ring edges
    // after the first ring edge that sees the acknowledge. The two responses are thus as far apart as the two
    // accesses, within one ring cycle either way, at any phase of the clocks. A clear repeated through its
    // handshake reads far less. The pair is sent 16 times, so that a walking ring clock shows it at many phases.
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
      real apart;
      real ring_cycle = ring_period_ns / clk_period_ns;
      real low = 1.0e9;
      real high = -1.0e9;
      host.ready_mode = READY_LOW;
      random_key(key, key_len);
      push_get(key, key_len);
      while (!rsp_valid) @(posedge clk);
      first_id = ring.issue(0, stall_low);
      second_id = ring.issue(0, stall_low);
      ring.wait_op(first_id, first, was_lost);
      ring.wait_op(second_id, second, was_lost);
      spacing = int'(second - first);
      for (int pair = 0; pair < 16; pair++) begin
        first_id = ring.issue(1, REG_CONTROL, 32'h1);
        second_id = ring.issue(0, stall_low);
        ring.wait_op(first_id, ack, was_lost);
        ring.wait_op(second_id, after_clear, was_lost);
        apart = (ring.op_time[second_id] - ring.op_time[first_id]) / clk_period_ns;
        if (real'(after_clear) + 1 <= apart - ring_cycle || real'(after_clear) + 1 >= apart + ring_cycle)
          fail($sformatf("stall counter reads %0d just after a CONTROL clear, whose response came %0.2f core cycles ahead of the read's",
                         after_clear, apart));
        if (real'(after_clear) + 1 - apart < low) low = real'(after_clear) + 1 - apart;
        if (real'(after_clear) + 1 - apart > high) high = real'(after_clear) + 1 - apart;
      end
      $display("stall counter just after a CONTROL clear: 16 reads %0.2f to %0.2f core cycles off the distance of the responses, within %0.2f (two reads are %0d cycles apart)",
               low, high, ring_cycle, spacing);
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

    // The rounds of eight reach eight accesses outstanding at 850 MHz, but at 1 GHz the slice answers the first
    // read before the eighth is sent, unless ring_clk rises exactly on clk's edges. Sixteen reads, twice the
    // controller's tags, keep eight outstanding at either period and any phase of the two clocks.
    $display("phase: sixteen reads back to back, with flits for other nodes");
    ring.other_percent = 50;
    ids.delete();
    for (int i = 0; i < 16; i++) ids.push_back(ring.issue(0, i % 2 ? REG_ID : REG_STATUS));
    foreach (ids[i]) begin
      bit was_lost;
      ring.wait_op(ids[i], data, was_lost);
      if (i % 2 && data != ID_VALUE) fail($sformatf("ID reads %h", data));
      if (i % 2 == 0 && data != STATUS_SERVING) fail($sformatf("STATUS reads %h", data));
    end
    ring.other_percent = 0;
    $display("%0d flits forwarded, %0d responses, at most %0d accesses outstanding", ring.forwards, ring.responses,
             ring.outstanding_max);
    if (ring.outstanding_max != 8) fail("the ring never had eight accesses outstanding");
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
    tck_start();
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
    tck_start();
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

    trst_in_start_pulse();
  endtask

  // trst_n a quarter core cycle into a BIST start pulse clears the start bit. BIST must start exactly when a
  // rising clk edge fell in that quarter cycle, which four of the sixteen steered phases of the start give. A run
  // that starts is aborted by rst_n, which keeps the phase short.
  task automatic trst_in_start_pulse();
    bit [PHASE_BINS-1:0] visited = '0;
    bit [3:0] captured;
    bit [255:0] out;
    int runs = 0;
    $display("phase: trst_n a quarter core cycle into the BIST start pulse, at sixteen phases");

    // A TCK locked to clk reaches one phase only, where the cut can fall on a clk edge
    if (!clocks_walk) begin
      $display("TCK does not walk, so the start pulse is not cut");
      return;
    end

    while (!(&visited)) begin
      int bin;
      int falls;
      bit edge_seen;
      steer_start(visited, bin);
      if (bin < 0) fail("no TCK edge reaches the sixteenths of the core period left");
      visited[bin] = 1;
      tap.shift_ir(IR_BIST_CTRL, captured);
      falls = ready_falls;
      fork
        tap.shift_dr({243'd0, ALL_MACROS, 1'b1}, 16, out);
        begin
          repeat (CTRL_UPDATE_EDGES) @(posedge tck);
          #(clk_period_ns / 4);
          tap.pulse_trst(TRST_RESET_NS);
        end
      join
      note_phase(CROSS_BIST_START, tap.update_time);
      edge_seen = clk_offset_ps(tap.update_time) > longint'(clk_period_ns * 750.0);
      cycles(16);
      if ((ready_falls != falls) != edge_seen)
        fail($sformatf("BIST %s after a start pulse cut %0.0f ps after the start edge, %0d ps into the core cycle",
                       edge_seen ? "did not start" : "started", clk_period_ns * 250.0,
                       clk_offset_ps(tap.update_time)));
      if (edge_seen) begin
        cycle_fraction();
        core_reset();
        wait_serving();
        expect_register(REG_STATUS, STATUS_SERVING);
        runs++;
      end
    end
    $display("%0d of %0d start pulses cut by trst_n started BIST", runs, PHASE_BINS);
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
          #(tck_period_ns * (step < 6 ? step * 0.7 : 3 + (step - 6) * 40));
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
  // BIST entry and exit, timed on core edges

  localparam int SLOT_OF_K = 919;
  localparam int ENTRY_FIRST = -3;
  localparam int ENTRY_LAST = 2;
  localparam int ENTRY_OFFSETS = ENTRY_LAST - ENTRY_FIRST + 1;
  localparam int STATUS_FIRST = -1;
  localparam int STATUS_LAST = DONE_TO_READY - 1;
  localparam int STATUS_CYCLES = STATUS_LAST - STATUS_FIRST + 1;
  localparam int STATUS_RUNS_MAX = 60;

  // Edge times in picoseconds. Every half period of clk, ring_clk and TCK is a whole number of picoseconds, so
  // core edge k rises at (2k - 1) half periods and ring edge m at the first ring edge plus m periods. The count of
  // core edges can hold one more at time 0, where clk takes its first value, so its offset is noted once.
  longint ring_first_ps = longint'(ring_start_ns() * 1000.0);
  longint core_edge_base = -1;

  // Take $realtime into a variable first, since inside an expression Verilator reads it in whole time units
  function automatic longint now_ps();
    realtime at = $realtime;
    return longint'(at * 1000.0);
  endfunction

  function automatic longint core_half_ps();
    return longint'(clk_period_ns * 500.0);
  endfunction

  function automatic longint core_edge_ps(longint core_edge);
    return (2 * (core_edge - core_edge_base) - 1) * core_half_ps();
  endfunction

  function automatic longint core_edges_until(longint at_ps);
    return (at_ps + core_half_ps()) / (2 * core_half_ps()) + core_edge_base;
  endfunction

  // Check the core edge count against the clock, between edges
  function automatic void check_core_edges();
    longint base = core_edges - (now_ps() + core_half_ps()) / (2 * core_half_ps());
    if (core_edge_base < 0) core_edge_base = base;
    if (base != core_edge_base || host.cycles != core_edges)
      fail($sformatf("%0d core edges seen by the bench and %0d by the host at %0d ps, with core edge %0d at %0d ps",
                     core_edges, host.cycles, now_ps(), core_edges, core_edge_ps(core_edges)));
  endfunction

  function automatic longint ring_edge_ps(longint ring_edge);
    return ring_first_ps + ring_edge * 2 * longint'(ring_period_ns * 500.0);
  endfunction

  function automatic longint ring_edge_after(longint at_ps);
    return (at_ps - ring_first_ps) / (2 * longint'(ring_period_ns * 500.0)) + 1;
  endfunction

  // Time from a core edge to the start's Update-DR edge after a TCK restart. TCK restarts a quarter core cycle and a
  // picosecond after the core edge, idles one cycle in Run-Test/Idle, then runs the 21 edges of the scan.
  function automatic longint start_lead_ps();
    return longint'(clk_period_ns * 250.0) + 1 + (2 * CTRL_UPDATE_EDGES + 1) * longint'(tck_period_ns * 500.0);
  endfunction

  // Core edges a start needs, with a TCK cycle to stop the clock
  function automatic longint start_lead_edges();
    return (start_lead_ps() + longint'(tck_period_ns * 1000.0)) / (2 * core_half_ps()) + 4;
  endfunction

  // Start BIST between core edge start_edge and the next one.
  // TCK is stopped and started again after a chosen core edge, since a running TCK at 1.000 ns keeps nearly one
  // phase against the ring clock and would reach few of the core cycles around done.
  task automatic bist_start_after(longint start_edge, bit [11:0] mask);
    longint restart_edge = start_edge - start_lead_ps() / (2 * core_half_ps());
    bit [255:0] out;
    if (tap.running) begin
      tap.running = 0;
      @(negedge tck);
    end else begin
      @(negedge clk);
    end
    check_core_edges();
    if (restart_edge <= core_edges)
      fail($sformatf("BIST start after core edge %0d asked at core edge %0d", start_edge, core_edges));
    repeat (restart_edge - core_edges) @(posedge clk);
    #(clk_period_ns / 4 + 0.001);
    tap.running = 1;
    host.bist_pending = 1;
    tap.shift_dr({243'd0, mask, 1'b1}, 16, out);
    if (core_edges_until(longint'(tap.update_time * 1000.0)) != start_edge)
      fail($sformatf("BIST start applied after core edge %0d, meant after %0d",
                     core_edges_until(longint'(tap.update_time * 1000.0)), start_edge));
  endtask

  // Store K in way 3 with slot 919, behind three keys of its bucket
  task automatic store_way_three(bit [255:0] key, bit [5:0] key_len, bit [255:0] others[3], bit [5:0] other_len[3]);
    bit [31:0] crc = crc_of(key, key_len);
    for (int i = 0; i < 3; i++) push_set(others[i], other_len[i], ST_STORED);
    if (!host.take_slot(SLOT_OF_K)) fail("slot 919 not free");
    push_set_at(key, key_len, SLOT_OF_K, ST_STORED);
    host.wait_drained(16);
    if (host.model.candidate_way(bucket_of(crc), hash_tag_of(crc), key_len) != 3 ||
        host.model.slot_of(key, key_len) != SLOT_OF_K)
      fail("K not stored in way 3 with slot 919");
  endtask

  function automatic string entry_edge_name(int offset);
    if (offset == 0) return "E1";
    return $sformatf("E1%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // One BIST start with a get or a set of K first offered on a chosen core edge after the start edge.
  // E1 is the last core edge that saw req_ready high before BIST, and offset the offer's edge against it.
  task automatic entry_round(bit is_set, int after_start, bit [255:0] key, bit [5:0] key_len,
                             output int offset, output int entry_lag);
    longint start_edge = core_edges + start_lead_edges();
    int gaps = bist_gaps;
    kvs_response_t seen;
    string name = is_set ? "set" : "get";
    string outcome;
    host.release_cycle = start_edge + after_start - 1;
    if (is_set) push_set(key, key_len);
    else push_get(key, key_len);
    bist_start_after(start_edge, ALL_MACROS);
    while (bist_gaps == gaps || host.pending() != 0) @(posedge clk);
    @(negedge clk);
    host.release_cycle = 0;
    offset = int'(offer_edge - bist_entry_edge);
    entry_lag = int'(bist_entry_edge - start_edge);
    seen = host.last_response;

    // Check the answer from the table before BIST up to E1, and from the cleared table after it
    if (offset <= 0) begin
      if (take_edge != offer_edge)
        fail($sformatf("%s offered on %s with req_ready high not taken", name, entry_edge_name(offset)));
      if (seen.status != (is_set ? ST_STORED : ST_HIT) || !seen.slot_valid || seen.slot != 10'(SLOT_OF_K) ||
          seen.way != 2'd3)
        fail($sformatf("%s of K taken on %s answered %s, not as from way 3 and slot 919", name, entry_edge_name(offset),
                       response_text(seen)));
      outcome = $sformatf("taken on it, %s slot %0d way %0d", status_name(seen.status), seen.slot, seen.way);
    end else begin
      if (take_edge != bist_exit_edge || response_edge_at_take >= offer_edge)
        fail($sformatf("%s offered on %s taken on core edge %0d with req_ready back on %0d, last response on %0d",
                       name, entry_edge_name(offset), take_edge, bist_exit_edge, response_edge_at_take));
      if (seen.status != (is_set ? ST_STORED : ST_MISS) || seen.slot_valid || seen.way != 2'd0)
        fail($sformatf("%s of K taken after BIST answered %s, not as from an empty table", name, response_text(seen)));
      outcome = $sformatf("taken %0d core edges later once req_ready rose, %s", take_edge - offer_edge,
                          status_name(seen.status));
    end
    $display("%s first offered on %s, core edge %0d after the start: %s", name, entry_edge_name(offset), after_start,
             outcome);

    // Check the table empty and leave it so
    if (host.bist_pending) host.bist_settled();
    if (offset <= 0) push_get(key, key_len, ST_MISS);
    else if (is_set) push_delete(key, key_len, ST_DELETED);
    host.wait_drained();
    host.free_all_slots();
  endtask

  // Get and set of a stored key on each core edge from E1 - 3 to E1 + 2, one per BIST start
  task automatic test_bist_ingress();
    bit [255:0] key;
    bit [5:0] key_len;
    bit [255:0] others[3];
    bit [5:0] other_len[3];
    bit [31:0] crc;
    bit [3:0] captured;
    longint unsigned lock_wait;
    int entry_lag = 4;
    power_up();
    tap_start();
    tap.shift_ir(IR_BIST_CTRL, captured);

    // Pick K and three keys of its bucket, no two with one tag and length
    random_key(key, key_len);
    crc = crc_of(key, key_len);
    for (int i = 0; i < 3; i++) begin
      bit [31:0] other_crc;
      bit clash;
      do begin
        key_in_bucket(int'(crc & 32'h3FF), others[i], other_len[i]);
        other_crc = crc_of(others[i], other_len[i]);
        clash = other_len[i] == key_len && other_crc[31:16] == crc[31:16];
        for (int j = 0; j < i; j++)
          if (other_len[i] == other_len[j] && other_crc[31:16] == crc_of(others[j], other_len[j]) >> 16) clash = 1;
      end while (clash);
    end

    for (int is_set = 0; is_set < 2; is_set++) begin
      bit [ENTRY_OFFSETS-1:0] seen = '0;
      int rounds = 0;
      $display("phase: a %s of K in way 3, slot 919, first offered on each core edge from %s to %s",
               is_set ? "set" : "get", entry_edge_name(ENTRY_FIRST), entry_edge_name(ENTRY_LAST));
      while (!(&seen)) begin
        int wanted = ENTRY_FIRST;
        int offset;
        while (seen[wanted - ENTRY_FIRST]) wanted++;
        store_way_three(key, key_len, others, other_len);
        entry_round(1'(is_set), wanted + entry_lag, key, key_len, offset, entry_lag);
        if (offset >= ENTRY_FIRST && offset <= ENTRY_LAST) seen[offset - ENTRY_FIRST] = 1;
        rounds++;
        if (rounds > 2 * ENTRY_OFFSETS)
          fail($sformatf("core edges %s to %s not all reached in %0d BIST starts", entry_edge_name(ENTRY_FIRST),
                         entry_edge_name(ENTRY_LAST), rounds));
      end
      $display("%s: %0d core edges reached in %0d BIST starts, E1 the core edge %0d after the start",
               is_set ? "set" : "get", ENTRY_OFFSETS, rounds, entry_lag);
    end

    $display("phase: STATUS and the counters after the BIST starts");
    expect_register(REG_STATUS, STATUS_SERVING | STATUS_BIST_DONE);
    check_counters("after the BIST starts", lock_wait);
  endtask

  // Access cycle and response edge of a STATUS read sent on ring edge m.
  // The node takes the read on edge m + 1 and raises its request on m + 2. After the two-flop synchronizer the bridge
  // reads STATUS in the cycle after the third core edge from there. The acknowledge rises two core edges later, and
  // the response reaches the controller four ring edges after the first ring edge that samples it. The next read
  // can be sent on that edge.
  function automatic void status_read_timing(longint send_edge, output longint access, output longint response_edge);
    access = core_edges_until(ring_edge_ps(send_edge + 2)) + 3;
    response_edge = ring_edge_after(core_edge_ps(access + 2)) + 4;
  endfunction

  // Plan the reads of one run for the most window cycles not yet covered.
  // Between plans of as many reads, the one with the earlier cycles wins, which leaves fewer runs at the end with a
  // read or two.
  function automatic int plan_status_reads(longint done_edge, bit [STATUS_CYCLES-1:0] covered, output longint sends[$]);
    longint first = ring_edge_after(core_edge_ps(done_edge + STATUS_FIRST - 8)) - 2;
    longint last = ring_edge_after(core_edge_ps(done_edge + STATUS_LAST));
    int count = int'(last - first) + 1;
    int best[] = new[count + 1];
    int next[] = new[count];
    bit take[] = new[count];
    sends.delete();
    best[count] = 0;
    for (int i = count - 1; i >= 0; i--) begin
      longint access;
      longint response_edge;
      int cycle;
      status_read_timing(first + i, access, response_edge);
      cycle = int'(access - done_edge) - STATUS_FIRST;
      next[i] = int'(response_edge - first);
      best[i] = best[i + 1];
      take[i] = 0;
      if (cycle >= 0 && cycle < STATUS_CYCLES && !covered[cycle]) begin
        int gain = 10000 + STATUS_LAST - cycle - STATUS_FIRST + (next[i] < count ? best[next[i]] : 0);
        if (gain >= best[i]) begin
          best[i] = gain;
          take[i] = 1;
        end
      end
    end
    for (int i = 0; i < count; ) begin
      if (take[i]) begin
        sends.push_back(first + i);
        i = next[i];
      end else begin
        i++;
      end
    end
    return best[0];
  endfunction

  // Send the planned reads and check each response's edge
  task automatic send_status_reads(longint sends[$], output int ids[$], output longint accesses[$]);
    longint expected_ps[$];
    ids.delete();
    accesses.delete();
    foreach (sends[i]) begin
      longint access;
      longint response_edge;
      while (now_ps() < ring_edge_ps(sends[i])) @(posedge ring_clk);
      if (now_ps() != ring_edge_ps(sends[i]))
        fail($sformatf("ring edge at %0d ps, expected at %0d ps", now_ps(), ring_edge_ps(sends[i])));
      status_read_timing(sends[i], access, response_edge);
      ids.push_back(ring.issue(0, REG_STATUS));
      accesses.push_back(access);
      expected_ps.push_back(ring_edge_ps(response_edge));
    end
    foreach (ids[i]) begin
      bit [31:0] data;
      bit was_lost;
      ring.wait_op(ids[i], data, was_lost);
      if (was_lost) fail("STATUS read lost without a ring reset");
      if (longint'(ring.op_time[ids[i]] * 1000.0) != expected_ps[i])
        fail($sformatf("STATUS read of core cycle %0d answered at %0.3f ns, the ring timing gives %0.3f ns",
                       accesses[i], ring.op_time[ids[i]], real'(expected_ps[i]) / 1000.0));
    end
  endtask

  // Plant a stuck cell in B1 for odd runs
  function automatic void stuck_cell_for(int run);
    if (run % 2 == 1) kvs_sram_fault_pkg::inject(9, 8'h33, 5, 1);
    else kvs_sram_fault_pkg::remove();
  endfunction

  // STATUS read in each core cycle from the one before done to the first with req_ready high
  task automatic test_bist_status();
    bit [STATUS_CYCLES-1:0] covered = '0;
    bit [3:0] captured;
    longint start_edge;
    longint done_lag = DONE_CYCLES + 1;
    int reads = 0;
    int run = 0;
    power_up();
    tap_start();
    tap.shift_ir(IR_BIST_CTRL, captured);
    $display("phase: STATUS over the ring around the end of BIST runs, every other run with a stuck cell in B1");
    start_edge = core_edges + start_lead_edges();
    bist_start_after(start_edge, ALL_MACROS);

    forever begin
      longint sends[$];
      longint unused[$];
      longint accesses[$];
      longint done_edge;
      longint ready_edge;
      longint next_start = 0;
      bit [STATUS_CYCLES-1:0] planned = covered;
      int ids[$];
      int gaps = bist_gaps;
      string cycles_text = "";

      // Plan this run's reads and the next run's start
      void'(plan_status_reads(start_edge + done_lag, covered, sends));
      foreach (sends[i]) begin
        longint access;
        longint response_edge;
        status_read_timing(sends[i], access, response_edge);
        planned[int'(access - start_edge - done_lag) - STATUS_FIRST] = 1;
      end
      if (run > 0 && !(&planned)) begin
        int gain = -1;
        for (int shift = 0; shift < 8; shift++) begin
          longint candidate = start_edge + done_lag + DONE_TO_READY + 1 + shift;
          int candidate_gain = plan_status_reads(candidate + done_lag, planned, unused);
          if (candidate_gain > gain) begin
            gain = candidate_gain;
            next_start = candidate;
          end
        end
      end

      // Read this run's window while the next start is scanned in
      // The stuck cell changes after that start, while the March still writes element 0 and reads nothing.
      fork
        send_status_reads(sends, ids, accesses);
        if (next_start != 0) begin
          bist_start_after(next_start, ALL_MACROS);
          stuck_cell_for(run + 1);
        end
      join
      while (bist_gaps == gaps) @(posedge clk);
      ready_edge = bist_exit_edge;
      done_edge = ready_edge - DONE_TO_READY;
      done_lag = done_edge - start_edge;
      foreach (accesses[i]) begin
        int cycle = int'(accesses[i] - done_edge);
        if (cycle >= STATUS_FIRST && cycle <= STATUS_LAST) covered[cycle - STATUS_FIRST] = 1;
        cycles_text = {cycles_text, $sformatf(" %0d", cycle)};
      end
      $display("run %0d: start after core edge %0d, done on %0d, req_ready high from %0d, reads in cycles%s, %0d of %0d",
               run, start_edge, done_edge, ready_edge - 1, cycles_text, $countones(covered), STATUS_CYCLES);

      // Check each read by its cycle
      // Busy before done, then clearing until req_ready may rise, then serving, with failed after a stuck cell.
      foreach (ids[i]) begin
        bit [31:0] expected;
        int cycle = int'(accesses[i] - done_edge);
        if (cycle < 0) expected = STATUS_BIST_BUSY;
        else expected = STATUS_BIST_DONE | (run % 2 == 1 ? STATUS_BIST_FAILED : 0) |
                        (accesses[i] >= ready_edge - 2 ? STATUS_SERVING : STATUS_CLEARING);
        if (ring.op_result[ids[i]] != expected)
          fail($sformatf("run %0d: STATUS read in core cycle %0d after done reads 0x%02h, expected 0x%02h", run, cycle,
                         ring.op_result[ids[i]], expected));
        reads++;
      end
      run++;
      if (&covered) break;
      if (run >= STATUS_RUNS_MAX)
        fail($sformatf("%0d of %0d core cycles covered in %0d BIST runs", $countones(covered), STATUS_CYCLES, run));

      // Start the next run if none started in the window
      if (next_start == 0) begin
        stuck_cell_for(run);
        next_start = core_edges + start_lead_edges();
        bist_start_after(next_start, ALL_MACROS);
      end
      start_edge = next_start;
    end
    kvs_sram_fault_pkg::remove();
    $display("STATUS window: %0d of %0d core cycles covered by %0d reads in %0d BIST runs", $countones(covered),
             STATUS_CYCLES, reads, run);
    host.wait_drained();
    host.bist_settled();
  endtask

  //--------------------------------------------------------------------------
  // Counter carry into the high half, which takes 2^20 events of one counter

  localparam longint unsigned LOW_HALF_FULL = 64'h000F_FFFF;

  // Send deletes of length 0, which answer error and count as deletes and errors, up to a count
  task automatic send_error_deletes(longint unsigned count);
    bit [255:0] key;
    bit [5:0] key_len;
    random_key(key, key_len);
    for (longint unsigned n = 0; n < count; n++) begin
      push_op(OP_DELETE, key, 6'd0, 0, ST_ERROR);
      while (host.pending() > 64) @(posedge clk);
      if (n % 262144 == 262143) $display("%0d deletes sent", n + 1);
    end
    host.wait_drained(64);
  endtask

  // Hold the pipeline full with rsp_ready low and requests offered, so that ingress_full counts every cycle
  task automatic start_stall(int requests);
    longint unsigned seen;
    host.ready_mode = READY_LOW;
    for (int i = 0; i < requests; i++) push_op(OP_GET, 256'd0, 6'd0, 0, ST_ERROR);
    for (int run = 0; run < 32; run++) begin
      seen = host.ingress_full_seen;
      @(posedge clk);
      #(clk_period_ns / 4);
      if (host.ingress_full_seen != seen + 1) run = -1;
    end
  endtask

  task automatic end_stall(output longint unsigned seen);
    host.ready_mode = READY_ALWAYS;
    host.wait_drained(16);
    seen = host.ingress_full_seen;
  endtask

  // Not one of the design file's runs, since it takes over two million cycles: make counter-carry runs it
  task automatic test_counter_carry();
    longint unsigned lock_wait;
    longint unsigned value;
    longint unsigned ingress_before;
    longint unsigned ingress_after;
    longint unsigned stall_before;
    power_up();

    // The delete and error counters stand at 2^20 - 1 for 64 cycles, so a high half that moves without a carry shows
    $display("phase: 2^20 - 1 deletes, then the counters parked below the carry");
    send_error_deletes(LOW_HALF_FULL);
    check_counters("parked below the carry", lock_wait);
    if (host.model.counter[CNT_DELETE] != LOW_HALF_FULL) fail("delete counter not parked at 2^20 - 1");
    send_error_deletes(1);
    check_counters("one delete past the carry", lock_wait);

    // Stall long enough that both stall counters count past their carry
    $display("phase: 2^20 + 64 cycles of ingress_full and response_stall");
    if (!host.ingress_exact) fail("ingress_full count not known exactly");
    start_stall(40);
    while (host.ingress_full_seen < LOW_HALF_FULL + 65) begin
      @(posedge clk);
      if (host.ingress_full_seen % 262144 == 0) $display("%0d ingress_full cycles", host.ingress_full_seen);
    end
    end_stall(ingress_after);
    if (host.response_stall_seen <= LOW_HALF_FULL) fail("response_stall did not pass 2^20");
    check_counters("stall counters past the carry", lock_wait);

    // Both stall counters now hold 1 in their high half and step in every cycle of the clear
    $display("phase: CONTROL clear under a stall, with both stall counters past the carry");
    start_stall(48);
    ingress_before = host.ingress_full_seen;
    stall_before = host.response_stall_seen;
    ring.write(REG_CONTROL, 32'h1);
    end_stall(ingress_after);
    ring.read_counter(CNT_INGRESS_FULL, value);
    if (value > ingress_after - ingress_before)
      fail($sformatf("ingress_full counter reads %0d after a clear under a stall of %0d cycles", value, ingress_after - ingress_before));
    $display("ingress_full counter reads %0d after a clear under a stall of %0d cycles", value, ingress_after - ingress_before);
    ring.read_counter(CNT_RESPONSE_STALL, value);
    if (value > host.response_stall_seen - stall_before)
      fail($sformatf("response_stall counter reads %0d after a clear under a stall of %0d cycles", value,
                     host.response_stall_seen - stall_before));
  endtask

  //--------------------------------------------------------------------------
  // Run the test named by +test

  // Size the watchdog in core cycles, about 600 us at 850 MHz, so that a hung run stops after the same work at
  // either period
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    limit_us = WATCHDOG_CYCLES * clk_period_ns / 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    $display("bench: test %s, clk period %0.3f ns", test, clk_period_ns);
    $display("bench: ring_clk period %0.3f ns, TCK period %0.3f ns%s", ring_period_ns, tck_period_ns,
             clocks_walk ? ", both walking against clk" : "");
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
      // The sign-off takes at most 12 runs, so the hand-over runs around BIST start and end follow the reset sweep
      // in one run, each from a fresh power-up
      "bist_reset": begin
        test_bist_reset();
        @(negedge clk);
        test_bist_ingress();
        @(negedge clk);
        test_bist_status();
      end
      "write_buffer": test_write_buffer();
      "scan_bypass": test_scan_bypass();
      "bist_ingress": test_bist_ingress();
      "bist_status": test_bist_status();
      "counter_carry": test_counter_carry();
      default: fail("unknown test");
    endcase
    if (check_phases()) $display("BENCH PASS");
    $finish;
  end

  //--------------------------------------------------------------------------
  // Reset lengths against the minimums of the interface specification

  // These processes come after the test's, since one declared ahead of it would move its random seed. Each
  // check allows one step of the time precision, to which delays round.
  realtime rst_fall_time = 0;
  realtime ring_rst_fall_time = 0;
  realtime trst_fall_time = 0;
  // The edges of each reset are also crossing events
  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    if (rst_fall_time > 0) note_phase(CROSS_RST, rst_fall_time);
  end

  always @(negedge ring_rst_n) begin
    ring_rst_fall_time = $realtime;
    if (ring_rst_fall_time > 0) note_phase(CROSS_RING_RST, ring_rst_fall_time);
  end

  always @(negedge trst_n) begin
    trst_fall_time = $realtime;
    if (trst_fall_time > 0) note_phase(CROSS_TRST, trst_fall_time);
  end

  always @(posedge rst_n) begin
    note_phase(CROSS_RST, $realtime);
    if ($realtime - rst_fall_time < RESET_CYCLES * clk_period_ns - 0.001)
      fail($sformatf("rst_n low for %0.3f ns, under %0d clk cycles", $realtime - rst_fall_time, RESET_CYCLES));
  end

  always @(posedge ring_rst_n) begin
    note_phase(CROSS_RING_RST, $realtime);
    if ($realtime - ring_rst_fall_time < RING_RESET_CYCLES * ring_period_ns - 0.001)
      fail($sformatf("ring_rst_n low for %0.3f ns, under %0d ring_clk cycles", $realtime - ring_rst_fall_time,
                     RING_RESET_CYCLES));
  end

  always @(posedge trst_n) begin
    note_phase(CROSS_TRST, $realtime);
    if ($realtime - trst_fall_time < TRST_RESET_NS - 0.001)
      fail($sformatf("trst_n low for %0.3f ns, under %0.0f ns", $realtime - trst_fall_time, TRST_RESET_NS));
  end

  //--------------------------------------------------------------------------
  // Port events by core edge

  // Note offers, transfers, responses and the edges around each BIST gap of req_ready
  always @(posedge clk) begin
    core_edges++;
    if (req_valid && (!valid_last || taken_last)) offer_edge = core_edges;
    if (req_valid && req_ready) begin
      take_edge = core_edges;
      response_edge_at_take = response_edge;
    end
    valid_last = req_valid;
    taken_last = req_valid && req_ready;
    if (rsp_valid) response_edge = core_edges;
    if (req_ready) begin
      if (ready_low_edges >= MARCH_CYCLES) begin
        bist_entry_edge = ready_high_edge;
        bist_exit_edge = core_edges;
        bist_gaps++;
      end
      ready_high_edge = core_edges;
      ready_low_edges = 0;
    end else begin
      ready_low_edges++;
    end
  end

endmodule


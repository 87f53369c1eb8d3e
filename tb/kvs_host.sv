// Request driver, response monitor and scoreboard

`timescale 1ns/1ps

module kvs_host
  import kvs_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [351:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [95:0]  rsp_data
);

  kvs_ref_model model = new();

  // Traffic settings, changed by the tests
  traffic_mode_t mode = TRAFFIC_QUEUE;
  ready_mode_t ready_mode = READY_ALWAYS;
  int  ready_percent = 50;
  int  idle_percent = 0;
  bit  traffic_on = 0;
  int  ready_rise_limit = 24;
  bit  burst_ready = 1;
  int  burst_left = 0;

  // Request stream
  kvs_request_t send_queue[$];
  int           send_expect[$];
  bit           queue_held = 0;
  // The queue also waits for this cycle count, so that its next request first reaches the port on the edge after it
  longint       release_cycle = 0;
  bit           offer_valid = 0;
  kvs_request_t offer = '0;
  int           offer_expect = -1;
  bit [13:0]    next_tag = '0;

  // Scoreboard
  kvs_response_t expect_queue[$];
  kvs_request_t  expect_request[$];
  bit [COUNTERS-1:0] expect_counted[$];
  longint unsigned seen_counter[COUNTERS];
  longint accepted = 0;
  longint responded = 0;
  kvs_response_t last_response = '0;
  longint cycles = 0;
  int     quiet_cycles = 0;
  int     same_macro_replaces = 0;

  // Outside view of the counted stall causes
  longint ingress_full_seen = 0;
  longint response_stall_seen = 0;
  bit     ingress_exact = 1;

  // Reset tracking
  bit     in_reset = 1;
  int     reset_edges = 0;
  int     release_edges = -1;
  int     ready_low_after_release = -1;
  bit     held_valid = 0;
  logic [95:0] held_data = '0;

  // Handshake phase at the last edge: 0 idle, 1 waiting, 2 transfer
  int     request_phase = 0;
  int     response_phase = 0;

  // Memory BIST clears the table between two requests
  bit     bist_pending = 0;
  int     ready_low_run = 0;
  bit     bist_gap_seen = 0;
  longint bist_clears = 0;

  // Last span of req_ready low, and the cycles from the last transfer before it to its end
  longint accept_cycle = 0;
  int     ready_span = 0;
  int     accept_to_ready = 0;

  // Slot free list
  int free_slots[$];
  bit slot_free[SLOTS];

  // Key pools of the generators
  bit [255:0] pool_key[WORKLOAD_KEYS];
  bit [5:0]   pool_len[WORKLOAD_KEYS];
  int         pool_size = 0;

  initial begin
    req_valid = 0;
    req_data = '0;
    rsp_ready = 0;
    for (int s = 0; s < SLOTS; s++) slot_free[s] = 0;
    for (int n = 0; n < COUNTERS; n++) seen_counter[n] = 0;
    free_all_slots();
  end

  function automatic void fail(string text);
    $display("BENCH FAIL host: %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  // Free list
  function automatic void free_all_slots();
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = 1;
      free_slots.push_back(s);
    end
  endfunction

  function automatic void free_slot(int slot);
    if (!slot_free[slot]) begin
      slot_free[slot] = 1;
      free_slots.push_back(slot);
    end
  endfunction

  function automatic int alloc_slot();
    int slot;
    if (free_slots.size() == 0) return -1;
    slot = free_slots.pop_front();
    slot_free[slot] = 0;
    return slot;
  endfunction

  function automatic bit take_slot(int slot);
    foreach (free_slots[i]) begin
      if (free_slots[i] == slot) begin
        free_slots.delete(i);
        slot_free[slot] = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int alloc_slot_in_macro(int macro_index);
    foreach (free_slots[i]) begin
      if (free_slots[i][1:0] == macro_index[1:0]) begin
        int slot = free_slots[i];
        free_slots.delete(i);
        slot_free[slot] = 0;
        return slot;
      end
    end
    return -1;
  endfunction

  // Request building
  function automatic kvs_request_t make_request(bit [1:0] opcode, bit [255:0] key, bit [5:0] key_len,
                                                int slot, bit [39:0] value_ptr, bit [23:0] value_len);
    return kvs_key::request(opcode, key, key_len, slot, value_ptr, value_len);
  endfunction

  function automatic bit [255:0] noisy_key(bit [255:0] key, bit [5:0] key_len);
    return kvs_key::noisy(key, key_len);
  endfunction

  function automatic void push(kvs_request_t request, int expect_status = -1);
    send_queue.push_back(request);
    send_expect.push_back(expect_status);
  endfunction

  function automatic int pending();
    return send_queue.size() + (offer_valid ? 1 : 0) + expect_queue.size();
  endfunction

  // Keep pushed requests back, so that a sequence leaves back to back
  function automatic void hold_queue();
    queue_held = 1;
  endfunction

  function automatic void release_queue();
    queue_held = 0;
  endfunction

  // Wait until every pushed request has its response
  task automatic wait_drained(int extra_cycles = 4);
    while (pending() != 0) @(posedge clk);
    repeat (extra_cycles) @(posedge clk);
  endtask

  // Key pools
  function automatic void make_pool(int size);
    bit [255:0] key;
    bit [5:0] key_len;
    bit unique_key;
    pool_size = size;
    for (int k = 0; k < size; k++) begin
      do begin
        kvs_key::random(key, key_len, 1);
        unique_key = 1;
        for (int j = 0; j < k; j++)
          if (pool_len[j] == key_len && pool_key[j] == key) unique_key = 0;
      end while (!unique_key);
      pool_key[k] = key;
      pool_len[k] = key_len;
    end
  endfunction

  // Workload mix: get 60%, set 25%, replace 5%, delete 10%
  function automatic kvs_request_t next_workload();
    int pick = $urandom_range(99);
    int k = $urandom_range(pool_size - 1);
    bit [1:0] opcode;
    int slot = 0;
    opcode = pick < 60 ? OP_GET : pick < 85 ? OP_SET : pick < 90 ? OP_REPLACE : OP_DELETE;
    if (opcode == OP_SET || opcode == OP_REPLACE) begin
      slot = alloc_slot();
      if (slot < 0) begin
        opcode = OP_GET;
        slot = 0;
      end
    end
    return make_request(opcode, noisy_key(pool_key[k], pool_len[k]), pool_len[k], slot,
                        {$urandom, $urandom}, 24'($urandom));
  endfunction

  function automatic void offer_workload();
    offer = next_workload();
  endfunction

  function automatic void offer_stress();
    offer = next_stress();
  endfunction

  // Stress mix: few keys in few buckets, errors, same-macro replaces
  function automatic kvs_request_t next_stress();
    int pick = $urandom_range(99);
    int k = $urandom_range(pool_size - 1);
    bit [1:0] opcode = 2'($urandom);
    bit [5:0] key_len = pool_len[k];
    int slot = 0;
    bit [31:0] crc;
    int cand;
    if (pick < 6) key_len = (pick < 2) ? 6'd0 : 6'(33 + $urandom_range(30));
    if (opcode == OP_SET || opcode == OP_REPLACE) begin
      slot = -1;
      crc = key_crc(pool_key[k], pool_len[k]);
      cand = model.candidate_way(bucket_of(crc), hash_tag_of(crc), pool_len[k]);
      if (cand >= 0 && $urandom_range(1) == 1)
        slot = alloc_slot_in_macro(int'(model.table_way[bucket_of(crc)][cand].slot[1:0]));
      if (slot < 0) slot = alloc_slot();
      if (slot < 0) begin
        opcode = OP_GET;
        slot = 0;
      end
    end
    return make_request(opcode, noisy_key(pool_key[k], pool_len[k]), key_len, slot,
                        {$urandom, $urandom}, 24'($urandom));
  endfunction

  // Drive the request and response ready on the falling edge
  always @(negedge clk) begin
    if (!offer_valid) begin
      if (send_queue.size() != 0 && !queue_held && cycles >= release_cycle) begin
        offer = send_queue.pop_front();
        offer_expect = send_expect.pop_front();
        offer_valid = 1;
      end else if (traffic_on && mode != TRAFFIC_QUEUE && $urandom_range(99) >= idle_percent) begin
        // Let each generator write the offer, since the simulator may evaluate both arms of an if that assigns one target
        if (mode == TRAFFIC_WORKLOAD) offer_workload();
        else offer_stress();
        offer_expect = -1;
        offer_valid = 1;
      end
      if (offer_valid) begin
        offer.tag = next_tag;
        next_tag = next_tag + 1'b1;
      end
    end
    req_valid = offer_valid;
    req_data = offer_valid ? 352'(offer) : {11{$urandom}};
    case (ready_mode)
      READY_ALWAYS: rsp_ready = 1;
      READY_RANDOM: rsp_ready = $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = 1 + $urandom_range(23);
        end
        burst_left--;
        rsp_ready = burst_ready;
      end
      default: rsp_ready = 0;
    endcase
  end

  // Reset entry and exit
  always @(negedge rst_n) begin
    in_reset = 1;
    reset_edges = 0;
  end

  always @(posedge rst_n) begin
    in_reset = 0;
    release_edges = 0;
    ready_low_after_release = -1;
    if (req_valid) ingress_exact = 0;
    model.clear_table();
    model.clear_counters();
    expect_queue.delete();
    expect_request.delete();
    expect_counted.delete();
    clear_seen_counters();
    bist_pending = 0;
    bist_gap_seen = 0;
    held_valid = 0;
    rebuild_free_list();
  end

  // Counters seen from outside, cleared with the slice counters
  function automatic void clear_seen_counters();
    for (int n = 0; n < COUNTERS; n++) seen_counter[n] = 0;
    ingress_full_seen = 0;
    response_stall_seen = 0;
    ingress_exact = !req_valid;
  endfunction

  // Take the table as cleared by a BIST run that the test has seen end
  function automatic void bist_settled();
    model.bist_done();
    bist_pending = 0;
    bist_gap_seen = 0;
  endfunction

  // Keep the slots of requests not yet taken
  function automatic void rebuild_free_list();
    bit busy[SLOTS];
    for (int s = 0; s < SLOTS; s++) busy[s] = 0;
    if (offer_valid && (offer.opcode == OP_SET || offer.opcode == OP_REPLACE)) busy[offer.slot] = 1;
    foreach (send_queue[i])
      if (send_queue[i].opcode == OP_SET || send_queue[i].opcode == OP_REPLACE) busy[send_queue[i].slot] = 1;
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = !busy[s];
      if (!busy[s]) free_slots.push_back(s);
    end
  endfunction

  // Sample both ports on the rising edge
  always @(posedge clk) begin
    kvs_response_t seen;
    kvs_response_t expected;
    kvs_request_t request;
    cycles++;

    // Outputs inside reset
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 5 && req_ready) fail($sformatf("req_ready high %0d edges into rst_n", reset_edges));
      if (reset_edges >= 5 && rsp_valid) fail($sformatf("rsp_valid high %0d edges into rst_n", reset_edges));
    end else if (release_edges >= 0) begin
      release_edges++;

      // The counters leave reset a few edges after rst_n, through the synchronizer
      if (release_edges <= 8 && req_valid) ingress_exact = 0;
      if (rsp_valid && expect_queue.size() == 0) fail("rsp_valid after rst_n release with nothing owed");
      if (req_ready && ready_low_after_release < 0) begin
        ready_low_after_release = release_edges - 1;
        if (ready_low_after_release < 256 || ready_low_after_release > 256 + ready_rise_limit)
          fail($sformatf("req_ready rose %0d cycles after rst_n release, expected 256 to %0d",
                         ready_low_after_release, 256 + ready_rise_limit));
        $display("host: req_ready rose %0d cycles after rst_n release", ready_low_after_release);
        release_edges = -1;
      end else if (release_edges > 256 + ready_rise_limit + 1) begin
        fail("req_ready never rose after rst_n release");
      end
    end

    // Stall cycles seen from outside
    if (!in_reset) begin
      if (req_valid && !req_ready) ingress_full_seen++;
      if (rsp_valid && !rsp_ready) response_stall_seen++;
    end

    // Held response must stay
    if (held_valid && !in_reset) begin
      if (!rsp_valid) fail("rsp_valid dropped before the response was taken");
      if (rsp_data !== held_data) fail($sformatf("rsp_data changed while stalled: %h -> %h", held_data, rsp_data));
    end
    held_valid = rsp_valid && !rsp_ready;
    held_data = rsp_data;

    // Note a BIST run between requests
    if (req_ready && ready_low_run != 0) begin
      ready_span = ready_low_run;
      accept_to_ready = int'(cycles - accept_cycle);
    end
    if (!req_ready && !in_reset) ready_low_run++;
    else ready_low_run = 0;
    if (bist_pending && ready_low_run >= 2000) bist_gap_seen = 1;

    // Handshake phases for the reset tests
    request_phase = !req_valid ? 0 : !req_ready ? 1 : 2;
    response_phase = !rsp_valid ? 0 : !rsp_ready ? 1 : 2;

    // Request transfer
    if (req_valid && req_ready) begin
      longint unsigned prior[COUNTERS];
      bit [COUNTERS-1:0] counted;
      if (bist_gap_seen) begin
        model.bist_done();
        bist_pending = 0;
        bist_gap_seen = 0;
        bist_clears++;
      end
      request = offer;
      for (int n = 0; n < COUNTERS; n++) prior[n] = model.counter[n];
      expected = model.serve(request);
      for (int n = 0; n < COUNTERS; n++) counted[n] = model.counter[n] != prior[n];
      expect_counted.push_back(counted);
      if (model.errors != 0) fail($sformatf("model: %s", model.first_error));
      if (model.last_same_macro_replace) same_macro_replaces++;
      if (offer_expect >= 0 && int'(expected.status) != offer_expect)
        fail($sformatf("directed case built wrong: tag %0d gives %s, meant %s", request.tag,
                       status_name(expected.status), status_name(3'(offer_expect))));
      expect_queue.push_back(expected);
      expect_request.push_back(request);
      accepted++;
      accept_cycle = cycles;
      offer_valid = 0;
    end

    // Response transfer
    // A netlist starts from a random state, so a response with nothing owed is judged only outside reset.
    if (rsp_valid && rsp_ready && (expect_queue.size() != 0 || !in_reset)) begin
      seen = kvs_response_t'(rsp_data);
      if (expect_queue.size() == 0) fail($sformatf("response with nothing owed: %s", response_text(seen)));
      expected = expect_queue.pop_front();
      request = expect_request.pop_front();
      begin
        bit [COUNTERS-1:0] counted = expect_counted.pop_front();
        for (int n = 0; n < COUNTERS; n++) if (counted[n]) seen_counter[n]++;
      end
      if (seen != expected)
        fail($sformatf("response %0d mismatch\n  request  op=%0d len=%0d slot=%0d key=%h\n  expected %s\n  seen     %s",
                       responded, request.opcode, request.key_len, request.slot, request.key,
                       response_text(expected), response_text(seen)));
      release_slots(request, expected);
      last_response = seen;
      responded++;
      quiet_cycles = 0;
    end

    // Progress
    if (expect_queue.size() != 0 && rsp_ready && !in_reset) begin
      quiet_cycles++;
      if (quiet_cycles > 20000) fail($sformatf("no response for 20000 cycles with %0d owed", expect_queue.size()));
    end else begin
      quiet_cycles = 0;
    end
  end

  // Return the slots a response hands back
  function automatic void release_slots(kvs_request_t request, kvs_response_t response);
    if (request.opcode == OP_GET) return;
    if (response.slot_valid) free_slot(int'(response.slot));
    if (response.status == ST_ERROR && (request.opcode == OP_SET || request.opcode == OP_REPLACE))
      free_slot(int'(request.slot));
  endfunction

endmodule

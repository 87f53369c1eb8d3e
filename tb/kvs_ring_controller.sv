// Control ring controller model

`timescale 1ns/1ps

module kvs_ring_controller
  import kvs_ref_model_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam int MAX_OUTSTANDING = 8;
  localparam int SILENT_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 4000;

  // Traffic settings, changed by the tests
  int other_percent = 0;
  int gap_percent = 0;

  // Register accesses
  int        next_id = 0;
  int        issue_ids[$];
  bit        op_write[int];
  bit [7:0]  op_address[int];
  bit [31:0] op_data[int];
  bit [2:0]  op_tag[int];
  bit        op_done[int];
  bit        op_lost[int];
  bit [31:0] op_result[int];
  realtime   op_time[int];
  int        outstanding_ids[$];
  bit        tag_busy[MAX_OUTSTANDING];

  // Ring state seen from the controller
  bit        in_reset = 1;
  int        reset_edges = 0;
  int        silent = 0;
  int        head_wait = 0;
  bit        sent_valid = 0;
  int        sent_id = -1;
  kvs_flit_t sent_flit = '0;
  bit        forward_expected = 0;
  bit        forward_optional = 0;
  kvs_flit_t forward_flit = '0;
  longint    forwards = 0;
  longint    responses = 0;
  longint    lost = 0;
  int        outstanding_max = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    for (int t = 0; t < MAX_OUTSTANDING; t++) tag_busy[t] = 0;
  end

  function automatic void fail(string text);
    $display("BENCH FAIL ring: %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  // Queue a register access and return its number
  function automatic int issue(bit write, bit [7:0] address, bit [31:0] data = '0);
    int id = next_id;
    next_id++;
    op_write[id] = write;
    op_address[id] = address;
    op_data[id] = write ? data : 32'($urandom);
    op_tag[id] = '0;
    op_done[id] = 0;
    op_lost[id] = 0;
    op_result[id] = '0;
    issue_ids.push_back(id);
    return id;
  endfunction

  task automatic wait_op(int id, output bit [31:0] data, output bit was_lost);
    while (!op_done[id]) @(posedge ring_clk);
    data = op_result[id];
    was_lost = op_lost[id];
  endtask

  task automatic read(bit [7:0] address, output bit [31:0] data);
    bit was_lost;
    int id = issue(0, address);
    wait_op(id, data, was_lost);
    if (was_lost) fail($sformatf("read of 0x%02h lost without a ring reset", address));
  endtask

  task automatic write(bit [7:0] address, bit [31:0] data);
    bit [31:0] ack;
    bit was_lost;
    int id = issue(1, address, data);
    wait_op(id, ack, was_lost);
    if (was_lost) fail($sformatf("write of 0x%02h lost without a ring reset", address));
  endtask

  // Read a counter as low then high word in the next ring slot
  task automatic read_counter(int n, output longint unsigned value);
    bit [31:0] low;
    bit [31:0] high;
    bit was_lost;
    int low_id = issue(0, REG_COUNTER + 8'(2 * n));
    int high_id = issue(0, REG_COUNTER + 8'(2 * n + 1));
    wait_op(low_id, low, was_lost);
    wait_op(high_id, high, was_lost);
    if (high[31:8] != 0) fail($sformatf("counter %0d high word 0x%08h has bits 31:8 set", n, high));
    value = {24'd0, high[7:0], low};
  endtask

  task automatic wait_idle();
    while (issue_ids.size() != 0 || outstanding_ids.size() != 0) @(posedge ring_clk);
  endtask

  function automatic kvs_flit_t forwarded(kvs_flit_t flit);
    kvs_flit_t result = flit;
    if (flit.kind == FLIT_READ || flit.kind == FLIT_WRITE) result.hop = flit.hop - 3'd1;
    return result;
  endfunction

  // Flit for another node, or a response passing by
  function automatic kvs_flit_t other_flit();
    kvs_flit_t flit;
    flit.kind = 2'($urandom);
    flit.hop = 3'($urandom);
    if ((flit.kind == FLIT_READ || flit.kind == FLIT_WRITE) && flit.hop == 0) flit.hop = 3'(1 + $urandom_range(6));
    flit.tag = 3'($urandom);
    flit.address = 8'($urandom);
    flit.data = $urandom;
    return flit;
  endfunction

  // Drive the ring input on the falling edge
  always @(negedge ring_clk) begin
    int tag;
    sent_valid = 0;
    sent_id = -1;
    if (!in_reset && silent == 0) begin
      if (issue_ids.size() != 0 && outstanding_ids.size() < MAX_OUTSTANDING &&
          $urandom_range(99) >= gap_percent) begin
        sent_id = issue_ids.pop_front();
        tag = 0;
        while (tag_busy[tag]) tag++;
        tag_busy[tag] = 1;
        op_tag[sent_id] = 3'(tag);
        sent_flit.kind = op_write[sent_id] ? FLIT_WRITE : FLIT_READ;
        sent_flit.hop = '0;
        sent_flit.tag = 3'(tag);
        sent_flit.address = op_address[sent_id];
        sent_flit.data = op_data[sent_id];
        outstanding_ids.push_back(sent_id);
        if (outstanding_ids.size() > outstanding_max) outstanding_max = outstanding_ids.size();
        sent_valid = 1;
      end else if (other_percent != 0 && $urandom_range(99) < other_percent) begin
        sent_flit = other_flit();
        sent_valid = 1;
      end
    end
    ring_in_valid = sent_valid;
    ring_in_data = sent_valid ? 48'(sent_flit) : {$urandom, 16'($urandom)};
  end

  // Reset entry and exit
  always @(negedge ring_rst_n) begin
    in_reset = 1;
    reset_edges = 0;
  end

  always @(posedge ring_rst_n) begin
    in_reset = 0;
    silent = SILENT_CYCLES;
    foreach (outstanding_ids[i]) begin
      op_lost[outstanding_ids[i]] = 1;
      op_done[outstanding_ids[i]] = 1;
      lost++;
    end
    outstanding_ids.delete();
    for (int t = 0; t < MAX_OUTSTANDING; t++) tag_busy[t] = 0;
    head_wait = 0;
  end

  // Check the ring output on the rising edge
  always @(posedge ring_clk) begin
    kvs_flit_t seen;
    seen = kvs_flit_t'(ring_out_data);

    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 5 && ring_out_valid) fail($sformatf("ring_out_valid high %0d edges into ring_rst_n", reset_edges));
    end else if (silent > 0) begin
      silent--;
    end

    // Forwarded flit one cycle after it entered, else a response of this node
    if (forward_expected && !forward_optional) begin
      if (!ring_out_valid) fail($sformatf("flit %h not forwarded", forward_flit));
      if (seen != forward_flit) fail($sformatf("flit forwarded as %h, expected %h", seen, forward_flit));
      forwards++;
    end else if (forward_expected && ring_out_valid && seen == forward_flit) begin
      forwards++;
    end else if (ring_out_valid && !in_reset) begin
      take_response(seen);
    end

    // Note what the node took on this edge; a node whose reset has just fallen may still forward it
    forward_expected = sent_valid && sent_id < 0;
    forward_flit = forwarded(sent_flit);
    forward_optional = in_reset;
    sent_valid = 0;

    // Watch for a lost response
    if (outstanding_ids.size() != 0 && !in_reset) begin
      head_wait++;
      if (head_wait > TIMEOUT_CYCLES)
        fail($sformatf("no response to 0x%02h after %0d ring cycles", op_address[outstanding_ids[0]], head_wait));
    end else begin
      head_wait = 0;
    end
  end

  // A reset between two edges makes the pending forward optional
  always @(negedge ring_rst_n) forward_optional = 1;

  // Match a response to the oldest outstanding access
  function automatic void take_response(kvs_flit_t flit);
    int id;
    if (outstanding_ids.size() == 0) begin
      fail($sformatf("flit %h with no access outstanding", flit));
      return;
    end
    id = outstanding_ids[0];
    if (flit.kind != (op_write[id] ? FLIT_WRITE_ACK : FLIT_READ_RESPONSE) || flit.hop != 0 ||
        flit.tag != op_tag[id] || flit.address != op_address[id] || (op_write[id] && flit.data != 0)) begin
      fail($sformatf("response %h does not answer %s of 0x%02h with tag %0d", flit,
                     op_write[id] ? "write" : "read", op_address[id], op_tag[id]));
      return;
    end
    void'(outstanding_ids.pop_front());
    tag_busy[op_tag[id]] = 0;
    op_result[id] = flit.data;
    op_time[id] = $realtime;
    op_done[id] = 1;
    responses++;
    head_wait = 0;
  endfunction

endmodule

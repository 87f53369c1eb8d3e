// Bucket lookup stage

module kvs_bucket
  import kvs_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  freeze,

  // From issue
  input  logic                  issue,
  input  command_t              issue_command,
  input  logic [1:0]            issue_evict_way,
  input  logic [255:0]          issue_key,
  input  logic                  issue_holds,
  input  logic [ENTRY_BITS-1:0] issue_entry,

  // Forwarding sources found at issue, the bucket writer in S6 and the buffer entry
  input  logic                  s6_writer,
  input  logic [9:0]            s6_bucket,
  input  logic                  issue_buffer_hit,
  input  logic [3:0]            issue_buffer_entry,

  // Bank read data and forwarded rows
  input  logic [3:0][127:0]     bucket_rdata,
  input  logic                  writeback_valid,
  input  logic [127:0]          writeback_row,
  input  logic [127:0]          buffer_row,
  output logic [3:0]            s4_buffer_entry,

  // To the item stage
  output logic                  s4_valid,
  output command_t              s4_command,
  output logic [255:0]          s4_key,
  output logic                  s4_holds,
  output logic [ENTRY_BITS-1:0] s4_entry,
  output lookup_t               s4_lookup
);

  logic [1:0]   s4_evict_way;
  logic         s4_first;
  logic         s4_writeback_same;
  logic         s4_buffer_hit;
  logic [127:0] held_row;
  logic [127:0] merged_row;
  logic [127:0] row;
  way_t [3:0]   ways;
  logic [3:0]   candidate_hit;
  logic [3:0]   free_hit;
  logic         candidate_found;
  logic [1:0]   candidate_way;
  logic         free_found;
  logic [1:0]   free_way;
  logic [1:0]   chosen_way;
  logic         is_set;
  logic         s4_clk;
  logic         hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
    end else begin
      s4_first <= issue;
      if (!freeze) begin
        s4_valid <= issue;
      end
    end
  end

  // S4 register
  kvs_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_command <= issue_command;
    s4_evict_way <= issue_evict_way;
    s4_key <= issue_key;
    s4_holds <= issue_holds;
    s4_entry <= issue_entry;
    s4_writeback_same <= s6_writer && (s6_bucket == issue_command.bucket);
    s4_buffer_hit <= issue_buffer_hit;
    s4_buffer_entry <= issue_buffer_entry;
  end

  // Merge the bank row with newer writes, newest first. The sources were
  // found at issue, so that only the write-back decision itself is late.
  always_comb begin
    if (s4_writeback_same && writeback_valid) begin
      merged_row = writeback_row;
    end else if (s4_buffer_hit) begin
      merged_row = buffer_row;
    end else begin
      merged_row = bucket_rdata[s4_command.bucket[1:0]];
    end
  end

  // Hold the merged row through a freeze, since the bank output and the buffers move on
  kvs_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (s4_first),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_row <= merged_row;
  end

  assign row = s4_first ? merged_row : held_row;

  // Compare tags and lengths of the four ways
  assign ways = row;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      candidate_hit[way] = ways[way].valid && (ways[way].hash_tag == s4_command.hash_tag) && (ways[way].len_minus_one == s4_command.len_minus_one);
      free_hit[way] = !ways[way].valid;
    end
  end

  // Pick the lowest candidate and the lowest free way
  always_comb begin
    candidate_found = 1'b0;
    candidate_way = 2'd0;
    free_found = 1'b0;
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (candidate_hit[way]) begin
        candidate_found = 1'b1;
        candidate_way = 2'(way);
      end
      if (free_hit[way]) begin
        free_found = 1'b1;
        free_way = 2'(way);
      end
    end
  end

  // Give a set the candidate, else the lowest free way, else the eviction way
  assign is_set = (s4_command.opcode == OP_SET);

  always_comb begin
    if (is_set && !candidate_found) begin
      chosen_way = free_found ? free_way : s4_evict_way;
    end else begin
      chosen_way = candidate_way;
    end
  end

  always_comb begin
    s4_lookup.candidate = candidate_found;
    s4_lookup.way = chosen_way;
    s4_lookup.old_slot = ways[chosen_way].slot;
    s4_lookup.slot_returned = candidate_found || !free_found;
    s4_lookup.evicts = !candidate_found && !free_found;
    s4_lookup.double_cycle = !s4_command.error && (s4_command.opcode == OP_REPLACE) && candidate_found && (ways[chosen_way].slot[1:0] == s4_command.slot[1:0]);
    s4_lookup.row = row;
  end

endmodule

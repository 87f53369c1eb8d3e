// In-flight entries of the issue stage

// Issue, bucket, item and key compare stages with every other input free. scan_en is held low, since a shift
// reloads the stage registers without their valid bits.
module inflight_entries_proof
  import kvs_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              s2_valid,
  input command_t          s2_command,
  input logic [1:0]        s2_evict_way,
  input logic [255:0]      s2_key,
  input logic              clear_busy,
  input logic [3:0]        bank_drain,
  input logic              credit_return,
  input logic [1:0]        credit_return_bank,
  input logic              response_pop,
  input logic              buffer_hit,
  input logic [3:0]        buffer_entry,
  input logic [127:0]      buffer_row,
  input logic [3:0][127:0] bucket_rdata,
  input logic              row_write,
  input logic [127:0]      row_data,
  input logic [3:0][255:0] key_rdata,
  input logic [3:0][63:0]  meta_rdata
);

  logic              front_advance;
  logic              s3_valid;
  logic              lock_wait;
  logic              issue;
  logic              issue_holds;
  logic              bank_read;
  logic [9:0]        bank_read_bucket;
  logic              freeze;
  command_t          s3_command;
  logic [1:0]        s3_evict_way;
  logic [255:0]      s3_key;
  logic [3:0]        issue_entry;
  logic              s4_valid;
  command_t          s4_command;
  logic [255:0]      s4_key;
  logic              s4_holds;
  logic [3:0]        s4_entry;
  lookup_t           s4_lookup;
  logic [3:0]        s4_buffer_entry;
  logic              s5_valid;
  logic              s5_advance;
  item_result_t      s5_result;
  logic [255:0]      s5_key;
  logic              s5_holds;
  logic [3:0]        s5_entry;
  logic [3:0]        key_ce;
  logic [3:0]        key_we;
  logic [3:0][7:0]   key_addr;
  logic [3:0][255:0] key_wdata;
  logic [3:0]        meta_ce;
  logic [3:0]        meta_we;
  logic [3:0][7:0]   meta_addr;
  logic [3:0][63:0]  meta_wdata;
  logic              holder_valid;
  logic [3:0]        holder_entry;
  logic              s6_valid;
  compare_result_t   s6_result;
  logic              s6_writer;
  logic [15:0]       held;
  logic [1:0]        reset_edges = 0;

  kvs_issue #(.INFLIGHT_ENTRIES (16)) u_issue (
    .clk, .rst_n, .scan_en (1'b0), .s2_valid, .s2_command, .s2_evict_way, .s2_key, .freeze, .clear_busy, .holder_valid,
    .holder_entry, .bank_drain, .credit_return, .credit_return_bank, .response_pop, .front_advance, .s3_valid, .lock_wait,
    .issue, .s3_command, .s3_evict_way, .s3_key, .issue_holds, .issue_entry, .bank_read, .bank_read_bucket
  );

  kvs_bucket #(.ENTRY_BITS (4)) u_bucket (
    .clk, .rst_n, .scan_en (1'b0), .freeze, .issue, .issue_command (s3_command), .issue_evict_way (s3_evict_way),
    .issue_key (s3_key), .issue_holds, .issue_entry, .s6_writer, .s6_bucket (s6_result.bucket),
    .issue_buffer_hit (buffer_hit), .issue_buffer_entry (buffer_entry), .bucket_rdata, .writeback_valid (row_write),
    .writeback_row (row_data), .buffer_row, .s4_buffer_entry, .s4_valid, .s4_command, .s4_key, .s4_holds, .s4_entry,
    .s4_lookup
  );

  kvs_item #(.ENTRY_BITS (4)) u_item (
    .clk, .rst_n, .scan_en (1'b0), .s4_valid, .s4_command, .s4_key, .s4_holds, .s4_entry, .s4_lookup, .freeze,
    .s5_valid, .s5_advance, .s5_result, .s5_key, .s5_holds, .s5_entry, .key_ce, .key_we, .key_addr, .key_wdata,
    .meta_ce, .meta_we, .meta_addr, .meta_wdata
  );

  kvs_keycmp #(.ENTRY_BITS (4)) u_keycmp (
    .clk, .rst_n, .scan_en (1'b0), .s5_advance, .s5_result, .s5_key, .s5_holds, .s5_entry, .key_rdata, .meta_rdata,
    .holder_valid, .holder_entry, .s6_valid, .s6_result
  );

  assign s6_writer = s6_valid && !s6_result.error && (s6_result.opcode != OP_GET);
  assign held = u_issue.table_valid;

  // Start from three edges of reset
  always @(posedge clk) if (!rst_n && reset_edges != 3) reset_edges <= reset_edges + 2'd1;
  always @(*) if (reset_edges != 3) assume (!rst_n);

  // Check that entries 4 to 15 stay free, that three at most are held, and that no stage holds a higher one
  always @(*) if (reset_edges == 3) begin
    assert (held[15:4] == 12'd0);
    assert (!(held[0] && held[1] && held[2] && held[3]));
    assert (!(s4_valid && s4_holds && s4_entry[3:2] != 2'd0));
    assert (!(s5_valid && s5_holds && s5_entry[3:2] != 2'd0));
    assert (!(holder_valid && holder_entry[3:2] != 2'd0));
  end

endmodule

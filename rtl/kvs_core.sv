// Request pipeline

module kvs_core
  import kvs_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [351:0]       req_data,
  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [95:0]        rsp_data,
  output logic [3:0]         key_ce,
  output logic [3:0]         key_we,
  output logic [3:0][7:0]    key_addr,
  output logic [3:0][255:0]  key_wdata,
  input  logic [3:0][255:0]  key_rdata,
  output logic [3:0]         meta_ce,
  output logic [3:0]         meta_we,
  output logic [3:0][7:0]    meta_addr,
  output logic [3:0][63:0]   meta_wdata,
  input  logic [3:0][63:0]   meta_rdata,
  output logic [3:0]         bucket_ce,
  output logic [3:0]         bucket_we,
  output logic [3:0][7:0]    bucket_addr,
  output logic [3:0][127:0]  bucket_wdata,
  input  logic [3:0][127:0]  bucket_rdata,
  input  logic               bist_hold,
  output logic               drained,
  input  logic               clear_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_failed,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               macro_bypass
);

  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES);

  // Ingress and hash
  logic                  accept_enable;
  logic                  head_valid;
  logic [351:0]          head_data;
  logic                  front_advance;
  logic                  s1_valid;
  logic                  s2_valid;
  command_t              s2_command;
  logic [1:0]            s2_evict_way;
  logic [255:0]          s2_key;

  // Issue
  logic                  s3_valid;
  logic                  lock_wait;
  logic                  issue;
  command_t              s3_command;
  logic [1:0]            s3_evict_way;
  logic [255:0]          s3_key;
  logic                  issue_holds;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic                  bank_read;
  logic [9:0]            bank_read_bucket;

  // Bucket and item stages
  logic                  freeze;
  logic                  s4_valid;
  command_t              s4_command;
  logic [255:0]          s4_key;
  logic                  s4_holds;
  logic [ENTRY_BITS-1:0] s4_entry;
  lookup_t               s4_lookup;
  logic                  buffer_hit;
  logic [3:0]            buffer_entry;
  logic [3:0]            s4_buffer_entry;
  logic [127:0]          buffer_row;
  logic                  s6_writer;
  logic                  s5_valid;
  logic                  s5_advance;
  item_result_t          s5_result;
  logic [255:0]          s5_key;
  logic                  s5_holds;
  logic [ENTRY_BITS-1:0] s5_entry;

  // Key compare and write-back
  logic                  holder_valid;
  logic [ENTRY_BITS-1:0] holder_entry;
  logic                  s6_valid;
  compare_result_t       s6_result;
  logic                  row_write;
  logic [9:0]            row_bucket;
  logic [127:0]          row_data;
  logic                  credit_return;
  logic [1:0]            credit_return_bank;
  logic                  s7_valid;
  response_t             response;
  logic [9:0]            response_events;
  logic                  response_pop;

  // Banks and clear
  logic [3:0]            bank_drain;
  logic                  buffers_empty;
  logic                  clear_busy;
  logic [7:0]            clear_row;

  // Take requests only when serving and not about to clear
  assign accept_enable = !bist_hold && !clear_start && !clear_busy;

  kvs_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .accept_enable (accept_enable),
    .pop           (front_advance),
    .head_valid    (head_valid),
    .head_data     (head_data)
  );

  kvs_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (front_advance),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .s1_valid     (s1_valid),
    .s2_valid     (s2_valid),
    .s2_command   (s2_command),
    .s2_evict_way (s2_evict_way),
    .s2_key       (s2_key)
  );

  kvs_issue #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s2_valid           (s2_valid),
    .s2_command         (s2_command),
    .s2_evict_way       (s2_evict_way),
    .s2_key             (s2_key),
    .freeze             (freeze),
    .clear_busy         (clear_busy),
    .holder_valid       (holder_valid),
    .holder_entry       (holder_entry),
    .bank_drain         (bank_drain),
    .credit_return      (credit_return),
    .credit_return_bank (credit_return_bank),
    .response_pop       (response_pop),
    .front_advance      (front_advance),
    .s3_valid           (s3_valid),
    .lock_wait          (lock_wait),
    .issue              (issue),
    .s3_command         (s3_command),
    .s3_evict_way       (s3_evict_way),
    .s3_key             (s3_key),
    .issue_holds        (issue_holds),
    .issue_entry        (issue_entry),
    .bank_read          (bank_read),
    .bank_read_bucket   (bank_read_bucket)
  );

  kvs_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (row_write),
    .push_bucket   (row_bucket),
    .push_row      (row_data),
    .read          (bank_read),
    .read_bucket   (bank_read_bucket),
    .clear_busy    (clear_busy),
    .clear_row     (clear_row),
    .lookup_bucket (s3_command.bucket),
    .lookup_hit    (buffer_hit),
    .lookup_entry  (buffer_entry),
    .forward_bank  (s4_command.bucket[1:0]),
    .forward_entry (s4_buffer_entry),
    .forward_row   (buffer_row),
    .drain         (bank_drain),
    .empty         (buffers_empty),
    .bucket_ce     (bucket_ce),
    .bucket_we     (bucket_we),
    .bucket_addr   (bucket_addr),
    .bucket_wdata  (bucket_wdata)
  );

  kvs_bucket #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_bucket (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .freeze             (freeze),
    .issue              (issue),
    .issue_command      (s3_command),
    .issue_evict_way    (s3_evict_way),
    .issue_key          (s3_key),
    .issue_holds        (issue_holds),
    .issue_entry        (issue_entry),
    .s6_writer          (s6_writer),
    .s6_bucket          (s6_result.bucket),
    .issue_buffer_hit   (buffer_hit),
    .issue_buffer_entry (buffer_entry),
    .bucket_rdata       (bucket_rdata),
    .writeback_valid    (row_write),
    .writeback_row      (row_data),
    .buffer_row         (buffer_row),
    .s4_buffer_entry    (s4_buffer_entry),
    .s4_valid           (s4_valid),
    .s4_command         (s4_command),
    .s4_key             (s4_key),
    .s4_holds           (s4_holds),
    .s4_entry           (s4_entry),
    .s4_lookup          (s4_lookup)
  );

  kvs_item #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_item (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .s4_valid   (s4_valid),
    .s4_command (s4_command),
    .s4_key     (s4_key),
    .s4_holds   (s4_holds),
    .s4_entry   (s4_entry),
    .s4_lookup  (s4_lookup),
    .freeze     (freeze),
    .s5_valid   (s5_valid),
    .s5_advance (s5_advance),
    .s5_result  (s5_result),
    .s5_key     (s5_key),
    .s5_holds   (s5_holds),
    .s5_entry   (s5_entry),
    .key_ce     (key_ce),
    .key_we     (key_we),
    .key_addr   (key_addr),
    .key_wdata  (key_wdata),
    .meta_ce    (meta_ce),
    .meta_we    (meta_we),
    .meta_addr  (meta_addr),
    .meta_wdata (meta_wdata)
  );

  kvs_keycmp #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_keycmp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .s5_advance   (s5_advance),
    .s5_result    (s5_result),
    .s5_key       (s5_key),
    .s5_holds     (s5_holds),
    .s5_entry     (s5_entry),
    .key_rdata    (key_rdata),
    .meta_rdata   (meta_rdata),
    .holder_valid (holder_valid),
    .holder_entry (holder_entry),
    .s6_valid     (s6_valid),
    .s6_result    (s6_result)
  );

  kvs_writeback u_writeback (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s6_valid           (s6_valid),
    .s6_result          (s6_result),
    .row_write          (row_write),
    .row_bucket         (row_bucket),
    .row_data           (row_data),
    .credit_return      (credit_return),
    .credit_return_bank (credit_return_bank),
    .s7_valid           (s7_valid),
    .response           (response),
    .events             (response_events)
  );

  kvs_rspq u_rspq (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .push          (s7_valid),
    .push_response (response),
    .pop           (response_pop),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data)
  );

  kvs_clear u_clear (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_start (clear_start),
    .busy        (clear_busy),
    .row         (clear_row)
  );

  kvs_counters #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .response_events (response_events),
    .lock_wait       (lock_wait),
    .ingress_full    (req_valid && !req_ready),
    .response_stall  (rsp_valid && !rsp_ready),
    .serving         (accept_enable),
    .clear_busy      (clear_busy || clear_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_failed     (bist_failed),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .macro_bypass    (macro_bypass)
  );

  // Flag a bucket writer in S6, which will be in S7 beside the request issuing now
  assign s6_writer = s6_valid && !s6_result.error && (s6_result.opcode != OP_GET);

  // Report an empty pipeline up to the response queue
  // A request that the port takes on this edge counts too, since the queue shows it only from the next cycle.
  assign drained = !(req_valid && req_ready) && !head_valid && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_valid && !s7_valid && buffers_empty && !clear_busy;

endmodule

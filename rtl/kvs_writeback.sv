// Write-back stage

module kvs_writeback
  import kvs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the key compare stage
  input  logic                  s6_valid,
  input  compare_result_t       s6_result,

  // Bucket row write
  output logic                  row_write,
  output logic [9:0]            row_bucket,
  output logic [127:0]          row_data,

  // Credit of a bucket-writing request that writes nothing
  output logic                  credit_return,
  output logic [1:0]            credit_return_bank,

  // Response and counter events
  output logic                  s7_valid,
  output response_t             response,
  output logic [9:0]            events
);

  compare_result_t s7_result;
  logic            bucket_writer;
  logic            is_get;
  logic            is_set;
  logic            is_replace;
  logic            is_delete;
  logic            s7_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  // S7 register
  kvs_clock_gate u_s7_gate (
    .clk     (clk),
    .en      (s6_valid),
    .test_en (scan_en),
    .gclk    (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_result <= s6_result;
  end

  assign is_get = (s7_result.opcode == OP_GET);
  assign is_set = (s7_result.opcode == OP_SET);
  assign is_replace = (s7_result.opcode == OP_REPLACE);
  assign is_delete = (s7_result.opcode == OP_DELETE);

  // Write the row for a set, and for a replace or delete whose key matched
  assign bucket_writer = s7_valid && !s7_result.error && !is_get;
  assign row_write = bucket_writer && (is_set || s7_result.match);
  assign row_bucket = s7_result.bucket;
  assign row_data = s7_result.new_row;
  assign credit_return = bucket_writer && !is_set && !s7_result.match;
  assign credit_return_bank = s7_result.bucket[1:0];

  // Build the response from the outcome table
  always_comb begin
    response = '0;
    response.tag = s7_result.tag;
    response.opcode = s7_result.opcode;
    if (s7_result.error) begin
      response.status = STATUS_ERROR;
    end else if (is_set) begin
      response.status = STATUS_STORED;
      response.slot_valid = s7_result.slot_returned;
      response.slot = s7_result.slot_returned ? s7_result.old_slot : 10'd0;
      response.way = s7_result.way;
    end else if (s7_result.match) begin
      response.slot_valid = 1'b1;
      response.slot = s7_result.old_slot;
      response.way = s7_result.way;
      response.value_ptr = s7_result.metadata.value_ptr;
      response.value_len = s7_result.metadata.value_len;
      if (is_get) begin
        response.status = STATUS_HIT;
      end else if (is_replace) begin
        response.status = STATUS_STORED;
      end else begin
        response.status = STATUS_DELETED;
      end
    end else if (is_get) begin
      response.status = STATUS_MISS;
    end else if (is_replace) begin
      response.status = STATUS_NOT_STORED;
      response.slot_valid = 1'b1;
      response.slot = s7_result.slot;
    end else begin
      response.status = STATUS_NOT_FOUND;
    end
  end

  // Raise counter events as the response leaves
  always_comb begin
    events = '0;
    if (s7_valid) begin
      events[COUNT_GET] = is_get;
      events[COUNT_SET] = is_set;
      events[COUNT_REPLACE] = is_replace;
      events[COUNT_DELETE] = is_delete;
      events[COUNT_HIT] = !s7_result.error && is_get && s7_result.match;
      events[COUNT_MISS] = !s7_result.error && is_get && !s7_result.match;
      events[COUNT_STORE] = !s7_result.error && (is_set || (is_replace && s7_result.match));
      events[COUNT_EVICTION] = !s7_result.error && is_set && s7_result.evicts;
      events[COUNT_DELETED] = !s7_result.error && is_delete && s7_result.match;
      events[COUNT_ERROR] = s7_result.error;
    end
  end

endmodule

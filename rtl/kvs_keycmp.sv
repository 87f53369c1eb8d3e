// Key compare stage

module kvs_keycmp
  import kvs_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the item stage
  input  logic                  s5_advance,
  input  item_result_t          s5_result,
  input  logic [255:0]          s5_key,
  input  logic                  s5_holds,
  input  logic [ENTRY_BITS-1:0] s5_entry,

  // Item store read data
  input  logic [3:0][255:0]     key_rdata,
  input  logic [3:0][63:0]      meta_rdata,

  // Entry released as the holder leaves S6
  output logic                  holder_valid,
  output logic [ENTRY_BITS-1:0] holder_entry,

  // To the write-back stage
  output logic                  s6_valid,
  output compare_result_t       s6_result
);

  item_result_t          s6_item;
  logic [255:0]          s6_key;
  logic                  s6_holds;
  logic [3:0]            key_match;
  logic [1:0]            macro;
  logic                  s6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_advance;
    end
  end

  // S6 register
  kvs_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (s5_advance),
    .test_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_item <= s5_result;
    s6_key <= s5_key;
    s6_holds <= s5_holds;
    holder_entry <= s5_entry;
  end

  assign holder_valid = s6_valid && s6_holds;

  // Compare the key beside each key macro and send back one bit each
  for (genvar index = 0; index < 4; index++) begin : g_compare
    assign key_match[index] = (key_rdata[index] == s6_key);
  end

  assign macro = s6_item.old_slot[1:0];

  always_comb begin
    s6_result.tag = s6_item.tag;
    s6_result.opcode = s6_item.opcode;
    s6_result.error = s6_item.error;
    s6_result.slot = s6_item.slot;
    s6_result.bucket = s6_item.bucket;
    s6_result.way = s6_item.way;
    s6_result.old_slot = s6_item.old_slot;
    s6_result.slot_returned = s6_item.slot_returned;
    s6_result.evicts = s6_item.evicts;
    s6_result.match = s6_item.item_read && key_match[macro];
    s6_result.metadata = meta_rdata[macro];
    s6_result.new_row = s6_item.new_row;
  end

endmodule

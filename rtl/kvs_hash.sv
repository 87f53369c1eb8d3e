// Key hash stages

module kvs_hash
  import kvs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           advance,
  input  logic           head_valid,
  input  logic [351:0]   head_data,
  output logic           s1_valid,
  output logic           s2_valid,
  output command_t       s2_command,
  output logic [1:0]     s2_evict_way,
  output logic [255:0]   s2_key
);

  request_t                  s1_request;
  logic [255:0]              masked_key;
  logic [3:0][HASH_BITS-1:0] chunk_crc;
  logic                      length_error;

  logic [255:0]              s2_masked_key;
  logic [3:0][HASH_BITS-1:0] s2_chunk_crc;
  logic [5:0]                s2_key_len;
  logic [13:0]               s2_tag;
  logic [1:0]                s2_opcode;
  logic [9:0]                s2_slot;
  logic [39:0]               s2_value_ptr;
  logic [23:0]               s2_value_len;
  logic                      s2_error;
  logic [HASH_BITS-1:0]      length_crc;
  logic [HASH_BITS-1:0]      hash;

  logic                      s1_clk;
  logic                      s2_clk;

  // Gate the stage registers with the front advance, so that the issue stall
  // reaches a few clock gate enables rather than every flop
  kvs_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (advance & head_valid),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  kvs_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (advance & s1_valid),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= head_valid;
      s2_valid <= s1_valid;
    end
  end

  // S1 register
  always_ff @(posedge s1_clk) begin
    s1_request <= request_t'(head_data);
  end

  // Zero key bytes at and beyond the length
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      masked_key[8*index +: 8] = (s1_request.key_len > 6'(index)) ? s1_request.key[8*index +: 8] : 8'h00;
    end
  end

  assign length_error = (s1_request.key_len == 6'd0) || (s1_request.key_len > 6'd32);

  // Take the CRC contribution of each 64-bit chunk, for the CRC bits in use
  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      for (int index = 0; index < HASH_BITS; index++) begin
        chunk_crc[chunk][index] = ^(masked_key[64*chunk +: 64] & CRC32C_MATRIX[hash_bit_position(index)][64*chunk +: 64]);
      end
    end
  end

  // S2 register
  always_ff @(posedge s2_clk) begin
    s2_masked_key <= masked_key;
    s2_chunk_crc <= chunk_crc;
    s2_key_len <= s1_request.key_len;
    s2_tag <= s1_request.tag;
    s2_opcode <= s1_request.opcode;
    s2_slot <= s1_request.slot;
    s2_value_ptr <= s1_request.value_ptr;
    s2_value_len <= s1_request.value_len;
    s2_error <= length_error;
  end

  // Fold the partial CRCs with the length byte
  always_comb begin
    for (int index = 0; index < HASH_BITS; index++) begin
      length_crc[index] = ^({2'b00, s2_key_len} & CRC32C_MATRIX[hash_bit_position(index)][263:256]);
      hash[index] = s2_chunk_crc[0][index] ^ s2_chunk_crc[1][index] ^ s2_chunk_crc[2][index] ^ s2_chunk_crc[3][index] ^ length_crc[index] ^ CRC32C_OFFSET[hash_bit_position(index)];
    end
  end

  // Bucket, hash tag and eviction way
  always_comb begin
    s2_command.tag = s2_tag;
    s2_command.opcode = s2_opcode;
    s2_command.error = s2_error;
    s2_command.slot = s2_slot;
    s2_command.value_ptr = s2_value_ptr;
    s2_command.value_len = s2_value_len;
    s2_command.len_minus_one = 5'(s2_key_len - 6'd1);
    s2_command.hash_tag = hash[27:12];
    s2_command.bucket = hash[9:0];
  end

  assign s2_evict_way = hash[11:10];
  assign s2_key = s2_masked_key;

endmodule

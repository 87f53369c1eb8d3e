// Request pipeline definitions

package kvs_pkg;

  // Opcodes
  localparam logic [1:0] OP_GET = 2'd0;
  localparam logic [1:0] OP_SET = 2'd1;
  localparam logic [1:0] OP_REPLACE = 2'd2;
  localparam logic [1:0] OP_DELETE = 2'd3;

  // Response status codes
  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_STORED = 3'd2;
  localparam logic [2:0] STATUS_NOT_STORED = 3'd3;
  localparam logic [2:0] STATUS_DELETED = 3'd4;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd5;
  localparam logic [2:0] STATUS_ERROR = 3'd6;

  // Sizes
  localparam int BANKS = 4;
  localparam int WRITE_BUFFER_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 8;
  localparam int COUNTERS = 13;

  // Request word
  typedef struct packed {
    logic [13:0]  tag;
    logic [23:0]  value_len;
    logic [39:0]  value_ptr;
    logic [9:0]   slot;
    logic [1:0]   opcode;
    logic [5:0]   key_len;
    logic [255:0] key;
  } request_t;

  // Response word
  typedef struct packed {
    logic [23:0] value_len;
    logic [39:0] value_ptr;
    logic [1:0]  way;
    logic [9:0]  slot;
    logic        slot_valid;
    logic [2:0]  status;
    logic [1:0]  opcode;
    logic [13:0] tag;
  } response_t;

  // Bucket way, four to a row
  typedef struct packed {
    logic [4:0]  len_minus_one;
    logic [9:0]  slot;
    logic [15:0] hash_tag;
    logic        valid;
  } way_t;

  // Metadata word
  typedef struct packed {
    logic [23:0] value_len;
    logic [39:0] value_ptr;
  } metadata_t;

  // Request fields from the hash on
  typedef struct packed {
    logic [13:0] tag;
    logic [1:0]  opcode;
    logic        error;
    logic [9:0]  slot;
    logic [39:0] value_ptr;
    logic [23:0] value_len;
    logic [4:0]  len_minus_one;
    logic [15:0] hash_tag;
    logic [9:0]  bucket;
  } command_t;

  // Bucket lookup result
  typedef struct packed {
    logic         candidate;
    logic [1:0]   way;
    logic [9:0]   old_slot;
    logic         slot_returned;
    logic         evicts;
    logic         double_cycle;
    logic [127:0] row;
  } lookup_t;

  // Fields from the item store to the key compare
  typedef struct packed {
    logic [13:0]  tag;
    logic [1:0]   opcode;
    logic         error;
    logic [9:0]   slot;
    logic [9:0]   bucket;
    logic [1:0]   way;
    logic [9:0]   old_slot;
    logic         slot_returned;
    logic         evicts;
    logic         item_read;
    logic [127:0] new_row;
  } item_result_t;

  // Fields from the key compare to the write-back
  typedef struct packed {
    logic [13:0]  tag;
    logic [1:0]   opcode;
    logic         error;
    logic [9:0]   slot;
    logic [9:0]   bucket;
    logic [1:0]   way;
    logic [9:0]   old_slot;
    logic         slot_returned;
    logic         evicts;
    logic         match;
    metadata_t    metadata;
    logic [127:0] new_row;
  } compare_result_t;

  // Counter numbers
  localparam int COUNT_GET = 0;
  localparam int COUNT_SET = 1;
  localparam int COUNT_REPLACE = 2;
  localparam int COUNT_DELETE = 3;
  localparam int COUNT_HIT = 4;
  localparam int COUNT_MISS = 5;
  localparam int COUNT_STORE = 6;
  localparam int COUNT_EVICTION = 7;
  localparam int COUNT_DELETED = 8;
  localparam int COUNT_ERROR = 9;
  localparam int COUNT_LOCK_WAIT = 10;
  localparam int COUNT_INGRESS_FULL = 11;
  localparam int COUNT_RESPONSE_STALL = 12;

  // CRC32C, reflected, over 33 bytes (32 key bytes and the length byte)
  localparam logic [31:0] CRC32C_POLYNOMIAL = 32'h82F63B78;
  localparam int CRC_MESSAGE_BITS = 264;

  // Advance the CRC state by one message bit of zero
  function automatic logic [31:0] crc32c_zero_step(logic [31:0] state);
    logic [31:0] next_state;
    next_state = {1'b0, state[31:1]};
    if (state[0]) begin
      next_state = next_state ^ CRC32C_POLYNOMIAL;
    end
    return next_state;
  endfunction

  // Build the matrix of CRC bits over message bits, message bit 8b+j being bit j of byte b
  function automatic logic [31:0][CRC_MESSAGE_BITS-1:0] crc32c_matrix();
    logic [31:0][CRC_MESSAGE_BITS-1:0] matrix;
    logic [31:0] column;
    column = CRC32C_POLYNOMIAL;
    for (int position = CRC_MESSAGE_BITS - 1; position >= 0; position--) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        matrix[bit_index][position] = column[bit_index];
      end
      column = crc32c_zero_step(column);
    end
    return matrix;
  endfunction

  // Compute the CRC of an all-zero message, initial value and final inversion included
  function automatic logic [31:0] crc32c_zero_message();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int step = 0; step < CRC_MESSAGE_BITS; step++) begin
      state = crc32c_zero_step(state);
    end
    return ~state;
  endfunction

  localparam logic [31:0][CRC_MESSAGE_BITS-1:0] CRC32C_MATRIX = crc32c_matrix();
  localparam logic [31:0] CRC32C_OFFSET = crc32c_zero_message();

  // CRC bits that the pipeline uses: bucket and eviction way crc[11:0], hash tag crc[31:16]
  localparam int HASH_BITS = 28;

  function automatic int hash_bit_position(int index);
    return (index < 12) ? index : index + 4;
  endfunction

endpackage

// Slice reference model

`timescale 1ns/1ps

package kvs_ref_model_pkg;

  // Opcodes and status codes
  localparam bit [1:0] OP_GET     = 2'd0;
  localparam bit [1:0] OP_SET     = 2'd1;
  localparam bit [1:0] OP_REPLACE = 2'd2;
  localparam bit [1:0] OP_DELETE  = 2'd3;

  localparam bit [2:0] ST_HIT        = 3'd0;
  localparam bit [2:0] ST_MISS       = 3'd1;
  localparam bit [2:0] ST_STORED     = 3'd2;
  localparam bit [2:0] ST_NOT_STORED = 3'd3;
  localparam bit [2:0] ST_DELETED    = 3'd4;
  localparam bit [2:0] ST_NOT_FOUND  = 3'd5;
  localparam bit [2:0] ST_ERROR      = 3'd6;

  localparam int BUCKETS = 1024;
  localparam int WAYS = 4;
  localparam int SLOTS = 1024;
  localparam int COUNTERS = 13;

  // Counter numbers
  localparam int CNT_GET = 0;
  localparam int CNT_SET = 1;
  localparam int CNT_REPLACE = 2;
  localparam int CNT_DELETE = 3;
  localparam int CNT_HITS = 4;
  localparam int CNT_MISSES = 5;
  localparam int CNT_STORES = 6;
  localparam int CNT_EVICTIONS = 7;
  localparam int CNT_DELETES = 8;
  localparam int CNT_ERRORS = 9;
  localparam int CNT_LOCK_WAIT = 10;
  localparam int CNT_INGRESS_FULL = 11;
  localparam int CNT_RESPONSE_STALL = 12;

  typedef struct packed {
    bit [13:0]  tag;
    bit [23:0]  value_len;
    bit [39:0]  value_ptr;
    bit [9:0]   slot;
    bit [1:0]   opcode;
    bit [5:0]   key_len;
    bit [255:0] key;
  } kvs_request_t;

  typedef struct packed {
    bit [23:0] value_len;
    bit [39:0] value_ptr;
    bit [1:0]  way;
    bit [9:0]  slot;
    bit        slot_valid;
    bit [2:0]  status;
    bit [1:0]  opcode;
    bit [13:0] tag;
  } kvs_response_t;

  // Bench traffic and response-ready modes
  typedef enum int {TRAFFIC_QUEUE, TRAFFIC_WORKLOAD, TRAFFIC_STRESS} traffic_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_BURSTS} ready_mode_t;
  localparam int WORKLOAD_KEYS = 1024;

  // Ring flit and register map
  localparam bit [1:0] FLIT_READ = 2'd0;
  localparam bit [1:0] FLIT_WRITE = 2'd1;
  localparam bit [1:0] FLIT_READ_RESPONSE = 2'd2;
  localparam bit [1:0] FLIT_WRITE_ACK = 2'd3;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_CONFIG = 8'h03;
  localparam bit [7:0] REG_TEST = 8'h08;
  localparam bit [7:0] REG_COUNTER = 8'h10;

  // ID register of the part, from the bench defines of its design file
  localparam bit [31:0] ID_VALUE = 32'h`KVS_EXPECTED_ID;

  localparam bit [31:0] STATUS_SERVING = 32'h1;
  localparam bit [31:0] STATUS_CLEARING = 32'h2;
  localparam bit [31:0] STATUS_BIST_BUSY = 32'h4;
  localparam bit [31:0] STATUS_BIST_DONE = 32'h8;
  localparam bit [31:0] STATUS_BIST_FAILED = 32'h10;

  typedef struct packed {
    bit [1:0]  kind;
    bit [2:0]  hop;
    bit [2:0]  tag;
    bit [7:0]  address;
    bit [31:0] data;
  } kvs_flit_t;

  typedef struct packed {
    bit        valid;
    bit [15:0] hash_tag;
    bit [9:0]  slot;
    bit [5:0]  key_len;
  } kvs_way_t;

  // Key arithmetic, kept in a class so that its loops are not copied into every caller
  class kvs_key;
    static bit [31:0] crc_table[256];
    static bit crc_table_ready = 0;

    static function void fill_crc_table();
      bit [31:0] value;
      for (int i = 0; i < 256; i++) begin
        value = 32'(i);
        for (int b = 0; b < 8; b++) value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
        crc_table[i] = value;
      end
      crc_table_ready = 1;
    endfunction

    // Zero the key bytes at and beyond the length
    static function bit [255:0] mask(bit [255:0] key, bit [5:0] key_len);
      bit [255:0] masked = '0;
      for (int i = 0; i < int'(key_len) && i < 32; i++) masked[8*i +: 8] = key[8*i +: 8];
      return masked;
    endfunction

    // Fill the ignored key bytes with noise
    static function bit [255:0] noisy(bit [255:0] key, bit [5:0] key_len);
      bit [255:0] result = key;
      for (int i = int'(key_len); i < 32; i++) result[8*i +: 8] = 8'($urandom);
      return result;
    endfunction

    // Reflected CRC32C over the zero-padded key and the length byte
    static function bit [31:0] crc(bit [255:0] key, bit [5:0] key_len);
      bit [31:0] value = 32'hFFFF_FFFF;
      bit [7:0] data;
      if (!crc_table_ready) fill_crc_table();
      for (int i = 0; i < 33; i++) begin
        data = (i >= 32) ? {2'b00, key_len} : (i < int'(key_len)) ? key[8*i +: 8] : 8'h00;
        value = (value >> 8) ^ crc_table[value[7:0] ^ data];
      end
      return ~value;
    endfunction

    // Bitwise CRC32C of a byte string, a second implementation for the self-check
    static function bit [31:0] crc_bytes(bit [7:0] bytes[$]);
      bit [31:0] value = 32'hFFFF_FFFF;
      foreach (bytes[i]) begin
        value ^= {24'd0, bytes[i]};
        for (int b = 0; b < 8; b++) value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      end
      return ~value;
    endfunction

    static function kvs_request_t request(bit [1:0] opcode, bit [255:0] key, bit [5:0] key_len, int slot,
                                          bit [39:0] value_ptr, bit [23:0] value_len);
      kvs_request_t result;
      result.key = key;
      result.key_len = key_len;
      result.opcode = opcode;
      result.slot = 10'(slot);
      result.value_ptr = value_ptr;
      result.value_len = value_len;
      result.tag = '0;
      return result;
    endfunction

    // Random key of a random length, bytes beyond it zero
    static function void random(output bit [255:0] key, output bit [5:0] key_len, input int min_len = 4);
      key_len = 6'(min_len + $urandom_range(32 - min_len));
      key = '0;
      for (int i = 0; i < int'(key_len); i++) key[8*i +: 8] = 8'($urandom);
    endfunction
  endclass

  function automatic bit [255:0] mask_key(bit [255:0] key, bit [5:0] key_len);
    return kvs_key::mask(key, key_len);
  endfunction

  function automatic bit [31:0] key_crc(bit [255:0] key, bit [5:0] key_len);
    return kvs_key::crc(key, key_len);
  endfunction

  function automatic bit [9:0] bucket_of(bit [31:0] crc);
    return crc[9:0];
  endfunction

  function automatic bit [15:0] hash_tag_of(bit [31:0] crc);
    return crc[31:16];
  endfunction

  function automatic bit legal_length(bit [5:0] key_len);
    return key_len >= 6'd1 && key_len <= 6'd32;
  endfunction

  // Derive STATUS bit 4 from the records of a run, set by any macro of its mask with pass 0 and a nonzero element
  function automatic bit bist_failed(bit [255:0] result, bit [11:0] mask);
    bit [19:0] record;
    for (int m = 0; m < 12; m++) begin
      record = result[4 + 20*m +: 20];
      if (mask[m] && !record[0] && record[19:17] != 0) return 1;
    end
    return 0;
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_HIT: return "hit";
      ST_MISS: return "miss";
      ST_STORED: return "stored";
      ST_NOT_STORED: return "not_stored";
      ST_DELETED: return "deleted";
      ST_NOT_FOUND: return "not_found";
      ST_ERROR: return "error";
      default: return "bad";
    endcase
  endfunction

  function automatic string response_text(kvs_response_t r);
    return $sformatf("tag=%0d op=%0d status=%s sv=%0d slot=%0d way=%0d ptr=%h len=%h",
                     r.tag, r.opcode, status_name(r.status), r.slot_valid, r.slot, r.way,
                     r.value_ptr, r.value_len);
  endfunction

  class kvs_ref_model;
    kvs_way_t   table_way[BUCKETS][WAYS];
    bit [255:0] item_key[SLOTS];
    bit [39:0]  item_ptr[SLOTS];
    bit [23:0]  item_len[SLOTS];
    longint unsigned counter[COUNTERS];
    int slot_refs[SLOTS];
    int errors;
    string first_error;

    // Same-macro replace seen in the last request, for the stall account
    bit last_same_macro_replace;

    function new();
      errors = 0;
      first_error = "";
      clear_table();
      clear_counters();
      for (int s = 0; s < SLOTS; s++) begin
        item_key[s] = '0;
        item_ptr[s] = '0;
        item_len[s] = '0;
      end
      last_same_macro_replace = 0;
    endfunction

    function void clear_table();
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++) table_way[b][w] = '0;
      for (int s = 0; s < SLOTS; s++) slot_refs[s] = 0;
    endfunction

    function void error(string text);
      if (errors == 0) first_error = text;
      errors++;
    endfunction

    // Write a way and keep the slot references in step
    virtual function void put_way(bit [9:0] bucket, int way, kvs_way_t value);
      if (table_way[bucket][way].valid) slot_refs[table_way[bucket][way].slot]--;
      table_way[bucket][way] = value;
      if (value.valid) slot_refs[value.slot]++;
    endfunction

    function void clear_counters();
      for (int n = 0; n < COUNTERS; n++) counter[n] = 0;
    endfunction

    // Memory BIST leaves every macro at zero and the banks cleared
    function void bist_done();
      clear_table();
      for (int s = 0; s < SLOTS; s++) begin
        item_key[s] = '0;
        item_ptr[s] = '0;
        item_len[s] = '0;
      end
    endfunction

    function bit slot_referenced(bit [9:0] slot);
      return slot_refs[slot] != 0;
    endfunction

    function int live_items();
      int n = 0;
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (table_way[b][w].valid) n++;
      return n;
    endfunction

    // Find the candidate way of a key, -1 when none
    function int candidate_way(bit [9:0] bucket, bit [15:0] hash_tag, bit [5:0] key_len);
      int found = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (table_way[bucket][w].valid && table_way[bucket][w].hash_tag == hash_tag &&
            table_way[bucket][w].key_len == key_len) begin
          if (found >= 0) error($sformatf("model holds two candidates in bucket %0d", bucket));
          if (found < 0) found = w;
        end
      end
      return found;
    endfunction

    function bit key_matches(bit [9:0] slot, bit [255:0] masked_key);
      return item_key[slot] == masked_key;
    endfunction

    // Serve one request in arrival order and return its response
    virtual function kvs_response_t serve(kvs_request_t request);
      kvs_response_t response = '0;
      bit [31:0] crc;
      bit [9:0] bucket;
      bit [15:0] hash_tag;
      bit [255:0] masked;
      int cand;
      int free_way;
      bit match;
      int target;

      response.tag = request.tag;
      response.opcode = request.opcode;
      last_same_macro_replace = 0;

      // Count the opcode
      case (request.opcode)
        OP_GET: counter[CNT_GET]++;
        OP_SET: counter[CNT_SET]++;
        OP_REPLACE: counter[CNT_REPLACE]++;
        default: counter[CNT_DELETE]++;
      endcase

      // Reject illegal lengths
      if (!legal_length(request.key_len)) begin
        response.status = ST_ERROR;
        counter[CNT_ERRORS]++;
        return response;
      end

      masked = mask_key(request.key, request.key_len);
      crc = key_crc(request.key, request.key_len);
      bucket = bucket_of(crc);
      hash_tag = hash_tag_of(crc);
      cand = candidate_way(bucket, hash_tag, request.key_len);
      match = (cand >= 0) && key_matches(table_way[bucket][cand].slot, masked);

      case (request.opcode)
        OP_GET: begin
          if (match) begin
            response.status = ST_HIT;
            response.slot_valid = 1;
            response.slot = table_way[bucket][cand].slot;
            response.way = 2'(cand);
            response.value_ptr = item_ptr[table_way[bucket][cand].slot];
            response.value_len = item_len[table_way[bucket][cand].slot];
            counter[CNT_HITS]++;
          end else begin
            response.status = ST_MISS;
            counter[CNT_MISSES]++;
          end
        end

        OP_SET: begin
          free_way = -1;
          for (int w = WAYS - 1; w >= 0; w--)
            if (!table_way[bucket][w].valid) free_way = w;
          response.status = ST_STORED;
          if (cand >= 0) begin
            target = cand;
            response.slot_valid = 1;
            response.slot = table_way[bucket][cand].slot;
          end else if (free_way >= 0) begin
            target = free_way;
          end else begin
            target = int'(crc[11:10]);
            response.slot_valid = 1;
            response.slot = table_way[bucket][target].slot;
            counter[CNT_EVICTIONS]++;
          end
          response.way = 2'(target);
          check_free_slot(request.slot);
          write_item(request, masked);
          put_way(bucket, target, '{valid: 1'b1, hash_tag: hash_tag, slot: request.slot,
                                    key_len: request.key_len});
          counter[CNT_STORES]++;
        end

        OP_REPLACE: begin
          check_free_slot(request.slot);
          if (cand >= 0 && table_way[bucket][cand].slot[1:0] == request.slot[1:0])
            last_same_macro_replace = 1;
          if (match) begin
            response.status = ST_STORED;
            response.slot_valid = 1;
            response.slot = table_way[bucket][cand].slot;
            response.way = 2'(cand);
            response.value_ptr = item_ptr[table_way[bucket][cand].slot];
            response.value_len = item_len[table_way[bucket][cand].slot];
            write_item(request, masked);
            put_way(bucket, cand, '{valid: 1'b1, hash_tag: hash_tag, slot: request.slot,
                                  key_len: request.key_len});
            counter[CNT_STORES]++;
          end else begin
            response.status = ST_NOT_STORED;
            response.slot_valid = 1;
            response.slot = request.slot;
          end
        end

        default: begin
          if (match) begin
            response.status = ST_DELETED;
            response.slot_valid = 1;
            response.slot = table_way[bucket][cand].slot;
            response.way = 2'(cand);
            response.value_ptr = item_ptr[table_way[bucket][cand].slot];
            response.value_len = item_len[table_way[bucket][cand].slot];
            put_way(bucket, cand, '0);
            counter[CNT_DELETES]++;
          end else begin
            response.status = ST_NOT_FOUND;
          end
        end
      endcase
      return response;
    endfunction

    virtual function void write_item(kvs_request_t request, bit [255:0] masked);
      item_key[request.slot] = masked;
      item_ptr[request.slot] = request.value_ptr;
      item_len[request.slot] = request.value_len;
    endfunction

    // Report a host slot that some way still references
    function void check_free_slot(bit [9:0] slot);
      if (slot_referenced(slot)) error($sformatf("bench gave referenced slot %0d to a set or replace", slot));
    endfunction

    // Slot of the candidate of a key, -1 when none
    function int slot_of(bit [255:0] key, bit [5:0] key_len);
      bit [31:0] crc = key_crc(key, key_len);
      int cand = candidate_way(bucket_of(crc), hash_tag_of(crc), key_len);
      return cand < 0 ? -1 : int'(table_way[bucket_of(crc)][cand].slot);
    endfunction
  endclass

  // Table as the macro wrappers give it in scan bypass.
  // The macros are still written in bypass, so the model keeps their contents apart from
  // what a read returns, and shows the contents again when the bypass is turned off.
  class kvs_one_word_model extends kvs_ref_model;
    bit         bypass;
    kvs_way_t   macro_way[BUCKETS][WAYS];
    bit [255:0] macro_key[SLOTS];
    bit [39:0]  macro_ptr[SLOTS];
    bit [23:0]  macro_len[SLOTS];
    int         last_bucket[4];
    int         last_slot[4];

    function new();
      super.new();
      bypass = 0;
      for (int s = 0; s < SLOTS; s++) begin
        macro_key[s] = '0;
        macro_ptr[s] = '0;
        macro_len[s] = '0;
      end
      for (int m = 0; m < 4; m++) last_slot[m] = -1;
      bank_clear();
    endfunction

    // Take the bucket clear after rst_n, which writes row 255 of each bank last
    function void bank_clear();
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++) macro_way[b][w] = '0;
      for (int bank = 0; bank < 4; bank++) last_bucket[bank] = BUCKETS - 4 + bank;
      show();
    endfunction

    function void set_bypass(bit on);
      bypass = on;
      show();
    endfunction

    // Rebuild the table and items that reads return
    function void show();
      for (int b = 0; b < BUCKETS; b++) begin
        bit shown = !bypass || last_bucket[b % 4] == b;
        for (int w = 0; w < WAYS; w++) super.put_way(10'(b), w, shown ? macro_way[b][w] : kvs_way_t'(0));
      end
      for (int s = 0; s < SLOTS; s++) begin
        bit shown = !bypass || last_slot[s % 4] == s;
        item_key[s] = shown ? macro_key[s] : '0;
        item_ptr[s] = shown ? macro_ptr[s] : '0;
        item_len[s] = shown ? macro_len[s] : '0;
      end
    endfunction

    // Write the whole row of the bucket, as the write-back does
    virtual function void put_way(bit [9:0] bucket, int way, kvs_way_t value);
      super.put_way(bucket, way, value);
      macro_way[bucket] = table_way[bucket];
      last_bucket[bucket % 4] = int'(bucket);
      if (bypass) show();
    endfunction

    virtual function void write_item(kvs_request_t request, bit [255:0] masked);
      super.write_item(request, masked);
      macro_key[request.slot] = masked;
      macro_ptr[request.slot] = request.value_ptr;
      macro_len[request.slot] = request.value_len;
      last_slot[request.slot % 4] = int'(request.slot);
      if (bypass) show();
    endfunction

    // Add the slot write that a replace with a candidate makes whether or not it matches.
    // In the candidate's own macro the write comes a cycle before the read of the candidate.
    virtual function kvs_response_t serve(kvs_request_t request);
      bit [31:0] crc = key_crc(request.key, request.key_len);
      bit [9:0] bucket = bucket_of(crc);
      int cand = legal_length(request.key_len) ? candidate_way(bucket, hash_tag_of(crc), request.key_len) : -1;
      bit writes_slot = request.opcode == OP_REPLACE && cand >= 0;
      bit written_first = writes_slot && table_way[bucket][cand].slot[1:0] == request.slot[1:0];
      kvs_response_t response;
      if (written_first) write_item(request, mask_key(request.key, request.key_len));
      response = super.serve(request);
      if (writes_slot && !written_first && response.status == ST_NOT_STORED)
        write_item(request, mask_key(request.key, request.key_len));
      return response;
    endfunction
  endclass

endpackage

// Item store access stage

module kvs_item
  import kvs_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the bucket stage
  input  logic                  s4_valid,
  input  command_t              s4_command,
  input  logic [255:0]          s4_key,
  input  logic                  s4_holds,
  input  logic [ENTRY_BITS-1:0] s4_entry,
  input  lookup_t               s4_lookup,

  // Freeze of S3 and S4; S0 to S2 move on only into an empty S3
  output logic                  freeze,

  // To the key compare stage
  output logic                  s5_valid,
  output logic                  s5_advance,
  output item_result_t          s5_result,
  output logic [255:0]          s5_key,
  output logic                  s5_holds,
  output logic [ENTRY_BITS-1:0] s5_entry,

  // Item store macros
  output logic [3:0]            key_ce,
  output logic [3:0]            key_we,
  output logic [3:0][7:0]       key_addr,
  output logic [3:0][255:0]     key_wdata,
  output logic [3:0]            meta_ce,
  output logic [3:0]            meta_we,
  output logic [3:0][7:0]       meta_addr,
  output logic [3:0][63:0]      meta_wdata
);

  command_t   s5_command;
  lookup_t    s5_lookup;
  logic       s5_second;
  logic       active;
  logic       write_host;
  logic       read_candidate;
  way_t       new_way;
  way_t [3:0] old_ways;
  way_t [3:0] new_ways;
  metadata_t  new_metadata;
  logic       s5_clk;

  // Freeze S3 and S4 in the first cycle of a replace whose two slots share a macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_second <= 1'b0;
      freeze <= 1'b0;
    end else begin
      s5_second <= freeze;
      freeze <= !freeze && s4_valid && s4_lookup.double_cycle;
      if (!freeze) begin
        s5_valid <= s4_valid;
      end
    end
  end

  assign s5_advance = s5_valid && !freeze;

  // S5 register
  kvs_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (s4_valid && !freeze),
    .test_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_command <= s4_command;
    s5_key <= s4_key;
    s5_holds <= s4_holds;
    s5_entry <= s4_entry;
    s5_lookup <= s4_lookup;
  end

  // Write the host slot first and read the candidate second when they share a macro
  assign active = s5_valid && !s5_command.error;
  assign write_host = active && !s5_second && ((s5_command.opcode == OP_SET) || ((s5_command.opcode == OP_REPLACE) && s5_lookup.candidate));
  assign read_candidate = active && s5_lookup.candidate && (s5_command.opcode != OP_SET) && (!s5_lookup.double_cycle || s5_second);

  assign new_metadata.value_ptr = s5_command.value_ptr;
  assign new_metadata.value_len = s5_command.value_len;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic host_here;
    logic candidate_here;

    assign host_here = write_host && (s5_command.slot[1:0] == 2'(macro));
    assign candidate_here = read_candidate && (s5_lookup.old_slot[1:0] == 2'(macro));

    assign key_ce[macro] = host_here || candidate_here;
    assign key_we[macro] = host_here;
    assign key_addr[macro] = host_here ? s5_command.slot[9:2] : s5_lookup.old_slot[9:2];
    assign key_wdata[macro] = s5_key;

    assign meta_ce[macro] = host_here || candidate_here;
    assign meta_we[macro] = host_here;
    assign meta_addr[macro] = host_here ? s5_command.slot[9:2] : s5_lookup.old_slot[9:2];
    assign meta_wdata[macro] = new_metadata;
  end

  // Build the row to write back: point the way at the host slot, or clear it for a delete
  assign new_way.len_minus_one = s5_command.len_minus_one;
  assign new_way.slot = s5_command.slot;
  assign new_way.hash_tag = s5_command.hash_tag;
  assign new_way.valid = 1'b1;
  assign old_ways = s5_lookup.row;

  always_comb begin
    new_ways = old_ways;
    if (s5_command.opcode == OP_DELETE) begin
      new_ways[s5_lookup.way].valid = 1'b0;
    end else begin
      new_ways[s5_lookup.way] = new_way;
    end
  end

  // Fields for the key compare
  always_comb begin
    s5_result.tag = s5_command.tag;
    s5_result.opcode = s5_command.opcode;
    s5_result.error = s5_command.error;
    s5_result.slot = s5_command.slot;
    s5_result.bucket = s5_command.bucket;
    s5_result.way = s5_lookup.way;
    s5_result.old_slot = s5_lookup.old_slot;
    s5_result.slot_returned = s5_lookup.slot_returned;
    s5_result.evicts = s5_lookup.evicts;
    s5_result.item_read = read_candidate;
    s5_result.new_row = new_ways;
  end

endmodule

// Issue stage and in-flight bucket table

module kvs_issue
  import kvs_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 16,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the hash stage
  input  logic                  s2_valid,
  input  command_t              s2_command,
  input  logic [1:0]            s2_evict_way,
  input  logic [255:0]          s2_key,

  // Pipeline state
  input  logic                  freeze,
  input  logic                  clear_busy,
  input  logic                  holder_valid,
  input  logic [ENTRY_BITS-1:0] holder_entry,
  input  logic [3:0]            bank_drain,
  input  logic                  credit_return,
  input  logic [1:0]            credit_return_bank,
  input  logic                  response_pop,

  // Front control
  output logic                  front_advance,
  output logic                  s3_valid,
  output logic                  lock_wait,

  // To the bucket stage
  output logic                  issue,
  output command_t              s3_command,
  output logic [1:0]            s3_evict_way,
  output logic [255:0]          s3_key,
  output logic                  issue_holds,
  output logic [ENTRY_BITS-1:0] issue_entry,
  output logic                  bank_read,
  output logic [9:0]            bank_read_bucket
);

  logic [INFLIGHT_ENTRIES-1:0] table_valid;
  logic [9:0]                  table_bucket [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0] s3_match;
  logic [INFLIGHT_ENTRIES-1:0] s2_match;
  logic [INFLIGHT_ENTRIES-1:0] release_mask;
  logic [INFLIGHT_ENTRIES-1:0] allocate_mask;
  logic [INFLIGHT_ENTRIES-1:0] first_free;
  logic                        free_found;
  logic [ENTRY_BITS-1:0]       free_index;
  logic                        writer;
  logic                        locked;
  logic                        credit_available;
  logic                        response_room;
  logic                        same_bucket_ahead;
  logic [2:0]                  credits [BANKS];
  logic [3:0]                  owed;
  logic                        s3_clk;

  // Classify the request at issue
  assign writer = (s3_command.opcode != OP_GET) && !s3_command.error;
  assign release_mask = holder_valid ? (INFLIGHT_ENTRIES'(1) << holder_entry) : '0;
  assign locked = |(s3_match & ~release_mask);
  assign credit_available = !credits[s3_command.bucket[1:0]][2];
  assign response_room = !owed[3];

  // Find the lowest free entry
  always_comb begin
    first_free = '0;
    free_found = 1'b0;
    free_index = '0;
    for (int index = INFLIGHT_ENTRIES - 1; index >= 0; index--) begin
      if (!table_valid[index]) begin
        free_found = 1'b1;
        free_index = ENTRY_BITS'(index);
      end
    end
    first_free[free_index] = free_found;
  end

  // Decide issue. Errors touch no table, so they skip the lock, credit and entry checks.
  always_comb begin
    issue = 1'b0;
    if (s3_valid && !freeze && !clear_busy && response_room) begin
      if (s3_command.error) begin
        issue = 1'b1;
      end else if (!locked) begin
        issue = !writer || (credit_available && free_found);
      end
    end
  end

  assign front_advance = !s3_valid || issue;
  assign lock_wait = s3_valid && !s3_command.error && locked;
  assign allocate_mask = (issue && writer) ? first_free : '0;

  assign issue_holds = writer;
  assign issue_entry = free_index;
  assign bank_read = issue && !s3_command.error;
  assign bank_read_bucket = s3_command.bucket;

  // Precompare the incoming bucket with the table
  always_comb begin
    for (int index = 0; index < INFLIGHT_ENTRIES; index++) begin
      s2_match[index] = table_valid[index] && (table_bucket[index] == s2_command.bucket);
    end
  end

  assign same_bucket_ahead = (s2_command.bucket == s3_command.bucket);

  // S3 register
  kvs_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (front_advance & s2_valid),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_command <= s2_command;
    s3_evict_way <= s2_evict_way;
    s3_key <= s2_key;
  end

  // Keep the match vector current: drop entries as they free, and add the
  // entry allocated by the request that issues as the next one moves in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_match <= '0;
    end else if (front_advance) begin
      s3_valid <= s2_valid;
      s3_match <= (s2_match & ~release_mask) | (same_bucket_ahead ? allocate_mask : '0);
    end else begin
      s3_match <= s3_match & ~release_mask;
    end
  end

  // Allocate and free entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      table_valid <= (table_valid & ~release_mask) | allocate_mask;
    end
  end

  for (genvar index = 0; index < INFLIGHT_ENTRIES; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (allocate_mask[index]) begin
        table_bucket[index] <= s3_command.bucket;
      end
    end
  end

  // Reserve bank write buffer room from issue until the row is written or dropped
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    logic reserve;
    logic give_back;

    assign reserve = issue && writer && (s3_command.bucket[1:0] == 2'(bank));
    assign give_back = credit_return && (credit_return_bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[bank] <= '0;
      end else begin
        credits[bank] <= credits[bank] + {2'b0, reserve} - {2'b0, bank_drain[bank]} - {2'b0, give_back};
      end
    end
  end

  // Count responses owed past S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + {3'b0, issue} - {3'b0, response_pop};
    end
  end

endmodule

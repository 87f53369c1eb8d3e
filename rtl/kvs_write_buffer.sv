// Bucket bank write buffers and bank ports

module kvs_write_buffer
  import kvs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Row written back by S7
  input  logic                 push,
  input  logic [9:0]           push_bucket,
  input  logic [127:0]         push_row,

  // Bank read from S3
  input  logic                 read,
  input  logic [9:0]           read_bucket,

  // Clear sequencer
  input  logic                 clear_busy,
  input  logic [7:0]           clear_row,

  // Lookup for the request at issue, and the row it selects in S4
  input  logic [9:0]           lookup_bucket,
  output logic                 lookup_hit,
  output logic [3:0]           lookup_entry,
  input  logic [1:0]           forward_bank,
  input  logic [3:0]           forward_entry,
  output logic [127:0]         forward_row,

  output logic [3:0]           drain,
  output logic                 empty,

  // Bank ports
  output logic [3:0]           bucket_ce,
  output logic [3:0]           bucket_we,
  output logic [3:0][7:0]      bucket_addr,
  output logic [3:0][127:0]    bucket_wdata
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;

  logic [BANKS-1:0] bank_hit;
  logic [3:0]       bank_hit_entry [BANKS];
  logic [127:0]     bank_forward_row [BANKS];
  logic [BANKS-1:0] bank_empty;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [7:0]       entry_row [DEPTH];
    logic [127:0]     entry_data [DEPTH];
    logic [1:0]       head;
    logic [1:0]       tail;
    logic [2:0]       count;
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] newer [DEPTH];
    logic [DEPTH-1:0] row_hit;
    logic             bank_push;
    logic             bank_read;

    assign bank_push = push && (push_bucket[1:0] == 2'(bank));
    assign bank_read = read && (read_bucket[1:0] == 2'(bank));

    // Drain the oldest row in a cycle without a read of this bank
    assign drain[bank] = !clear_busy && !bank_read && (count != 3'd0);

    // Store rows at the tail
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic         entry_clk;
      logic [7:0]   stored_row;
      logic [127:0] stored_data;

      kvs_clock_gate u_gate (
        .clk     (clk),
        .en      (bank_push && (tail == 2'(index))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_row <= push_bucket[9:2];
        stored_data <= push_row;
      end

      assign entry_row[index] = stored_row;
      assign entry_data[index] = stored_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        entry_valid <= '0;
      end else begin
        if (bank_push) begin
          tail <= tail + 2'd1;
        end
        if (drain[bank]) begin
          head <= head + 2'd1;
        end
        count <= count + {2'b0, bank_push} - {2'b0, drain[bank]};
        for (int index = 0; index < DEPTH; index++) begin
          if (bank_push && (tail == 2'(index))) begin
            entry_valid[index] <= 1'b1;
          end else if (drain[bank] && (head == 2'(index))) begin
            entry_valid[index] <= 1'b0;
          end
        end
      end
    end

    // Record the age order, newer[i][j] being set when entry i was written after entry j
    for (genvar index = 0; index < DEPTH; index++) begin : g_age
      for (genvar other = 0; other < DEPTH; other++) begin : g_other
        if (other != index) begin : g_pair
          always_ff @(posedge clk) begin
            if (bank_push && (tail == 2'(index))) begin
              newer[index][other] <= 1'b1;
            end else if (bank_push && (tail == 2'(other))) begin
              newer[index][other] <= 1'b0;
            end
          end
        end else begin : g_self
          assign newer[index][other] = 1'b0;
        end
      end
    end

    // Find the entry that will hold the newest row of the looked-up bucket in
    // the next cycle. The bank of a request that issues does not drain in
    // that cycle, so only the row pushed in this cycle joins the entries.
    always_comb begin
      for (int index = 0; index < DEPTH; index++) begin
        row_hit[index] = entry_valid[index] && (entry_row[index] == lookup_bucket[9:2]);
      end
      bank_hit[bank] = |row_hit;
      bank_hit_entry[bank] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        bank_hit_entry[bank][index] = row_hit[index];
        for (int other = 0; other < DEPTH; other++) begin
          if (row_hit[other] && newer[other][index]) begin
            bank_hit_entry[bank][index] = 1'b0;
          end
        end
      end
      if (bank_push && (push_bucket[9:2] == lookup_bucket[9:2])) begin
        bank_hit[bank] = 1'b1;
        bank_hit_entry[bank] = 4'b0001 << tail;
      end
    end

    // Select the forwarded row by the entry that the lookup chose
    always_comb begin
      bank_forward_row[bank] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (forward_entry[index]) begin
          bank_forward_row[bank] = bank_forward_row[bank] | entry_data[index];
        end
      end
    end

    assign bank_empty[bank] = (count == 3'd0);

    // Drive the bank port: clear, else read, else drain
    always_comb begin
      bucket_ce[bank] = clear_busy || bank_read || drain[bank];
      bucket_we[bank] = clear_busy || !bank_read;
      if (clear_busy) begin
        bucket_addr[bank] = clear_row;
      end else if (bank_read) begin
        bucket_addr[bank] = read_bucket[9:2];
      end else begin
        bucket_addr[bank] = entry_row[head];
      end
      bucket_wdata[bank] = clear_busy ? '0 : entry_data[head];
    end
  end

  assign lookup_hit = bank_hit[lookup_bucket[1:0]];
  assign lookup_entry = bank_hit_entry[lookup_bucket[1:0]];
  assign forward_row = bank_forward_row[forward_bank];
  assign empty = &bank_empty;

endmodule

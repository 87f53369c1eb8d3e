// Write buffer forward select

module forward_select_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         push,
  input logic [9:0]   push_bucket,
  input logic [127:0] push_row,
  input logic         read,
  input logic [9:0]   read_bucket,
  input logic         clear_busy,
  input logic [7:0]   clear_row,
  input logic [9:0]   lookup_bucket,
  input logic [1:0]   forward_bank,
  input logic [3:0]   forward_entry
);

  logic                 lookup_hit;
  logic [3:0]           lookup_entry;
  logic [127:0]         forward_row;
  logic [3:0]           drain;
  logic                 empty;
  logic [3:0]           bucket_ce;
  logic [3:0]           bucket_we;
  logic [3:0][7:0]      bucket_addr;
  logic [3:0][127:0]    bucket_wdata;
  logic [1:0]           reset_edges = 0;

  kvs_write_buffer u_write_buffer (
    .clk, .rst_n, .scan_en, .push, .push_bucket, .push_row, .read, .read_bucket, .clear_busy, .clear_row,
    .lookup_bucket, .lookup_hit, .lookup_entry, .forward_bank, .forward_entry, .forward_row, .drain, .empty,
    .bucket_ce, .bucket_we, .bucket_addr, .bucket_wdata
  );

  // Start from three edges of reset
  always @(posedge clk) if (!rst_n && reset_edges != 3) reset_edges <= reset_edges + 2'd1;
  always @(*) if (reset_edges != 3) assume (!rst_n);

  // Check that the lookup names one entry at most, which S4 keeps as its forward select
  always @(*) if (reset_edges == 3) assert ((lookup_entry & (lookup_entry - 4'd1)) == 4'd0);

endmodule

// Key-value store slice

module kvs_slice #(
  parameter int INFLIGHT_ENTRIES = 16
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Request and response
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [351:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [95:0]  rsp_data,

  // Control ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched after placement, so the RTL reads no scan input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic                core_port_rst_n;
  logic                core_rst_n;
  logic                ring_port_rst_n;
  logic                ring_logic_rst_n;

  // Item store and bucket banks
  logic [3:0]          key_ce;
  logic [3:0]          key_we;
  logic [3:0][7:0]     key_addr;
  logic [3:0][255:0]   key_wdata;
  logic [3:0][255:0]   key_rdata;
  logic [3:0]          meta_ce;
  logic [3:0]          meta_we;
  logic [3:0][7:0]     meta_addr;
  logic [3:0][63:0]    meta_wdata;
  logic [3:0][63:0]    meta_rdata;
  logic [3:0]          bucket_ce;
  logic [3:0]          bucket_we;
  logic [3:0][7:0]     bucket_addr;
  logic [3:0][127:0]   bucket_wdata;
  logic [3:0][127:0]   bucket_rdata;

  // Register port
  logic                reg_req;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  // Ring handshake
  logic                handshake_req;
  logic                handshake_write;
  logic [7:0]          handshake_addr;
  logic [31:0]         handshake_wdata;
  logic                handshake_ack;
  logic [31:0]         handshake_rdata;

  // Memory BIST
  logic                bist_start;
  logic [11:0]         bist_tap_mask;
  logic                bist_busy;
  logic                bist_done;
  logic                bist_hold;
  logic                drained;
  logic                clear_start;
  logic                bist_mode;
  logic                bist_valid;
  logic                bist_write;
  logic                bist_data;
  logic [7:0]          bist_addr;
  logic [2:0]          bist_element;
  logic                bist_clear;
  logic                bist_finish;
  logic [11:0]         bist_mask;
  logic [11:0][19:0]   bist_records;
  logic [11:0]         bist_macro_failed;
  logic                bist_failed;

  // Macro bypass for scan capture
  logic                macro_bypass_enable;
  logic                macro_bypass;

  // Synchronize each domain's reset
  kvs_reset_sync u_rst_sync_core (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  kvs_reset_sync u_rst_sync_ring (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (ring_port_rst_n),
    .rst_n      (ring_logic_rst_n)
  );

  // Request pipeline, counters and registers
  kvs_core #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .key_ce       (key_ce),
    .key_we       (key_we),
    .key_addr     (key_addr),
    .key_wdata    (key_wdata),
    .key_rdata    (key_rdata),
    .meta_ce      (meta_ce),
    .meta_we      (meta_we),
    .meta_addr    (meta_addr),
    .meta_wdata   (meta_wdata),
    .meta_rdata   (meta_rdata),
    .bucket_ce    (bucket_ce),
    .bucket_we    (bucket_we),
    .bucket_addr  (bucket_addr),
    .bucket_wdata (bucket_wdata),
    .bucket_rdata (bucket_rdata),
    .bist_hold    (bist_hold),
    .drained      (drained),
    .clear_start  (clear_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_failed  (bist_failed),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .macro_bypass (macro_bypass_enable)
  );

  // Bypass the macros only in scan mode
  assign macro_bypass = scan_mode && macro_bypass_enable;

  // Key macros, BIST numbers 0 to 3
  kvs_sram #(
    .WIDTH (256)
  ) u_key_mem_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (key_ce[0]),
    .we           (key_we[0]),
    .addr         (key_addr[0]),
    .wdata        (key_wdata[0]),
    .rdata        (key_rdata[0]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[0]),
    .bist_record  (bist_records[0])
  );

  kvs_sram #(
    .WIDTH (256)
  ) u_key_mem_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (key_ce[1]),
    .we           (key_we[1]),
    .addr         (key_addr[1]),
    .wdata        (key_wdata[1]),
    .rdata        (key_rdata[1]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[1]),
    .bist_record  (bist_records[1])
  );

  kvs_sram #(
    .WIDTH (256)
  ) u_key_mem_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (key_ce[2]),
    .we           (key_we[2]),
    .addr         (key_addr[2]),
    .wdata        (key_wdata[2]),
    .rdata        (key_rdata[2]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[2]),
    .bist_record  (bist_records[2])
  );

  kvs_sram #(
    .WIDTH (256)
  ) u_key_mem_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (key_ce[3]),
    .we           (key_we[3]),
    .addr         (key_addr[3]),
    .wdata        (key_wdata[3]),
    .rdata        (key_rdata[3]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[3]),
    .bist_record  (bist_records[3])
  );

  // Metadata macros, BIST numbers 4 to 7
  kvs_sram #(
    .WIDTH (64)
  ) u_meta_mem_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (meta_ce[0]),
    .we           (meta_we[0]),
    .addr         (meta_addr[0]),
    .wdata        (meta_wdata[0]),
    .rdata        (meta_rdata[0]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[4]),
    .bist_record  (bist_records[4])
  );

  kvs_sram #(
    .WIDTH (64)
  ) u_meta_mem_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (meta_ce[1]),
    .we           (meta_we[1]),
    .addr         (meta_addr[1]),
    .wdata        (meta_wdata[1]),
    .rdata        (meta_rdata[1]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[5]),
    .bist_record  (bist_records[5])
  );

  kvs_sram #(
    .WIDTH (64)
  ) u_meta_mem_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (meta_ce[2]),
    .we           (meta_we[2]),
    .addr         (meta_addr[2]),
    .wdata        (meta_wdata[2]),
    .rdata        (meta_rdata[2]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[6]),
    .bist_record  (bist_records[6])
  );

  kvs_sram #(
    .WIDTH (64)
  ) u_meta_mem_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (meta_ce[3]),
    .we           (meta_we[3]),
    .addr         (meta_addr[3]),
    .wdata        (meta_wdata[3]),
    .rdata        (meta_rdata[3]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[7]),
    .bist_record  (bist_records[7])
  );

  // Bucket banks, BIST numbers 8 to 11
  kvs_sram #(
    .WIDTH (128)
  ) u_bucket_mem_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (bucket_ce[0]),
    .we           (bucket_we[0]),
    .addr         (bucket_addr[0]),
    .wdata        (bucket_wdata[0]),
    .rdata        (bucket_rdata[0]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[8]),
    .bist_record  (bist_records[8])
  );

  kvs_sram #(
    .WIDTH (128)
  ) u_bucket_mem_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (bucket_ce[1]),
    .we           (bucket_we[1]),
    .addr         (bucket_addr[1]),
    .wdata        (bucket_wdata[1]),
    .rdata        (bucket_rdata[1]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[9]),
    .bist_record  (bist_records[9])
  );

  kvs_sram #(
    .WIDTH (128)
  ) u_bucket_mem_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (bucket_ce[2]),
    .we           (bucket_we[2]),
    .addr         (bucket_addr[2]),
    .wdata        (bucket_wdata[2]),
    .rdata        (bucket_rdata[2]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[10]),
    .bist_record  (bist_records[10])
  );

  kvs_sram #(
    .WIDTH (128)
  ) u_bucket_mem_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bypass       (macro_bypass),
    .ce           (bucket_ce[3]),
    .we           (bucket_we[3]),
    .addr         (bucket_addr[3]),
    .wdata        (bucket_wdata[3]),
    .rdata        (bucket_rdata[3]),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_mask[11]),
    .bist_record  (bist_records[11])
  );

  // BIST outcome for STATUS bit 4: done, and a macro of the run's mask failed
  // A record reads zero outside the mask. A failed macro's record has pass low and the March element of its
  // first miss, which is never zero, since element 0 only writes.
  for (genvar macro = 0; macro < 12; macro++) begin : g_macro_failed
    assign bist_macro_failed[macro] = !bist_records[macro][0] && (bist_records[macro][19:17] != 3'd0);
  end

  assign bist_failed = bist_done && (bist_macro_failed != 12'd0);

  // Run March C- on the macros
  kvs_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_level  (bist_start),
    .mask_in      (bist_tap_mask),
    .busy         (bist_busy),
    .done         (bist_done),
    .bist_hold    (bist_hold),
    .drained      (drained),
    .clear_start  (clear_start),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_mask    (bist_mask)
  );

  kvs_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_start   (bist_start),
    .bist_mask    (bist_tap_mask),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_records (bist_records)
  );

  // Carry register accesses from the ring to the core
  kvs_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_logic_rst_n),
    .ring_port_rst_n (ring_port_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .handshake_req   (handshake_req),
    .handshake_write (handshake_write),
    .handshake_addr  (handshake_addr),
    .handshake_wdata (handshake_wdata),
    .handshake_ack   (handshake_ack),
    .handshake_rdata (handshake_rdata)
  );

  kvs_ring_bridge u_ring_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_req   (handshake_req),
    .handshake_write (handshake_write),
    .handshake_addr  (handshake_addr),
    .handshake_wdata (handshake_wdata),
    .handshake_ack   (handshake_ack),
    .handshake_rdata (handshake_rdata),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule

// SRAM wrapper with BIST collar

module kvs_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bypass,

  // Functional port
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // BIST broadcast
  input  logic             bist_mode,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic             bist_data,
  input  logic [7:0]       bist_addr,
  input  logic [2:0]       bist_element,
  input  logic             bist_clear,
  input  logic             bist_finish,
  input  logic             bist_select,
  output logic [19:0]      bist_record
);

  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;
  logic [WIDTH-1:0] sram_rdata;

  kvs_bist_collar #(
    .WIDTH (WIDTH)
  ) u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bypass       (bypass),
    .func_ce      (ce),
    .func_we      (we),
    .func_addr    (addr),
    .func_wdata   (wdata),
    .func_rdata   (rdata),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_element (bist_element),
    .bist_clear   (bist_clear),
    .bist_finish  (bist_finish),
    .bist_select  (bist_select),
    .record       (bist_record),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata)
  );

  // Pick the macro for the word width
  if (WIDTH == 256) begin : g_macro
    fakeram7_256x256 u_sram (
      .rd_out  (sram_rdata),
      .addr_in (sram_addr),
      .we_in   (sram_we),
      .wd_in   (sram_wdata),
      .clk     (clk),
      .ce_in   (sram_ce)
    );
  end else if (WIDTH == 128) begin : g_macro
    fakeram_256x128 u_sram (
      .rd_out  (sram_rdata),
      .addr_in (sram_addr),
      .we_in   (sram_we),
      .wd_in   (sram_wdata),
      .clk     (clk),
      .ce_in   (sram_ce)
    );
  end else begin : g_macro
    fakeram_256x64 u_sram (
      .rd_out  (sram_rdata),
      .addr_in (sram_addr),
      .we_in   (sram_we),
      .wd_in   (sram_wdata),
      .clk     (clk),
      .ce_in   (sram_ce)
    );
  end

endmodule

// BIST address at the collars

// The sequencer with one collar of 64 bits, whose select is mask bit 0. scan_en is held low, as BIST's pin levels
// give it.
module bist_address_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        start_level,
  input logic [11:0] mask_in,
  input logic        drained,
  input logic        bypass,
  input logic        func_ce,
  input logic        func_we,
  input logic [7:0]  func_addr,
  input logic [63:0] func_wdata,
  input logic [63:0] sram_rdata
);

  localparam logic [2:0] CLEAR = 3'd2;
  localparam logic [2:0] RUN = 3'd3;

  logic        busy;
  logic        done;
  logic        bist_hold;
  logic        clear_start;
  logic        bist_mode;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_data;
  logic [7:0]  bist_addr;
  logic [2:0]  bist_element;
  logic        bist_clear;
  logic        bist_finish;
  logic [11:0] bist_mask;
  logic [63:0] func_rdata;
  logic [19:0] record;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [2:0]  state_before [2];
  logic [1:0]  reset_edges = 0;

  kvs_mbist u_mbist (
    .clk, .rst_n, .start_level, .mask_in, .busy, .done, .bist_hold, .drained, .clear_start, .bist_mode, .bist_valid,
    .bist_write, .bist_data, .bist_addr, .bist_element, .bist_clear, .bist_finish, .bist_mask
  );

  kvs_bist_collar #(.WIDTH (64)) u_collar (
    .clk, .rst_n, .scan_en (1'b0), .bypass, .func_ce, .func_we, .func_addr, .func_wdata, .func_rdata, .bist_mode,
    .bist_valid, .bist_write, .bist_data, .bist_addr, .bist_element, .bist_clear, .bist_finish,
    .bist_select (bist_mask[0]), .record, .sram_ce, .sram_we, .sram_addr, .sram_wdata, .sram_rdata
  );

  // Keep the sequencer state of the last two cycles
  always_ff @(posedge clk) begin
    state_before[1] <= state_before[0];
    state_before[0] <= u_mbist.state;
  end

  // Start from three edges of reset
  always @(posedge clk) if (!rst_n && reset_edges != 3) reset_edges <= reset_edges + 2'd1;
  always @(*) if (reset_edges != 3) assume (!rst_n);

  // Check that a BIST access takes an address that the sequencer loaded in CLEAR or stepped in RUN
  always @(*) if (reset_edges == 3 && u_collar.mode_q && sram_ce)
    assert (state_before[1] == CLEAR || state_before[1] == RUN);

endmodule

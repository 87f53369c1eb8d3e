// Memory BIST collar

module kvs_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bypass,

  // Functional port
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic [WIDTH-1:0] func_rdata,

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
  output logic [19:0]      record,

  // Macro pins
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [WIDTH-1:0] sram_wdata,
  input  logic [WIDTH-1:0] sram_rdata
);

  localparam int GROUP_BITS = 32;
  localparam int GROUPS = WIDTH / GROUP_BITS;
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);

  logic             mode_q;
  logic             valid_q;
  logic             write_q;
  logic             data_q;
  logic [7:0]       addr_q;
  logic [2:0]       element_q;
  logic             clear_q;
  logic             finish_q;
  logic             select_q;

  logic             read_q;
  logic             read_expect_q;
  logic [7:0]       read_addr_q;
  logic [2:0]       read_element_q;

  logic [WIDTH-1:0] mismatch;
  logic [GROUPS-1:0] group_found;
  logic [4:0]       group_index [GROUPS];
  logic [GROUPS-1:0] group_found_q;
  logic [4:0]       group_index_q [GROUPS];
  logic             compare_q;
  logic [7:0]       compare_addr_q;
  logic [2:0]       compare_element_q;

  logic             fail_found;
  logic [GROUP_INDEX_BITS-1:0] fail_group;
  logic [7:0]       fail_bit;

  logic             bypass_write;
  logic             bypass_write_clk;
  logic             bypass_access_clk;
  logic [7:0]       bypass_addr_q;
  logic [WIDTH-1:0] bypass_data_q;
  logic             bypass_match_q;
  logic [WIDTH-1:0] read_data;

  logic             selected;
  logic             pass;
  logic [7:0]       first_addr;
  logic [7:0]       first_bit;
  logic [2:0]       first_element;

  // Register the broadcast, which runs the length of the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      valid_q <= 1'b0;
      clear_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      valid_q <= bist_valid;
      clear_q <= bist_clear;
      finish_q <= bist_finish;
    end
    write_q <= bist_write;
    data_q <= bist_data;
    addr_q <= bist_addr;
    element_q <= bist_element;
    select_q <= bist_select;
  end

  // Select the macro inputs and hold the macro off during scan shift
  assign sram_ce = !scan_en && (mode_q ? (valid_q && selected) : func_ce);
  assign sram_we = mode_q ? write_q : func_we;
  assign sram_addr = mode_q ? addr_q : func_addr;
  assign sram_wdata = mode_q ? {WIDTH{data_q}} : func_wdata;

  // Stand in for the macro as a one-word memory in scan capture
  // In bypass the read data comes from these registers, so that capture controls the
  // logic behind the macro with known values and observes every macro input.
  assign bypass_write = bypass && sram_ce && sram_we;

  kvs_clock_gate u_bypass_write_gate (
    .clk     (clk),
    .en      (bypass_write),
    .test_en (scan_en),
    .gclk    (bypass_write_clk)
  );

  kvs_clock_gate u_bypass_access_gate (
    .clk     (clk),
    .en      (bypass),
    .test_en (scan_en),
    .gclk    (bypass_access_clk)
  );

  always_ff @(posedge bypass_write_clk) begin
    bypass_addr_q <= sram_addr;
    bypass_data_q <= sram_wdata;
  end

  always_ff @(posedge bypass_access_clk) begin
    bypass_match_q <= sram_ce && !sram_we && (sram_addr == bypass_addr_q);
  end

  // Read the stored word on an address match and zero otherwise
  assign read_data = bypass ? (bypass_match_q ? bypass_data_q : '0) : sram_rdata;
  assign func_rdata = read_data;

  // Track the read in the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= mode_q && valid_q && selected && !write_q && !scan_en;
    end
    read_expect_q <= data_q;
    read_addr_q <= addr_q;
    read_element_q <= element_q;
  end

  // Compare the read word group by group
  assign mismatch = read_data ^ {WIDTH{read_expect_q}};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    kvs_lowest_one #(
      .WIDTH (GROUP_BITS)
    ) u_group_encoder (
      .bits  (mismatch[group*GROUP_BITS +: GROUP_BITS]),
      .found (group_found[group]),
      .index (group_index[group])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= read_q;
    end
    group_found_q <= group_found;
    group_index_q <= group_index;
    compare_addr_q <= read_addr_q;
    compare_element_q <= read_element_q;
  end

  // Pick the lowest failing group
  kvs_lowest_one #(
    .WIDTH (GROUPS)
  ) u_word_encoder (
    .bits  (group_found_q),
    .found (fail_found),
    .index (fail_group)
  );

  assign fail_bit = 8'({fail_group, group_index_q[fail_group]});

  // Keep the result record, which rst_n leaves alone
  always_ff @(posedge clk) begin
    if (clear_q) begin
      selected <= select_q;
      if (select_q) begin
        pass <= 1'b0;
        first_addr <= 8'd0;
        first_bit <= 8'd0;
        first_element <= 3'd0;
      end
    end else begin
      if (compare_q && fail_found && first_element == 3'd0) begin
        first_addr <= compare_addr_q;
        first_bit <= fail_bit;
        first_element <= compare_element_q;
      end
      if (finish_q && selected && first_element == 3'd0) begin
        pass <= 1'b1;
      end
    end
  end

  assign record = selected ? {first_element, first_bit, first_addr, pass} : 20'd0;

endmodule

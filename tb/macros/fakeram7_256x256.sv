// Simulation model of the fakeram7_256x256 macro

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS = 256;
  parameter int WORD_DEPTH = 256;
  parameter int ADDR_WIDTH = 8;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] memory [WORD_DEPTH];
  int              macro_number;

  // Identify the macro for fault injection
  initial begin
    macro_number = kvs_sram_fault_pkg::number_from_path($sformatf("%m"), kvs_sram_fault_pkg::KEY_BASE);
  end

  // Read a word through the injected fault
  function automatic logic [BITS-1:0] read_cell(logic [ADDR_WIDTH-1:0] row);
    logic [255:0] word;
    word = '0;
    word[BITS-1:0] = memory[row];
    word = kvs_sram_fault_pkg::read_word(macro_number, row, word);
    return word[BITS-1:0];
  endfunction

  // Replace the word on a write and return the old word, where the kit model ORs the write data in
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int row = 0; row < WORD_DEPTH; row++) begin
            memory[row] <= 'x;
          end
        end
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= read_cell(addr_in);
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// SRAM stuck-at fault injection

package kvs_sram_fault_pkg;

  // Macro numbers follow the BIST records: 0 to 3 key, 4 to 7 metadata, 8 to 11 bucket
  localparam int KEY_BASE = 0;
  localparam int META_BASE = 4;
  localparam int BUCKET_BASE = 8;

  bit enable = 1'b0;
  int macro_number = -1;
  int address = 0;
  int bit_index = 0;
  bit stuck_value = 1'b0;

  // Make one cell of one macro read a fixed value
  function automatic void inject(int macro, int row, int bit_position, bit value);
    macro_number = macro;
    address = row;
    bit_index = bit_position;
    stuck_value = value;
    enable = 1'b1;
  endfunction

  function automatic void remove();
    enable = 1'b0;
  endfunction

  // Find the macro number from the instance path, which holds the wrapper name u_<kind>_mem_<index>
  function automatic int number_from_path(string path, int base);
    int index;
    index = -1;
    for (int position = 0; position + 5 < path.len(); position++) begin
      if (path.substr(position, position + 4) == "_mem_" && path[position + 5] >= "0" && path[position + 5] <= "3") begin
        index = int'(path[position + 5]) - int'("0");
      end
    end
    if (index < 0) begin
      return -1;
    end
    return base + index;
  endfunction

  // Apply the stuck cell to a word read from a macro
  function automatic logic [255:0] read_word(int macro, logic [7:0] row, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (enable && macro == macro_number && int'(row) == address && bit_index >= 0 && bit_index < 256) begin
      result[bit_index] = stuck_value;
    end
    return result;
  endfunction

endpackage

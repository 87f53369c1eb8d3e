// Ring node queue

module kvs_ring_queue #(
  parameter int WIDTH = 44,
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  // Count pointers one bit wider than the index to tell full from empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !full) begin
      entries[write_pointer[POINTER_BITS-1:0]] <= push_data;
    end
  end

  assign head = entries[read_pointer[POINTER_BITS-1:0]];
  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};

endmodule

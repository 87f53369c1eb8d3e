// Request ingress queue

module kvs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [351:0] req_data,
  input  logic         accept_enable,
  input  logic         pop,
  output logic         head_valid,
  output logic [351:0] head_data
);

  localparam int DEPTH = 4;

  logic [351:0] entry_data [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_with_push;
  logic         push;
  logic         take;

  assign push = req_valid & req_ready;
  assign head_valid = (count != 3'd0);
  assign take = pop & head_valid;

  // Store requests, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = push & (write_pointer == 2'(index));

    kvs_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [351:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= req_data;
    end

    assign entry_data[index] = stored;
  end

  assign head_data = entry_data[read_pointer];

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, take};
    end
  end

  // Drive ready from a flop. The pop of this cycle is left out so that the
  // issue stall does not reach the port flop, at the cost of one cycle of
  // ready after the queue has been full.
  assign count_with_push = count + {2'b0, push};

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_enable & (count_with_push < 3'(DEPTH));
    end
  end

endmodule

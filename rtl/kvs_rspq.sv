// Response queue

module kvs_rspq
  import kvs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  response_t   push_response,
  output logic        pop,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [95:0] rsp_data
);

  localparam int DEPTH = RESPONSE_DEPTH;

  logic [95:0] entry_data [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;

  assign pop = rsp_valid && rsp_ready;

  // Store responses, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    kvs_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_pointer == 3'(index))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [95:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_response;
    end

    assign entry_data[index] = stored;
  end

  // The head entry stays in place until taken, so the word is stable
  assign rsp_data = entry_data[read_pointer];

  assign count_next = count + {3'b0, push} - {3'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (count_next != 4'd0);
    end
  end

endmodule

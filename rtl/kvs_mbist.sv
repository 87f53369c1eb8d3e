// March C- sequencer

module kvs_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // TAP side
  input  logic        start_level,
  input  logic [11:0] mask_in,
  output logic        busy,
  output logic        done,

  // Core handshake
  output logic        bist_hold,
  input  logic        drained,
  output logic        clear_start,

  // Collar broadcast
  output logic        bist_mode,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_data,
  output logic [7:0]  bist_addr,
  output logic [2:0]  bist_element,
  output logic        bist_clear,
  output logic        bist_finish,
  output logic [11:0] bist_mask
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CLEAR,
    RUN,
    FLUSH
  } state_t;

  // Wait for the collar compare pipeline before setting pass, and for pass before raising done
  localparam logic [2:0] FINISH_COUNT = 3'd4;
  localparam logic [2:0] END_COUNT = 3'd7;

  state_t      state;
  logic        start_synced;
  logic        start_previous;
  logic        start_rise;
  logic        phase;
  logic [2:0]  flush_count;

  logic        descending;
  logic        paired;
  logic        last_operation;
  logic [2:0]  element_next;
  logic [7:0]  addr_next;
  logic        phase_next;
  logic        write_next;
  logic        data_next;

  // Synchronize the start level and find its rising edge
  kvs_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .data_in  (start_level),
    .data_out (start_synced)
  );

  always_ff @(posedge clk) begin
    start_previous <= start_synced;
  end

  assign start_rise = start_synced && !start_previous;

  // Step address, element and phase of the March
  assign descending = bist_element == 3'd3 || bist_element == 3'd4;
  assign paired = bist_element != 3'd0 && bist_element != 3'd5;

  always_comb begin
    element_next = bist_element;
    addr_next = bist_addr;
    phase_next = 1'b0;
    last_operation = 1'b0;
    if (paired && !phase) begin
      phase_next = 1'b1;
    end else if (descending && bist_addr == 8'd0) begin
      element_next = bist_element + 3'd1;
      addr_next = element_next == 3'd4 ? 8'd255 : 8'd0;
    end else if (!descending && bist_addr == 8'd255) begin
      last_operation = bist_element == 3'd5;
      element_next = bist_element + 3'd1;
      addr_next = element_next == 3'd3 ? 8'd255 : 8'd0;
    end else if (descending) begin
      addr_next = bist_addr - 8'd1;
    end else begin
      addr_next = bist_addr + 8'd1;
    end
  end

  // Derive the operation, which reads first in each pair
  always_comb begin
    write_next = element_next == 3'd0 || phase_next;
    data_next = 1'b0;
    if (element_next >= 3'd1 && element_next <= 3'd4) begin
      data_next = phase_next ^ !element_next[0];
    end
  end

  // Run the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      bist_hold <= 1'b0;
      clear_start <= 1'b0;
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      bist_finish <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      bist_clear <= 1'b0;
      bist_finish <= 1'b0;
      case (state)
        HOLD: begin
          if (drained) begin
            state <= CLEAR;
            bist_clear <= 1'b1;
            bist_mode <= 1'b1;
          end
        end
        CLEAR: begin
          state <= RUN;
          bist_valid <= 1'b1;
        end
        RUN: begin
          if (last_operation) begin
            state <= FLUSH;
            bist_valid <= 1'b0;
            bist_mode <= 1'b0;
          end
        end
        FLUSH: begin
          if (flush_count == FINISH_COUNT) begin
            bist_finish <= 1'b1;
          end
          if (flush_count == END_COUNT) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            bist_hold <= 1'b0;
            clear_start <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          if (state == IDLE && start_rise) begin
            state <= HOLD;
            busy <= 1'b1;
            done <= 1'b0;
            bist_hold <= 1'b1;
          end
        end
      endcase
    end
  end

  // Load the first operation and step through the rest
  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      bist_element <= 3'd0;
      bist_addr <= 8'd0;
      phase <= 1'b0;
      bist_write <= 1'b1;
      bist_data <= 1'b0;
    end else if (state == RUN) begin
      bist_element <= element_next;
      bist_addr <= addr_next;
      phase <= phase_next;
      bist_write <= write_next;
      bist_data <= data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FLUSH) begin
      flush_count <= flush_count + 3'd1;
    end else begin
      flush_count <= 3'd0;
    end
  end

  // Take the mask when the synchronized start rises, while the TAP holds it stable
  always_ff @(posedge clk) begin
    if (state == IDLE && start_rise) begin
      bist_mask <= mask_in;
    end
  end

endmodule

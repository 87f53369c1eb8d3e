// Control ring node

module kvs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_port_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Handshake to the clk domain
  output logic        handshake_req,
  output logic        handshake_write,
  output logic [7:0]  handshake_addr,
  output logic [31:0] handshake_wdata,
  input  logic        handshake_ack,
  input  logic [31:0] handshake_rdata
);

  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } handshake_state_t;

  handshake_state_t state;

  logic [1:0]  in_kind;
  logic [2:0]  in_hop;
  logic        in_request;
  logic        take;
  logic        forward;
  logic [47:0] forward_flit;

  logic        request_push;
  logic        request_pop;
  logic [43:0] request_head;
  logic        request_empty;
  logic        request_full;

  logic        response_push;
  logic [43:0] response_entry;
  logic        response_pop;
  logic [43:0] response_head;
  logic        response_empty;
  logic        response_full;
  logic [47:0] response_flit;

  logic        ack_synced;
  logic [2:0]  handshake_tag;

  // Decode the incoming flit
  assign in_kind = ring_in_data[47:46];
  assign in_hop = ring_in_data[45:43];
  assign in_request = !in_kind[1];
  assign take = ring_in_valid && in_request && in_hop == 3'd0;
  assign forward = ring_in_valid && !take;

  always_comb begin
    forward_flit = ring_in_data;
    if (in_request) begin
      forward_flit[45:43] = in_hop - 3'd1;
    end
  end

  // Queue requests for this node as {write, tag, address, data}
  // The controller keeps at most eight requests outstanding, so the queue is never full when one arrives.
  assign request_push = take && !request_full;

  kvs_ring_queue #(
    .WIDTH (44),
    .DEPTH (8)
  ) u_request_queue (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .push      (request_push),
    .push_data ({in_kind[0], ring_in_data[42:0]}),
    .pop       (request_pop),
    .head      (request_head),
    .empty     (request_empty),
    .full      (request_full)
  );

  // Queue responses until the node forwards nothing
  kvs_ring_queue #(
    .WIDTH (44),
    .DEPTH (8)
  ) u_response_queue (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .push      (response_push),
    .push_data (response_entry),
    .pop       (response_pop),
    .head      (response_head),
    .empty     (response_empty),
    .full      (response_full)
  );

  assign response_pop = !forward && !response_empty;

  always_comb begin
    response_flit = {KIND_READ_RESPONSE, 3'd0, response_head[42:0]};
    if (response_head[43]) begin
      response_flit[47:46] = KIND_WRITE_ACK;
    end
  end

  // Register the ring output, and send nothing while the logic behind it is in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_port_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_rst_n && (forward || !response_empty);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= forward_flit;
    end else begin
      ring_out_data <= response_flit;
    end
  end

  // Synchronize the acknowledge from the clk domain
  kvs_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .data_in  (handshake_ack),
    .data_out (ack_synced)
  );

  // Hand the queue head over one request at a time, with four phases
  assign request_pop = state == IDLE && !request_empty && !response_full && !ack_synced;
  assign response_push = state == WAIT_ACK && ack_synced;

  always_comb begin
    response_entry = {handshake_write, handshake_tag, handshake_addr, 32'd0};
    if (!handshake_write) begin
      response_entry[31:0] = handshake_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      handshake_req <= 1'b0;
    end else begin
      case (state)
        WAIT_ACK: begin
          if (ack_synced) begin
            state <= WAIT_RELEASE;
            handshake_req <= 1'b0;
          end
        end
        WAIT_RELEASE: begin
          if (!ack_synced) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          if (request_pop) begin
            state <= WAIT_ACK;
            handshake_req <= 1'b1;
          end
        end
      endcase
    end
  end

  // Hold the request stable for the clk domain, with no reset so that a ring reset cannot change it under a transfer
  always_ff @(posedge ring_clk) begin
    if (request_pop) begin
      handshake_write <= request_head[43];
      handshake_tag <= request_head[42:40];
      handshake_addr <= request_head[39:32];
      handshake_wdata <= request_head[31:0];
    end
  end

endmodule

// Ring request bridge to the core registers

module kvs_ring_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from the ring domain
  input  logic        handshake_req,
  input  logic        handshake_write,
  input  logic [7:0]  handshake_addr,
  input  logic [31:0] handshake_wdata,
  output logic        handshake_ack,
  output logic [31:0] handshake_rdata,

  // Core register port
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;
  logic          req_synced;

  kvs_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .data_in  (handshake_req),
    .data_out (req_synced)
  );

  // Serve one register access for each request phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_req <= 1'b0;
      handshake_ack <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (state)
        ACCESS: begin
          if (reg_ack) begin
            if (req_synced) begin
              state <= ACKNOWLEDGE;
              handshake_ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!req_synced) begin
            state <= IDLE;
            handshake_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          if (state == IDLE && req_synced) begin
            state <= ACCESS;
            reg_req <= 1'b1;
          end
        end
      endcase
    end
  end

  // Copy the held request when its synchronized phase arrives
  always_ff @(posedge clk) begin
    if (state == IDLE && req_synced) begin
      reg_write <= handshake_write;
      reg_addr <= handshake_addr;
      reg_wdata <= handshake_wdata;
    end
  end

  // Hold the read data for the ring domain, with no reset so that a core reset cannot change it under a transfer
  always_ff @(posedge clk) begin
    if (state == ACCESS && reg_ack) begin
      handshake_rdata <= reg_rdata;
    end
  end

endmodule

// Ring request at the bridge

// Plain Verilog for Yosys's formal reader, which gives $global_clock. The ring node and the bridge run on two
// free clocks, with one assumption: ring_clk at 200 MHz is slower than clk in both parts, so a clk edge falls
// between any two ring edges.
module ring_request_proof (
  input wire        clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire        ring_rst_n,
  input wire        ring_port_rst_n,
  input wire        ring_in_valid,
  input wire [47:0] ring_in_data,
  input wire        reg_ack,
  input wire [31:0] reg_rdata
);

  wire        ring_out_valid;
  wire [47:0] ring_out_data;
  wire        handshake_req;
  wire        handshake_write;
  wire [7:0]  handshake_addr;
  wire [31:0] handshake_wdata;
  wire        handshake_ack;
  wire [31:0] handshake_rdata;
  wire        reg_req;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [40:0] request = {handshake_write, handshake_addr, handshake_wdata};
  reg         request_first;
  reg         request_seen;
  reg  [40:0] request_before;
  reg         clk_before;
  reg         ring_before;
  reg  [1:0]  clk_rises;
  reg  [2:0]  ring_resets = 0;
  reg  [2:0]  core_resets = 0;
  wire        clk_rise = clk && !clk_before;
  wire        ring_rise = ring_clk && !ring_before;

  kvs_ring_node u_ring_node (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_port_rst_n (ring_port_rst_n), .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .handshake_req (handshake_req), .handshake_write (handshake_write), .handshake_addr (handshake_addr),
    .handshake_wdata (handshake_wdata), .handshake_ack (handshake_ack), .handshake_rdata (handshake_rdata)
  );

  kvs_ring_bridge u_ring_bridge (
    .clk (clk), .rst_n (rst_n), .handshake_req (handshake_req), .handshake_write (handshake_write),
    .handshake_addr (handshake_addr), .handshake_wdata (handshake_wdata), .handshake_ack (handshake_ack),
    .handshake_rdata (handshake_rdata), .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr),
    .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata)
  );

  // Synchronize the request as the bridge does, which gives the bridge's bits once two clk edges have passed
  always @(posedge clk) begin
    request_first <= handshake_req;
    request_seen <= request_first;
  end

  // Count clock edges in steps of the global clock
  always @($global_clock) begin
    clk_before <= clk;
    ring_before <= ring_clk;
    request_before <= request;
    if (ring_rise) clk_rises <= 2'd0;
    else if (clk_rise && clk_rises != 2'd3) clk_rises <= clk_rises + 2'd1;
    if (ring_rise && ring_resets != 3'd7) ring_resets <= ring_resets + 3'd1;
    if (clk_rise && ring_resets >= 3'd4 && core_resets != 3'd7) core_resets <= core_resets + 3'd1;
  end

  // Start from four ring edges of ring reset and then four clk edges of core reset
  always @(*) begin
    assume (!(clk_rise && ring_rise));
    if (ring_rise && ring_resets >= 3'd2) assume (clk_rises >= 2'd1);
    if (ring_resets < 3'd4) assume (!ring_rst_n && !ring_port_rst_n);
    if (core_resets < 3'd4) assume (!rst_n);
  end

  // Check that write, address and data stand still while the synchronized request is high
  always @(*) if (core_resets >= 3'd4 && request_seen) assert (request == request_before);

endmodule

// Counters and registers

module kvs_counters
  import kvs_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // Events
  input  logic [9:0]          response_events,
  input  logic                lock_wait,
  input  logic                ingress_full,
  input  logic                response_stall,

  // Status
  input  logic                serving,
  input  logic                clear_busy,
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic                bist_failed,

  // Register access
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // Test control
  output logic                macro_bypass
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h03;
  localparam logic [7:0] ADDRESS_TEST = 8'h08;
  localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h10 + 8'(2 * COUNTERS - 1);
  localparam logic [23:0] SLICE_TYPE = 24'h4B5653;
  localparam logic [7:0] REVISION = 8'h03;

  logic [COUNTERS-1:0] events_q;
  logic [39:0]         counter [COUNTERS];
  logic [7:0]          snapshot;
  logic                clear_all;
  logic                counter_address;
  logic [3:0]          counter_index;
  logic [39:0]         counter_value;
  logic [31:0]         read_value;
  logic                macro_bypass_q;
  logic [7:0]          revision;

  // Revision byte of the 1 GHz grade, whose bit 7 marks the grade
`ifdef KVS_GRADE_1G
  localparam logic [7:0] PART_REVISION = 8'h82;
`else
  localparam logic [7:0] PART_REVISION = REVISION;
`endif

  // Revision byte of the ID register, one tie-cell pair a bit
  kvs_revision_bit #(.VALUE (PART_REVISION[0])) u_id_0 (.value (revision[0]));
  kvs_revision_bit #(.VALUE (PART_REVISION[1])) u_id_1 (.value (revision[1]));
  kvs_revision_bit #(.VALUE (PART_REVISION[2])) u_id_2 (.value (revision[2]));
  kvs_revision_bit #(.VALUE (PART_REVISION[3])) u_id_3 (.value (revision[3]));
  kvs_revision_bit #(.VALUE (PART_REVISION[4])) u_id_4 (.value (revision[4]));
  kvs_revision_bit #(.VALUE (PART_REVISION[5])) u_id_5 (.value (revision[5]));
  kvs_revision_bit #(.VALUE (PART_REVISION[6])) u_id_6 (.value (revision[6]));
  kvs_revision_bit #(.VALUE (PART_REVISION[7])) u_id_7 (.value (revision[7]));

  // Register events first, since the counters sit away from the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q[COUNT_ERROR:COUNT_GET] <= response_events;
      events_q[COUNT_LOCK_WAIT] <= lock_wait;
      events_q[COUNT_INGRESS_FULL] <= ingress_full;
      events_q[COUNT_RESPONSE_STALL] <= response_stall;
    end
  end

  assign clear_all = reg_req && reg_write && (reg_addr == ADDRESS_CONTROL) && reg_wdata[0];

  // Keep the macro bypass choice, which acts only while scan_mode is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_bypass_q <= 1'b1;
    end else if (reg_req && reg_write && (reg_addr == ADDRESS_TEST)) begin
      macro_bypass_q <= reg_wdata[0];
    end
  end

  assign macro_bypass = macro_bypass_q;

  // Count, wrapping at 40 bits. The halves increment side by side, the high
  // half taking its carry from an AND of the low half, to keep the carry chain short.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic low_carry;

    assign low_carry = &counter[index][19:0];

    always_ff @(posedge clk) begin
      if (!rst_n || clear_all) begin
        counter[index] <= '0;
      end else if (events_q[index]) begin
        counter[index][19:0] <= counter[index][19:0] + 20'd1;
        counter[index][39:20] <= counter[index][39:20] + {19'd0, low_carry};
      end
    end
  end

  // Decode the counter address
  assign counter_address = (reg_addr >= ADDRESS_COUNTER_FIRST) && (reg_addr <= ADDRESS_COUNTER_LAST);
  // Number counters from address 0x10, which is 8 in bits 4:1 and wraps to 0
  assign counter_index = reg_addr[4:1] + 4'd8;
  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_address && (counter_index == 4'(index))) begin
        counter_value = counter[index];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (counter_address) begin
      if (reg_addr[0]) begin
        read_value = {24'd0, snapshot};
      end else begin
        read_value = counter_value[31:0];
      end
    end else begin
      case (reg_addr)
        ADDRESS_ID: read_value = {SLICE_TYPE, revision};
        ADDRESS_STATUS: read_value = {27'd0, bist_failed, bist_done, bist_busy, clear_busy, serving};
        ADDRESS_CONFIG: read_value = 32'(INFLIGHT_ENTRIES);
        ADDRESS_TEST: read_value = {31'd0, macro_bypass_q};
        default: read_value = '0;
      endcase
    end
  end

  // Answer one cycle after the request, and take the high snapshot on a low-word read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      snapshot <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req && !reg_write && counter_address && !reg_addr[0]) begin
        snapshot <= counter_value[39:32];
      end
    end
  end

  // Hold the read data, which is valid with the acknowledge
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end
  end

endmodule

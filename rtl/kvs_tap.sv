// Test access port

module kvs_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // BIST control, held in the tck domain
  output logic         bist_start,
  output logic [11:0]  bist_mask,

  // BIST status and records from the clk domain
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [239:0] bist_records
);

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] BIST_CTRL = 4'h8;
  localparam logic [3:0] BIST_RESULT = 4'h9;
  localparam logic [3:0] VERSION = 4'h3;
  localparam logic [27:0] PART_AND_MAKER = 28'h4B5_6001;
  localparam int DR_BITS = 244;

  logic               test_logic_reset;
  logic               capture_dr;
  logic               shift_dr;
  logic               update_dr;
  logic               capture_ir;
  logic               shift_ir;
  logic               update_ir;

  logic [3:0]         instruction;
  logic [3:0]         ir_shift;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_shifted;
  logic [DR_BITS-1:0] dr_captured;
  logic               busy_synced;
  logic               done_synced;
  logic               start_previous;
  logic               status_busy;
  logic               status_done;

  logic [3:0]         version;

  // Part number and version of the 1 GHz grade
`ifdef KVS_GRADE_1G
  localparam logic [3:0] PART_VERSION = 4'h2;
  localparam logic [27:0] PART_ID = 28'h4B5_7001;
`else
  localparam logic [3:0] PART_VERSION = VERSION;
  localparam logic [27:0] PART_ID = PART_AND_MAKER;
`endif

  // Version field of the IDCODE, one tie-cell pair a bit
  kvs_revision_bit #(.VALUE (PART_VERSION[0])) u_version_0 (.value (version[0]));
  kvs_revision_bit #(.VALUE (PART_VERSION[1])) u_version_1 (.value (version[1]));
  kvs_revision_bit #(.VALUE (PART_VERSION[2])) u_version_2 (.value (version[2]));
  kvs_revision_bit #(.VALUE (PART_VERSION[3])) u_version_3 (.value (version[3]));

  kvs_tap_fsm u_fsm (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // Synchronize BIST status to tck
  kvs_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk      (tck),
    .data_in  (bist_busy),
    .data_out (busy_synced)
  );

  kvs_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (tck),
    .data_in  (bist_done),
    .data_out (done_synced)
  );

  // Hide the previous run's done for one TCK cycle after a start
  // The synchronizer still holds the old done at the Capture-DR that directly follows the Update-DR of a start.
  always_ff @(posedge tck) begin
    start_previous <= bist_start;
  end

  assign status_busy = busy_synced || start_previous;
  assign status_done = done_synced && !start_previous;

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (capture_ir) begin
      ir_shift <= 4'b0001;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IDCODE;
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  // Capture the selected data register
  always_comb begin
    dr_captured = '0;
    case (instruction)
      IDCODE: begin
        dr_captured[31:0] = {version, PART_ID};
      end
      BIST_CTRL: begin
        dr_captured[0] = status_busy;
        dr_captured[12:1] = bist_mask;
        dr_captured[13] = status_done;
      end
      BIST_RESULT: begin
        dr_captured[0] = status_done;
        dr_captured[1] = status_busy;
        if (status_done) begin
          dr_captured[243:4] = bist_records;
        end
      end
      default: begin
        dr_captured[0] = 1'b0;
      end
    endcase
  end

  // Shift TDI in at the last bit of the selected register
  always_comb begin
    dr_shifted = {tdi, dr_shift[DR_BITS-1:1]};
    case (instruction)
      IDCODE: begin
        dr_shifted[31] = tdi;
      end
      BIST_CTRL: begin
        dr_shifted[15] = tdi;
      end
      BIST_RESULT: begin
        dr_shifted[DR_BITS-1] = tdi;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (capture_dr) begin
      dr_shift <= dr_captured;
    end else if (shift_dr) begin
      dr_shift <= dr_shifted;
    end
  end

  // Apply BIST_CTRL at Update-DR
  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      bist_mask <= 12'd0;
    end else if (update_dr && instruction == BIST_CTRL) begin
      bist_mask <= dr_shift[12:1];
    end
  end

  // Clear the start bit on the next edge and on trst_n, so it can only pulse for one TCK cycle
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= update_dr && instruction == BIST_CTRL && dr_shift[0];
    end
  end

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

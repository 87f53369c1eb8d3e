// TAP driver

`timescale 1ns/1ps

module kvs_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam real TCK_PERIOD_NS = 20.0;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Instruction codes
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_BIST_CTRL = 4'h8;
  localparam bit [3:0] IR_BIST_RESULT = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;

  bit         running = 0;
  real        period_ns = TCK_PERIOD_NS;
  tap_state_t state = TEST_LOGIC_RESET;
  bit         tdo_check = 0;
  realtime    capture_time = 0;
  realtime    update_time = 0;
  realtime    rise_time = 0;
  longint     tck_cycles = 0;

  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
    trst_n = 0;
  end

  function automatic void fail(string text);
    $display("BENCH FAIL tap: %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  // Run TCK at its period while enabled, stopping low
  always begin
    wait (running);
    #(period_ns / 2) tck_watch.made();
    tck = 1;
    #(period_ns / 2) tck_watch.made();
    tck = 0;
  end

  // Every TCK edge reaches the bench
  kvs_edge_watch #(.NAME("tck")) tck_watch (.clock(tck));

  // Follow the controller on every rising edge and check TDO outside the shift states
  always @(posedge tck) begin
    tck_cycles++;
    rise_time = $realtime;
    if (tdo_check && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("TDO is %b in state %s", tdo, state.name()));
    if (state == CAPTURE_DR) capture_time = $realtime;
    if (state == UPDATE_DR) update_time = $realtime;
    state = trst_n ? next_state(state, tms) : TEST_LOGIC_RESET;
  end

  // TDO is defined once it has seen a falling edge
  always @(negedge tck) tdo_check = 1;

  always @(negedge trst_n) state = TEST_LOGIC_RESET;

  function automatic tap_state_t next_state(tap_state_t current, bit tms_value);
    case (current)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
      default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic clock(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic idle(int cycles);
    bit unused;
    repeat (cycles) clock(0, 0, unused);
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5) clock(1, 0, unused);
    if (state != TEST_LOGIC_RESET) fail("five TMS high cycles left the TAP outside Test-Logic-Reset");
  endtask

  // Pulse trst_n with TCK held as it is
  task automatic pulse_trst(real width_ns);
    trst_n = 0;
    #(width_ns);
    trst_n = 1;
  endtask

  // Release trst_n with TMS already set for the first rising edge
  task automatic release_with_tms(bit tms_value);
    @(negedge tck);
    tms = tms_value;
    tdi = 0;
    #(TCK_PERIOD_NS / 8);
    trst_n = 1;
    @(posedge tck);
    #1;
  endtask

  // Release trst_n in the low phase of TCK, well ahead of the next rising edge
  task automatic release_trst();
    if (running) begin
      @(negedge tck);
      #(TCK_PERIOD_NS / 8);
    end
    trst_n = 1;
  endtask

  // Go to Run-Test/Idle from Test-Logic-Reset or an update state
  task automatic goto_idle();
    bit unused;
    while (state != RUN_TEST_IDLE) begin
      if (state != TEST_LOGIC_RESET && state != UPDATE_DR && state != UPDATE_IR)
        fail($sformatf("driver asked for Run-Test/Idle from %s", state.name()));
      clock(0, 0, unused);
    end
  endtask

  // Go to Select-DR-Scan, skipping Run-Test/Idle after an update
  task automatic goto_select_dr();
    bit unused;
    if (state == TEST_LOGIC_RESET) clock(0, 0, unused);
    if (state != RUN_TEST_IDLE && state != UPDATE_DR && state != UPDATE_IR)
      fail($sformatf("driver asked for Select-DR-Scan from %s", state.name()));
    clock(1, 0, unused);
  endtask

  // Load an instruction and return what Capture-IR loaded, parking in Run-Test/Idle
  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit out_bit;
    goto_select_dr();
    clock(1, 0, out_bit);
    clock(0, 0, out_bit);
    clock(0, 0, out_bit);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    clock(1, 0, out_bit);
    clock(0, 0, out_bit);
  endtask

  // Scan a data register of the given width, parking in Run-Test/Idle so that a free-running TCK keeps the state
  task automatic shift_dr(bit [255:0] data_in, int width, output bit [255:0] data_out);
    bit out_bit;
    data_out = '0;
    goto_select_dr();
    clock(0, 0, out_bit);
    clock(0, 0, out_bit);
    for (int i = 0; i < width; i++) begin
      clock(i == width - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    clock(1, 0, out_bit);
    clock(0, 0, out_bit);
  endtask

  // Scan with a pause after one bit, which must keep the register, and leave through Pause and Exit2
  task automatic shift_paused(bit instruction, bit [255:0] data_in, int width, int pause_after, int pause_cycles,
                              output bit [255:0] data_out);
    bit out_bit;
    data_out = '0;
    goto_select_dr();
    if (instruction) clock(1, 0, out_bit);
    clock(0, 0, out_bit);
    clock(0, 0, out_bit);
    for (int i = 0; i < width; i++) begin
      clock(i == width - 1 || i == pause_after, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == pause_after && i != width - 1) begin
        clock(0, 0, out_bit);
        repeat (pause_cycles) clock(0, 0, out_bit);
        clock(1, 0, out_bit);
        clock(0, 0, out_bit);
      end
    end
    clock(0, 0, out_bit);
    clock(1, 0, out_bit);
    clock(1, 0, out_bit);
    clock(0, 0, out_bit);
  endtask

  // Capture and leave through Exit1 without shifting
  task automatic capture_only(bit instruction);
    bit unused;
    goto_select_dr();
    if (instruction) clock(1, 0, unused);
    clock(0, 0, unused);
    clock(1, 0, unused);
    clock(1, 0, unused);
    clock(0, 0, unused);
  endtask

endmodule

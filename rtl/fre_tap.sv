// IEEE 1149.1 test access port with its instruction register, IDCODE and BYPASS.
module fre_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic test_mode,
  output logic dr_capture,
  output logic dr_shift,
  output logic dr_update,
  output logic sel_bist_ctrl,
  output logic sel_bist_status,
  input  logic bist_tdo
);

  import fre_pkg::*;

  localparam logic [31:0] IDCODE = 32'h1F4E_0001;

  // STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n is used without a release synchronizer, so TMS must be high while it rises.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // test_mode has its own flop, because it steers the reset bypass and must not glitch.
  // The new instruction takes effect on the falling edge of tck inside Update-IR, as IEEE 1149.1 asks.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode   <= (ir_shift == IR_SCAN_MODE);
    end
  end

  // DATA REGISTERS
  logic        bypass;
  logic [31:0] idcode_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass       <= 1'b0;
      idcode_shift <= IDCODE;
    end else if (state == CAPTURE_DR) begin
      bypass       <= 1'b0;
      idcode_shift <= IDCODE;
    end else if (state == SHIFT_DR) begin
      bypass       <= tdi;
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  assign dr_capture      = (state == CAPTURE_DR);
  assign dr_shift        = (state == SHIFT_DR);
  assign dr_update       = (state == UPDATE_DR);
  assign sel_bist_ctrl   = (instruction == IR_BIST_CTRL);
  assign sel_bist_status = (instruction == IR_BIST_STATUS);

  // TEST DATA OUT
  logic shift_out;

  always_comb begin
    if (state == SHIFT_IR) begin
      shift_out = ir_shift[0];
    end else if (instruction == IR_IDCODE) begin
      shift_out = idcode_shift[0];
    end else if (sel_bist_ctrl || sel_bist_status) begin
      shift_out = bist_tdo;
    end else begin
      shift_out = bypass;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= shift_out && ((state == SHIFT_IR) || (state == SHIFT_DR));
    end
  end

endmodule

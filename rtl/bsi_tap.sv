// Test access port with a 4-bit instruction register, IDCODE, BYPASS and the test register.
// Every flop runs on tck and is reset asynchronously by trst_n. The instruction and the start
// level are updated on the falling edge in Update-IR and Update-DR, and tdo is driven from a
// falling-edge register that is 0 outside Shift-IR and Shift-DR.
module bsi_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        start_level,
    input  logic        done_level,
    input  logic [63:0] fail_flags
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TESTREG = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1B51_0001;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  instruction_shift_q;
  logic [65:0] data_shift_q;
  logic [65:0] data_capture;
  logic [65:0] data_shifted;
  logic        start_q;
  logic        tdo_q;
  logic        done_sync;

  bsi_sync u_done_sync (
      .clk     (tck),
      .async_in(done_level),
      .sync_out(done_sync)
  );

  // Controller

  always_comb begin
    unique case (state_q)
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

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Data registers share one shift path; tdi enters at the selected register's last bit

  always_comb begin
    unique case (instruction_q)
      IR_IDCODE:  data_capture = {34'd0, IDCODE};
      IR_TESTREG: data_capture = {done_sync ? fail_flags : 64'd0, done_sync, start_q};
      default:    data_capture = '0;
    endcase
  end

  always_comb begin
    data_shifted = {1'b0, data_shift_q[65:1]};
    unique case (instruction_q)
      IR_IDCODE:  data_shifted[31] = tdi;
      IR_TESTREG: data_shifted[65] = tdi;
      default:    data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift_q <= '0;
      data_shift_q        <= '0;
    end else begin
      if (state_q == CAPTURE_IR) begin
        instruction_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
      end
      if (state_q == CAPTURE_DR) begin
        data_shift_q <= data_capture;
      end else if (state_q == SHIFT_DR) begin
        data_shift_q <= data_shifted;
      end
    end
  end

  // Falling-edge updates

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IR_IDCODE;
      start_q       <= 1'b0;
      tdo_q         <= 1'b0;
    end else begin
      if (state_q == TEST_LOGIC_RESET) begin
        instruction_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        instruction_q <= instruction_shift_q;
      end
      if (state_q == UPDATE_DR && instruction_q == IR_TESTREG) begin
        start_q <= data_shift_q[0];
      end
      if (state_q == SHIFT_IR) begin
        tdo_q <= instruction_shift_q[0];
      end else if (state_q == SHIFT_DR) begin
        tdo_q <= data_shift_q[0];
      end else begin
        tdo_q <= 1'b0;
      end
    end
  end

  assign tdo         = tdo_q;
  assign start_level = start_q;

endmodule

// IEEE 1149.1 test access port with IDCODE, BYPASS and the two memory BIST
// instructions. The state machine and the shift and update registers run on
// the rising edge of tck and reset asynchronously on trst_n, and TDO is
// retimed to the falling edge. An Update-DR of 1 under MBIST_CTRL raises
// bist_request for one TCK cycle, and the BIST controller starts on its
// synchronized rising edge. The BIST status is synchronized here before
// Capture-DR loads it.
module ksg_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic [16:0] bist_status,
  output logic bist_request
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1B150001;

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

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic [16:0] status_sync;
  logic dr_short;
  logic dr_status;

  // status from the core clock domain
  ksg_sync #(
    .WIDTH(17)
  ) u_status_sync (
    .clk(tck),
    .d(bist_status),
    .q(status_sync)
  );

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IR_IDCODE;
        end
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          ir <= ir_shift;
        end
        default: begin
        end
      endcase
    end
  end

  // data register length: 32 for IDCODE, 17 for MBIST_STATUS, 1 otherwise
  assign dr_status = ir == IR_MBIST_STATUS;
  assign dr_short = ir != IR_IDCODE && !dr_status;

  always_comb begin
    dr_next = {tdi, dr_shift[31:1]};
    if (dr_status) begin
      dr_next[16] = tdi;
    end
    if (dr_short) begin
      dr_next[0] = tdi;
    end
  end

  // shared data shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (ir == IR_IDCODE) begin
            dr_shift <= IDCODE;
          end else if (dr_status) begin
            dr_shift <= {15'd0, status_sync};
          end else begin
            dr_shift <= '0;
          end
        end
        SHIFT_DR: begin
          dr_shift <= dr_next;
        end
        default: begin
        end
      endcase
    end
  end

  // BIST start request. A reset can only lower it, and a falling edge starts
  // nothing, so trst_n never starts a run whatever the crossing resolves.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= state == UPDATE_DR && ir == IR_MBIST_CTRL && dr_shift[0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

// IEEE 1149.1 test access port with IDCODE, BYPASS and the two memory BIST
// instructions. The state machine and the shift and update registers run on
// the rising edge of tck and reset asynchronously on trst_n, and TDO is
// retimed to the falling edge. An Update-DR of 1 under MBIST_CTRL flips
// bist_start, a toggle that the BIST controller synchronizes, and the BIST
// status is synchronized here before Capture-DR loads it.
module ksg_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic [16:0] bist_status,
  output logic bist_start,
  output logic bist_selected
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
      bist_selected <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IR_IDCODE;
          bist_selected <= 1'b0;
        end
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          ir <= ir_shift;
          bist_selected <= ir_shift == IR_MBIST_CTRL;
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

  // BIST start toggle, cleared only by trst_n
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL && dr_shift[0]) begin
      bist_start <= !bist_start;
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

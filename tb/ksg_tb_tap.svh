// Test access port sequences

  logic [3:0] tap_ir_current = IR_IDCODE;

  // TMS and TDI change on the falling edge of tap_tck, TDO is read on the rising edge
  task automatic tap_step(bit tms, bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic tap_reset_tms();
    logic tdo;
    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_ir_current = IR_IDCODE;
  endtask

  // ends in Run-Test/Idle, moved there by the first rising edge after tap_trst_n rises
  task automatic tap_trst(int tck_cycles);
    logic tdo;
    @(negedge tap_tck);
    tap_trst_n = 0;
    tap_tms = 1;
    repeat (tck_cycles) @(negedge tap_tck);
    tap_trst_n = 1;
    tap_ir_current = IR_IDCODE;
    tap_step(0, 0, tdo);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_ir_current = code;
    if (captured[1:0] !== 2'b01) fail($sformatf("TAP: Capture-IR gave %b, IEEE 1149.1 needs 01 in bits 1:0", captured));
  endtask

  task automatic tap_dr(int bits, logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_check_idcode(string label);
    logic [63:0] out;
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("TAP %s: IDCODE %08h, expected %08h", label, out[31:0], IDCODE));
  endtask

  // BYPASS shifts through one flop that captures 0
  task automatic tap_check_bypass(logic [3:0] code);
    logic [3:0] captured;
    logic [63:0] out;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_B5A6;
    tap_ir(code, captured);
    tap_dr(16, pattern, out);
    if (out[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("TAP: instruction %h shifts %04h, BYPASS gives %04h", code, out[15:0], {pattern[14:0], 1'b0}));
  endtask

  // IDCODE again through every pause state: Capture to Exit1 with no shift, Pause held, and Exit2 both ways
  task automatic tap_pause_walk();
    logic tdo;
    logic [3:0] captured;
    logic [31:0] out;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_IDCODE[i], tdo);
      captured[i] = tdo;
    end
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_ir_current = IR_IDCODE;
    if (captured[1:0] !== 2'b01) fail($sformatf("TAP: Capture-IR through Pause-IR gave %b, expected 01 in bits 1:0", captured));

    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, tdo);
      out[i] = tdo;
      if (i == 15) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (out !== IDCODE) fail($sformatf("TAP: IDCODE through Pause-DR %08h, expected %08h", out, IDCODE));
  endtask

  task automatic mbist_status(output logic [16:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    if (tap_ir_current != IR_MBIST_STATUS) tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(17, 64'h0, out);
    status = out[16:0];
  endtask

  // MBIST_CTRL, Update-DR with 1; the bench expects the readies to fall from Update-DR on
  task automatic mbist_start();
    logic [3:0] captured;
    logic tdo;
    if (tap_ir_current != IR_MBIST_CTRL) tap_ir(IR_MBIST_CTRL, captured);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 1, tdo);
    bist_seen = 0;
    bist_expected = 1;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // MBIST_CTRL, Update-DR with 1, and tap_trst_n falling at the first core edge after the toggle flips. The BIST
  // synchronizer samples the new toggle in the same edge as the reset, so the start must be dropped.
  task automatic mbist_start_met_by_trst();
    logic [3:0] captured;
    logic tdo;
    if (tap_ir_current != IR_MBIST_CTRL) tap_ir(IR_MBIST_CTRL, captured);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 1, tdo);
    tap_step(1, 0, tdo);
    @(negedge tap_tck);
    tap_tms = 0;
    @(posedge tap_tck);
    trst_at_core_edge = 1;
    wait (!trst_at_core_edge);
    tap_tms = 1;
    repeat (2) @(negedge tap_tck);
    tap_trst_n = 1;
    tap_ir_current = IR_IDCODE;
    tap_step(0, 0, tdo);
  endtask

  // Run BIST and wait for its end; returns the status and the core cycles from start to done.
  task automatic mbist_run(int limit, output logic [16:0] status, output int took);
    int start;
    mbist_start();
    start = cycle;
    forever begin
      mbist_status(status);
      if ($isunknown(status)) begin
        fail($sformatf("TAP: MBIST_STATUS %05h has unknown bits", status));
        break;
      end
      if (status[1]) break;
      if (cycle - start > limit) begin
        fail($sformatf("TAP: BIST not done after %0d core cycles (status %05h)", limit, status));
        break;
      end
    end
    took = cycle - start;
  endtask

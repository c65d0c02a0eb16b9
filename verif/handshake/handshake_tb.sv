// Port-level runs of resets against the toggle handshakes between the core, ring and TAP clocks
`timescale 1ns / 1ps

module handshake_tb;
  import ksg_tb_pkg::*;
  import ksg_sync_delay_pkg::*;

  // clocks, resets and test
  logic core_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic tap_tck = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic tap_trst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;

  // core ports
  logic ord_in_valid = 0;
  logic ord_in_ready;
  logic [127:0] ord_in_data = '0;
  logic ord_out_valid;
  logic [127:0] ord_out_data;
  logic [7:0] ord_out_verdict;
  logic [3:0] ret_valid = '0;
  logic [63:0] ret_data = '0;
  logic kill_valid = 0;
  logic kill_ready;
  logic [31:0] kill_data = '0;
  logic kill_ack_valid;
  logic [31:0] kill_ack_data;
  logic [3:0] cxl_valid;
  logic [127:0] cxl_data;
  logic [3:0] cxl_credit = '0;

  // ring ports
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  bisha_ksg dut (.*);

  // times in integer picoseconds, so that edges can be placed and compared exactly
  localparam real CORE_HALF_PS = 484.8485;
  localparam longint RING_PERIOD_PS = 4000;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint core_half_ps(longint half);
    return longint'(half * CORE_HALF_PS);
  endfunction

  // Core edges are placed from their index, so the period averages 969.697 ps.
  longint core_rise_last_ps = -1;
  longint core_rise_next_ps = 0;
  int cycle = 0;

  initial begin
    longint half;
    half = 0;
    core_rise_next_ps = core_half_ps(1);
    forever begin
      half++;
      #((core_half_ps(half) - now_ps()) / 1000.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        cycle++;
        core_rise_last_ps = now_ps();
        core_rise_next_ps = core_half_ps(half + 2);
      end
    end
  end

  // The ring clock can stretch one low phase, which moves its edges against the core clock.
  longint ring_stretch_ps = 0;

  initial begin
    #1.37;
    forever begin
      ring_clk = 1;
      #2.0;
      ring_clk = 0;
      #((2000 + ring_stretch_ps) / 1000.0);
      ring_stretch_ps = 0;
    end
  end

  initial begin
    #3.1;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // results
  string test;
  int trials = 0;
  int failed_trials = 0;
  string failed_list = "";
  int errors = 0;
  bit trial_failed;

  function automatic void fail(string message);
    $display("FAIL at %0t ps, cycle %0d: %s", $time, cycle, message);
    errors++;
    trial_failed = 1;
  endfunction

  function automatic void trial_begin();
    trial_failed = 0;
    trials++;
  endfunction

  function automatic void trial_end(string name);
    if (trial_failed) begin
      failed_trials++;
      failed_list = failed_list == "" ? name : {failed_list, ", ", name};
      $display("trial %s: FAIL", name);
    end else begin
      $display("trial %s: pass", name);
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d of %0d trials failed, %0d errors, simulated %0.1f ns", test, failed_trials, trials, errors, $realtime);
    if (errors == 0 && trials > 0) begin
      $display("HANDSHAKE PASS %s", test);
    end else begin
      if (trials == 0) errors++;
      $display("HANDSHAKE FAIL %s: %0d of %0d trials failed (%s)", test, failed_trials, trials,
               failed_list == "" ? "no trial ran to the end" : failed_list);
      $error("handshake run %s failed", test);
    end
    $finish;
  endtask

  // stops a run whose inputs are wrong before any trial
  task automatic refuse(string message);
    $display("HANDSHAKE FAIL %s: %s", test == "" ? "unknown" : test, message);
    $error("%s", message);
    $finish;
  endtask

  // Core-clock drivers. Inputs change at the falling edge, outputs are read at
  // the rising edge before the design updates them.

  int tag = 0;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(int limit, string label);
    int start;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (kill_ready === 1'b1 && ord_in_ready === 1'b1) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: kill_ready %b, ord_in_ready %b after %0d cycles", label, kill_ready, ord_in_ready, limit));
        return;
      end
    end
  endtask

  // one command, acknowledged DONE with its tag
  task automatic kill_command(int operation, int level, int node, string label);
    logic [31:0] data;
    int start;
    tag = (tag + 1) % 256;
    data = {5'd0, 8'(tag), 14'(node), 3'(level), 2'(operation)};
    @(negedge core_clk);
    kill_valid = 1;
    kill_data = data;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (kill_ready === 1'b1) break;
      if (cycle - start > 2000) begin
        fail($sformatf("%s: kill_ready stayed low", label));
        @(negedge core_clk);
        kill_valid = 0;
        return;
      end
    end
    @(negedge core_clk);
    kill_valid = 0;
    kill_data = '0;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (kill_ack_valid === 1'b1) begin
        if (kill_ack_data[26:0] !== data[26:0] || kill_ack_data[29:27] !== 3'(ST_DONE))
          fail($sformatf("%s: acknowledgement %08h for command %08h", label, kill_ack_data, data));
        return;
      end
      if (cycle - start > 64) begin
        fail($sformatf("%s: no acknowledgement", label));
        return;
      end
    end
  endtask

  function automatic logic [127:0] order_record(int handle, int session, int account, int symbol);
    logic [127:0] record;
    record = '0;
    record[10:0] = 11'(handle);
    record[18:11] = 8'(session);
    record[30:19] = 12'(account);
    record[44:31] = 14'(symbol);
    record[127:48] = {16'hC0DE, 32'(handle), 32'(account)};
    return record;
  endfunction

  // one order, its verdict five cycles after the transfer
  task automatic order_verdict(logic [127:0] record, int limit, string label, output logic [7:0] verdict);
    int start;
    verdict = 'x;
    @(negedge core_clk);
    ord_in_valid = 1;
    ord_in_data = record;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (ord_in_ready === 1'b1) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: ord_in_ready stayed low for %0d cycles", label, limit));
        @(negedge core_clk);
        ord_in_valid = 0;
        return;
      end
    end
    @(negedge core_clk);
    ord_in_valid = 0;
    ord_in_data = '0;
    repeat (VERDICT_LATENCY) @(posedge core_clk);
    if (ord_out_valid !== 1'b1 || ord_out_data !== record) begin
      fail($sformatf("%s: no verdict five cycles after the transfer", label));
      return;
    end
    verdict = ord_out_verdict;
  endtask

  // Ring driver. A frame enters on consecutive ring cycles and each word leaves
  // two ring cycles after it entered.

  longint ring_data_edge_ps;
  event ring_data_taken;

  // Returns the data word that left. With data_edge_ps above 0 the data word is
  // taken exactly at the ring edge of that time.
  task automatic ring_frame(bit write, int address, logic [15:0] data, longint data_edge_ps, output logic [15:0] result);
    logic [15:0] header;
    header = {1'b0, write, 4'd0, 10'(address)};
    result = 'x;
    if (data_edge_ps > 0) begin
      if (data_edge_ps - now_ps() < 2 * RING_PERIOD_PS) begin
        fail($sformatf("ring: data edge at %0d ps is too close", data_edge_ps));
        return;
      end
      do @(negedge ring_clk); while (now_ps() + 2000 + RING_PERIOD_PS < data_edge_ps);
    end else begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(posedge ring_clk);
    ring_data_edge_ps = now_ps();
    -> ring_data_taken;
    if (data_edge_ps > 0 && ring_data_edge_ps != data_edge_ps)
      fail($sformatf("ring: data word taken at %0d ps instead of %0d ps", ring_data_edge_ps, data_edge_ps));
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== (header | 16'h8000)) begin
      fail($sformatf("ring: header %04h left as %b %04h, not served", header, ring_out_valid, ring_out_data));
      return;
    end
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring: the data word of header %04h did not leave", header));
      return;
    end
    result = ring_out_data;
  endtask

  task automatic ring_write(int address, logic [15:0] data);
    logic [15:0] result;
    ring_frame(1, address, data, 0, result);
  endtask

  task automatic ring_read(int address, output logic [15:0] data);
    ring_frame(0, address, 16'h0, 0, data);
  endtask

  // polls STATUS until (STATUS & mask) == value
  task automatic ring_wait_status(logic [15:0] mask, logic [15:0] value, int limit, string label, output logic [15:0] status);
    int polls;
    polls = 0;
    forever begin
      ring_read(R_STATUS, status);
      if ((status & mask) === value) return;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS %04h after %0d reads", label, status, limit));
        return;
      end
    end
  endtask

  // Moves the ring clock so that one of its rising edges falls at target_ps,
  // which must be at least two ring periods away.
  task automatic ring_align(longint target_ps);
    longint next_ps;
    @(posedge ring_clk);
    next_ps = now_ps() + RING_PERIOD_PS;
    if (target_ps < next_ps + RING_PERIOD_PS) begin
      fail($sformatf("ring: edge wanted at %0d ps, too close", target_ps));
      return;
    end
    ring_stretch_ps = (target_ps - next_ps) % RING_PERIOD_PS;
    @(posedge ring_clk);
  endtask

  // Test access port, TMS and TDI changed at the falling edge of TCK

  task automatic tap_step(bit tms, bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code);
    logic tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_dr(int bits, logic [31:0] data_in, output logic [31:0] data_out);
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

  task automatic mbist_status(output logic [16:0] status);
    logic [31:0] data;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(17, '0, data);
    status = data[16:0];
  endtask

  // Start of every run: all three resets, then the core initialized and seen ready by the ring
  task automatic bench_start();
    logic [15:0] status;
    logic tdo;
    rst_n = 0;
    ring_rst_n = 0;
    tap_trst_n = 0;
    core_cycles(24);
    tap_trst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge core_clk);
    rst_n = 1;
    tap_step(0, 0, tdo);
    repeat (4) @(posedge ring_clk);
    wait_ready(2000, "start");
    ring_wait_status(16'h0001, 16'h0001, 100, "start", status);
  endtask

  // A core reset with rst_n low for exactly `edges` rising edges, starting at the next falling edge
  task automatic core_reset(int edges);
    @(negedge core_clk);
    rst_n = 0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1;
  endtask

  // Delay entries: every +sync_delay plusarg must be taken by a synchronizer, or
  // noted as naming a bit that it lacks. The count comes from +sync_delay_count.
  task automatic check_delays(bit required);
    int expected;
    if (!$value$plusargs("sync_delay_count=%d", expected)) begin
      if ($test$plusargs("sync_delay=")) refuse("+sync_delay given without +sync_delay_count");
      if (required) refuse($sformatf("run %s needs wire delays (+sync_delay and +sync_delay_count)", test));
      expected = 0;
    end
    if (ksg_sync_delay_pkg::errors != 0) refuse("a +sync_delay entry could not be read");
    if (applied.size() + ignored.size() != expected)
      refuse($sformatf("%0d +sync_delay entries expected, %0d taken and %0d noted; an entry names no synchronizer",
                       expected, applied.size(), ignored.size()));
    if (required && applied.size() == 0) refuse("no +sync_delay entry applies to a synchronizer of this design");
    $display("sync_delay: %0d entries applied, %0d ignored", applied.size(), ignored.size());
  endtask

  // Case 1: tap_trst_n swept over the core period after a BIST run that left MBIST_CTRL selected

  localparam int TAP_PHASES = 20;
  localparam int TAP_PHASE_STEP_PS = 50;
  localparam int BIST_LIMIT = 4500;

  int readies_low_at = -1;
  bit readies_watch = 0;

  always @(posedge core_clk) begin
    if (readies_watch && readies_low_at < 0 && rst_n === 1'b1 && (kill_ready !== 1'b1 || ord_in_ready !== 1'b1))
      readies_low_at = cycle;
  end

  task automatic run_tap_reset();
    logic [31:0] data;
    logic [16:0] status;
    logic [7:0] verdict;
    logic tdo;
    int start;
    int trst_cycle;
    int session;
    check_delays(1);
    for (int phase = 0; phase < TAP_PHASES; phase++) begin
      int phase_ps;
      phase_ps = phase * TAP_PHASE_STEP_PS;
      trial_begin();
      session = 16 + phase;

      // BIST through the TAP, MBIST_CTRL left selected
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 32'h1, data);
      start = cycle;
      forever begin
        @(posedge core_clk);
        if (kill_ready === 1'b0 && ord_in_ready === 1'b0) break;
        if (cycle - start > 200) begin
          fail("BIST did not start after Update-DR of MBIST_CTRL");
          break;
        end
      end
      wait_ready(BIST_LIMIT, "end of BIST");

      // a kill that a BIST run would clear
      kill_command(OP_DROP, SESSION, session, "session drop");
      core_cycles(16);
      if (kill_ready !== 1'b1 || ord_in_ready !== 1'b1) fail("readies low before the TAP reset");

      // the TAP reset
      readies_low_at = -1;
      readies_watch = 1;
      @(posedge core_clk);
      #(phase_ps / 1000.0);
      tap_tms = 1;
      tap_trst_n = 0;
      trst_cycle = cycle;
      #(20 * 0.969697);
      tap_trst_n = 1;
      tap_step(0, 0, tdo);
      core_cycles(100);

      // status kept, no run
      mbist_status(status);
      if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[2] !== 1'b0)
        fail($sformatf("MBIST_STATUS %05h after the TAP reset, expected done and not running", status));
      if (readies_low_at >= 0) begin
        fail($sformatf("readies fell %0d cycles after the TAP reset without rst_n", readies_low_at - trst_cycle));
        readies_watch = 0;
        wait_ready(BIST_LIMIT, "after the unwanted run");
      end else begin
        order_verdict(order_record(100 + phase, session, 7, 9), 64, "order of the dropped session", verdict);
        if (verdict !== 8'h20)
          fail($sformatf("order of dropped session %0d has verdict %02h, expected 20", session, verdict));
        readies_watch = 0;
      end
      trial_end($sformatf("phase %0d ps", phase_ps));
    end
  endtask

  // Case 2: a short core reset placed after the ring takes an ACCT_VALUE data word

  localparam int PLACEMENTS = 48;
  localparam int PLACEMENT_STEP_PS = 250;
  localparam int ACCOUNT_A = 'h2A5;
  localparam logic [15:0] DESK_FIRM = 16'h32C8;
  localparam int DESK_A = 200;
  localparam int FIRM_A = 50;

  task automatic run_acct_reset();
    logic [15:0] result;
    logic [15:0] status;
    logic [7:0] verdict;
    check_delays(0);
    for (int placement = 0; placement < PLACEMENTS; placement++) begin
      int placement_ps;
      int low_edges;
      int high_edge;
      int kill_first;
      int order_first;
      bit kill_low;
      bit order_low;
      trial_begin();
      placement_ps = placement * PLACEMENT_STEP_PS;
      ring_wait_status(16'h0003, 16'h0001, 200, "before the write", status);
      ring_write(R_ERROR, 16'h0003);
      ring_write(R_ACCT_INDEX, ACCOUNT_A);

      // rst_n falls placement_ps after the data edge, and exactly two rising edges sample it low
      low_edges = 0;
      high_edge = -1;
      fork
        ring_frame(1, R_ACCT_VALUE, DESK_FIRM, 0, result);
        begin
          @(ring_data_taken);
          #(placement_ps / 1000.0);
          // at a core edge the simulator's order would decide, so a fall there moves 1 ps later
          if (now_ps() == core_rise_last_ps || now_ps() == core_rise_next_ps) begin
            #0.001;
            $display("placement %0d ps: rst_n falls 1 ps later, off a core edge", placement_ps);
          end
          rst_n = 0;
          while (low_edges < 2) begin
            @(posedge core_clk);
            low_edges++;
          end
          @(negedge core_clk);
          rst_n = 1;
          @(posedge core_clk);
          high_edge = cycle;
        end
      join

      // Ready edges after the initialization. A fall of rst_n within the resolution
      // window of an edge reaches the reset synchronizer one edge late, and the readies
      // then show the traffic at P+1 too, so each rise is taken after a 0.
      kill_first = -1;
      order_first = -1;
      kill_low = 0;
      order_low = 0;
      while (kill_first < 0 || order_first < 0) begin
        @(posedge core_clk);
        if (kill_ready === 1'b0) kill_low = 1;
        if (ord_in_ready === 1'b0) order_low = 1;
        if (kill_first < 0 && kill_low && kill_ready === 1'b1) kill_first = cycle;
        if (order_first < 0 && order_low && ord_in_ready === 1'b1) order_first = cycle;
        if (cycle - high_edge > 2000) break;
      end
      if (kill_first - high_edge != 258 || order_first - high_edge != 259)
        fail($sformatf("placement %0d ps: kill_ready first 1 at P+%0d and ord_in_ready at P+%0d, expected P+258 and P+259",
                       placement_ps, kill_first - high_edge, order_first - high_edge));

      // the table was cleared, so account A is under desk 0 and firm 0
      kill_command(OP_KILL, DESK, DESK_A, "desk kill");
      kill_command(OP_KILL, FIRM, FIRM_A, "firm kill");
      for (int k = 0; k < 2; k++) begin
        order_verdict(order_record(2 * placement + k, 3, ACCOUNT_A, 5), 64, "order of account A", verdict);
        if (verdict !== 8'h01)
          fail($sformatf("placement %0d ps: order of account %03h has verdict %02h, expected 01", placement_ps,
                         ACCOUNT_A, verdict));
      end
      ring_read(R_ERROR, result);
      $display("placement %0d ps: ERROR %04h, ready edges P+%0d and P+%0d", placement_ps, result,
               kill_first - high_edge, order_first - high_edge);
      trial_end($sformatf("placement %0d ps", placement_ps));

      // flags and live orders go with the next trial's reset
      core_reset(4);
      wait_ready(2000, "after the clearing reset");
    end
  endtask

  // Case 3: a core reset or BIST start while an account write is in flight and
  // the done toggle is at 1, the ring clock moved 50 ps a trial against the core

  localparam int OFFSETS = 80;
  localparam int OFFSET_STEP_PS = 50;
  // The first offset puts the reset edge, two core edges after the one that
  // samples rst_n low, at the ring edge that flips the request.
  localparam int OFFSET_FIRST_PS = 2100;
  localparam int ACCOUNT_B = 'h123;

  // one complete account write, so the core's done toggle has moved once
  task automatic account_write_complete(string label);
    logic [15:0] status;
    logic [15:0] error;
    ring_write(R_ACCT_INDEX, ACCOUNT_B);
    ring_write(R_ACCT_VALUE, 16'h0511);
    ring_wait_status(16'h0002, 16'h0000, 100, label, status);
    ring_read(R_ERROR, error);
    if (error !== 16'h0000) fail($sformatf("%s: ERROR %04h after a complete account write", label, error));
  endtask

  // After the loss: STATUS bit 1 may clear only with ERROR bit 1 set, and the bit
  // stays until it is cleared.
  task automatic check_lost(string label);
    logic [15:0] status;
    logic [15:0] error;
    int polls;
    polls = 0;
    forever begin
      ring_read(R_STATUS, status);
      ring_read(R_ERROR, error);
      if (status[1] === 1'b0) break;
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: STATUS bit 1 still set after %0d reads", label, polls));
        return;
      end
    end
    if (error !== 16'h0002)
      fail($sformatf("%s: STATUS %04h shows the write finished with ERROR %04h, expected ERROR 0002", label, status, error));
    ring_wait_status(16'h0001, 16'h0001, 400, label, status);
    ring_read(R_ERROR, error);
    if (error !== 16'h0002) fail($sformatf("%s: ERROR %04h once the core is ready, expected 0002", label, error));
    ring_write(R_ERROR, 16'h0003);
    ring_read(R_ERROR, error);
    if (error !== 16'h0000) fail($sformatf("%s: ERROR %04h after clearing", label, error));
  endtask

  task automatic run_acct_done_reset();
    logic [15:0] result;
    logic [15:0] status;
    check_delays(1);
    for (int offset = 0; offset < OFFSETS; offset++) begin
      int offset_ps;
      longint reset_edge_ps;
      longint data_edge_ps;
      string label;
      trial_begin();
      offset_ps = OFFSET_FIRST_PS + offset * OFFSET_STEP_PS;
      label = $sformatf("offset %0d ps", offset_ps);
      ring_wait_status(16'h0003, 16'h0001, 400, label, status);
      account_write_complete(label);
      ring_write(R_ACCT_INDEX, ACCOUNT_A);

      // the first core edge to sample rst_n low, and the ring edge that takes the data word offset_ps before it
      reset_edge_ps = core_edge_at_or_after(now_ps() + offset_ps + 5 * RING_PERIOD_PS);
      data_edge_ps = reset_edge_ps - offset_ps;
      ring_align(data_edge_ps);

      fork
        ring_frame(1, R_ACCT_VALUE, DESK_FIRM, data_edge_ps, result);
        begin
          while (core_rise_next_ps != reset_edge_ps) begin
            @(negedge core_clk);
            if (now_ps() > reset_edge_ps) break;
          end
          if (core_rise_next_ps != reset_edge_ps) fail("bench: missed the reset edge");
          rst_n = 0;
          repeat (4) @(posedge core_clk);
          @(negedge core_clk);
          rst_n = 1;
        end
      join
      check_lost(label);
      trial_end(label);
    end
  endtask

  // The BIST start is swept against the ring clock through the ring edge that
  // takes the data word, placed offset_ps before the first core edge after the
  // TCK edge that leaves Update-DR.
  localparam int OFFSET_BIST_FIRST_PS = -1000;

  task automatic run_acct_done_bist();
    logic [15:0] result;
    logic [15:0] status;
    logic [31:0] data;
    check_delays(1);
    tap_ir(IR_MBIST_CTRL);
    for (int offset = 0; offset < OFFSETS; offset++) begin
      int offset_ps;
      longint update_ps;
      longint data_edge_ps;
      string label;
      trial_begin();
      offset_ps = OFFSET_BIST_FIRST_PS + offset * OFFSET_STEP_PS;
      label = $sformatf("BIST offset %0d ps", offset_ps);
      ring_wait_status(16'h0003, 16'h0001, 400, label, status);
      account_write_complete(label);
      ring_write(R_ACCT_INDEX, ACCOUNT_A);

      // a 1-bit scan takes six TCK cycles, and the update is at the rising edge of the sixth
      @(posedge tap_tck);
      update_ps = now_ps() + 6 * 20000;
      data_edge_ps = core_edge_at_or_after(update_ps + 1) - offset_ps;
      fork
        tap_dr(1, 32'h1, data);
        begin
          ring_align(data_edge_ps);
          ring_frame(1, R_ACCT_VALUE, DESK_FIRM, data_edge_ps, result);
        end
      join
      check_lost(label);
      wait_ready(BIST_LIMIT, label);
      trial_end(label);
    end
  endtask

  // the first core rising edge at or after a time, from the edge index
  function automatic longint core_edge_at_or_after(longint time_ps);
    longint half;
    half = longint'(time_ps / CORE_HALF_PS) - 2;
    if (half < 1) half = 1;
    if (half % 2 == 0) half++;
    while (core_half_ps(half) < time_ps) half += 2;
    return core_half_ps(half);
  endfunction

  // run selection and watchdog
  initial begin
    if (!$value$plusargs("test=%s", test)) refuse("no +test given");
    #1;
    case (test)
      "tap_reset": begin
        bench_start();
        run_tap_reset();
      end
      "acct_reset": begin
        bench_start();
        run_acct_reset();
      end
      "acct_done_reset": begin
        bench_start();
        run_acct_done_reset();
      end
      "acct_done_bist": begin
        bench_start();
        run_acct_done_bist();
      end
      default: refuse($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  initial begin
    real limit_ns;
    limit_ns = 1000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  end

endmodule

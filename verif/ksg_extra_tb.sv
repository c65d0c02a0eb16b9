// Port-level runs beyond the release bench: desk flags, capture pulses in BIST, BIST starts met by a core reset
`timescale 1ns / 1ps

module ksg_extra_tb;
  import ksg_tb_pkg::*;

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

  // clocks as in the release bench
  real core_period = 0.9697;
  bit scan_clk_run = 0;
  bit trst_at_core_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (!core_clk && trst_at_core_edge) begin
        tap_trst_n = 0;
        trst_at_core_edge = 0;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #10.0 tap_tck = ~tap_tck;
  end

  initial begin
    forever begin
      wait (scan_clk_run);
      #2.5 scan_clk = 1;
      #2.5 scan_clk = 0;
    end
  end

  // scoreboard, drivers and helpers of the release bench
  `include "ksg_tb_score.svh"
  `include "ksg_tb_core.svh"
  `include "ksg_tb_ring.svh"
  `include "ksg_tb_tap.svh"
  `include "ksg_tb_traffic.svh"
  `include "ksg_tb_cases.svh"
  `include "ksg_tb_runs.svh"
  `include "ksg_tb_model.svh"

  task automatic bench_start();
    core_model_clear();
    ring_model_clear();
    count_bounds_default();
    reset_hold = 24;
    ring_hold = 8;
    tap_trst(3);
    tap_reset_tms();
    while (reset_hold > 0 || ring_hold > 0) @(posedge core_clk);
    judge_ring = 1;
    wait_live(2000);
    read_config();
  endtask

  task automatic bench_finish();
    $display("errors %0d at cycle %0d, time %0t", errors, cycle, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Every desk flag, sixteen at a time on the accounts of table word 0x80
  localparam int DESK_ACCOUNT = 12'h800;
  localparam int DESK_BATCH = 16;

  task automatic desk_orders(int batch, bit killed);
    int first;
    first = orders.size() + order_queue.size();
    for (int i = 0; i < DESK_BATCH; i++) queue_order(DESK_BATCH * batch + i, 0, DESK_ACCOUNT + i, 0, i % 4);
    core_sync(0, 2000);
    for (int i = 0; i < DESK_BATCH; i++) begin
      int id;
      int desk;
      id = first + i;
      desk = DESK_BATCH * batch + i;
      if (id >= orders.size() || !orders[id].done) begin
        fail($sformatf("desk %0d: no verdict for its order", desk));
      end else if (killed && orders[id].verdict[DESK + 1] !== 1'b1) begin
        fail($sformatf("desk %0d: killed, yet the order on account %0d has verdict %08b", desk, DESK_ACCOUNT + i,
                       orders[id].verdict));
      end else if (!killed && orders[id].verdict !== 8'b0000_0001) begin
        fail($sformatf("desk %0d: released, yet the order on account %0d has verdict %08b", desk, DESK_ACCOUNT + i,
                       orders[id].verdict));
      end
    end
  endtask

  task automatic run_desk_flags();
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    for (int batch = 0; batch < 256 / DESK_BATCH; batch++) begin
      for (int i = 0; i < DESK_BATCH; i++) ring_account(DESK_ACCOUNT + i, DESK_BATCH * batch + i, (batch + i) % 64);

      // kill, then an order under each desk
      for (int i = 0; i < DESK_BATCH; i++) queue_command(OP_KILL, DESK, DESK_BATCH * batch + i, ST_DONE);
      core_sync(0, 4000);
      desk_orders(batch, 1);

      // A release waits for the pass of its kill, two kills a pass.
      for (int i = 0; i < DESK_BATCH; i++) queue_command(OP_RELEASE, DESK, DESK_BATCH * batch + i, ST_DONE);
      core_sync(1, 8000);
      desk_orders(batch, 0);

      for (int i = 0; i < DESK_BATCH; i++) retire_queue[i % 4].push_back({3'd0, 2'd0, 11'(DESK_BATCH * batch + i)});
      core_wait(8);
    end

    core_drain(300, 30000);
    snapshot_check("desk_flags");
  endtask

  // Capture pulses in element M1 of a BIST run, at addresses 128 to 255. Test mode disables the macros, so
  // a w1 is lost there, and M2 reads it back as 0 in the eight banks and the account table alone.
  localparam int CAPTURE_CYCLE = 650;
  localparam int CAPTURE_PULSES = 2;
  localparam logic [16:0] CAPTURE_STATUS = {5'b00000, 9'h1FF, 1'b1, 1'b1, 1'b0};

  // test_mode changes only while core_clk, ring_clk and scan_clk are all low
  task automatic clocks_low();
    @(negedge ring_clk);
    @(negedge core_clk);
    #0.05;
  endtask

  task automatic capture_pulses(int pulses);
    clocks_low();
    test_mode = 1;
    for (int i = 0; i < pulses; i++) begin
      #2.5 scan_clk = 1;
      #2.5 scan_clk = 0;
    end
    clocks_low();
    test_mode = 0;
  endtask

  task automatic run_bist_capture();
    logic [16:0] status;
    int start;
    mbist_start();
    start = cycle;
    while (!bist_seen && cycle - start < 200) @(posedge core_clk);
    if (!bist_seen) fail("bist_capture: BIST did not start");
    while (cycle - bist_start_edge < CAPTURE_CYCLE) @(posedge core_clk);
    capture_pulses(CAPTURE_PULSES);

    forever begin
      mbist_status(status);
      if (status[1] === 1'b1 || cycle - start > 6000) break;
    end
    $display("bist_capture: status %05h", status);
    if (status !== CAPTURE_STATUS)
      fail($sformatf("bist_capture: status %05h, expected %05h with the fail bits of the banks and the account table",
                     status, CAPTURE_STATUS));
    wait_live(2000);

    // traffic after the run
    traffic_pools(8, 32, 8, 6, 12);
    traffic_accounts();
    traffic_phase(500);
    run_drain_and_count("bist_capture");
  endtask

  // BIST start met by a core reset. The TAP's request stays high for a whole TCK cycle, about 20 core cycles, so a
  // reset a few cycles after Update-DR ends while the request is still high. Neither the start nor the request may
  // start BIST again after the reset.
  localparam int RESET_CYCLES = 2;
  localparam int KILL_READY_CYCLE = 258;
  localparam int ORDER_READY_CYCLE = 259;
  localparam int READY_WATCH = 1000;
  localparam int STATUS_CYCLE = 300;
  localparam int FIRST_PLACEMENT = 2;
  localparam int LAST_PLACEMENT = 12;

  // both readies in every cycle from the third edge after rst_n is sampled low, read after the bench's own monitor
  task automatic reset_readies_watch(string label, int low_edge, int rise_edge);
    bit kill_wrong;
    bit order_wrong;
    kill_wrong = 0;
    order_wrong = 0;
    for (int e = low_edge + 1; e <= rise_edge + KILL_READY_CYCLE + READY_WATCH; e++) begin
      @(negedge core_clk);
      #0.01;
      if (cycle != e) begin
        fail($sformatf("bist_reset: bench lost count of core cycles (%0d, expected %0d)", cycle, e));
        return;
      end
      if (e < low_edge + 3) continue;
      if (kill_ready !== (e >= rise_edge + KILL_READY_CYCLE) && !kill_wrong) begin
        kill_wrong = 1;
        fail($sformatf("%s: kill_ready %b in cycle P+%0d, must rise at P+%0d and stay 1", label, kill_ready, e - rise_edge,
                       KILL_READY_CYCLE));
      end
      if (ord_in_ready !== (e >= rise_edge + ORDER_READY_CYCLE) && !order_wrong) begin
        order_wrong = 1;
        fail($sformatf("%s: ord_in_ready %b in cycle P+%0d, must rise at P+%0d and stay 1", label, ord_in_ready, e - rise_edge,
                       ORDER_READY_CYCLE));
      end
    end
  endtask

  task automatic bist_reset_trial(int placement);
    string label;
    logic [16:0] status;
    int low_edge;
    int rise_edge;
    label = $sformatf("bist_reset, reset %0d cycles after Update-DR", placement);
    traffic_on(1, 1, 1, 1);
    core_wait(200);
    traffic_on(0, 0, 0, 0);

    // Every release still waiting for its pass is acknowledged before the start. Its handling can lower both
    // readies, which the bench would take for the BIST start and clear its scoreboard.
    core_sync(1, 8000);

    // mbist_start returns at the TCK edge that raises the request
    mbist_start();
    repeat (placement) @(posedge core_clk);
    if (bist_seen) $display("%s: readies fell before the reset", label);
    else $display("%s: readies did not fall before the reset", label);
    reset_hold = RESET_CYCLES;
    @(negedge core_clk);
    #0.01;
    low_edge = cycle;
    rise_edge = low_edge + RESET_CYCLES;
    if (rst_n !== 1'b0 || reset_edge != low_edge) fail($sformatf("%s: bench did not drop rst_n", label));

    fork
      reset_readies_watch(label, low_edge, rise_edge);
      begin
        while (cycle < rise_edge + STATUS_CYCLE) @(posedge core_clk);
        mbist_status(status);
        if (status !== 17'b0)
          fail($sformatf("%s: MBIST_STATUS %05h, expected cleared and not running", label, status));
      end
    join
    if (reset_rise_edge != rise_edge)
      fail($sformatf("%s: rst_n rose in cycle %0d, expected %0d", label, reset_rise_edge, rise_edge));

    // a restarted BIST holds the core for about 4,000 cycles, so the next trial waits it out
    wait_live(6000);
  endtask

  task automatic run_bist_reset();
    traffic_pools(16, 64, 16, 12, 24);
    traffic_accounts();
    for (int placement = FIRST_PLACEMENT; placement <= LAST_PLACEMENT; placement++) bist_reset_trial(placement);

    // the account table was cleared by the resets
    traffic_accounts();
    traffic_phase(600);
    run_drain_and_count("bist_reset");
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "desk_flags";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    bench_start();
    case (test)
      "desk_flags": run_desk_flags();
      "bist_capture": run_bist_capture();
      "bist_reset": run_bist_reset();
      default: fail($sformatf("unknown run %s", test));
    endcase
    bench_finish();
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 120000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    bench_finish();
  end

endmodule

// Self-checking top-level testbench of bisha_ksg
`timescale 1ns / 1ps

module ksg_tb;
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

  // clocks: core_clk from +period_ns, the others at their own periods and phases
  real core_period = 0.9697;
  bit scan_clk_run = 0;
  bit trst_at_core_edge = 0;

  // A run can have tap_trst_n fall at a rising core_clk edge. It is set ahead of the edge in the same time step,
  // so the synchronizers see the pin low while every TAP flop still shows its value from before the reset.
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

  `include "ksg_tb_score.svh"
  `include "ksg_tb_core.svh"
  `include "ksg_tb_ring.svh"
  `include "ksg_tb_tap.svh"
  `include "ksg_tb_traffic.svh"
  `include "ksg_tb_cases.svh"
  `include "ksg_tb_runs.svh"
  `include "ksg_tb_model.svh"

  // every run starts from all three resets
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
    $display("FIGURE init_cycles %0d", init_cycles);
    if (init_cycles < 128 || init_cycles > 1024)
      fail($sformatf("ready rose %0d cycles after reset; the table initialization takes about 260", init_cycles));
    read_config();
    $display("FIGURE kill_slots %0d", kill_slots);
  endtask

  task automatic bench_finish();
    $display("errors %0d at cycle %0d, time %0t", errors, cycle, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    bench_start();
    case (test)
      "workload": run_workload();
      "shift_power": run_shift_power();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_tap": run_reset_tap();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "one_bank", "reuse", "release", "rmw", "starve": run_case(test);
      default: fail($sformatf("unknown run %s", test));
    endcase
    bench_finish();
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    bench_finish();
  end

endmodule

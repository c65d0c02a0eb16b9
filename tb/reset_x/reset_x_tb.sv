// Control outputs of bisha_ksg are known through and after reset, from an all-X start
`timescale 1ns / 1ps

module reset_x_tb;

  // Outputs are checked from the fourth edge of their clock after the resets
  // fall, which leaves the two-flop reset synchronizer and the output register
  // their edges, and for RUN_CYCLES core cycles after the resets rise.
  localparam int FIRST_EDGE = 4;
  localparam int HOLD_CYCLES = 24;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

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
  // TMS low keeps the TAP in Run-Test/Idle, so only tap_trst_n brings it out of X
  logic tap_tms = 0;
  logic tap_tdi = 0;
  logic tap_tdo;

  // Valid inputs idle, data buses unknown throughout
  logic ord_in_valid = 0;
  logic ord_in_ready;
  logic [127:0] ord_in_data = 'x;
  logic ord_out_valid;
  logic [127:0] ord_out_data;
  logic [7:0] ord_out_verdict;
  logic [3:0] ret_valid = '0;
  logic [63:0] ret_data = 'x;
  logic kill_valid = 0;
  logic kill_ready;
  logic [31:0] kill_data = 'x;
  logic kill_ack_valid;
  logic [31:0] kill_ack_data;
  logic [3:0] cxl_valid;
  logic [127:0] cxl_data;
  logic [3:0] cxl_credit = '0;

  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  bisha_ksg dut (.*);

  // Clocks at their own periods, out of phase with each other
  initial forever #0.48485 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // Edge counts since the resets fell
  int core_edges = 0;
  int ring_edges = 0;
  int tck_edges = 0;
  bit released = 0;
  bit finished = 0;
  int errors = 0;
  int checks = 0;
  int first_ready = -1;
  int first_kill_ready = -1;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;
  always @(posedge tap_tck) tck_edges++;

  function automatic void unknown(string name, int edge_count);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("reset_x: %s is X or Z at %0.3f ns (edge %0d of its clock, resets %s)", name, $realtime, edge_count,
               released ? "released" : "held");
    end
  endfunction

  // Core outputs, sampled in mid-cycle
  always @(negedge core_clk) begin
    if (core_edges >= FIRST_EDGE && !finished) begin
      checks += 4 + $bits(cxl_valid);
      if ($isunknown(ord_in_ready)) unknown("ord_in_ready", core_edges);
      if ($isunknown(ord_out_valid)) unknown("ord_out_valid", core_edges);
      if ($isunknown(kill_ready)) unknown("kill_ready", core_edges);
      if ($isunknown(kill_ack_valid)) unknown("kill_ack_valid", core_edges);
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(cxl_valid[port])) unknown($sformatf("cxl_valid[%0d]", port), core_edges);
      end
      if (released && first_ready < 0 && ord_in_ready === 1'b1) first_ready = core_edges;
      if (released && first_kill_ready < 0 && kill_ready === 1'b1) first_kill_ready = core_edges;
    end
  end

  // Ring output, sampled in mid-cycle
  always @(negedge ring_clk) begin
    if (ring_edges >= FIRST_EDGE && !finished) begin
      checks++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_edges);
    end
  end

  // TDO changes on the falling edge of TCK, so it is sampled on the rising one
  always @(posedge tap_tck) begin
    if (tck_edges >= FIRST_EDGE && !finished) begin
      checks++;
      if ($isunknown(tap_tdo)) unknown("tap_tdo", tck_edges);
    end
  end

  // Resets held, released together, then idle inputs
  initial begin
    int release_edge;

    wait (core_edges >= HOLD_CYCLES && ring_edges >= FIRST_EDGE && tck_edges >= FIRST_EDGE);
    @(negedge core_clk);
    $display("reset_x: resets released after %0d core, %0d ring and %0d TCK edges; checks from edge %0d of each clock",
             core_edges, ring_edges, tck_edges, FIRST_EDGE);
    rst_n = 1;
    ring_rst_n = 1;
    tap_trst_n = 1;
    released = 1;
    release_edge = core_edges;

    wait (core_edges >= release_edge + RUN_CYCLES);
    @(negedge core_clk);
    finished = 1;

    $display("reset_x: %0d values checked, %0d unknown; ord_in_ready rose %0d and kill_ready %0d core cycles after release",
             checks, errors, first_ready < 0 ? -1 : first_ready - release_edge,
             first_kill_ready < 0 ? -1 : first_kill_ready - release_edge);
    if (first_ready < 0 || first_kill_ready < 0) begin
      $display("reset_x: ord_in_ready or kill_ready never rose within %0d core cycles of release", RUN_CYCLES);
    end
    $display("RESULT reset X: %0d of %0d control output values X or Z, limit 0, %s", errors, checks,
             errors || first_ready < 0 || first_kill_ready < 0 ? "FAIL" : "PASS");
    if (errors || first_ready < 0 || first_kill_ready < 0) begin
      $error("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule

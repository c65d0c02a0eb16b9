// Scan load, capture and unload through every chain of the stitched bisha_ksg netlist
`timescale 1ns / 1ps

`include "line_delay.svh"

`ifndef SCAN_DUT
`define SCAN_DUT bisha_ksg
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  // Tester timing in each 5 ns slot: the pulse from 0 to 2.5 ns, scan_out
  // sampled and the next scan_in bit applied at 4.5 ns. Group 3 takes its
  // edge up to about 4 ns late at SS, so the strobe waits until after it.
  localparam real PERIOD = 5.0;
  localparam real HIGH = 2.5;
  localparam real STROBE = 4.5;
  // Without the dead cycle the tester moves scan_en 0.5 ns after the falling edge.
  localparam real EARLY_CHANGE = 3.0;
  localparam int REPORT_LIMIT = 8;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic tap_tck = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic tap_trst_n = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;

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

  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  `SCAN_DUT dut (.*);

  // Chain lengths and patterns
  int longest = 0;
  int shortest = 1 << 30;
  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
    end
  end

  // Same patterns in every run: xorshift from a fixed start per phase
  function automatic logic [15:0] pattern(int phase, int slot);
    logic [31:0] state = 32'h9e37_79b9 ^ (phase * 32'h85eb_ca6b) ^ (slot * 32'hc2b2_ae35);
    for (int round = 0; round < 3; round++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[15:0];
  endfunction

  // Sample 0 follows the capture edge, sample j the j-th shift edge after it
  logic [15:0] samples [$];
  logic [15:0] unload_in [$];

  // One slot; with early set, scan_en takes enable 0.5 ns after the falling edge
  task automatic slot(bit pulse, logic [15:0] next_in, bit record, bit early = 0, logic enable = 1);
    if (pulse) scan_clk = 1;
    #(HIGH);
    scan_clk = 0;
    if (early) begin
      #(EARLY_CHANGE - HIGH);
      scan_en = enable;
      #(STROBE - EARLY_CHANGE);
    end else begin
      #(STROBE - HIGH);
    end
    if (record) samples.push_back(scan_out);
    scan_in = next_in;
    #(PERIOD - STROBE);
  endtask

  // Two skipped pulses around a scan_en change: scan_en moves where the first
  // would have fallen, so scan_clk stays low a whole period on either side
  task automatic dead_slot(logic enable);
    #(HIGH);
    scan_en = enable;
    #(PERIOD - HIGH);
    #(PERIOD);
  endtask

  // Latest change of each scan output after a shift edge: the group's clock
  // arrival, which shows whether the delay lines are in the netlist
  realtime last_rise = 0;
  realtime latency [16];
  bit watch = 0;
  initial foreach (latency[chain]) latency[chain] = 0;
  always @(posedge scan_clk) last_rise = $realtime;

  for (genvar chain = 0; chain < 16; chain++) begin : g_watch
    always @(scan_out[chain]) begin
      if (watch && $realtime - last_rise < PERIOD && $realtime - last_rise > latency[chain]) begin
        latency[chain] = $realtime - last_rise;
      end
    end
  end

  string protocol;
  string corner;
  string mode;
  string stream_file;
  int errors = 0;
  bit no_stagger = 0;
  realtime stagger = 0;

  initial begin
    int stream;
    int chain_errors [CHAINS];
    int captured_unknown = 0;
    int differences = 0;

    if (!$value$plusargs("protocol=%s", protocol)) protocol = "dead_cycle";
    if (!$value$plusargs("mode=%s", mode)) mode = "compare";
    if (!$value$plusargs("corner=%s", corner)) corner = "reference";
    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "scan_shift: no +stream=FILE");
    if (protocol != "dead_cycle" && protocol != "no_dead_cycle") $fatal(1, "scan_shift: unknown protocol %s", protocol);
    if (mode != "record" && mode != "compare") $fatal(1, "scan_shift: unknown mode %s", mode);
    #1;
    $display("scan_shift: %0d chains, %0d to %0d flops, protocol %s, mode %s", CHAINS, shortest, longest,
             protocol, mode);

    // Load, then capture between the scan_en changes
    scan_in = pattern(1, 0);
    for (int shift = 1; shift <= longest; shift++) begin
      slot(1, pattern(1, shift), 0, protocol == "no_dead_cycle" && shift == longest, 0);
    end
    if (protocol == "dead_cycle") begin
      dead_slot(0);
      slot(1, pattern(2, 0), 1);
      dead_slot(1);
    end else begin
      slot(1, pattern(2, 0), 1, 1, 1);
    end

    // Unload with the next load behind it, then flush that load out
    unload_in.push_back(pattern(2, 0));
    watch = 1;
    for (int shift = 1; shift <= longest; shift++) begin
      slot(1, shift < longest ? pattern(2, shift) : '0, 1);
      if (shift < longest) unload_in.push_back(pattern(2, shift));
    end
    for (int shift = 1; shift <= longest; shift++) begin
      slot(1, '0, 1);
    end
    watch = 0;

    // The second load must leave each chain after exactly its length, inverted once per flop
    foreach (chain_errors[chain]) begin
      int length = CHAIN_LENGTH[chain];
      chain_errors[chain] = 0;
      for (int bit_index = 0; bit_index < longest; bit_index++) begin
        logic expected = unload_in[bit_index][chain] ^ length[0];
        logic seen = samples[bit_index + length][chain];
        if (seen !== expected) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= 2) begin
            $display("scan_shift: chain %0d bit %0d of the second load left as %b, not %b", chain, bit_index, seen, expected);
          end
        end
      end
      if (chain_errors[chain]) errors++;
      for (int index = 0; index < length; index++) captured_unknown += $isunknown(samples[index][chain]);
    end
    $display("scan_shift: %0d of %0d chains pass the load and unload; %0d captured bits are X", CHAINS - errors, CHAINS,
             captured_unknown);

    // Stagger between the chains
    begin
      realtime earliest = PERIOD;
      realtime latest = 0;
      string line = "";
      foreach (latency[chain]) begin
        if (latency[chain] < earliest) earliest = latency[chain];
        if (latency[chain] > latest) latest = latency[chain];
        line = {line, $sformatf(" %0.3f", latency[chain])};
      end
      $display("scan_shift: latest scan_out change after a shift edge, chains 0 to 15, ns:%s", line);
      stagger = latest - earliest;
      if (`LINE_STAGE_RISE_NS > 0 && stagger < `LINE_STAGE_RISE_NS) begin
        $display("scan_shift: no stagger between the chains: the netlist has no delay line");
        no_stagger = 1;
      end
    end

    // Captured values against the aligned reference
    if (mode == "record") begin
      stream = $fopen(stream_file, "w");
      foreach (samples[index]) $fdisplay(stream, "%b", samples[index]);
      $fclose(stream);
      $display("scan_shift: %0d samples recorded in %s", samples.size(), stream_file);
    end else begin
      logic [15:0] reference;
      int index = 0;
      stream = $fopen(stream_file, "r");
      if (!stream) $fatal(1, "scan_shift: no reference stream %s", stream_file);
      while ($fscanf(stream, "%b\n", reference) == 1) begin
        if (index >= samples.size() || samples[index] !== reference) begin
          differences++;
          if (differences <= REPORT_LIMIT) begin
            $display("scan_shift: sample %0d is %b, the reference %b", index, index < samples.size() ? samples[index] : 'z,
                     reference);
          end
        end
        index++;
      end
      $fclose(stream);
      if (index != samples.size()) begin
        $display("scan_shift: the reference has %0d samples, this run %0d", index, samples.size());
        differences++;
      end
      $display("scan_shift: %0d of %0d samples differ from the reference", differences, samples.size());
    end

    $display("RESULT scan shift %s %s: %0d of %0d chains fail, %0d of %0d samples differ, stagger %0.3f ns%s, limit 0, %s",
             corner, protocol, errors, CHAINS, differences, samples.size(), stagger, no_stagger ? " (no delay line)" : "",
             errors || differences || no_stagger ? "FAIL" : "PASS");
    if (errors || differences || no_stagger) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule

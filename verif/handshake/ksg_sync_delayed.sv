// Simulation model of ksg_sync with a wire delay per bit and random resolution near the clock edge
`timescale 1ns / 1ps

// Delays given with +sync_delay=PATH:BIT:PS, where PATH matches the end of the
// synchronizer's instance path. Every instance records the entries it applies,
// so that the testbench can tell an entry that nothing took.
package ksg_sync_delay_pkg;

  // first flop input that changed this close before the edge resolves at random
  localparam real RESOLUTION_NS = 0.015;

  // highest bit probed for an entry, beyond the widest synchronizer
  localparam int PROBE_BITS = 64;

  string applied[string];
  string ignored[string];
  int errors = 0;

  // Digits only, optionally followed by "ps"; returns -1 on anything else.
  function automatic int parse_ps(string text);
    int value;
    int length;
    length = text.len();
    if (length > 2 && text.substr(length - 2, length - 1) == "ps") begin
      text = text.substr(0, length - 3);
      length = text.len();
    end
    if (length == 0 || length > 6) return -1;
    value = 0;
    for (int i = 0; i < length; i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
      value = value * 10 + (text[i] - "0");
    end
    return value;
  endfunction

endpackage

module ksg_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  import ksg_sync_delay_pkg::*;

  real delay_ns[WIDTH];
  logic [WIDTH-1:0] late;
  realtime changed[WIDTH];
  logic [WIDTH-1:0] first;

  // Every dot-separated tail of the instance path is a key that an entry may name.
  function automatic void read_delays(string path);
    string tail;
    string text;
    int ps;
    for (int i = 0; i < WIDTH; i++) delay_ns[i] = 0.0;
    for (int start = 0; start < path.len(); start++) begin
      if (start != 0 && path[start - 1] != ".") continue;
      tail = path.substr(start, path.len() - 1);
      for (int bit_index = 0; bit_index < PROBE_BITS; bit_index++) begin
        if (!$value$plusargs($sformatf("sync_delay=%s:%0d:%%s", tail, bit_index), text)) continue;
        ps = parse_ps(text);
        if (ps < 0) begin
          $error("sync_delay: cannot read the delay '%s' of %s bit %0d", text, tail, bit_index);
          errors++;
          continue;
        end
        if (bit_index >= WIDTH) begin
          $display("NOTE sync_delay: %s has %0d bits, the %0d ps on bit %0d are ignored", path, WIDTH, ps, bit_index);
          ignored[$sformatf("%s:%0d", tail, bit_index)] = path;
          continue;
        end
        delay_ns[bit_index] = ps / 1000.0;
        applied[$sformatf("%s:%0d", tail, bit_index)] = path;
        $display("sync_delay: %s bit %0d delayed by %0d ps", path, bit_index, ps);
      end
    end
  endfunction

  initial read_delays($sformatf("%m"));

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    // A value set before the first change of d would otherwise leave the chain unknown.
    initial begin
      changed[i] = -1.0;
      #0 late[i] = d[i];
    end

    // transport delay, so that every change arrives even when changes come closer than the delay
    always @(d[i]) begin
      if (delay_ns[i] == 0.0) late[i] = d[i];
      else late[i] <= #(delay_ns[i]) d[i];
    end

    always @(late[i]) changed[i] = $realtime;

    always @(posedge clk) begin
      if (changed[i] >= 0.0 && $realtime - changed[i] <= RESOLUTION_NS) first[i] <= 1'($urandom);
      else first[i] <= late[i];
      q[i] <= first[i];
    end
  end

endmodule

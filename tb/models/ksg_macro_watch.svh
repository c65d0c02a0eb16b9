// Clock and enable counts of every macro model, read by the testbench
`ifndef KSG_MACRO_WATCH_SVH
`define KSG_MACRO_WATCH_SVH
package ksg_macro_watch;

  localparam int PINS = 32;

  // one entry per clock pin, in the order the models start
  int pins = 0;
  string pin_name [PINS];
  longint unsigned clock_edges [PINS];

  // clock edges with an access enabled, over all macros
  longint unsigned enabled_edges = 0;

  function automatic int add_pin(string name);
    int index;
    index = pins;
    if (index < PINS) pin_name[index] = name;
    pins++;
    return index;
  endfunction

  function automatic void clock_edge(int index, bit enabled);
    if (index < PINS) clock_edges[index]++;
    if (enabled) enabled_edges++;
  endfunction

endpackage
`endif

// Simulation model of the kit macro fakeram7_64x256, matched to its Liberty: one port,
// read data registered on the rising clock edge, a write replaces the word and
// leaves rd_out unchanged.
`include "ksg_macro_watch.svh"

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  `include "ksg_sram_fault.svh"

  logic [255:0] mem [0:63];
  bit fault;

  initial fault = sram_fault_here($sformatf("%m"));

  int watch_pin;

  initial watch_pin = ksg_macro_watch::add_pin($sformatf("%m"));

  always @(posedge clk) ksg_macro_watch::clock_edge(watch_pin, ce_in);

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (fault && addr_in == 5) ? (mem[addr_in] | 256'd1) : mem[addr_in];
    end
  end

endmodule

// Simulation model of the kit macro fakeram_256x64, matched to its Liberty: one port,
// read data registered on the rising clock edge, a write replaces the word and
// leaves rd_out unchanged.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  `include "ksg_sram_fault.svh"

  logic [63:0] mem [0:255];
  bit fault;

  initial fault = sram_fault_here($sformatf("%m"));

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (fault && addr_in == 5) ? (mem[addr_in] | 64'd1) : mem[addr_in];
    end
  end

endmodule

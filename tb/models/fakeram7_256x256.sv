// Simulation model of the kit macro fakeram7_256x256, matched to its Liberty: one port,
// read data registered on the rising clock edge, a write replaces the word and
// leaves rd_out unchanged.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  `include "ksg_sram_fault.svh"

  logic [255:0] mem [0:255];
  bit fault;

  initial fault = sram_fault_here($sformatf("%m"));

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (fault && addr_in == 5) ? (mem[addr_in] | 256'd1) : mem[addr_in];
    end
  end

endmodule

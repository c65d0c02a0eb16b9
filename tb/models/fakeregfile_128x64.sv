// Simulation model of the kit macro fakeregfile_128x64, matched to its Liberty:
// a write port on wclk with a bit mask and a read port on rclk, read data
// registered on the rising edge. A read of the word written at the same edge
// returns the old contents.
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  `include "ksg_sram_fault.svh"

  logic [63:0] mem [0:127];
  bit fault;

  initial fault = sram_fault_here($sformatf("%m"));

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (fault && raddr_in == 5) ? (mem[raddr_in] | 64'd1) : mem[raddr_in];
    end
  end

endmodule

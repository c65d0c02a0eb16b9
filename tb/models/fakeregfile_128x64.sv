// Simulation model of the kit macro fakeregfile_128x64, matched to its Liberty:
// a write port on wclk with a bit mask and a read port on rclk, read data
// registered on the rising edge. A read of the word written at the same edge
// returns the old contents.
`include "ksg_macro_watch.svh"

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

  int watch_write;
  int watch_read;

  initial begin
    watch_write = ksg_macro_watch::add_pin($sformatf("%m.wclk"));
    watch_read = ksg_macro_watch::add_pin($sformatf("%m.rclk"));
  end

  always @(posedge wclk) ksg_macro_watch::clock_edge(watch_write, wen_in);
  always @(posedge rclk) ksg_macro_watch::clock_edge(watch_read, ren_in);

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

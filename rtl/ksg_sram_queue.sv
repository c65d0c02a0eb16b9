// fakeregfile_128x64 behind its BIST multiplexer and test-mode disable
module ksg_sram_queue (
  input  logic clk,
  input  logic test_mode,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic bist_sel,
  input  logic bist_wen,
  input  logic [6:0] bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic bist_ren,
  input  logic [6:0] bist_raddr
);

  logic macro_wen;
  logic macro_ren;
  logic [6:0] macro_waddr;
  logic [6:0] macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // every input constant in test mode, so no path crosses a shift group into the macro
  always_comb begin
    if (test_mode) begin
      macro_wen = 1'b0;
      macro_ren = 1'b0;
      macro_waddr = '0;
      macro_raddr = '0;
      macro_wdata = '0;
    end else if (bist_sel) begin
      macro_wen = bist_wen;
      macro_ren = bist_ren;
      macro_waddr = bist_waddr;
      macro_raddr = bist_raddr;
      macro_wdata = bist_wdata;
    end else begin
      macro_wen = wen;
      macro_ren = ren;
      macro_waddr = waddr;
      macro_raddr = raddr;
      macro_wdata = wdata;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(macro_rdata),
    .wen_in(macro_wen),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

  // no unknown read data reaches a register in test mode
  assign rdata = test_mode ? '0 : macro_rdata;

endmodule

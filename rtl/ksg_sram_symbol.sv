// fakeram7_64x256 behind its BIST multiplexer and test-mode disable
module ksg_sram_symbol (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [255:0] bist_wdata
);

  logic macro_ce;
  logic macro_we;
  logic [5:0] macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  // every input constant in test mode, so no path crosses a shift group into the macro
  always_comb begin
    if (test_mode) begin
      macro_ce = 1'b0;
      macro_we = 1'b0;
      macro_addr = '0;
      macro_wdata = '0;
    end else if (bist_sel) begin
      macro_ce = bist_ce;
      macro_we = bist_we;
      macro_addr = bist_addr;
      macro_wdata = bist_wdata;
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram7_64x256 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // no unknown read data reaches a register in test mode
  assign rdata = test_mode ? '0 : macro_rdata;

endmodule

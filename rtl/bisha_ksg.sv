// BISHA-KSG kill-switch and cancel-on-disconnect engine
module bisha_ksg #(
  parameter int KILL_SLOTS = 4
) (
  // clocks, resets and test
  input  logic core_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic tap_tck,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  input  logic tap_trst_n,

  // orders
  input  logic ord_in_valid,
  output logic ord_in_ready,
  input  logic [127:0] ord_in_data,
  output logic ord_out_valid,
  output logic [127:0] ord_out_data,
  output logic [7:0] ord_out_verdict,

  // retire ports
  input  logic [3:0] ret_valid,
  input  logic [63:0] ret_data,

  // kill commands
  input  logic kill_valid,
  output logic kill_ready,
  input  logic [31:0] kill_data,
  output logic kill_ack_valid,
  output logic [31:0] kill_ack_data,

  // cancels to the exchange ports
  output logic [3:0] cxl_valid,
  output logic [127:0] cxl_data,
  input  logic [3:0] cxl_credit,

  // configuration ring
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data
);

  // provisional: ports only, units follow
  assign scan_out = '0;
  assign tap_tdo = 1'b0;
  assign ord_in_ready = 1'b0;
  assign ord_out_valid = 1'b0;
  assign ord_out_data = '0;
  assign ord_out_verdict = '0;
  assign kill_ready = 1'b0;
  assign kill_ack_valid = 1'b0;
  assign kill_ack_data = '0;
  assign cxl_valid = '0;
  assign cxl_data = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;

endmodule

// Small stitched stand-in for bisha_ksg: the real clock roots and delay lines, sixteen short chains
`timescale 1ns / 1ps

module ksg_scan_example (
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
  input  logic ord_in_valid,
  output logic ord_in_ready,
  input  logic [127:0] ord_in_data,
  output logic ord_out_valid,
  output logic [127:0] ord_out_data,
  output logic [7:0] ord_out_verdict,
  input  logic [3:0] ret_valid,
  input  logic [63:0] ret_data,
  input  logic kill_valid,
  output logic kill_ready,
  input  logic [31:0] kill_data,
  output logic kill_ack_valid,
  output logic [31:0] kill_ack_data,
  output logic [3:0] cxl_valid,
  output logic [127:0] cxl_data,
  input  logic [3:0] cxl_credit,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data
);

  assign tap_tdo = 0;
  assign ord_in_ready = 0;
  assign ord_out_valid = 0;
  assign ord_out_data = '0;
  assign ord_out_verdict = '0;
  assign kill_ready = 0;
  assign kill_ack_valid = 0;
  assign kill_ack_data = '0;
  assign cxl_valid = '0;
  assign cxl_data = '0;
  assign ring_out_valid = 0;
  assign ring_out_data = '0;

  // Delay lines of 7, 14 and 21 stages with their bypass, as in the design
  wire [3:0] scan_root;
  wire [3:0] clk_group;
  wire clk_ring;
  wire scan_en_n;
  wire test_mode_n;

  assign scan_root[0] = scan_clk;

  INVx1_ASAP7_75t_R u_scan_en_n (.Y(scan_en_n), .A(scan_en));
  INVx1_ASAP7_75t_R u_test_mode_n (.Y(test_mode_n), .A(test_mode));

  for (genvar group = 1; group < 4; group++) begin : g_line
    wire [7 * group:0] tap;
    assign tap[0] = scan_clk;
    for (genvar stage = 0; stage < 7 * group; stage++) begin : g_stage
      HB4xp67_ASAP7_75t_R u_delay (.Y(tap[stage + 1]), .A(tap[stage]));
    end
    AO22x2_ASAP7_75t_R u_bypass (.Y(scan_root[group]), .A1(scan_clk), .A2(scan_en_n), .B1(tap[7 * group]), .B2(scan_en));
  end

  for (genvar group = 0; group < 4; group++) begin : g_root
    AO22x2_ASAP7_75t_R u_clk_mux (.Y(clk_group[group]), .A1(core_clk), .A2(test_mode_n), .B1(scan_root[group]), .B2(test_mode));
  end
  AO22x2_ASAP7_75t_R u_clk_mux_ring (.Y(clk_ring), .A1(ring_clk), .A2(test_mode_n), .B1(scan_root[3]), .B2(test_mode));

  // Chain k in group k / 4 with 3 + k % 4 flops; the last chain on the ring root.
  // Each D pin takes two flops of other groups, so capture crosses groups.
  wire [15:0][5:0] flop_qn;

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    localparam int LENGTH = 3 + chain % 4;
    wire clock = chain == 15 ? clk_ring : clk_group[chain / 4];
    wire [LENGTH:0] link;
    wire [LENGTH - 1:0] data;
    BUFx2_ASAP7_75t_R u_in (.Y(link[0]), .A(scan_in[chain]));
    for (genvar position = 0; position < LENGTH; position++) begin : g_flop
      XOR2xp5_ASAP7_75t_R u_data (.Y(data[position]), .A(flop_qn[(chain + 5) % 16][0]),
                                  .B(flop_qn[(chain + 6) % 16][position % 3]));
      SDFHx1_ASAP7_75t_R u_flop (.QN(link[position + 1]), .D(data[position]), .SE(scan_en), .SI(link[position]), .CLK(clock));
      assign flop_qn[chain][position] = link[position + 1];
    end
    for (genvar spare = LENGTH; spare < 6; spare++) begin : g_spare
      assign flop_qn[chain][spare] = 1'b0;
    end
    BUFx2_ASAP7_75t_R u_out (.Y(scan_out[chain]), .A(link[LENGTH]));
  end

endmodule

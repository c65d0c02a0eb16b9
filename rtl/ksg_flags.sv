// Desk, firm and session kill flags with their read multiplexers
module ksg_flags
  import ksg_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // read ports of the verdict pipeline
  input  logic [7:0] session_read,
  output logic session_killed,
  input  logic [7:0] desk_read,
  output logic desk_killed,
  input  logic [5:0] firm_read,
  output logic firm_killed,

  // write port of the kill manager
  input  logic flag_we,
  input  logic [2:0] flag_level,
  input  logic [7:0] flag_node,
  input  logic flag_set
);

  logic [255:0] session_flags;
  logic [255:0] desk_flags;
  logic [63:0] firm_flags;

  // Write selects, decoded in two levels: a group of 32 flags, then the flag within it. The
  // kill manager writes only firm, desk and session flags here.
  logic [1:0] firm_group;
  logic [7:0] desk_group;
  logic [7:0] session_group;
  logic [31:0] flag_low;

  always_comb begin
    firm_group = '0;
    desk_group = '0;
    session_group = '0;
    if (flag_we) begin
      if (flag_level == LEVEL_FIRM) begin
        firm_group = 2'b1 << flag_node[5];
      end else if (flag_level == LEVEL_DESK) begin
        desk_group = 8'b1 << flag_node[7:5];
      end else begin
        session_group = 8'b1 << flag_node[7:5];
      end
    end
    flag_low = 32'b1 << flag_node[4:0];
  end

  // One clock gate for each group of 32 flags, opened by a write of the group or the reset. Every
  // flag keeps its own write select under the gate.
  for (genvar g = 0; g < 2; g++) begin : g_firm
    logic group_clk;

    ksg_clock_gate u_gate (
      .clk(clk),
      .enable(firm_group[g] || rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < 32; j++) begin
        if (rst) begin
          firm_flags[32 * g + j] <= 1'b0;
        end else if (firm_group[g] && flag_low[j]) begin
          firm_flags[32 * g + j] <= flag_set;
        end
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_desk
    logic group_clk;

    ksg_clock_gate u_gate (
      .clk(clk),
      .enable(desk_group[g] || rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < 32; j++) begin
        if (rst) begin
          desk_flags[32 * g + j] <= 1'b0;
        end else if (desk_group[g] && flag_low[j]) begin
          desk_flags[32 * g + j] <= flag_set;
        end
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_session
    logic group_clk;

    ksg_clock_gate u_gate (
      .clk(clk),
      .enable(session_group[g] || rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < 32; j++) begin
        if (rst) begin
          session_flags[32 * g + j] <= 1'b0;
        end else if (session_group[g] && flag_low[j]) begin
          session_flags[32 * g + j] <= flag_set;
        end
      end
    end
  end

  assign session_killed = session_flags[session_read];
  assign desk_killed = desk_flags[desk_read];
  assign firm_killed = firm_flags[firm_read];

endmodule

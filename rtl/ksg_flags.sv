// Desk, firm and session kill flags with their read multiplexers
module ksg_flags
  import ksg_pkg::*;
(
  input  logic clk,
  input  logic rst,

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

  // the kill manager writes only firm, desk and session flags here
  always_ff @(posedge clk) begin
    if (rst) begin
      session_flags <= '0;
      desk_flags <= '0;
      firm_flags <= '0;
    end else if (flag_we) begin
      if (flag_level == LEVEL_FIRM) begin
        firm_flags[flag_node[5:0]] <= flag_set;
      end else if (flag_level == LEVEL_DESK) begin
        desk_flags[flag_node] <= flag_set;
      end else begin
        session_flags[flag_node] <= flag_set;
      end
    end
  end

  assign session_killed = session_flags[session_read];
  assign desk_killed = desk_flags[desk_read];
  assign firm_killed = firm_flags[firm_read];

endmodule

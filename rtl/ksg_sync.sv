// Two-flop synchronizer, one independent chain per bit
module ksg_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;

  // Each kit flop inverts, so the pair hands the level through unchanged.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_first (
      .QN(first_n[i]),
      .D(d[i]),
      .CLK(clk)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .QN(q[i]),
      .D(first_n[i]),
      .CLK(clk)
    );
  end

endmodule

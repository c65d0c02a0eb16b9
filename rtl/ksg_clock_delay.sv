// Shift-clock delay line for the group stagger, bypassed while scan_en is low
module ksg_clock_delay #(
  parameter int STAGES = 7
) (
  input  logic clk,
  input  logic scan_en,
  output logic clk_out
);

  logic [STAGES:0] tap;

  assign tap[0] = clk;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    HB4xp67_ASAP7_75t_R u_delay (
      .Y(tap[i+1]),
      .A(tap[i])
    );
  end

  // scan_en changes only while scan_clk is low and every delayed edge has passed
  ksg_clock_mux u_bypass (
    .clk0(clk),
    .clk1(tap[STAGES]),
    .select(scan_en),
    .clk_out(clk_out)
  );

endmodule

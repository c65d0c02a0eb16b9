// Pin reset to an active-high synchronous reset, two flops deep
module ksg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  ksg_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  INVx1_ASAP7_75t_R u_polarity (
    .Y(rst),
    .A(rst_n_sync)
  );

endmodule

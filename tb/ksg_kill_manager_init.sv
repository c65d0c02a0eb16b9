// Kill manager property: no sweep record carries a release mark during the initialization after reset
module ksg_kill_manager_init (
  input logic clk,
  input logic rst,
  input logic [2:0] state_q,
  input logic [15:0] rec_mark
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) p_reset_first: assume (rst);
  always_comb if (started && state_q == 3'd0) p_init_unmarked: assert (rec_mark == 16'd0);

endmodule

bind ksg_kill_manager ksg_kill_manager_init u_init_property (
  .clk(clk),
  .rst(rst),
  .state_q(state_q),
  .rec_mark(rec_mark)
);

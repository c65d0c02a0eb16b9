// Live bank: a row group that is not written keeps its handle states and ports
module ksg_live_bank_hold (
  input logic rst,
  input logic [15:0] group_write,
  input logic [255:0] acc_line,
  input logic [255:0] state0,
  input logic [255:0] state1,
  input logic [255:0] state0_next,
  input logic [255:0] state1_next
);

  for (genvar g = 0; g < 16; g++) begin : g_group
    always_comb if (!rst && !group_write[g]) begin
      p_state0_held: assert (state0_next[16 * g +: 16] == state0[16 * g +: 16]);
      p_state1_held: assert (state1_next[16 * g +: 16] == state1[16 * g +: 16]);
      p_ports_held: assert (acc_line[16 * g +: 16] == '0);
    end
  end

endmodule

bind ksg_live_bank ksg_live_bank_hold u_hold (
  .rst(rst),
  .group_write(group_write),
  .acc_line(acc_line),
  .state0(state0),
  .state1(state1),
  .state0_next(state0_next),
  .state1_next(state1_next)
);

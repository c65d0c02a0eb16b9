// Clock gate stand-in for the proofs: the gate is always open
// The bank's row groups and the kill manager's ring, record, queue, job and cfg registers keep their own
// load condition behind the gate, so an extra edge reloads what they hold. The kill manager's word_q and
// ack_data_q have none, but they only drive outputs and reach no property here.
module ksg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

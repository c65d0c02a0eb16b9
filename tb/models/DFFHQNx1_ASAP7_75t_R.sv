// Behavioural model of the kit cell of the same name
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always @(posedge CLK) begin
    QN <= !D;
  end

endmodule

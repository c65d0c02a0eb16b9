// Behavioural model of the kit cell of the same name
module HB4xp67_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

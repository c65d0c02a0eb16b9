// Delay-line buffer with the stage delay of one corner, in place of the kit's zero-delay model
`timescale 1ns / 1ps
`include "line_delay.svh"

module HB4xp67_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign #(`LINE_STAGE_RISE_NS, `LINE_STAGE_FALL_NS) Y = A;

endmodule

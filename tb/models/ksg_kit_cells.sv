// Behavioural models of the kit cells in the clock, reset and synchronizer wrappers
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always @(posedge CLK) begin
    QN <= !D;
  end

endmodule

// The enable latch updates with a nonblocking assignment, so that it opens
// after the flip-flops of the same edge have taken their values.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= ENA || SE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule

module HB4xp67_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

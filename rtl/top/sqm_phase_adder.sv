// Alignment phase adder

module sqm_phase_adder (
  input  logic [31:0] phase,
  input  logic [31:0] rate,
  output logic [31:0] sum,
  output logic        carry
);

  // Add as unsigned words and keep the carry out
  assign {carry, sum} = {1'b0, phase} + {1'b0, rate};

endmodule

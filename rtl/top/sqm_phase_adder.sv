// Alignment phase adder, one byte

module sqm_phase_adder (
  input  logic [7:0] phase,
  input  logic [7:0] rate,
  input  logic       carry_in,
  output logic [7:0] sum,
  output logic       carry_out
);

  // Add as unsigned bytes and keep the carry out
  assign {carry_out, sum} = {1'b0, phase} + {1'b0, rate} + {8'b0, carry_in};

endmodule

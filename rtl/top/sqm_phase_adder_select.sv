// Alignment phase select on the top byte's carry

module sqm_phase_adder_select (
  input  logic        carry,
  input  logic [33:0] plain,
  input  logic [33:0] carried,
  output logic [33:0] selected
);

  // Take the outcome that the carry into the top byte chose
  assign selected = carry ? carried : plain;

endmodule

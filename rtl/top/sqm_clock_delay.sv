// Clock balance delay

module sqm_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Stand in for the divider flop's clock-to-output
  sg13g2_dlygate4sd1_1 u_delay (
    .X (clk_out),
    .A (clk_in)
  );

endmodule

// Hold delay cells

module sqm_hold_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Delay each bit by one cell
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dlygate4sd3_1 u_delay (
      .X (data_out[i]),
      .A (data_in[i])
    );
  end

endmodule

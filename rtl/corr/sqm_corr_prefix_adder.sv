// Parallel prefix adder

module sqm_corr_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  // Form the bit generate and propagate terms
  assign half_sum           = augend ^ addend;
  assign group_generate[0]  = augend & addend;
  assign group_propagate[0] = half_sum;

  // Double the group span at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    sqm_corr_prefix_level #(
      .WIDTH    (WIDTH),
      .DISTANCE (1 << l)
    ) u_level (
      .generate_in   (group_generate[l]),
      .propagate_in  (group_propagate[l]),
      .generate_out  (group_generate[l + 1]),
      .propagate_out (group_propagate[l + 1])
    );
  end

  // Add the carry into each bit
  assign sum   = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry = group_generate[LEVELS][WIDTH-1];

endmodule

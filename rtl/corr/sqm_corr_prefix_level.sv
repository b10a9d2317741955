// Carry prefix level

// Map each level apart, so that synthesis keeps the prefix tree instead of
// folding it back into a ripple carry, which it would do to save area.
(* keep_hierarchy *)
module sqm_corr_prefix_level #(
  parameter int WIDTH    = 32,
  parameter int DISTANCE = 1
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,
  output logic [WIDTH-1:0] propagate_out
);

  // Combine each bit with the group DISTANCE bits below it. The next level reads the
  // propagate terms only from twice that distance up, so the lower ones pass unchanged.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i >= DISTANCE) begin : g_combine
      assign generate_out[i] = generate_in[i] | (propagate_in[i] & generate_in[i - DISTANCE]);
    end else begin : g_pass
      assign generate_out[i] = generate_in[i];
    end
    if (i >= 2 * DISTANCE) begin : g_span
      assign propagate_out[i] = propagate_in[i] & propagate_in[i - DISTANCE];
    end else begin : g_keep
      assign propagate_out[i] = propagate_in[i];
    end
  end

endmodule

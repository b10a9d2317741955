// Toggle to pulse

module sqm_toggle_pulse (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic toggle_seen;

  // Remember the toggle as last sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle;
    end
  end

  // Pulse in the first cycle that sees a new value
  assign pulse = toggle ^ toggle_seen;

endmodule

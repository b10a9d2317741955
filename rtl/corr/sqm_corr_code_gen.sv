// Spreading code generator step

module sqm_corr_code_gen #(
  parameter int BAND = 0,
  parameter int WIDTH = (BAND == 0) ? 10 : 13
) (
  input  logic [WIDTH-1:0] register_a,
  input  logic [WIDTH-1:0] register_b,
  input  logic [4:0]       overlay_index,
  input  logic [WIDTH-1:0] prn_init,
  input  logic             chip_tick,
  input  logic             code_epoch,
  output logic [WIDTH-1:0] register_a_next,
  output logic [WIDTH-1:0] register_b_next,
  output logic [4:0]       overlay_index_next,
  output logic             code_bit
);

  // NH20 overlay of the L5 pilot, bit 0 first (IS-GPS-705, section 3.3.2)
  localparam logic [31:0] NH20_SEQUENCE = 32'h0007_2B20;

  // XA state at chip 8189, after which the short cycle restarts XA (IS-GPS-705, section 3.3.2)
  localparam logic [12:0] XA_LAST_STATE = 13'h17FF;

  logic feedback_a;
  logic feedback_b;
  logic restart_a;

  // Form the feedback, stage n at bit n-1 (IS-GPS-200, section 3.3.2.3)
  if (BAND == 0) begin : g_l1
    assign feedback_a = register_a[2] ^ register_a[9];
    assign feedback_b = register_b[1] ^ register_b[2] ^ register_b[5] ^ register_b[7] ^ register_b[8] ^ register_b[9];
    assign restart_a  = 1'b0;
  end else begin : g_l5
    assign feedback_a = register_a[8] ^ register_a[9] ^ register_a[11] ^ register_a[12];
    assign feedback_b = register_b[0] ^ register_b[2] ^ register_b[3] ^ register_b[5] ^ register_b[6] ^ register_b[7] ^ register_b[11] ^ register_b[12];
    assign restart_a  = (register_a == XA_LAST_STATE[WIDTH-1:0]);
  end

  // Restart at the code epoch, else step on each chip
  always_comb begin
    register_a_next = register_a;
    register_b_next = register_b;
    if (code_epoch) begin
      register_a_next = '1;
      register_b_next = prn_init;
    end else if (chip_tick) begin
      register_a_next = restart_a ? '1 : {register_a[WIDTH-2:0], feedback_a};
      register_b_next = {register_b[WIDTH-2:0], feedback_b};
    end
  end

  // Advance the overlay bit at each code epoch
  always_comb begin
    overlay_index_next = overlay_index;
    if (code_epoch) begin
      overlay_index_next = (overlay_index == 5'd19) ? 5'd0 : overlay_index + 5'd1;
    end
  end

  // Output the last stages, with the overlay removed on L5
  if (BAND == 0) begin : g_l1_bit
    assign code_bit = register_a_next[WIDTH-1] ^ register_b_next[WIDTH-1];
  end else begin : g_l5_bit
    assign code_bit = register_a_next[WIDTH-1] ^ register_b_next[WIDTH-1] ^ NH20_SEQUENCE[overlay_index_next];
  end

endmodule

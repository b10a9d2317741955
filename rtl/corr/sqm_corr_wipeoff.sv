// Carrier wipe-off

module sqm_corr_wipeoff (
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  input  logic        [2:0] octant,
  output logic signed [6:0] wiped_i,
  output logic signed [6:0] wiped_q
);

  logic signed [2:0] cosine;
  logic signed [2:0] sine;

  // Look up the two-bit cosine and sine of the octant
  always_comb begin
    case (octant)
      3'd0: begin cosine = 3'sd2;  sine = 3'sd1;  end
      3'd1: begin cosine = 3'sd1;  sine = 3'sd2;  end
      3'd2: begin cosine = -3'sd1; sine = 3'sd2;  end
      3'd3: begin cosine = -3'sd2; sine = 3'sd1;  end
      3'd4: begin cosine = -3'sd2; sine = -3'sd1; end
      3'd5: begin cosine = -3'sd1; sine = -3'sd2; end
      3'd6: begin cosine = 3'sd1;  sine = -3'sd2; end
      default: begin cosine = 3'sd2; sine = -3'sd1; end
    endcase
  end

  // Rotate the sample by the negative carrier phase
  assign wiped_i = sample_i * cosine + sample_q * sine;
  assign wiped_q = sample_q * cosine - sample_i * sine;

endmodule

// Engine divider for the correlation-shape ratios

module sqm_engine_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        usable,
  input  logic [31:0] tap_first,
  input  logic [31:0] tap_early,
  input  logic [31:0] tap_prompt,
  input  logic [31:0] tap_late,
  input  logic [31:0] tap_last,
  output logic [31:0] symmetry,
  output logic [31:0] ratio,
  output logic [31:0] early_late,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ITERATE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic        gated_clk;
  logic [1:0]  job;
  logic [3:0]  count;
  logic        negative;
  logic        overflow;
  logic [31:0] remainder;
  logic [19:0] dividend_left;
  logic [31:0] quotient;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [32:0] numerator;
  logic [32:0] magnitude;
  logic [32:0] first_shifted;
  logic [32:0] first_difference;
  logic [31:0] first_remainder;
  logic [32:0] second_shifted;
  logic [32:0] second_difference;
  logic [31:0] second_remainder;
  logic [31:0] saturated;

  // Clock the unit only while it works
  sqm_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | (phase != IDLE)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Form the job's numerator in 33 bits: first minus last, first plus last, early minus late
  assign minuend = (job == 2'd2) ? tap_early : tap_first;
  assign subtrahend = (job == 2'd2) ? tap_late : tap_last;
  assign numerator = (job == 2'd1) ? {minuend[31], minuend} + {subtrahend[31], subtrahend}
                                   : {minuend[31], minuend} - {subtrahend[31], subtrahend};

  assign magnitude = numerator[32] ? -numerator : numerator;

  // Divide two quotient bits a cycle, restoring
  assign first_shifted = {remainder, dividend_left[19]};
  assign first_difference = first_shifted - {1'b0, tap_prompt};
  assign first_remainder = first_difference[32] ? first_shifted[31:0] : first_difference[31:0];
  assign second_shifted = {first_remainder, dividend_left[18]};
  assign second_difference = second_shifted - {1'b0, tap_prompt};
  assign second_remainder = second_difference[32] ? second_shifted[31:0] : second_difference[31:0];

  // Saturate the signed quotient to 32 bits
  always_comb begin
    if (negative) begin
      if (overflow || (quotient[31] && (quotient[30:0] != '0))) begin
        saturated = 32'h8000_0000;
      end else begin
        saturated = -quotient;
      end
    end else begin
      if (overflow || quotient[31]) begin
        saturated = 32'h7fff_ffff;
      end else begin
        saturated = quotient;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      job <= '0;
      count <= '0;
      negative <= 1'b0;
      overflow <= 1'b0;
      remainder <= '0;
      dividend_left <= '0;
      quotient <= '0;
      symmetry <= '0;
      ratio <= '0;
      early_late <= '0;
    end else if (start) begin
      job <= '0;
      if (usable) begin
        phase <= SETUP;
        done <= 1'b0;
      end else begin
        phase <= IDLE;
        done <= 1'b1;
        symmetry <= '0;
        ratio <= '0;
        early_late <= '0;
      end
    end else begin
      case (phase)
        SETUP: begin
          // Scale by 4096 and split the dividend at bit 32
          negative <= numerator[32];
          overflow <= ({19'b0, magnitude[32:20]} >= tap_prompt);
          remainder <= {19'b0, magnitude[32:20]};
          dividend_left <= magnitude[19:0];
          count <= '0;
          phase <= ITERATE;
        end
        ITERATE: begin
          remainder <= second_remainder;
          dividend_left <= {dividend_left[17:0], 2'b00};
          quotient <= {quotient[29:0], ~first_difference[32], ~second_difference[32]};
          count <= count + 4'd1;
          if (count == 4'd15) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          case (job)
            2'd0: symmetry <= saturated;
            2'd1: ratio <= saturated;
            default: early_late <= saturated;
          endcase
          job <= job + 2'd1;
          if (job == 2'd2) begin
            phase <= IDLE;
            done <= 1'b1;
          end else begin
            phase <= SETUP;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule

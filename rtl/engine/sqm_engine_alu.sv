// Engine arithmetic unit

module sqm_engine_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  shift,
  input  logic        subtract,
  input  logic        borrow,
  input  logic        magnitude,
  input  logic        fold,
  input  logic [31:0] fold_input,
  input  logic [31:0] code_period,
  output logic [31:0] result,
  output logic        exceeds
);

  logic [31:0] shifted;
  logic        negate;
  logic [31:0] addend;
  logic        addend_sign;
  logic        carry;
  logic [31:0] sum;
  logic [31:0] half_period;
  logic        above;
  logic        below;
  logic [31:0] folded;

  // Shift operand b right, keeping its sign
  assign shifted = $signed(operand_b) >>> shift;

  // Add or subtract, a unsigned and b signed
  assign negate = magnitude ? ~operand_b[31] : subtract;
  assign addend = negate ? ~shifted : shifted;
  assign addend_sign = negate ? ~shifted[31] : shifted[31];
  assign {carry, sum} = {1'b0, operand_a} + {1'b0, addend} + {32'b0, negate & ~borrow};

  // Flag a magnitude of b above the threshold a, the sign of the sum in 34 bits
  assign exceeds = addend_sign & ~carry;

  // Fold a distance into half a code period either side of zero
  assign half_period = {1'b0, code_period[31:1]};
  assign above = !fold_input[31] && (fold_input > half_period);
  assign below = fold_input[31] && (~fold_input >= half_period);
  assign folded = fold_input + (above ? ~code_period : code_period) + {31'b0, above};

  always_comb begin
    if (fold && (above || below)) begin
      result = folded;
    end else if (fold) begin
      result = fold_input;
    end else begin
      result = sum;
    end
  end

endmodule

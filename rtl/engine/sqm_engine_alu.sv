// Engine arithmetic unit

module sqm_engine_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract,
  input  logic        borrow,
  input  logic        magnitude,
  input  logic [31:0] fold_input,
  input  logic [31:0] code_period,
  output logic [31:0] result,
  output logic        exceeds,
  output logic        fold_above,
  output logic        fold_below
);

  logic        negate;
  logic [31:0] addend;
  logic        addend_sign;
  logic        carry;
  logic [31:0] sum;
  logic [31:0] half_period;

  // Add or subtract, a unsigned and b signed
  assign negate = magnitude ? ~operand_b[31] : subtract;
  assign addend = negate ? ~operand_b : operand_b;
  assign addend_sign = negate ? ~operand_b[31] : operand_b[31];
  assign {carry, sum} = {1'b0, operand_a} + {1'b0, addend} + {32'b0, negate & ~borrow};
  assign result = sum;

  // Flag a magnitude of b above the threshold a, the sign of the sum in 34 bits
  assign exceeds = addend_sign & ~carry;

  // Compare a distance with half a code period either side of zero. The fold
  // itself is a later add or subtract of the period, so that the compare and
  // the add take a cycle each.
  assign half_period = {1'b0, code_period[31:1]};
  assign fold_above = !fold_input[31] && (fold_input > half_period);
  assign fold_below = fold_input[31] && (~fold_input >= half_period);

endmodule

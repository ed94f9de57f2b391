// Sixteen-bit slice ALU with saturating add, subtract, negate and left shift.
module vdsp_alu (
  input  logic [3:0]  operation,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic [3:0]  shift_amount,
  output logic [15:0] result
);

  import vdsp_pkg::*;

  // ADD, SUB AND COMPARE
  logic        subtract;
  logic [16:0] sum;
  logic [15:0] sum_saturated;
  logic        a_less;

  assign subtract = operation != AR_ADD;
  assign sum = {operand_a[15], operand_a} + ({operand_b[15], operand_b} ^ {17{subtract}}) + 17'(subtract);
  assign sum_saturated = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{~sum[16]}}};
  assign a_less = sum[16];

  // MIN, MAX AND PASS
  logic [15:0] selected;

  always_comb begin
    case (operation)
      AR_MIN:  selected = a_less ? operand_a : operand_b;
      AR_MAX:  selected = a_less ? operand_b : operand_a;
      default: selected = operand_a;
    endcase
  end

  // SHIFTS
  // A left shift fits when every bit shifted out of bit 14 and up matches
  // the sign, which the mask checks without a wider shifter.
  logic [15:0] shifted_left;
  logic [15:0] shifted_right;
  logic [14:0] shifted_out;
  logic        left_overflow;
  logic [15:0] left_saturated;

  assign shifted_left = operand_a << shift_amount;
  assign shifted_right = $signed(operand_a) >>> shift_amount;
  assign shifted_out = ~(15'h7fff >> shift_amount);
  assign left_overflow = |((operand_a[14:0] ^ {15{operand_a[15]}}) & shifted_out);
  assign left_saturated = left_overflow ? {operand_a[15], {15{~operand_a[15]}}} : shifted_left;

  // NEGATE
  logic [15:0] negated;

  assign negated = (operand_a == 16'h8000) ? 16'h7fff : 16'(-operand_a);

  // RESULT SELECT
  always_comb begin
    case (operation)
      AR_AND:                  result = operand_a & operand_b;
      AR_OR:                   result = operand_a | operand_b;
      AR_XOR:                  result = operand_a ^ operand_b;
      AR_SHL:                  result = left_saturated;
      AR_SHR:                  result = shifted_right;
      AR_MIN, AR_MAX, AR_PASS: result = selected;
      AR_NEG:                  result = negated;
      default:                 result = sum_saturated;
    endcase
  end

endmodule

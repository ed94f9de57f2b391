// One slice: register file, move register, multiply-accumulate and ALU.
module vdsp_slice (
  input  logic        clk,
  input  logic        test_enable,

  // LOAD WRITE AND MOVE SOURCE, EDGE 5
  input  logic        load_enable,
  input  logic [3:0]  load_index,
  input  logic [15:0] load_value,
  input  logic        move_load,
  input  logic [3:0]  move_index,
  output logic [15:0] move_source,
  output logic [15:0] move_value,

  // OPERANDS AND RESULT PORT, EDGE 6 ON
  input  logic [3:0]  operand_a_index,
  input  logic [3:0]  operand_b_index,
  input  logic        operand_b_broadcast,
  input  logic [15:0] broadcast_data,
  input  logic [15:0] neighbour_value,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic        write_broadcast,
  input  logic        write_neighbour,

  // EXECUTE, EDGES 7 TO 9
  input  logic [3:0]  alu_operation,
  input  logic [3:0]  shift_amount,
  input  logic        accumulate,
  input  logic        accumulate_clear,
  input  logic        accumulate_subtract,
  input  logic        round
);

  // REGISTER FILE
  logic [15:0] write_data;
  logic [15:0] read_a;
  logic [15:0] read_b;
  logic [15:0] result;

  // Moves and results share the result port. The broadcast word arrives
  // late from the top, so it takes the last mux before the entries.
  always_comb begin
    if (write_broadcast)
      write_data = broadcast_data;
    else if (write_neighbour)
      write_data = neighbour_value;
    else
      write_data = result;
  end

  vdsp_regfile u_regfile (
    .clk             (clk),
    .test_enable     (test_enable),
    .load_enable     (load_enable),
    .load_index      (load_index),
    .load_data       (load_value),
    .result_enable   (write_enable),
    .result_index    (write_index),
    .result_data     (write_data),
    .read_a_index    (operand_a_index),
    .read_a_data     (read_a),
    .read_b_index    (operand_b_index),
    .read_b_data     (read_b),
    .read_move_index (move_index),
    .read_move_data  (move_source)
  );

  // MOVE REGISTER
  always_ff @(posedge clk)
    if (move_load)
      move_value <= move_source;

  // OPERANDS
  logic [15:0] operand_a;
  logic [15:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= read_a;
    operand_b <= operand_b_broadcast ? broadcast_data : read_b;
  end

  // MULTIPLY AND ACCUMULATE
  logic [31:0] product;
  logic [39:0] accumulator;
  logic [39:0] accumulate_base;
  logic [39:0] accumulate_addend;

  vdsp_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

  assign accumulate_base = accumulate_clear ? '0 : accumulator;
  assign accumulate_addend = {{8{product[31]}}, product} ^ {40{accumulate_subtract}};

  always_ff @(posedge clk)
    if (accumulate)
      accumulator <= accumulate_base + accumulate_addend + 40'(accumulate_subtract);

  // ALU
  logic [15:0] alu_result;
  logic [15:0] alu_result_e1;
  logic [15:0] alu_result_e2;

  vdsp_alu u_alu (
    .operation    (alu_operation),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .shift_amount (shift_amount),
    .result       (alu_result)
  );

  always_ff @(posedge clk) begin
    alu_result_e1 <= alu_result;
    alu_result_e2 <= alu_result_e1;
  end

  // ROUND
  // Adding 2^13 before the shift by 14 is the same as adding bit 13 after
  // it. The sum keeps one bit above the sign, so the largest accumulator
  // values saturate high instead of wrapping.
  logic [26:0] rounded;
  logic [15:0] round_saturated;

  assign rounded = {accumulator[39], accumulator[39:14]} + 27'(accumulator[13]);
  assign round_saturated = (rounded[26:15] == {12{rounded[26]}}) ? rounded[15:0] : {rounded[26], {15{~rounded[26]}}};

  // RESULT REGISTER
  always_ff @(posedge clk)
    result <= round ? round_saturated : alu_result_e2;

endmodule

// Signed 16 x 16 multiplier in two stages, split at bit 8 of the second operand.
module vdsp_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  logic signed [23:0] partial_low;   // multiplicand x multiplier[7:0]
  logic signed [23:0] partial_high;  // multiplicand x multiplier[15:8]

  // FIRST STAGE
  always_ff @(posedge clk) begin
    partial_low <= 24'($signed(multiplicand)) * 24'($signed({1'b0, multiplier[7:0]}));
    partial_high <= 24'($signed(multiplicand)) * 24'($signed(multiplier[15:8]));
  end

  // SECOND STAGE
  always_ff @(posedge clk)
    product <= {partial_high, 8'd0} + {{8{partial_low[23]}}, partial_low};

endmodule

// Reset distribution: a pin register followed by one register for each region.
module vdsp_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_top_n,
  output logic [3:0] reset_quad_n,
  output logic       reset_west_n,
  output logic       reset_east_n
);

  logic reset_pin_n;

  always_ff @(posedge clk) begin
    reset_pin_n  <= rst_n;
    reset_top_n  <= reset_pin_n;
    reset_quad_n <= {4{reset_pin_n}};
    reset_west_n <= reset_pin_n;
    reset_east_n <= reset_pin_n;
  end

endmodule

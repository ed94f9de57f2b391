// Broadcast select and network sample register of the inter-slice network.
module vdsp_network (
  input  logic             clk,
  input  logic             reset_n,

  // BROADCAST REQUEST
  input  logic             broadcast_enable,
  input  logic [1:0]       broadcast_source,
  input  logic [1:0]       broadcast_quad,
  input  logic [15:0]      broadcast_immediate,

  // SAMPLE LOAD
  input  logic             sample_load,
  input  logic [3:0]       sample_select,
  input  logic [7:0][31:0] load_capture,

  // PARTITIONS
  input  logic [3:0][15:0] move_data,
  output logic [15:0]      broadcast_data
);

  import vdsp_pkg::*;

  // SAMPLE STAGE AND REGISTER
  logic [31:0] sample_word;
  logic [15:0] sample_stage;
  logic [15:0] sample_register;

  assign sample_word = load_capture[sample_select[3:1]];

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_stage <= sample_select[0] ? sample_word[31:16] : sample_word[15:0];
    end
    sample_register <= sample_stage;
  end

  // SELECT REGISTER
  logic [3:0]  select_quad;
  logic        select_sample;
  logic [15:0] immediate_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_quad   <= '0;
      select_sample <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        select_quad[p] <= broadcast_enable && broadcast_source == BSRC_SLICE && broadcast_quad == 2'(p);
      end
      select_sample <= broadcast_enable && broadcast_source == BSRC_SAMPLE;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_enable && broadcast_source == BSRC_IMMEDIATE) begin
      immediate_value <= broadcast_immediate;
    end else begin
      immediate_value <= '0;
    end
  end

  // BROADCAST WORD
  // The move registers reach the partitions' operand registers in one cycle,
  // so this is a flat AND-OR with no register behind it.
  always_comb begin
    broadcast_data = immediate_value | (sample_register & {16{select_sample}});
    for (int p = 0; p < 4; p++) begin
      broadcast_data = broadcast_data | (move_data[p] & {16{select_quad[p]}});
    end
  end

endmodule

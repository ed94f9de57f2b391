// Slice register file with a load port, a result port and three read ports.
module vdsp_regfile (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        load_enable,
  input  logic [3:0]  load_index,
  input  logic [15:0] load_data,

  input  logic        result_enable,
  input  logic [3:0]  result_index,
  input  logic [15:0] result_data,

  input  logic [3:0]  read_a_index,
  output logic [15:0] read_a_data,
  input  logic [3:0]  read_b_index,
  output logic [15:0] read_b_data,
  input  logic [3:0]  read_move_index,
  output logic [15:0] read_move_data
);

  import vdsp_pkg::*;

  logic [15:0] entry [16];  // entries from REGISTER_COUNT up are constant zero

  // ENTRIES
  for (genvar index = 0; index < 16; index++) begin : g_entry
    if (index < REGISTER_COUNT) begin : g_stored
      logic        load_hit;
      logic        result_hit;
      logic        gated_clk;
      logic [15:0] value;

      assign load_hit = load_enable && (load_index == 4'(index));
      assign result_hit = result_enable && (result_index == 4'(index));

      vdsp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load_hit || result_hit),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      // Issue never lets both ports write one entry at one edge. The load
      // port is given priority so that the entry still takes a defined value.
      always_ff @(posedge gated_clk)
        value <= load_hit ? load_data : result_data;

      assign entry[index] = value;
    end else begin : g_absent
      assign entry[index] = '0;
    end
  end

  // READ PORTS
  assign read_a_data = entry[read_a_index];
  assign read_b_data = entry[read_b_index];
  assign read_move_data = entry[read_move_index];

endmodule

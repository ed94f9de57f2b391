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
  input  logic [3:1]       sample_column_next,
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

  // The SRAM column is decoded a cycle early into one register per column,
  // so that each column's select can sit beside its capture register and
  // the select no longer travels from the sequencer out to the memory ports
  // and back within the sample stage's cycle (setup -2.221 ns at ss in run
  // top_signoff_4). column_select equals the one-hot code of
  // sample_select[3:1] in every cycle after the first edge.
  logic [7:0] column_select;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      column_select[c] <= sample_column_next == 3'(c);
    end
  end

  // SRAMs 0, 1, 6 and 7 stand on the west side of the die and 2 to 5 on the
  // east, so each side is gathered on its own and the two halves meet in the
  // band. With one 8-way AND-OR, synthesis mixed the sides, and in a global
  // route the worst path crossed between the gaps three times. A synthesis
  // keep on west_word and east_word left them driven but unread, and global
  // route then overflowed 607 times, so no net is kept.
  logic [31:0] west_word;
  logic [31:0] east_word;

  always_comb begin
    west_word = '0;
    east_word = '0;
    for (int c = 0; c < 8; c++) begin
      if (c == 0 || c == 1 || c == 6 || c == 7) begin
        west_word = west_word | (load_capture[c] & {32{column_select[c]}});
      end else begin
        east_word = east_word | (load_capture[c] & {32{column_select[c]}});
      end
    end
    sample_word = west_word | east_word;
  end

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

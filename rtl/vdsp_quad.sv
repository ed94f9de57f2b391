// Four-slice partition with its operation register, move network and boundary registers.
module vdsp_quad (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  quad_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [vdsp_pkg::OPERATION_BITS-1:0] operation,  // mv_sel[3:2] serves the top network
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] broadcast_data,
  output logic [15:0] move_data,  // broadcast source, at the cluster's centre
  output logic [31:0] send_data,  // send pair, on the west edge
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  input  logic [63:0] load_data,
  output logic [63:0] store_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,  // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  import vdsp_pkg::*;

  // OPERATION REGISTER
  // The load, move and store fields arrive one cycle ahead of the
  // arithmetic fields of the same instruction.
  logic       load_enable;
  logic [3:0] load_index;
  logic [2:0] move_operation;
  logic [3:0] move_source_index;
  logic [3:0] move_destination;
  logic [1:0] move_slice;
  logic       move_broadcast_write;
  logic       store_enable;
  logic [3:0] arith_operation;
  logic [3:0] arith_destination;
  logic [3:0] operand_a_index;
  logic [3:0] operand_b_index;
  logic       operand_b_broadcast;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_enable <= 1'b0;
      move_operation <= MV_NONE;
      store_enable <= 1'b0;
      arith_operation <= AR_NOP;
    end else begin
      load_enable <= operation[O_LD_EN];
      move_operation <= operation[O_MV_OP +: 3];
      store_enable <= operation[O_ST_EN];
      arith_operation <= operation[O_AR_OP +: 4];
    end
  end

  always_ff @(posedge clk) begin
    load_index <= operation[O_LD_DST +: 4];
    move_source_index <= operation[O_MV_SRC +: 4];
    move_destination <= operation[O_MV_DST +: 4];
    move_slice <= operation[O_MV_SEL +: 2];
    move_broadcast_write <= operation[O_MV_WR];
    arith_destination <= operation[O_AR_DST +: 4];
    operand_a_index <= operation[O_AR_A +: 4];
    operand_b_index <= operation[O_AR_B +: 4];
    operand_b_broadcast <= operation[O_AR_BC];
  end

  // LOAD REGISTER
  logic [63:0] load_register;

  always_ff @(posedge clk)
    load_register <= load_data;

  // MOVE DECODE
  logic move_load;
  logic broadcast_write;
  logic neighbour_write;
  logic entry_broadcast;

  assign move_load = (move_operation >= MV_BCAST) && (move_operation <= MV_SEND1);
  assign broadcast_write = (move_operation == MV_BCAST) && move_broadcast_write;
  assign neighbour_write = (move_operation == MV_GROUP) || (move_operation == MV_RING) || (move_operation == MV_ENTRY);
  assign entry_broadcast = (move_operation == MV_ENTRY) && (quad_index == 2'd0);

  // MOVE STAGE
  // Valid in cycle 5, beside the move registers that the same instruction
  // has just loaded.
  logic       broadcast_write_m;
  logic       neighbour_write_m;
  logic       entry_broadcast_m;
  logic       group_m;
  logic [3:0] move_destination_m;
  logic [1:0] low_slice_m;   // move_data and send_data[15:0]
  logic       pair_m;        // send_data[31:16] is slice 2 pair_m + 1

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_write_m <= 1'b0;
      neighbour_write_m <= 1'b0;
      entry_broadcast_m <= 1'b0;
    end else begin
      broadcast_write_m <= broadcast_write;
      neighbour_write_m <= neighbour_write;
      entry_broadcast_m <= entry_broadcast;
    end
  end

  always_ff @(posedge clk) begin
    group_m <= move_operation == MV_GROUP;
    move_destination_m <= move_destination;
    low_slice_m <= (move_operation == MV_SENDP) ? {move_slice[0], 1'b0} : move_slice;
    pair_m <= move_slice[0];
  end

  // ARITHMETIC PIPELINE
  // Operation codes run with their operands through R, E1 and E2, and the
  // result write leaves from E3.
  logic [3:0] arith_operation_r;
  logic [3:0] arith_operation_e1;
  logic [3:0] arith_operation_e2;
  logic       result_write_e3;
  logic [3:0] shift_amount_r;
  logic [3:0] arith_destination_r;
  logic [3:0] arith_destination_e1;
  logic [3:0] arith_destination_e2;
  logic [3:0] arith_destination_e3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arith_operation_r <= AR_NOP;
      arith_operation_e1 <= AR_NOP;
      arith_operation_e2 <= AR_NOP;
      result_write_e3 <= 1'b0;
    end else begin
      arith_operation_r <= arith_operation;
      arith_operation_e1 <= arith_operation_r;
      arith_operation_e2 <= arith_operation_e1;
      result_write_e3 <= arith_operation_e2 >= AR_RND;
    end
  end

  always_ff @(posedge clk) begin
    shift_amount_r <= operand_b_index;
    arith_destination_r <= arith_destination;
    arith_destination_e1 <= arith_destination_r;
    arith_destination_e2 <= arith_destination_e1;
    arith_destination_e3 <= arith_destination_e2;
  end

  // ACCUMULATE DECODE
  logic accumulate;
  logic accumulate_clear;
  logic accumulate_subtract;
  logic round;

  assign accumulate = (arith_operation_e2 >= AR_MUL) && (arith_operation_e2 <= AR_MSU);
  assign accumulate_clear = arith_operation_e2 == AR_MUL;
  assign accumulate_subtract = arith_operation_e2 == AR_MSU;
  assign round = arith_operation_e2 == AR_RND;

  // RESULT PORT
  // A move write and a result write never meet at one edge. Should they,
  // the move keeps the port.
  logic       move_write_m;
  logic       write_enable;
  logic [3:0] write_index;

  assign move_write_m = broadcast_write_m || neighbour_write_m;
  assign write_enable = move_write_m || result_write_e3;
  assign write_index = move_write_m ? move_destination_m : arith_destination_e3;

  // MOVE NETWORK
  logic [15:0] move_source [4];
  logic [15:0] move_value [4];
  logic [15:0] neighbour_value [4];
  logic [15:0] group_value;

  assign group_value = move_value[low_slice_m];
  // The broadcast leaves at the cluster's centre and the send on the west
  // edge, towards the output buffer, so the send's 64 low bits do not cross
  // the cluster.
  assign move_data = group_value;
  assign send_data = {move_value[{pair_m, 1'b1}], group_value};
  assign ring_out = move_value[3];

  assign neighbour_value[0] = group_m ? group_value : ring_in;
  assign neighbour_value[1] = group_m ? group_value : move_value[0];
  assign neighbour_value[2] = group_m ? group_value : move_value[1];
  assign neighbour_value[3] = group_m ? group_value : move_value[2];

  // SLICES
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic write_broadcast;

    if (slice == 0) begin : g_entry
      assign write_broadcast = broadcast_write_m || entry_broadcast_m;
    end else begin : g_ring
      assign write_broadcast = broadcast_write_m;
    end

    vdsp_slice u_slice (
      .clk                 (clk),
      .test_enable         (scan_en),
      .load_enable         (load_enable),
      .load_index          (load_index),
      .load_value          (load_register[16*slice +: 16]),
      .move_load           (move_load),
      .move_index          (move_source_index),
      .move_source         (move_source[slice]),
      .move_value          (move_value[slice]),
      .operand_a_index     (operand_a_index),
      .operand_b_index     (operand_b_index),
      .operand_b_broadcast (operand_b_broadcast),
      .broadcast_data      (broadcast_data),
      .neighbour_value     (neighbour_value[slice]),
      .write_enable        (write_enable),
      .write_index         (write_index),
      .write_broadcast     (write_broadcast),
      .write_neighbour     (neighbour_write_m),
      .alu_operation       (arith_operation_r),
      .shift_amount        (shift_amount_r),
      .accumulate          (accumulate),
      .accumulate_clear    (accumulate_clear),
      .accumulate_subtract (accumulate_subtract),
      .round               (round)
    );
  end

  // STORE REGISTER
  always_ff @(posedge clk)
    if (store_enable)
      store_data <= {move_source[3], move_source[2], move_source[1], move_source[0]};

  assign scan_out = '0;

endmodule

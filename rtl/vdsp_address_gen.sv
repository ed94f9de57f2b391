// Address generator with base, modulo length, inner stride and outer step.
module vdsp_address_gen #(
  parameter bit WINDOW = 1'b0  // keeps the window flag of control bit 6
) (
  input  logic       clk,
  input  logic       reset_n,

  // CONFIGURATION
  input  logic       write_enable,  // REG word for this generator
  input  logic [2:0] write_select,  // 0 base, 1 pointer, 2 stride, 3 step, 4 control
  input  logic [9:0] write_data,

  // INSTRUCTION AT D
  input  logic       issue,
  input  logic       use_address,
  input  logic [2:0] loop_finish,   // ends loop 1 to 3 and that loop finishes

  output logic [8:0] address,
  output logic [9:0] pointer,
  output logic       window
);

  logic [8:0] base;
  logic [9:0] block_start;
  logic [9:0] stride;
  logic [9:0] step;
  logic [3:0] length;
  logic [1:0] level;

  // ADDRESS
  logic [8:0] mask;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      mask[i] = length > 4'(i);
    end
  end

  assign address = base + (pointer[8:0] & mask);

  // POINTER UPDATE
  logic [3:0] level_finish;
  logic       block_end;
  logic [9:0] next_block;

  assign level_finish = {loop_finish, 1'b0};
  assign block_end    = issue && level_finish[level];
  assign next_block   = block_start + step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer     <= '0;
      block_start <= '0;
    end else if (write_enable && write_select == 3'd1) begin
      pointer     <= write_data;
      block_start <= write_data;
    end else if (block_end) begin
      pointer     <= next_block;
      block_start <= next_block;
    end else if (issue && use_address) begin
      pointer <= pointer + stride;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base   <= '0;
      stride <= '0;
      step   <= '0;
      length <= '0;
      level  <= '0;
    end else if (write_enable) begin
      case (write_select)
        3'd0: base <= write_data[8:0];
        3'd2: stride <= write_data;
        3'd3: step <= write_data;
        3'd4: {level, length} <= write_data[5:0];
        default: ;
      endcase
    end
  end

  if (WINDOW) begin : g_window
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        window <= 1'b0;
      end else if (write_enable && write_select == 3'd4) begin
        window <= write_data[6];
      end
    end
  end else begin : g_no_window
    assign window = 1'b0;
  end

endmodule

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

  // POINTER UPDATE
  logic [3:0] level_finish;
  logic       pointer_write;
  logic       block_end;
  logic       advance;
  logic [9:0] next_block;
  logic [9:0] next_pointer;

  assign level_finish  = {loop_finish, 1'b0};
  assign pointer_write = write_enable && write_select == 3'd1;
  assign block_end     = issue && level_finish[level];
  assign advance       = issue && use_address;
  assign next_block    = block_start + step;
  assign next_pointer  = pointer + stride;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer     <= '0;
      block_start <= '0;
    end else if (pointer_write) begin
      pointer     <= write_data;
      block_start <= write_data;
    end else if (block_end) begin
      pointer     <= next_block;
      block_start <= next_block;
    end else if (advance) begin
      pointer <= next_pointer;
    end
  end

  // ADDRESS REGISTER
  // Every possible next address is formed ahead from the next base and
  // length, so the late issue only selects and the address at D comes from a
  // register.
  logic [8:0] next_base;
  logic [3:0] next_length;
  logic [8:0] mask;
  logic [8:0] held_pointer;
  logic [8:0] held_address;
  logic [8:0] block_address;
  logic [8:0] stride_address;

  assign next_base    = write_enable && write_select == 3'd0 ? write_data[8:0] : base;
  assign next_length  = write_enable && write_select == 3'd4 ? write_data[3:0] : length;
  assign held_pointer = pointer_write ? write_data[8:0] : pointer[8:0];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      mask[i] = next_length > 4'(i);
    end
  end

  assign held_address   = next_base + (held_pointer & mask);
  assign block_address  = next_base + (next_block[8:0] & mask);
  assign stride_address = next_base + (next_pointer[8:0] & mask);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
    end else if (block_end && !pointer_write) begin
      address <= block_address;
    end else if (advance && !pointer_write) begin
      address <= stride_address;
    end else begin
      address <= held_address;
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

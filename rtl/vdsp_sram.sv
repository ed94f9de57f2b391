// Wrapper of the 512 x 32 1RW+1R SRAM macro, port 0 for writes and port 1 for reads.
module vdsp_sram (
  input  logic        clk,
  input  logic        write_select_n,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes, so web0 is tied low and dout0 is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

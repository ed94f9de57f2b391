// Read and write registers of one SRAM macro and its load capture register.
module vdsp_memory_port #(
  parameter int INDEX         = 0,
  parameter int WINDOW_OFFSET = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // LOADS
  input  logic        load_valid,
  input  logic [8:0]  load_address,
  output logic [31:0] load_capture,

  // STORES
  input  logic        store_write,
  input  logic [8:0]  store_address,
  input  logic [31:0] store_data,

  // WRITE BUS
  input  logic        stream_write,
  input  logic        stream_window,
  input  logic [8:0]  stream_address,
  input  logic [3:0]  stream_slice,
  input  logic [31:0] stream_data,
  input  logic [3:0]  window_length,

  // MACRO
  output logic        write_select_n,
  output logic [3:0]  write_mask,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_select_n,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data
);

  // READ PORT
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select_n <= 1'b1;
      read_pending  <= 1'b0;
    end else begin
      read_select_n <= !load_valid;
      read_pending  <= !read_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      read_address <= load_address;
    end
  end

  // The capture clock is gated rather than the data muxed, because dout1
  // settles only a few nanoseconds before the capturing edge.
  vdsp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    load_capture <= read_data;
  end

  // WINDOW ADDRESS
  logic [8:0] window_mask;
  logic [8:0] window_address;

  always_comb begin
    window_mask[2:0] = 3'b111;
    for (int k = 3; k < 9; k++) begin
      window_mask[k] = window_length > 4'(k);
    end
  end

  assign window_address = (stream_address - 9'(WINDOW_OFFSET)) & window_mask;

  // WRITE PORT
  logic       stream_select;
  logic [8:0] next_address;
  logic [3:0] next_mask;
  logic [31:0] next_data;

  assign stream_select = stream_write && (stream_window || stream_slice[3:1] == 3'(INDEX));

  always_comb begin
    if (store_write) begin
      next_address = store_address;
      next_mask    = 4'b1111;
      next_data    = store_data;
    end else if (stream_window) begin
      next_address = window_address;
      next_mask    = 4'b1111;
      next_data    = stream_data;
    end else begin
      next_address = stream_address;
      next_mask    = stream_slice[0] ? 4'b1100 : 4'b0011;
      next_data    = stream_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= !(store_write || stream_select);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= next_address;
    write_mask    <= next_mask;
    write_data    <= next_data;
  end

endmodule

// Shifts a random pattern through both scan chains of the vdsp_quad netlist and checks what leaves them.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam int MAX_BITS = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vdsp_quad dut (
    .clk            (clk),
    .reset_n        (1'b1),
    .quad_index     (2'd0),
    .operation      ('0),
    .broadcast_data (16'd0),
    .move_data      (),
    .ring_in        (16'd0),
    .ring_out       (),
    .load_data      (64'd0),
    .store_data     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #25 clk = ~clk;

  int length0, length1, inversions0, inversions1;
  int length [CHAINS];
  int inversions [CHAINS];
  logic pattern [CHAINS][MAX_BITS];
  int bits;
  int errors = 0;
  int seed = 1;

  initial begin
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1)) begin
      $display("SCAN FAIL: +length0 and +length1 are needed");
      $finish;
    end
    inversions0 = 0;
    inversions1 = 0;
    void'($value$plusargs("inversions0=%d", inversions0));
    void'($value$plusargs("inversions1=%d", inversions1));
    length = '{length0, length1};
    inversions = '{inversions0, inversions1};
    void'($value$plusargs("seed=%d", seed));
    bits = 3 * (length[0] > length[1] ? length[0] : length[1]);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < bits; bit_index++)
        pattern[chain][bit_index] = $random(seed);

    // The bit applied at falling edge k must leave a chain of L flops at
    // falling edge k + L, and not before.
    for (int edge_count = 0; edge_count < bits; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ inversions[chain][0])) begin
          if (errors < 5)
            $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                     pattern[chain][edge_count - length[chain]] ^ inversions[chain][0]);
          errors++;
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    if (errors == 0)
      $display("SCAN PASS: %0d and %0d flops, %0d bits shifted", length[0], length[1], bits);
    else
      $display("SCAN FAIL: %0d bits out of place", errors);
    $finish;
  end

endmodule

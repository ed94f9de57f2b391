// Shifts a random pattern through both scan chains of the vdsp_quad netlist and checks what leaves them.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam int MAX_BITS = 8192;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vdsp_quad dut (
    .clk            (clk),
    .reset_n        (1'b1),
    .quad_index     (2'd0),
    .operation      ('0),
    .broadcast_data (16'd0),
    .move_data      (),
    .send_data      (),
    .ring_in        (16'd0),
    .ring_out       (),
    .load_data      (64'd0),
    .store_data     (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_enable_timing timing (.clk(clk), .scan_en(scan_en));

  always #25 clk = ~clk;

  int length0, length1, inversions0, inversions1;
  int length [CHAINS];
  int inversions [CHAINS];
  logic pattern [CHAINS][MAX_BITS];
  int bits;
  int errors = 0;
  int seed = 1;
  int scan_enable_delay = 10;  // ns after the rising edge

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
    void'($value$plusargs("scan_enable_delay=%d", scan_enable_delay));
    bits = 3 * (length[0] > length[1] ? length[0] : length[1]);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < bits; bit_index++)
        pattern[chain][bit_index] = $random(seed);

    // ENTER SHIFT
    repeat (2) @(posedge clk);
    #(scan_enable_delay) scan_en = 1'b1;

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

    // LEAVE SHIFT
    @(posedge clk);
    #(scan_enable_delay) scan_en = 1'b0;
    repeat (2) @(posedge clk);

    if (errors == 0 && timing.passed())
      $display("SCAN PASS: %0d and %0d flops, %0d bits shifted; %s", length[0], length[1], bits, timing.summary());
    else if (errors == 0)
      $display("SCAN FAIL: %s", timing.summary());
    else
      $display("SCAN FAIL: %0d bits out of place; %s", errors, timing.summary());
    $finish;
  end

endmodule

// The flow times every path from scan_en over three func periods less the
// 6.0 ns input delay of the test pins, and checks its hold at the edge the
// change follows. Every change must therefore come at least SETUP_MARGIN
// before the next rising edge of clk, and after the one before it.
module scan_enable_timing (
  input logic clk,
  input logic scan_en
);

  localparam realtime SETUP_MARGIN = 3 * 12.658 - 6.0;

  realtime last_rise = -1.0;
  realtime changed_at = 0.0;
  realtime least_before = 1.0e9;
  realtime least_after = 1.0e9;
  logic pending = 1'b0;
  int changes = 0;
  int errors = 0;

  // A change in the same time step as a rising edge is taken as zero on
  // whichever side the simulator orders it, because the netlist could see it
  // either way.
  always @(posedge clk) begin
    last_rise = $realtime;
    if (pending) begin
      pending = 1'b0;
      if ($realtime - changed_at < least_before)
        least_before = $realtime - changed_at;
      if ($realtime - changed_at < SETUP_MARGIN) begin
        errors++;
        $display("scan_en changed at %.3f ns, %.3f ns before the next rising edge of clk, under the %.3f ns of the flow's multicycle",
                 changed_at, $realtime - changed_at, SETUP_MARGIN);
      end
    end
  end

  always @(scan_en) begin
    if ($realtime > 0.0) begin
      changes++;
      changed_at = $realtime;
      pending = 1'b1;
      if (last_rise >= 0.0) begin
        if (changed_at - last_rise < least_after)
          least_after = changed_at - last_rise;
        if (changed_at == last_rise) begin
          errors++;
          $display("scan_en changed at %.3f ns, with a rising edge of clk", changed_at);
        end
      end
    end
  end

  // A change that no rising edge has followed yet is not counted as checked.
  function automatic bit passed();
    return errors == 0 && changes > 0 && !pending;
  endfunction

  function automatic string summary();
    if (changes == 0)
      return "scan_en never changed, so its timing went unchecked";
    if (pending)
      return $sformatf("scan_en changed %0d times, the last with no rising edge after it", changes);
    return $sformatf("scan_en changed %0d times, %0d too close to a rising edge; closest %.3f ns before one (%.3f ns needed) and %.3f ns after one",
                     changes, errors, least_before, SETUP_MARGIN, least_after);
  endfunction

endmodule

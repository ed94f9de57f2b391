// Four-state check that no control output of vdsp_top is unknown after reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 12.658;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  int          errors = 0;
  int          status_words = 0;

  vdsp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CONTROL OUTPUTS
  // Checked at every falling edge once the reset has passed both register stages.
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if ((^{s_axis_tready, m_axis_tvalid, scan_out}) === 1'bx) begin
        errors++;
        $display("FOUR-STATE FAIL at %0t: s_axis_tready=%b m_axis_tvalid=%b scan_out=%b", $time, s_axis_tready, m_axis_tvalid, scan_out);
      end
      if (m_axis_tvalid === 1'b1 && (^{m_axis_tuser, m_axis_tlast}) === 1'bx) begin
        errors++;
        $display("FOUR-STATE FAIL at %0t: m_axis_tuser=%b m_axis_tlast=%b with m_axis_tvalid", $time, m_axis_tuser, m_axis_tlast);
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tuser === 1'b1)
      status_words++;
  end

  task automatic send(input logic user, input logic [31:0] data);
    s_axis_tuser  <= user;
    s_axis_tdata  <= data;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    s_axis_tvalid <= 1'b0;
  endtask

  // SEQUENCE
  // Reset, then a status request and a few samples with the sequencer halted.
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (20) @(posedge clk);
    send(1'b1, {3'd4, 13'd2, 16'd0});
    repeat (4) begin
      send(1'b0, 32'h0001_0002);
    end
    repeat (60) @(posedge clk);
    if (status_words != 1) begin
      errors++;
      $display("FOUR-STATE FAIL: %0d status words seen, 1 expected", status_words);
    end
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $fatal(1, "FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FOUR-STATE FAIL: watchdog");
  end

endmodule

// Output stream: send and status capture, eight-entry buffer and the register stage at the east pins.
module vdsp_stream_out (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // PARTITIONS AND SEQUENCER
  input  logic [3:0][31:0] move_data,
  input  logic             send_pair,
  input  logic             send_single,
  input  logic [1:0]       single_quad,
  input  logic             single_half,
  input  logic             status_valid,
  input  logic [31:0]      status_word,
  output logic             credit_return,

  // EAST PINS
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  // CAPTURE
  // Words are packed in buffer order: sends first, then the status word.
  logic [3:0][15:0] move_low;
  logic [15:0]      single_value;
  logic [31:0]      single_word;
  logic [3:0][31:0] slot_data;
  logic [31:0]      slot_status;
  logic             first_status;
  logic             first_last;
  logic             second_status;
  logic [2:0]       word_count;

  for (genvar p = 0; p < 4; p++) begin : g_move_low
    assign move_low[p] = move_data[p][15:0];
  end

  assign single_value = move_low[single_quad];
  assign single_word  = single_half ? {single_value, 16'h0000} : {16'h0000, single_value};

  always_ff @(posedge clk) begin
    if (send_pair) begin
      slot_data[0] <= move_data[0];
    end else if (send_single) begin
      slot_data[0] <= single_word;
    end else begin
      slot_data[0] <= status_word;
    end
    slot_data[1]  <= send_pair ? move_data[1] : status_word;
    slot_data[2]  <= move_data[2];
    slot_data[3]  <= move_data[3];
    slot_status   <= status_word;
    first_status  <= !(send_pair || send_single);
    first_last    <= send_single;
    second_status <= send_single;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count <= '0;
    end else begin
      word_count <= {send_pair, 2'b00} + 3'(send_single) + 3'(status_valid);
    end
  end

  // BUFFER
  // Entry bits: 33 TUSER, 32 TLAST, 31:0 TDATA.
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [7:0][33:0] entry;
  logic [4:0][33:0] slot;
  logic [33:0]      buffer_head;
  logic             buffer_empty;
  logic             take;

  assign slot[0] = {first_status, first_last, slot_data[0]};
  assign slot[1] = {second_status, 1'b0, slot_data[1]};
  assign slot[2] = {2'b00, slot_data[2]};
  assign slot[3] = {2'b01, slot_data[3]};
  assign slot[4] = {2'b10, slot_status};

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0]  offset;
    logic        entry_clk;
    logic [33:0] entry_word;

    assign offset = 3'(e) - write_pointer[2:0];

    vdsp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (offset < word_count),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= slot[offset];
    end

    assign entry[e] = entry_word;
  end

  assign buffer_head  = entry[read_pointer[2:0]];
  assign buffer_empty = write_pointer == read_pointer;

  // OUTPUT STAGE
  // Two entries, so the buffer side decides from registers alone and TREADY
  // only steers the registers at the pins.
  logic        out_valid;
  logic [33:0] out_word;
  logic        spare_valid;
  logic [33:0] spare_word;
  logic        out_free;

  assign take     = !buffer_empty && !spare_valid;
  assign out_free = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      credit_return <= 1'b0;
      out_valid     <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(word_count);
      read_pointer  <= read_pointer + 4'(take);
      credit_return <= take;
      if (out_free) begin
        out_valid   <= spare_valid || take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= spare_valid ? spare_word : buffer_head;
    end
    if (!spare_valid) begin
      spare_word <= buffer_head;
    end
  end

  assign m_axis_tvalid = out_valid && reset_n;
  assign m_axis_tuser  = out_word[33];
  assign m_axis_tlast  = out_word[32];
  assign m_axis_tdata  = out_word[31:0];

endmodule

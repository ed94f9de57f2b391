// Top level of the vector DSP array: four partitions, eight SRAMs and the shared units.
module vdsp_top (
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  // TLAST is not used on the input stream.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // OUTPUT STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // SCAN
  // Chains 0 to 7 pass through the partitions; chains 8 to 11 belong to the
  // top band and are stitched after synthesis.
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // RESET
  logic       reset_top_n;
  logic [3:0] reset_quad_n;
  logic       reset_west_n;
  logic       reset_east_n;

  vdsp_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_top_n  (reset_top_n),
    .reset_quad_n (reset_quad_n),
    .reset_west_n (reset_west_n),
    .reset_east_n (reset_east_n)
  );

  // SEQUENCER
  logic        config_valid;
  logic [31:0] config_word;
  logic [9:0]  write_pointer;
  logic [9:0]  window_fill;
  logic [6:0]  dropped;
  logic        running;
  logic        window_release;
  logic        store_next;
  logic        load_issue;
  logic [8:0]  load_issue_address;
  logic        stream_wait;
  logic        request_full;
  logic        load_valid;
  logic [8:0]  load_address;
  logic        store_write;
  logic [8:0]  store_address;
  logic [38:0] operation;
  logic        sample_load;
  logic [3:0]  sample_select;
  logic [3:1]  sample_column_next;
  logic        broadcast_enable;
  logic [1:0]  broadcast_source;
  logic [15:0] broadcast_immediate;
  logic        send_pair;
  logic        send_single;
  logic        single_half;
  logic        status_valid;
  logic [31:0] status_word;
  logic        credit_return;

  // The partitions resolve the slice inside a partition themselves, so only
  // bits 3:2 of these slice numbers are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  broadcast_slice;
  logic [3:0]  single_slice;
  /* verilator lint_on UNUSEDSIGNAL */

  vdsp_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (reset_top_n),
    .scan_en             (scan_en),
    .config_valid        (config_valid),
    .config_word         (config_word),
    .write_pointer       (write_pointer),
    .window_fill         (window_fill),
    .dropped             (dropped),
    .running             (running),
    .window_release      (window_release),
    .store_next          (store_next),
    .load_issue          (load_issue),
    .load_issue_address  (load_issue_address),
    .stream_wait         (stream_wait),
    .request_full        (request_full),
    .load_valid          (load_valid),
    .load_address        (load_address),
    .store_write         (store_write),
    .store_address       (store_address),
    .operation           (operation),
    .sample_load         (sample_load),
    .sample_select       (sample_select),
    .sample_column_next  (sample_column_next),
    .broadcast_enable    (broadcast_enable),
    .broadcast_source    (broadcast_source),
    .broadcast_slice     (broadcast_slice),
    .broadcast_immediate (broadcast_immediate),
    .send_pair           (send_pair),
    .send_single         (send_single),
    .single_slice        (single_slice),
    .single_half         (single_half),
    .status_valid        (status_valid),
    .status_word         (status_word),
    .credit_return       (credit_return)
  );

  // INPUT STREAM
  logic        stream_write;
  logic        stream_window;
  logic [8:0]  stream_address;
  logic [3:0]  stream_slice;
  logic [31:0] stream_data;
  logic [3:0]  window_length;

  vdsp_stream_in u_stream_in (
    .clk                (clk),
    .reset_n            (reset_top_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .config_valid       (config_valid),
    .config_word        (config_word),
    .write_pointer      (write_pointer),
    .window_fill        (window_fill),
    .dropped            (dropped),
    .running            (running),
    .window_release     (window_release),
    .store_next         (store_next),
    .load_issue         (load_issue),
    .load_issue_address (load_issue_address),
    .stream_wait        (stream_wait),
    .request_full       (request_full),
    .stream_write       (stream_write),
    .stream_window      (stream_window),
    .stream_address     (stream_address),
    .stream_slice       (stream_slice),
    .stream_data        (stream_data),
    .window_length      (window_length)
  );

  // MEMORIES
  // SRAM j serves partition j / 2, half j % 2 of its 64-bit load and store
  // buses. The window offsets 0, 4, 1, 5, 2, 6, 3, 7 give pair 0 of partition
  // p sample n + p and pair 1 sample n + p + 4 at load address n.

  logic [7:0][31:0] load_capture;
  logic [3:0][63:0] store_data;
  logic [7:0]       sram_write_select_n;
  logic [7:0][3:0]  sram_write_mask;
  logic [7:0][8:0]  sram_write_address;
  logic [7:0][31:0] sram_write_data;
  logic [7:0]       sram_read_select_n;
  logic [7:0][8:0]  sram_read_address;
  logic [7:0][31:0] sram_read_data;

  vdsp_memory_port #(.INDEX(0), .WINDOW_OFFSET(0)) u_port0 (
    .clk (clk), .reset_n (reset_west_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[0]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[0][31:0]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[0]), .write_mask (sram_write_mask[0]),
    .write_address (sram_write_address[0]), .write_data (sram_write_data[0]),
    .read_select_n (sram_read_select_n[0]), .read_address (sram_read_address[0]),
    .read_data (sram_read_data[0])
  );

  vdsp_memory_port #(.INDEX(1), .WINDOW_OFFSET(4)) u_port1 (
    .clk (clk), .reset_n (reset_west_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[1]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[0][63:32]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[1]), .write_mask (sram_write_mask[1]),
    .write_address (sram_write_address[1]), .write_data (sram_write_data[1]),
    .read_select_n (sram_read_select_n[1]), .read_address (sram_read_address[1]),
    .read_data (sram_read_data[1])
  );

  vdsp_memory_port #(.INDEX(2), .WINDOW_OFFSET(1)) u_port2 (
    .clk (clk), .reset_n (reset_east_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[2]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[1][31:0]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[2]), .write_mask (sram_write_mask[2]),
    .write_address (sram_write_address[2]), .write_data (sram_write_data[2]),
    .read_select_n (sram_read_select_n[2]), .read_address (sram_read_address[2]),
    .read_data (sram_read_data[2])
  );

  vdsp_memory_port #(.INDEX(3), .WINDOW_OFFSET(5)) u_port3 (
    .clk (clk), .reset_n (reset_east_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[3]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[1][63:32]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[3]), .write_mask (sram_write_mask[3]),
    .write_address (sram_write_address[3]), .write_data (sram_write_data[3]),
    .read_select_n (sram_read_select_n[3]), .read_address (sram_read_address[3]),
    .read_data (sram_read_data[3])
  );

  vdsp_memory_port #(.INDEX(4), .WINDOW_OFFSET(2)) u_port4 (
    .clk (clk), .reset_n (reset_east_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[4]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[2][31:0]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[4]), .write_mask (sram_write_mask[4]),
    .write_address (sram_write_address[4]), .write_data (sram_write_data[4]),
    .read_select_n (sram_read_select_n[4]), .read_address (sram_read_address[4]),
    .read_data (sram_read_data[4])
  );

  vdsp_memory_port #(.INDEX(5), .WINDOW_OFFSET(6)) u_port5 (
    .clk (clk), .reset_n (reset_east_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[5]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[2][63:32]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[5]), .write_mask (sram_write_mask[5]),
    .write_address (sram_write_address[5]), .write_data (sram_write_data[5]),
    .read_select_n (sram_read_select_n[5]), .read_address (sram_read_address[5]),
    .read_data (sram_read_data[5])
  );

  vdsp_memory_port #(.INDEX(6), .WINDOW_OFFSET(3)) u_port6 (
    .clk (clk), .reset_n (reset_west_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[6]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[3][31:0]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[6]), .write_mask (sram_write_mask[6]),
    .write_address (sram_write_address[6]), .write_data (sram_write_data[6]),
    .read_select_n (sram_read_select_n[6]), .read_address (sram_read_address[6]),
    .read_data (sram_read_data[6])
  );

  vdsp_memory_port #(.INDEX(7), .WINDOW_OFFSET(7)) u_port7 (
    .clk (clk), .reset_n (reset_west_n), .scan_en (scan_en),
    .load_valid (load_valid), .load_address (load_address), .load_capture (load_capture[7]),
    .store_write (store_write), .store_address (store_address), .store_data (store_data[3][63:32]),
    .stream_write (stream_write), .stream_window (stream_window), .stream_address (stream_address),
    .stream_slice (stream_slice), .stream_data (stream_data), .window_length (window_length),
    .write_select_n (sram_write_select_n[7]), .write_mask (sram_write_mask[7]),
    .write_address (sram_write_address[7]), .write_data (sram_write_data[7]),
    .read_select_n (sram_read_select_n[7]), .read_address (sram_read_address[7]),
    .read_data (sram_read_data[7])
  );

  vdsp_sram u_sram0 (
    .clk (clk), .write_select_n (sram_write_select_n[0]), .write_mask (sram_write_mask[0]),
    .write_address (sram_write_address[0]), .write_data (sram_write_data[0]),
    .read_select_n (sram_read_select_n[0]), .read_address (sram_read_address[0]),
    .read_data (sram_read_data[0])
  );

  vdsp_sram u_sram1 (
    .clk (clk), .write_select_n (sram_write_select_n[1]), .write_mask (sram_write_mask[1]),
    .write_address (sram_write_address[1]), .write_data (sram_write_data[1]),
    .read_select_n (sram_read_select_n[1]), .read_address (sram_read_address[1]),
    .read_data (sram_read_data[1])
  );

  vdsp_sram u_sram2 (
    .clk (clk), .write_select_n (sram_write_select_n[2]), .write_mask (sram_write_mask[2]),
    .write_address (sram_write_address[2]), .write_data (sram_write_data[2]),
    .read_select_n (sram_read_select_n[2]), .read_address (sram_read_address[2]),
    .read_data (sram_read_data[2])
  );

  vdsp_sram u_sram3 (
    .clk (clk), .write_select_n (sram_write_select_n[3]), .write_mask (sram_write_mask[3]),
    .write_address (sram_write_address[3]), .write_data (sram_write_data[3]),
    .read_select_n (sram_read_select_n[3]), .read_address (sram_read_address[3]),
    .read_data (sram_read_data[3])
  );

  vdsp_sram u_sram4 (
    .clk (clk), .write_select_n (sram_write_select_n[4]), .write_mask (sram_write_mask[4]),
    .write_address (sram_write_address[4]), .write_data (sram_write_data[4]),
    .read_select_n (sram_read_select_n[4]), .read_address (sram_read_address[4]),
    .read_data (sram_read_data[4])
  );

  vdsp_sram u_sram5 (
    .clk (clk), .write_select_n (sram_write_select_n[5]), .write_mask (sram_write_mask[5]),
    .write_address (sram_write_address[5]), .write_data (sram_write_data[5]),
    .read_select_n (sram_read_select_n[5]), .read_address (sram_read_address[5]),
    .read_data (sram_read_data[5])
  );

  vdsp_sram u_sram6 (
    .clk (clk), .write_select_n (sram_write_select_n[6]), .write_mask (sram_write_mask[6]),
    .write_address (sram_write_address[6]), .write_data (sram_write_data[6]),
    .read_select_n (sram_read_select_n[6]), .read_address (sram_read_address[6]),
    .read_data (sram_read_data[6])
  );

  vdsp_sram u_sram7 (
    .clk (clk), .write_select_n (sram_write_select_n[7]), .write_mask (sram_write_mask[7]),
    .write_address (sram_write_address[7]), .write_data (sram_write_data[7]),
    .read_select_n (sram_read_select_n[7]), .read_address (sram_read_address[7]),
    .read_data (sram_read_data[7])
  );

  // NETWORK
  logic [3:0][15:0] move_data;
  logic [3:0][31:0] send_data;
  logic [15:0]      broadcast_data;

  vdsp_network u_network (
    .clk                 (clk),
    .reset_n             (reset_top_n),
    .broadcast_enable    (broadcast_enable),
    .broadcast_source    (broadcast_source),
    .broadcast_quad      (broadcast_slice[3:2]),
    .broadcast_immediate (broadcast_immediate),
    .sample_load         (sample_load),
    .sample_select       (sample_select),
    .sample_column_next  (sample_column_next),
    .load_capture        (load_capture),
    .move_data           (move_data),
    .broadcast_data      (broadcast_data)
  );

  // PARTITIONS
  logic [3:0][15:0] ring;
  logic [3:0][1:0]  quad_scan_out;

  vdsp_quad u_quad0 (
    .clk (clk), .reset_n (reset_quad_n[0]), .quad_index (2'd0), .operation (operation),
    .broadcast_data (broadcast_data), .move_data (move_data[0]), .send_data (send_data[0]),
    .ring_in (ring[3]), .ring_out (ring[0]),
    .load_data ({load_capture[1], load_capture[0]}), .store_data (store_data[0]),
    .scan_en (scan_en), .scan_in (scan_in[1:0]), .scan_out (quad_scan_out[0])
  );

  vdsp_quad u_quad1 (
    .clk (clk), .reset_n (reset_quad_n[1]), .quad_index (2'd1), .operation (operation),
    .broadcast_data (broadcast_data), .move_data (move_data[1]), .send_data (send_data[1]),
    .ring_in (ring[0]), .ring_out (ring[1]),
    .load_data ({load_capture[3], load_capture[2]}), .store_data (store_data[1]),
    .scan_en (scan_en), .scan_in (scan_in[3:2]), .scan_out (quad_scan_out[1])
  );

  vdsp_quad u_quad2 (
    .clk (clk), .reset_n (reset_quad_n[2]), .quad_index (2'd2), .operation (operation),
    .broadcast_data (broadcast_data), .move_data (move_data[2]), .send_data (send_data[2]),
    .ring_in (ring[1]), .ring_out (ring[2]),
    .load_data ({load_capture[5], load_capture[4]}), .store_data (store_data[2]),
    .scan_en (scan_en), .scan_in (scan_in[5:4]), .scan_out (quad_scan_out[2])
  );

  vdsp_quad u_quad3 (
    .clk (clk), .reset_n (reset_quad_n[3]), .quad_index (2'd3), .operation (operation),
    .broadcast_data (broadcast_data), .move_data (move_data[3]), .send_data (send_data[3]),
    .ring_in (ring[2]), .ring_out (ring[3]),
    .load_data ({load_capture[7], load_capture[6]}), .store_data (store_data[3]),
    .scan_en (scan_en), .scan_in (scan_in[7:6]), .scan_out (quad_scan_out[3])
  );

  assign scan_out = {4'b0000, quad_scan_out};

  // OUTPUT STREAM
  vdsp_stream_out u_stream_out (
    .clk           (clk),
    .reset_n       (reset_top_n),
    .scan_en       (scan_en),
    .move_data     (send_data),
    .send_pair     (send_pair),
    .send_single   (send_single),
    .single_quad   (single_slice[3:2]),
    .single_half   (single_half),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .credit_return (credit_return),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule

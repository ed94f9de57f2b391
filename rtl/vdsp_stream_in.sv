// Input stream: skid buffer, configuration decoder, window pointers and the write bus.
module vdsp_stream_in (
  input  logic        clk,
  input  logic        reset_n,

  // WEST PINS
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // SEQUENCER
  output logic        config_valid,
  output logic [31:0] config_word,
  output logic [9:0]  write_pointer,
  output logic [9:0]  window_fill,
  output logic [6:0]  dropped,
  input  logic        running,
  input  logic        window_release,
  input  logic        store_next,
  input  logic        load_issue,
  input  logic [8:0]  load_issue_address,
  output logic        stream_wait,
  input  logic        request_full,

  // WRITE BUS
  output logic        stream_write,
  output logic        stream_window,
  output logic [8:0]  stream_address,
  output logic [3:0]  stream_slice,
  output logic [31:0] stream_data,
  output logic [3:0]  window_length
);

  import vdsp_pkg::*;

  // SKID BUFFER
  logic        head_valid;
  logic        head_user;
  logic [31:0] head_data;
  logic        skid_valid;
  logic        skid_user;
  logic [31:0] skid_data;
  logic        accept;
  logic        head_free;
  logic        pop;

  assign s_axis_tready = !skid_valid && reset_n;
  assign accept        = s_axis_tvalid && s_axis_tready;
  assign head_free     = !head_valid || pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_user <= skid_valid ? skid_user : s_axis_tuser;
      head_data <= skid_valid ? skid_data : s_axis_tdata;
    end
    if (!skid_valid) begin
      skid_user <= s_axis_tuser;
      skid_data <= s_axis_tdata;
    end
  end

  // CONFIGURATION DECODE
  logic [2:0] command;
  logic       config_head;
  logic       sample_head;
  logic       memory_write;
  logic       status_add;
  logic       register_write;
  logic       length_write;
  logic       step_write;
  logic       window_reset;

  assign command        = head_data[31:29];
  assign config_head    = head_valid && head_user;
  assign sample_head    = head_valid && !head_user;
  assign memory_write   = config_head && command == CMD_MEM;
  assign status_add     = command == CMD_PROG || (command == CMD_CTRL && head_data[18:16] == CTRL_STATUS);
  assign register_write = config_head && command == CMD_REG;
  assign length_write   = register_write && head_data[20:16] == 5'd20;
  assign step_write     = register_write && head_data[20:16] == 5'd21;
  assign window_reset   = config_head && command == CMD_CTRL && head_data[18:16] == CTRL_WINDOW_RESET;

  // WINDOW STATE
  // The fill wp - rp is kept in its own register instead of rp, so the full
  // check and the status snapshot need no subtractor.
  logic [9:0] release_step;
  logic [9:0] released_fill;
  logic [8:0] window_mask;
  logic       window_full;
  logic       sample_write;
  logic       sample_drop;

  always_comb begin
    window_mask[2:0] = 3'b111;
    for (int k = 3; k < 9; k++) begin
      window_mask[k] = window_length > 4'(k);
    end
  end

  assign window_full   = |(window_fill & ~{1'b0, window_mask});
  assign released_fill = window_release ? window_fill - release_step : window_fill;
  assign sample_write  = sample_head && !window_full;
  assign sample_drop   = sample_head && window_full && !running;

  // BUS ARBITRATION
  // A write yields to a store in the same cycle and to a load that issues at
  // the same edge and reads a word that the write would change. A window
  // write of sample wp changes address (wp - o_j) mod W of SRAM j, so it meets
  // a load of address a when a < W and (wp - a) mod W is below 8. The load
  // side is late, so it enters the decision last. A delayed write raises
  // stream_wait, which holds loads at issue for one cycle so that a program
  // loading the same words in every cycle cannot keep the write waiting.
  logic [8:0] sample_offset;
  logic       address_match;
  logic       window_match;
  logic       bus_request;
  logic       bus_grant;

  assign sample_offset = write_pointer[8:0] - load_issue_address;
  assign address_match = head_data[24:16] == load_issue_address;
  assign window_match  = !(|(load_issue_address & ~window_mask)) && !(|(sample_offset & window_mask & 9'h1F8));
  assign bus_request   = (memory_write || sample_write) && !store_next;
  assign bus_grant     = bus_request && !(load_issue && (head_user ? address_match : window_match));

  // A word that can queue a status word waits while request_full is high.
  // Every PROG word counts, because a start just ahead of it can turn it into
  // a refusal.
  assign pop = (config_head && !memory_write && !(status_add && request_full)) || sample_drop || bus_grant;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid    <= 1'b0;
      stream_write    <= 1'b0;
      stream_wait     <= 1'b0;
      write_pointer   <= '0;
      window_fill     <= '0;
      dropped         <= '0;
      window_length   <= '0;
      release_step    <= '0;
    end else begin
      config_valid <= config_head && pop;
      stream_write <= bus_grant;
      stream_wait  <= bus_request && !bus_grant;

      if (window_reset) begin
        write_pointer <= '0;
      end else if (bus_grant && !head_user) begin
        write_pointer <= write_pointer + 10'd1;
      end

      if (window_reset) begin
        window_fill <= '0;
      end else if (bus_grant && !head_user) begin
        window_fill <= released_fill + 10'd1;
      end else begin
        window_fill <= released_fill;
      end

      if (window_reset) begin
        dropped <= '0;
      end else if (sample_drop && dropped != 7'd127) begin
        dropped <= dropped + 7'd1;
      end

      if (length_write) begin
        window_length <= head_data[3:0];
      end
      if (step_write) begin
        release_step <= head_data[9:0];
      end
    end
  end

  // WRITE BUS DATA
  // An addressed write carries its halfword in both halves, so the memory
  // ports need no lane shift.
  logic [15:0] stream_high;

  always_ff @(posedge clk) begin
    config_word    <= head_data;
    stream_window  <= !head_user;
    stream_address <= head_user ? head_data[24:16] : write_pointer[8:0];
    stream_high    <= head_user ? head_data[15:0] : head_data[31:16];
  end

  assign stream_slice = config_word[28:25];
  assign stream_data  = {stream_high, config_word[15:0]};

endmodule

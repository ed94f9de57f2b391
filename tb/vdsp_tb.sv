module vdsp_tb;

  // LIMITS
  localparam int RECORD_LIMIT      = 32768;
  localparam int CASE_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES      = 200;
  localparam int WAIT_LIMIT        = 20000;  // cycles without progress before the watchdog fires
  localparam int BLOCK_LIMIT       = 34;     // FIR cycles per block at full input rate
  localparam int LATENCY_LIMIT     = 6;      // load issue to register-file write

  // Both arrays are filled with this record before each load, so a missing
  // or truncated file is caught. Type 14 is used by neither file.
  localparam logic [35:0] NO_RECORD = 36'hE_0000_0000;

  // RECORD TYPES
  localparam logic [3:0] IN_SAMPLE        = 4'd0;
  localparam logic [3:0] IN_CONFIG        = 4'd1;
  localparam logic [3:0] IN_IDLE          = 4'd2;
  localparam logic [3:0] IN_WAIT          = 4'd3;
  localparam logic [3:0] IN_RESET         = 4'd4;
  localparam logic [3:0] IN_RESET_TRAFFIC = 4'd5;
  localparam logic [3:0] IN_END           = 4'd15;

  localparam logic [1:0] OUT_WORD     = 2'd0;
  localparam logic [1:0] OUT_STATUS   = 2'd1;
  localparam logic [1:0] OUT_BOUNDARY = 2'd2;
  localparam logic [1:0] OUT_END      = 2'd3;

  localparam logic [33:0] STATUS_MASK = 34'h3_F07F_0000;  // TLAST, TUSER, kind, running, dropped

  // PORTS
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en       = 1'b0;
  logic [11:0] scan_in       = '0;
  logic [11:0] scan_out;

  // The bench takes rst_n low together with TVALID and TREADY, so no word
  // moves in the two cycles in which the region registers still release the
  // ports. A word offered when a reset starts is offered again after it.
  logic offer = 1'b0;
  logic output_ready = 1'b0;

  assign s_axis_tvalid = offer && rst_n;
  assign m_axis_tready = output_ready && rst_n;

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

  // CLOCK
  real period_ns = 12.658;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.658;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN SETTINGS
  string test_name   = "";
  string case_folder = "tests/cases";
  string case_names [$];
  int    seed        = 1;

  int input_gap_percent    = 0;  // chance of an idle gap ahead of an input word
  int input_gap_max        = 0;
  int output_stall_percent = 0;  // chance per cycle that TREADY falls
  int output_stall_max     = 0;
  int stall_after_words    = -1; // scripted stretch: output words of the case before TREADY falls
  int stall_cycles         = 0;
  bit free_status_order    = 1'b0; // configuration status words may pass instruction words
  bit input_never_waits    = 1'b0; // every offered input word must be taken at once

  // CASE STATE
  logic [35:0] input_records  [RECORD_LIMIT];
  logic [35:0] output_records [RECORD_LIMIT];

  string  case_name            = "";
  bit     case_active          = 1'b0;
  bit     checks_on            = 1'b0;
  int     expected_position    = 0;  // next record of the .out file
  int     status_position      = 0;  // next configuration status record, in free status order
  int     expected_index       = 0;  // words of the .out file compared so far
  int     case_received        = 0;
  int     received_since_reset = 0;
  int     resets_seen          = 0;
  int     resets_pending       = 0;
  longint cycle                = 0;
  longint last_output_cycle    = 0;
  bit     input_accepted       = 1'b0;
  int     stall_left           = 0;
  bit     stall_done           = 1'b0;

  longint data_cycles [$];  // receive cycle of every sample word of the case
  logic [31:0] data_values [$];

  // REPORTING
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", case_name == "" ? test_name : case_name, message);
    $finish;
    wait (1'b0);
  endtask

  task automatic stream_error(input string message);
    $display("BENCH FAIL %s: stream rule broken at cycle %0d: %s", case_name, cycle, message);
    $error("%s", message);
  endtask

  // STREAM RULES
  // reset_history holds rst_n as sampled at the last three edges, newest in bit 0.
  // A region register is low in the cycle after the edge that follows a low
  // pin sample, so m_axis_tvalid must be low when rst_n was low two edges ago.
  logic [2:0]  reset_history  = 3'b111;
  logic        output_waiting = 1'b0;
  logic [33:0] output_word    = '0;
  logic        input_waiting  = 1'b0;
  logic [33:0] input_word     = '0;

  always @(posedge clk) begin
    if (!rst_n || !reset_history[0] || !reset_history[1]) begin
      input_quiet_after_reset: assert (!(s_axis_tvalid && s_axis_tready))
        else stream_error("s_axis accepted a word within three cycles of rst_n low");
    end

    if (!reset_history[1]) begin
      output_quiet_in_reset: assert (!m_axis_tvalid)
        else stream_error("m_axis_tvalid high in reset");
    end

    if (output_waiting && rst_n && (&reset_history)) begin
      output_held: assert (m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == output_word)
        else stream_error($sformatf("m_axis word %09h dropped or changed before it was taken", output_word));
    end

    if (input_waiting && rst_n && reset_history[0]) begin
      input_held: assert (s_axis_tvalid && {s_axis_tlast, s_axis_tuser, s_axis_tdata} == input_word)
        else stream_error("s_axis word dropped or changed before it was taken");
    end

    // s_axis_tready stays low for two edges after rst_n rises, so the check
    // waits until rst_n has been high at the last three edges.
    if (input_never_waits && case_active && s_axis_tvalid && (&reset_history)) begin
      input_taken: assert (s_axis_tready)
        else stream_error("s_axis_tready low while a word was offered, in a case where no request meets it");
    end

    output_waiting = m_axis_tvalid && !m_axis_tready;
    output_word    = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    input_waiting  = s_axis_tvalid && !s_axis_tready;
    input_word     = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    reset_history  = {reset_history[1:0], rst_n};
  end

  // OUTPUT CHECK
  task automatic show_mismatch(input logic [35:0] record, input logic [33:0] word, input logic [33:0] mask);
    $display("mismatch in case %s at output word %0d (cycle %0d): expected %09h received %09h, compared bits %09h",
             case_name, expected_index, cycle, record[33:0], word, mask);
    fail($sformatf("output word %0d differs from the model", expected_index));
  endtask

  // FREE STATUS ORDER
  // Configuration status words (kinds 2 and 3) and instruction words share
  // credit, so a case may let them interleave in any order. Each kind is then
  // matched against its own records in file order.
  function automatic bit configuration_status(input logic [35:0] record);
    return record[35:34] == OUT_STATUS && record[32] && (record[31:29] == 3'd2 || record[31:29] == 3'd3);
  endfunction

  function automatic int next_of_kind(input int position, input bit status);
    while ((output_records[position][35:34] == OUT_WORD || output_records[position][35:34] == OUT_STATUS)
           && configuration_status(output_records[position]) != status) begin
      position++;
    end
    return position;
  endfunction

  // first record that no received word has matched yet
  function automatic int pending_position();
    int instruction_next;
    int status_next;

    if (!free_status_order) return expected_position;
    instruction_next = next_of_kind(expected_position, 1'b0);
    status_next      = next_of_kind(status_position, 1'b1);
    return instruction_next < status_next ? instruction_next : status_next;
  endfunction

  task automatic check_output(input logic [33:0] word);
    logic [35:0] record;
    int          position;

    if (!case_active) begin
      fail($sformatf("output word %09h arrived outside a case", word));
    end

    last_output_cycle = cycle;
    case_received++;
    received_since_reset++;
    if (!word[32]) begin
      data_cycles.push_back(cycle);
      data_values.push_back(word[31:0]);
    end

    position = expected_position;
    if (free_status_order) begin
      if (configuration_status({OUT_STATUS, word})) begin
        position        = next_of_kind(status_position, 1'b1);
        status_position = position + 1;
      end else begin
        position          = next_of_kind(expected_position, 1'b0);
        expected_position = position + 1;
      end
    end else begin
      expected_position++;
    end

    record = output_records[position];
    case (record[35:34])
      OUT_WORD: begin
        if (word != record[33:0]) show_mismatch(record, word, '1);
      end
      OUT_STATUS: begin
        if ((word & STATUS_MASK) != (record[33:0] & STATUS_MASK)) show_mismatch(record, word, STATUS_MASK);
      end
      OUT_BOUNDARY: begin
        $display("unexpected word %09h at output word %0d: the model has no more words before reset %0d",
                 word, expected_index, resets_seen + 1);
        fail("more output words ahead of a reset than the model gives");
      end
      default: begin
        $display("unexpected word %09h after the last expected word (%0d words)", word, expected_index);
        fail("more output words than the model gives");
      end
    endcase

    expected_index++;
  endtask

  always @(posedge clk) begin
    cycle++;
    input_accepted = s_axis_tvalid && s_axis_tready;
    if (checks_on && m_axis_tvalid && m_axis_tready) begin
      check_output({m_axis_tlast, m_axis_tuser, m_axis_tdata});
    end
  end

  // OUTPUT BACKPRESSURE
  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
    end else if (case_active && !stall_done && stall_after_words >= 0 && case_received >= stall_after_words) begin
      stall_left = stall_cycles;
      stall_done = 1'b1;
    end else if (output_stall_percent > 0 && $urandom_range(99) < output_stall_percent) begin
      stall_left = $urandom_range(output_stall_max, 1);
    end
    output_ready = (stall_left == 0);
  end

  // WATCHDOG
  longint cycle_limit = 4000000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) fail($sformatf("run not finished after %0d cycles", cycle_limit));
  end

  // RESET
  // Words received before a reset must start the model's words ahead of the
  // matching boundary, so the comparison moves on to the record after it.
  task automatic skip_to_boundary();
    expected_position = pending_position();
    while (output_records[expected_position][35:34] == OUT_WORD || output_records[expected_position][35:34] == OUT_STATUS) begin
      expected_position++;
      expected_index++;
    end
    if (output_records[expected_position][35:34] != OUT_BOUNDARY) begin
      fail($sformatf("reset %0d has no boundary record in %s.out.hex", resets_seen + 1, case_name));
    end
    expected_position++;
    status_position = expected_position;
  endtask

  task automatic apply_reset(input int cycles);
    if (cycles < 2) fail($sformatf("reset of %0d cycles is below the 2 that the design needs", cycles));
    rst_n = 1'b0;
    if (case_active) begin
      skip_to_boundary();
      resets_seen++;
    end
    received_since_reset = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // INPUT PLAYER
  // Every player step starts just after a falling edge, half a cycle away
  // from the edges at which the design samples.
  task automatic wait_cycles(input int cycles);
    offer = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_word(input logic [35:0] record, input int index);
    int waited;

    if (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
      wait_cycles($urandom_range(input_gap_max, 1));
    end

    s_axis_tdata = record[31:0];
    s_axis_tuser = (record[35:32] == IN_CONFIG);
    s_axis_tlast = 1'b0;
    offer        = 1'b1;
    waited       = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("input record %0d not accepted within %0d cycles", index, WAIT_LIMIT));
    end while (!input_accepted);
    offer = 1'b0;
  endtask

  task automatic wait_outputs(input int count, input int index);
    offer = 1'b0;
    while (received_since_reset < count) begin
      @(negedge clk);
      if (cycle - last_output_cycle > WAIT_LIMIT) begin
        fail($sformatf("input record %0d waits for %0d output words, %0d came", index, count, received_since_reset));
      end
    end
  endtask

  task automatic reset_in_traffic(input int delay, input int cycles);
    resets_pending++;
    fork
      begin
        repeat (delay) @(negedge clk);
        apply_reset(cycles);
        resets_pending--;
      end
    join_none
  endtask

  task automatic play_input();
    logic [35:0] record;
    int          index;

    index = 0;
    forever begin
      if (index >= RECORD_LIMIT) fail($sformatf("%s.in.hex has no end record", case_name));
      record = input_records[index];
      case (record[35:32])
        IN_SAMPLE, IN_CONFIG: send_word(record, index);
        IN_IDLE:              wait_cycles(int'(record[31:0]));
        IN_WAIT:              wait_outputs(int'(record[31:0]), index);
        IN_RESET: begin
          wait (resets_pending == 0);
          offer = 1'b0;
          apply_reset(int'(record[31:0]));
        end
        IN_RESET_TRAFFIC:     reset_in_traffic(int'(record[15:0]), int'(record[31:16]));
        IN_END:               break;
        default:              fail($sformatf("input record %0d of %s has type %0d", index, case_name, record[35:32]));
      endcase
      index++;
    end
    offer = 1'b0;
    wait (resets_pending == 0);
  endtask

  // CASE PLAYER
  task automatic load_case(input string name);
    string path;

    foreach (input_records[i]) input_records[i] = NO_RECORD;
    foreach (output_records[i]) output_records[i] = NO_RECORD;
    path = {case_folder, "/", name};
    $readmemh({path, ".in.hex"}, input_records);
    $readmemh({path, ".out.hex"}, output_records);
    if (input_records[0] == NO_RECORD || output_records[0] == NO_RECORD) begin
      fail($sformatf("case files %s.in.hex and %s.out.hex missing or empty", path, path));
    end
  endtask

  task automatic play_case(input string name);
    case_name = name;
    load_case(name);

    @(negedge clk);
    offer = 1'b0;
    apply_reset(CASE_RESET_CYCLES);
    checks_on            = 1'b1;
    expected_position    = 0;
    status_position      = 0;
    expected_index       = 0;
    case_received        = 0;
    received_since_reset = 0;
    resets_seen          = 0;
    stall_done           = 1'b0;
    last_output_cycle    = cycle;
    data_cycles.delete();
    data_values.delete();
    case_active = 1'b1;

    play_input();

    while (output_records[pending_position()][35:34] != OUT_END) begin
      @(negedge clk);
      if (output_records[pending_position()][35:34] == OUT_BOUNDARY) begin
        fail($sformatf("input ended with reset boundary %0d of the model still ahead", resets_seen + 1));
      end
      if (cycle - last_output_cycle > WAIT_LIMIT) begin
        $display("waiting for output word %0d, expected %09h", expected_index, output_records[pending_position()]);
        fail($sformatf("no output for %0d cycles, %0d words received", WAIT_LIMIT, case_received));
      end
    end

    repeat (QUIET_CYCLES) @(negedge clk);
    case_active = 1'b0;
    $display("case %s passed: %0d output words, cycle %0d", name, case_received, cycle);
  endtask

  // FIGURES
  // Cycles per block are the median spacing of the first word of successive
  // blocks, from the third block on, so the first fill of the window and of
  // the output buffer is left out.
  function automatic int block_cycles();
    longint spacings [$];

    for (int block = 2; 8 * block + 8 < data_cycles.size(); block++) begin
      spacings.push_back(data_cycles[8 * block + 8] - data_cycles[8 * block]);
    end
    if (spacings.size() < 3) return -1;
    spacings.sort();
    return int'(spacings[spacings.size() / 2]);
  endfunction

  // The load latency is not visible at the ports. The case loads a register
  // and sends it with SEND1 from its own instruction and the following ones,
  // so the first word sends the old value. A move reads its source at edge 5
  // after its own issue and sees writes landing at edge 4 or earlier. The
  // send words leave one per cycle with TREADY high, so their port spacing is
  // the issue spacing, holds included: latency = 4 + the cycles from the
  // first send word to the first one that carries the loaded word. Without a
  // hold this is 4 + the number of that send.
  function automatic int load_latency();
    for (int word = 1; word < data_values.size(); word++) begin
      if (data_values[word] != data_values[0]) begin
        $display("load_latency: send %0d is the first with the loaded word, %0d cycles after send 0",
                 word, data_cycles[word] - data_cycles[0]);
        return 4 + int'(data_cycles[word] - data_cycles[0]);
      end
    end
    return -1;
  endfunction

  // RUNS
  localparam string DIRECTED_RUNS [8] = '{"fir", "fir_stress", "iir", "hazards", "config", "reset", "load", "alu"};

  typedef string name_list [$];

  function automatic name_list cases_of(input string run);
    case (run)
      "fir":        return '{"fir_workload"};
      "fir_stress": return '{"fir_slow_input", "fir_output_stall", "fir_impulse", "fir_step"};
      "iir":        return '{"iir_identity", "iir_biquad"};
      "hazards":    return '{"hazard_store_load", "hazard_load_window", "hazard_store_stream",
                             "hazard_fir_credit", "hazard_move_result", "hazard_send_status",
                             "hazard_load_outside", "hazard_credit_hold"};
      "config":     return '{"config_prog_running", "config_prog_discard", "config_truncated",
                             "config_status", "config_window_reset", "config_window_full"};
      "reset":      return '{"reset_packet", "reset_mid_traffic", "reset_first_access", "reset_minimum"};
      "load":       return '{"load_latency", "load_address_gen", "load_immediate", "load_sample", "load_loops"};
      "alu":        return '{"alu_ops", "alu_shift", "alu_mac", "alu_broadcast", "alu_network",
                             "alu_register_count"};
      "random":     return '{"random_1", "random_2", "random_3", "random_4"};
      default:      return '{};
    endcase
  endfunction

  task automatic select_run();
    string listed;
    int    start;

    // The stress run plays every directed case with random input gaps and
    // output stalls, which the cases allow.
    if (test_name == "stress") begin
      foreach (DIRECTED_RUNS[i]) case_names = {case_names, cases_of(DIRECTED_RUNS[i])};
    end else begin
      case_names = cases_of(test_name);
    end
    if (case_names.size() == 0) fail($sformatf("unknown test '%s'", test_name));

    if (test_name == "random" || test_name == "stress") begin
      input_gap_percent    = 20;
      input_gap_max        = 12;
      output_stall_percent = 5;
      output_stall_max     = 40;
    end

    // +cases=a,b,c replaces the run's list
    if ($value$plusargs("cases=%s", listed)) begin
      case_names.delete();
      start = 0;
      for (int stop = 0; stop <= listed.len(); stop++) begin
        if (stop == listed.len() || listed[stop] == ",") begin
          if (stop > start) case_names.push_back(listed.substr(start, stop - 1));
          start = stop + 1;
        end
      end
    end
  endtask

  // Some cases need TREADY held low over a scripted stretch.
  task automatic select_stall(input string name);
    stall_after_words = -1;
    stall_cycles      = 0;
    case (name)
      "fir_output_stall": begin
        stall_after_words = 8 * 3 + 2;  // inside the first send of block 3
        stall_cycles      = 600;
      end
      "hazard_fir_credit", "hazard_send_status", "hazard_credit_hold": begin
        stall_after_words = 0;
        stall_cycles      = 300;
      end
      "config_prog_running": begin
        stall_after_words = 4;  // the echo words ahead of the refusals
        stall_cycles      = 300;
      end
      default: ;
    endcase
  endtask

  task automatic select_checks(input string name);
    free_status_order = (name == "hazard_credit_hold");
    input_never_waits = (name == "hazard_load_outside");
  endtask

  // MAIN
  initial begin
    int cycles;
    int latency;

    if (!$value$plusargs("test=%s", test_name)) test_name = "fir";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("case_folder=%s", case_folder));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    select_run();

    foreach (case_names[i]) begin
      select_stall(case_names[i]);
      select_checks(case_names[i]);
      play_case(case_names[i]);

      // Both figures need TREADY high and no input gaps.
      if (test_name == "fir" && case_names[i] == "fir_workload") begin
        cycles = block_cycles();
        if (cycles < 0) fail("too few blocks for fir_block_cycles");
        $display("FIGURE fir_block_cycles %0d", cycles);
        if (cycles > BLOCK_LIMIT) fail($sformatf("FIR block takes %0d cycles, above %0d", cycles, BLOCK_LIMIT));
      end
      if (test_name == "load" && case_names[i] == "load_latency") begin
        latency = load_latency();
        if (latency < 0) fail("no send carried the loaded word");
        $display("FIGURE load_latency_cycles %0d", latency);
        if (latency > LATENCY_LIMIT) fail($sformatf("load latency of %0d cycles, above %0d", latency, LATENCY_LIMIT));
      end
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule

// Sequencer: program store, fetch with zero-overhead loops, decode, hazard checks and issue.
module vdsp_sequencer
  import vdsp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic        config_valid,
  input  logic [31:0] config_word,
  input  logic [9:0]  write_pointer,
  input  logic [9:0]  window_fill,
  input  logic [6:0]  dropped,
  output logic        running,
  output logic        window_release,
  output logic        store_next,
  output logic        load_issue,          // combinational
  output logic [8:0]  load_issue_address,  // combinational
  input  logic        stream_wait,
  output logic        request_full,

  // MEMORY PORTS
  output logic        load_valid,
  output logic [8:0]  load_address,
  output logic        store_write,
  output logic [8:0]  store_address,

  // PARTITIONS
  output logic [38:0] operation,

  // NETWORK
  output logic        sample_load,
  output logic [3:0]  sample_select,
  output logic [3:1]  sample_column_next,
  output logic        broadcast_enable,
  output logic [1:0]  broadcast_source,
  output logic [3:0]  broadcast_slice,
  output logic [15:0] broadcast_immediate,

  // OUTPUT STREAM
  output logic        send_pair,
  output logic        send_single,
  output logic [3:0]  single_slice,
  output logic        single_half,
  output logic        status_valid,
  output logic [31:0] status_word,
  input  logic        credit_return
);

  localparam int PROGRAM_WORDS = 32;
  localparam int REQUEST_DEPTH = 4;

  // INSTRUCTION LAYOUTS
  // The reserved zero fields (bits 61:58 and 21:16) are not stored.
  typedef struct packed {
    logic [2:0]  ctl;
    logic [4:0]  target;
    logic        rel;
    logic        stat;
    logic [1:0]  ld_op;
    logic [3:0]  ld_dst;
    logic [1:0]  st_op;
    logic [3:0]  ar_op;
    logic [3:0]  ar_dst;
    logic [3:0]  ar_a;
    logic [3:0]  ar_b;
    logic        ar_bc;
    logic [2:0]  mv_op;
    logic [3:0]  mv_src;
    logic [3:0]  mv_dst;
    logic [3:0]  mv_sel;
    logic        mv_idx;
    logic        mv_wr;
    logic [1:0]  bsrc;
    logic [15:0] imm;
  } instruction_t;

  typedef struct packed {
    logic        halt;
    logic [2:0]  loop_finish;
    logic        rel;
    logic        stat;
    logic [1:0]  ld_op;
    logic [3:0]  ld_dst;
    logic [1:0]  st_op;
    logic [3:0]  ar_op;
    logic [3:0]  ar_dst;
    logic [3:0]  ar_a;
    logic [3:0]  ar_b;
    logic        ar_bc;
    logic [2:0]  mv_op;
    logic [3:0]  mv_src;  // after indexing
    logic [3:0]  mv_dst;
    logic [3:0]  mv_sel;  // after indexing
    logic        mv_wr;
    logic [1:0]  bsrc;
    logic [15:0] imm;
  } decode_t;

  // Fields that leave in cycle 3, 4 and 5.
  typedef struct packed {
    logic       load_write;
    logic [3:0] load_register;  // also the sample select
    logic       sample_load;
    logic [2:0] move_op;
    logic [3:0] move_source;
    logic [3:0] move_destination;
    logic [3:0] move_select;
    logic       move_write;
  } early_t;

  typedef struct packed {
    logic [3:0]  ar_op;
    logic [3:0]  ar_dst;
    logic [3:0]  ar_a;
    logic [3:0]  ar_b;
    logic        ar_bc;
    logic        broadcast;
    logic [1:0]  source;
    logic [15:0] immediate;
  } arithmetic_t;

  typedef struct packed {
    logic        store;
    logic [8:0]  store_address;
    logic        send_pair;
    logic        send_single;
    logic        status;
    logic [1:0]  kind;
    logic        running;
    logic [4:0]  pc;
    logic [6:0]  dropped;
    logic [12:0] data;  // window fill, or the refused word's command fields
  } late_t;

  // CONFIGURATION DECODE
  logic [2:0]  command;
  logic [4:0]  register_address;
  logic [2:0]  action;
  logic [15:0] config_data;
  logic        prog_word;
  logic        reg_word;
  logic        ctrl_word;
  logic        start;
  logic        halt_request;
  logic        status_request;
  logic        refused;

  assign command          = config_word[31:29];
  assign register_address = config_word[20:16];
  assign action           = config_word[18:16];
  assign config_data      = config_word[15:0];

  assign prog_word      = config_valid && command == CMD_PROG;
  assign reg_word       = config_valid && command == CMD_REG;
  assign ctrl_word      = config_valid && command == CMD_CTRL;
  assign start          = ctrl_word && action == CTRL_START;
  assign halt_request   = ctrl_word && action == CTRL_HALT;
  assign status_request = ctrl_word && action == CTRL_STATUS;
  assign refused        = prog_word && running;

  // PROGRAM STAGING
  logic [4:0]   program_index;
  logic [2:0]   halfword;
  logic [4:0]   halfword_lane;
  logic         stage_halfword;
  logic         commit;
  logic [4:0]   staged_valid;
  logic [4:0]   staged_index;
  instruction_t staged;

  assign program_index  = config_word[28:24];
  assign halfword       = config_word[18:16];
  assign halfword_lane  = 5'(8'd1 << halfword);
  assign stage_halfword = prog_word && !running;
  assign commit         = &staged_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= '0;
    end else if (stage_halfword) begin
      if (commit || program_index != staged_index) begin
        staged_valid <= halfword_lane;
      end else begin
        staged_valid <= staged_valid | halfword_lane;
      end
    end else if (commit) begin
      staged_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_halfword) begin
      staged_index <= program_index;
      // Halfword lanes in the stored layout, without the reserved bits.
      case (halfword)
        3'd0: staged[15:0] <= config_data;
        3'd1: staged[25:16] <= config_data[15:6];
        3'd2: staged[41:26] <= config_data;
        3'd3: staged[53:42] <= {config_data[15:14], config_data[9:0]};
        3'd4: staged[69:54] <= config_data;
        default: ;
      endcase
    end
  end

  // PROGRAM STORE
  instruction_t program_word [PROGRAM_WORDS];

  for (genvar i = 0; i < PROGRAM_WORDS; i++) begin : g_program
    logic         word_clk;
    instruction_t word;

    vdsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit && staged_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= staged;
    end

    assign program_word[i] = word;
  end

  // FETCH
  logic [4:0]   pc;
  instruction_t fetched;
  logic [9:0]   loop_counter [3];
  logic [9:0]   loop_count [3];
  logic [2:0]   loop_end;
  logic [2:0]   loop_below;
  logic         branch;
  logic [4:0]   next_pc;
  logic [7:0]   move_index;
  logic         advance;

  assign fetched = program_word[pc];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      loop_end[l]   = fetched.ctl == 3'(l + 1);
      loop_below[l] = loop_counter[l] < loop_count[l];
    end
  end

  assign branch  = |(loop_end & loop_below) || fetched.ctl == CTL_JUMP;
  assign next_pc = branch ? fetched.target : pc + 5'd1;

  // The indexed move is resolved here, so that the register order check at D
  // starts from a register.
  assign move_index = {fetched.mv_src, fetched.mv_sel} + (fetched.mv_idx ? loop_counter[0][7:0] : 8'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pc <= '0;
      for (int l = 0; l < 3; l++) begin
        loop_counter[l] <= '0;
      end
    end else if (start) begin
      pc <= config_data[4:0];
      for (int l = 0; l < 3; l++) begin
        loop_counter[l] <= '0;
      end
    end else if (advance) begin
      pc <= next_pc;
      for (int l = 0; l < 3; l++) begin
        if (loop_end[l]) begin
          loop_counter[l] <= loop_below[l] ? loop_counter[l] + 10'd1 : 10'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int l = 0; l < 3; l++) begin
        loop_count[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (reg_word && register_address == 5'(16 + l)) begin
          loop_count[l] <= config_data[9:0];
        end
      end
    end
  end

  // DECODE REGISTER
  decode_t    instruction;
  logic       decode_valid;
  logic [4:0] decode_pc;
  logic       issue;

  always_ff @(posedge clk) begin
    if (advance) begin
      instruction.halt        <= fetched.ctl == CTL_HALT;
      instruction.loop_finish <= loop_end & ~loop_below;
      instruction.rel         <= fetched.rel;
      instruction.stat        <= fetched.stat;
      instruction.ld_op       <= fetched.ld_op;
      instruction.ld_dst      <= fetched.ld_dst;
      instruction.st_op       <= fetched.st_op;
      instruction.ar_op       <= fetched.ar_op;
      instruction.ar_dst      <= fetched.ar_dst;
      instruction.ar_a        <= fetched.ar_a;
      instruction.ar_b        <= fetched.ar_b;
      instruction.ar_bc       <= fetched.ar_bc;
      instruction.mv_op       <= fetched.mv_op;
      instruction.mv_src      <= move_index[7:4];
      instruction.mv_dst      <= fetched.mv_dst;
      instruction.mv_sel      <= move_index[3:0];
      instruction.mv_wr       <= fetched.mv_wr;
      instruction.bsrc        <= fetched.bsrc;
      instruction.imm         <= fetched.imm;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      decode_pc    <= '0;
    end else begin
      if (start) begin
        decode_valid <= 1'b0;
      end else if (advance) begin
        decode_valid <= 1'b1;
      end else if (issue) begin
        decode_valid <= 1'b0;
      end
      if (advance) begin
        decode_pc <= pc;
      end
    end
  end

  // DECODE
  logic       load;
  logic       load_ag0;
  logic       load_write;
  logic       store;
  logic       operand_a;
  logic       operand_b;
  logic       result_write;
  logic       source_read;
  logic       move_write;
  logic       broadcast;
  logic       send_pair_op;
  logic       send_single_op;
  logic [2:0] words;

  assign load       = instruction.ld_op != LD_NONE;
  assign load_ag0   = instruction.ld_op == LD_AG0 || instruction.ld_op == LD_SAMPLE;
  assign load_write = instruction.ld_op == LD_AG0 || instruction.ld_op == LD_IMM;
  assign store      = instruction.st_op == ST_AG1 || instruction.st_op == ST_IMM;

  always_comb begin
    case (instruction.ar_op)
      AR_NOP, AR_RND: operand_a = 1'b0;
      default: operand_a = 1'b1;
    endcase
    case (instruction.ar_op)
      AR_MUL, AR_MAC, AR_MSU, AR_ADD, AR_SUB, AR_AND, AR_OR, AR_XOR, AR_MIN, AR_MAX: operand_b = !instruction.ar_bc;
      default: operand_b = 1'b0;
    endcase
  end

  assign result_write = instruction.ar_op >= AR_RND;

  always_comb begin
    case (instruction.mv_op)
      MV_BCAST: begin
        source_read = instruction.bsrc == BSRC_SLICE || store;
        move_write  = instruction.mv_wr;
      end
      MV_GROUP, MV_RING, MV_ENTRY: begin
        source_read = 1'b1;
        move_write  = 1'b1;
      end
      MV_SENDP, MV_SEND1: begin
        source_read = 1'b1;
        move_write  = 1'b0;
      end
      default: begin
        source_read = store;
        move_write  = 1'b0;
      end
    endcase
  end

  assign broadcast      = instruction.mv_op == MV_BCAST || instruction.mv_op == MV_ENTRY;
  assign send_pair_op   = instruction.mv_op == MV_SENDP;
  assign send_single_op = instruction.mv_op == MV_SEND1;
  assign words          = {send_pair_op, 1'b0, send_single_op} + 3'(instruction.stat);

  // ADDRESS GENERATORS
  logic [1:0] generator_use;
  logic [8:0] generator_address [2];
  logic [9:0] generator_pointer [2];
  logic       generator_window [2];
  logic [8:0] load_address_d;
  logic [8:0] store_address_d;

  assign generator_use = {instruction.st_op == ST_AG1, load_ag0};

  for (genvar g = 0; g < 2; g++) begin : g_generator
    vdsp_address_gen #(
      .WINDOW (g == 0)
    ) u_generator (
      .clk          (clk),
      .reset_n      (reset_n),
      .write_enable (reg_word && register_address[4:3] == 2'(g)),
      .write_select (register_address[2:0]),
      .write_data   (config_data[9:0]),
      .issue        (issue),
      .use_address  (generator_use[g]),
      .loop_finish  (instruction.loop_finish),
      .address      (generator_address[g]),
      .pointer      (generator_pointer[g]),
      .window       (generator_window[g])
    );
  end

  assign load_address_d  = instruction.ld_op == LD_IMM ? instruction.imm[8:0] : generator_address[0];
  assign store_address_d = instruction.st_op == ST_IMM ? instruction.imm[8:0] : generator_address[1];

  // DELAY LINE STAGES
  early_t      [3:0] early_stage;
  arithmetic_t [4:0] arithmetic_stage;
  late_t       [5:0] late_stage;

  // HAZARD CHECKS
  // A write is tracked from its issue until it can no longer meet a later
  // access. Column k of pending marks the registers whose latest write lands
  // at or after edge 5 + k of the next issue. Registers at or above
  // REGISTER_COUNT are never written, so they have no bit.
  logic [4:0][REGISTER_COUNT-1:0] pending;
  logic [15:0] landing_from_5;
  logic [15:0] landing_from_6;
  logic [9:0]  window_gap;
  logic [4:0]  store_match;
  logic [3:0]  credits;
  logic        hazard_window;
  logic        hazard_store;
  logic        hazard_credit;
  logic        hazard_port;
  logic        hazard_stream;
  logic        hazard_request;
  logic        hazard_order;
  logic        hazard;

  assign landing_from_5 = 16'(pending[0]);
  assign landing_from_6 = 16'(pending[1]);

  // P + 8 > wp in modular arithmetic when wp - P - 8 is negative.
  assign window_gap    = write_pointer - generator_pointer[0] - 10'd8;
  assign hazard_window = load_ag0 && generator_window[0] && window_gap >= 10'd512;

  for (genvar k = 0; k < 5; k++) begin : g_store_match
    assign store_match[k] = late_stage[k].store && late_stage[k].store_address == load_address_d;
  end

  assign hazard_store  = load && |store_match;
  assign hazard_credit = credits < 4'(words);
  assign hazard_port   = move_write && arithmetic_stage[3].ar_op >= AR_RND;
  assign hazard_stream = load && stream_wait;
  assign hazard_request = request_full && words != 3'd0;

  assign hazard_order = (source_read && landing_from_5[instruction.mv_src])
                     || (load_write && landing_from_5[instruction.ld_dst])
                     || (operand_a && landing_from_6[instruction.ar_a])
                     || (operand_b && landing_from_6[instruction.ar_b])
                     || (move_write && landing_from_6[instruction.mv_dst]);

  assign hazard  = hazard_window || hazard_store || hazard_credit || hazard_port || hazard_stream || hazard_request || hazard_order;
  assign issue   = running && decode_valid && !hazard;
  assign advance = running && (!decode_valid || !(hazard || instruction.halt));

  // A result write at edge 10 sets all five columns, a move write at edge 6
  // column 0 only. A load write at edge 5 can never meet a later access.
  logic [REGISTER_COUNT-1:0] result_target;
  logic [REGISTER_COUNT-1:0] move_target;
  logic [REGISTER_COUNT-1:0] written;

  assign result_target = REGISTER_COUNT'(16'(issue && result_write) << instruction.ar_dst);
  assign move_target   = REGISTER_COUNT'(16'(issue && move_write) << instruction.mv_dst);
  assign written       = result_target | move_target;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending[0] <= (pending[1] & ~written) | written;
      pending[1] <= (pending[2] & ~written) | result_target;
      pending[2] <= (pending[3] & ~written) | result_target;
      pending[3] <= (pending[4] & ~written) | result_target;
      pending[4] <= result_target;
    end
  end

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (halt_request || (issue && instruction.halt)) begin
      running <= 1'b0;
    end
  end

  // CONFIGURATION STATUS REQUESTS
  // A request waits here until a cycle in which no instruction takes credit.
  // A word that the input decoder takes reaches the queue two edges later,
  // behind at most one word already on its way, which only a cycle with
  // request_full low can have let through. request_full therefore also rises
  // at three waiting after such a cycle, and the queue never overflows.
  logic [13:0] request_entry [REQUEST_DEPTH];  // {refused, command fields}
  logic [1:0]  request_head;
  logic [1:0]  request_tail;
  logic [2:0]  request_count;
  logic [2:0]  request_level;
  logic        request_ready;
  logic        request_push;
  logic        request_pop;
  logic        request_refused;

  assign request_ready   = request_count != 3'd0 && credits != 4'd0;
  assign request_pop     = request_ready && !(issue && words != 3'd0);
  assign request_push    = status_request || refused;
  assign request_refused = request_entry[request_head][13];
  assign request_level   = request_count + 3'(request_push) - 3'(request_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_count <= '0;
      request_full  <= 1'b0;
    end else begin
      request_head  <= request_head + 2'(request_pop);
      request_tail  <= request_tail + 2'(request_push);
      request_count <= request_level;
      request_full  <= request_level == 3'(REQUEST_DEPTH) || (request_level == 3'(REQUEST_DEPTH - 1) && !request_full);
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_entry[request_tail] <= {refused, config_word[28:16]};
    end
  end

  // CREDITS
  // Both outcomes are formed ahead of the hazard checks, so issue only selects.
  logic [3:0] credits_returned;
  logic [3:0] credits_issued;
  logic [3:0] credits_idle;

  assign credits_returned = credits + 4'(credit_return);
  assign credits_issued   = credits_returned - 4'(words);
  assign credits_idle     = credits_returned - 4'(request_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 4'd8;
    end else if (issue && words != 3'd0) begin
      credits <= credits_issued;
    end else begin
      credits <= credits_idle;
    end
  end

  // ISSUE REGISTER
  early_t      early_issue;
  arithmetic_t arithmetic_issue;
  late_t       late_issue;

  always_comb begin
    early_issue.load_write       = issue && load_write;
    early_issue.load_register    = instruction.ld_dst;
    early_issue.sample_load      = issue && instruction.ld_op == LD_SAMPLE;
    early_issue.move_op          = issue ? instruction.mv_op : MV_NONE;
    early_issue.move_source      = instruction.mv_src;
    early_issue.move_destination = instruction.mv_dst;
    early_issue.move_select      = instruction.mv_sel;
    early_issue.move_write       = instruction.mv_wr;

    arithmetic_issue.ar_op     = issue ? instruction.ar_op : AR_NOP;
    arithmetic_issue.ar_dst    = instruction.ar_dst;
    arithmetic_issue.ar_a      = instruction.ar_a;
    arithmetic_issue.ar_b      = instruction.ar_b;
    arithmetic_issue.ar_bc     = instruction.ar_bc;
    arithmetic_issue.broadcast = issue && broadcast;
    arithmetic_issue.source    = instruction.bsrc;
    arithmetic_issue.immediate = instruction.imm;

    late_issue.store         = issue && store;
    late_issue.store_address = store_address_d;
    late_issue.send_pair     = issue && send_pair_op;
    late_issue.send_single   = issue && send_single_op;
    late_issue.status        = (issue && instruction.stat) || request_pop;
    late_issue.running       = running;
    late_issue.pc            = decode_pc;
    late_issue.dropped       = dropped;
    if (!request_pop) begin
      late_issue.kind = STATUS_PROGRAM[1:0];
      late_issue.data = {3'b000, window_fill};
    end else if (request_refused) begin
      late_issue.kind = STATUS_REFUSED[1:0];
      late_issue.data = request_entry[request_head][12:0];
    end else begin
      late_issue.kind = STATUS_REQUESTED[1:0];
      late_issue.data = {3'b000, window_fill};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid     <= 1'b0;
      window_release <= 1'b0;
    end else begin
      load_valid     <= issue && load;
      window_release <= issue && instruction.rel;
    end
  end

  always_ff @(posedge clk) begin
    load_address <= load_address_d;
  end

  // DELAY LINES
  // Data fields shift without reset; only the fields that start an action are
  // cleared.
  early_t      [3:0] early_chain;
  arithmetic_t [4:0] arithmetic_chain;
  late_t       [5:0] late_chain;

  assign early_chain      = {early_stage[2:0], early_issue};
  assign arithmetic_chain = {arithmetic_stage[3:0], arithmetic_issue};
  assign late_chain       = {late_stage[4:0], late_issue};

  for (genvar k = 0; k < 4; k++) begin : g_early_stage
    always_ff @(posedge clk) begin
      early_stage[k] <= early_chain[k];
      if (!reset_n) begin
        early_stage[k].load_write  <= 1'b0;
        early_stage[k].sample_load <= 1'b0;
        early_stage[k].move_op     <= MV_NONE;
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_arithmetic_stage
    always_ff @(posedge clk) begin
      arithmetic_stage[k] <= arithmetic_chain[k];
      if (!reset_n) begin
        arithmetic_stage[k].ar_op     <= AR_NOP;
        arithmetic_stage[k].broadcast <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_late_stage
    always_ff @(posedge clk) begin
      late_stage[k] <= late_chain[k];
      if (!reset_n) begin
        late_stage[k].store       <= 1'b0;
        late_stage[k].send_pair   <= 1'b0;
        late_stage[k].send_single <= 1'b0;
        late_stage[k].status      <= 1'b0;
      end
    end
  end

  // The slice and half of a move are needed again after cycle 3.
  logic [3:0] select_4;
  logic [3:0] select_5;
  logic       half_4;
  logic       half_5;

  always_ff @(posedge clk) begin
    select_4 <= early_stage[3].move_select;
    select_5 <= select_4;
    half_4   <= early_stage[3].move_destination[0];
    half_5   <= half_4;
  end

  // OUTPUTS
  assign load_issue         = issue && load;
  assign load_issue_address = load_address_d;

  assign operation[O_LD_EN]       = early_stage[3].load_write;
  assign operation[O_LD_DST +: 4] = early_stage[3].load_register;
  assign operation[O_MV_OP +: 3]  = early_stage[3].move_op;
  assign operation[O_MV_SRC +: 4] = early_stage[3].move_source;
  assign operation[O_MV_DST +: 4] = early_stage[3].move_destination;
  assign operation[O_MV_SEL +: 4] = early_stage[3].move_select;
  assign operation[O_MV_WR]       = early_stage[3].move_write;
  assign operation[O_ST_EN]       = late_stage[3].store;
  assign operation[O_AR_OP +: 4]  = arithmetic_stage[4].ar_op;
  assign operation[O_AR_DST +: 4] = arithmetic_stage[4].ar_dst;
  assign operation[O_AR_A +: 4]   = arithmetic_stage[4].ar_a;
  assign operation[O_AR_B +: 4]   = arithmetic_stage[4].ar_b;
  assign operation[O_AR_BC]       = arithmetic_stage[4].ar_bc;

  assign sample_load   = early_stage[3].sample_load;
  assign sample_select = early_stage[3].load_register;
  // early_stage[3] takes early_stage[2] on every edge, so this is the SRAM
  // column of sample_select one cycle ahead.
  assign sample_column_next = early_stage[2].load_register[3:1];

  assign broadcast_enable    = arithmetic_stage[4].broadcast;
  assign broadcast_source    = arithmetic_stage[4].source;
  assign broadcast_slice     = select_4;
  assign broadcast_immediate = arithmetic_stage[4].immediate;

  assign store_next    = late_stage[4].store;
  assign store_write   = late_stage[5].store;
  assign store_address = late_stage[5].store_address;

  assign send_pair    = late_stage[5].send_pair;
  assign send_single  = late_stage[5].send_single;
  assign single_slice = select_5;
  assign single_half  = half_5;
  assign status_valid = late_stage[5].status;
  assign status_word  = {1'b0, late_stage[5].kind, late_stage[5].running, late_stage[5].pc,
                         late_stage[5].dropped, 3'b000, late_stage[5].data};

endmodule

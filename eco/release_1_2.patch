diff --git a/model/make_cases.py b/model/make_cases.py
index 14d7655..c33fa7d 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -670,6 +670,36 @@ def case_hazard_load_outside(R):
     return case
 
 
+def case_hazard_mem_outside(R):
+    case = Case("hazard_mem_outside", "hazards", R)
+    rng = random.Random(309)
+    # MEM words to addresses 100 to 103 arrive while a loop loads addresses 8
+    # and 511 in every cycle, so none of them meets a load and none waits. The
+    # bench fails the case if an offered input word waits.
+    case.config(table(8, random_values(rng)), table(511, random_values(rng)))
+    spin = [
+        I(ld_op="IMM", ld_dst=0, imm=8, ctl="LOOP1", target=0),
+        I(ld_op="IMM", ld_dst=1, imm=511, ctl="LOOP2", target=0),
+        last_send(1, 9),
+    ]
+    case.config(asm.prog_words(spin))
+    case.config(asm.loop_words(63, 3))
+    case.config(asm.start(0))
+    case.idle(16)
+    for address in range(100, 104):
+        case.config(table(address, random_values(rng)))
+    case.wait_all()
+
+    readback = [
+        I(ld_op="AG0", ld_dst=0),
+        *send_both(0, ctl="LOOP1", target=0),
+        last_send(0),
+    ]
+    run_program(case, readback, [asm.ag_words(0, base=100, stride=1, length_log2=2), asm.loop_words(3)])
+    case.end()
+    return case
+
+
 def case_hazard_credit_hold(R):
     case = Case("hazard_credit_hold", "hazards", R)
     rng = random.Random(308)
@@ -1529,6 +1559,195 @@ def case_alu_register_count(R):
     return case
 
 
+# RUN read_clear
+# No program of these cases releases a window sample, so once the window is
+# full every sample is dropped, at once or when the sequencer halts.
+def drop_check(case):
+    """Kind 4 counts against the drops counted from the input records alone."""
+    def check(segment):
+        start = max([k + 1 for k, (kind, _) in enumerate(case.records) if kind == IN_RESET], default=0)
+        length, fill, pending = 8, 0, 0
+        expected = []
+        for kind, value in case.records[start:]:
+            command = value >> 29
+            action = (value >> 16) & 7
+            if kind == IN_SAMPLE:
+                if fill < length:
+                    fill += 1
+                else:
+                    pending += 1
+            elif kind != IN_CONFIG:
+                continue
+            elif command == asm.CMD_REG and (value >> 16) & 31 == asm.REG_WINDOW_LENGTH:
+                length = 1 << min(9, max(3, value & 15))
+            elif command == asm.CMD_CTRL and action == asm.CTRL_WINDOW_RESET:
+                fill = pending = 0
+            elif command == asm.CMD_CTRL and action == asm.CTRL_READ_CLEAR:
+                expected.append(min(127, pending))
+                pending = 0
+        counts = [(data >> 16) & 127 for data, user, _ in segment if user and data >> 29 == asm.STATUS_DROPPED]
+        if counts != expected:
+            raise CaseError(f"kind 4 counts {counts}, the records give {expected}")
+        return f"{len(counts)} kind 4 counts match the records"
+
+    return check
+
+
+def case_read_clear_drops(R):
+    case = Case("read_clear_drops", "read_clear", R)
+    rng = random.Random(701)
+    case.config(asm.read_clear())
+    case.config(asm.reg_word(asm.REG_WINDOW_LENGTH, 3))
+    case.samples(noise(rng, 8 + 5, 32767))
+    case.config(asm.read_clear())
+    case.wait_all()
+
+    # drops directly ahead of and behind a read-and-clear word
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.read_clear(), asm.read_clear())
+    case.samples(noise(rng, 3, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 2, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+
+    # saturation, with a drop in the cycle of the clear
+    case.samples(noise(rng, 200, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 126, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 127, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 128, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+    case.config(asm.read_clear())
+
+    # actions 5 to 7 queue nothing and keep the count
+    case.samples(noise(rng, 4, 32767))
+    case.config([asm.ctrl_word(action) for action in (5, 6, 7)])
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 2, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+    case.end()
+    case.checks.append(drop_check(case))
+    return case
+
+
+def case_read_clear_order(R):
+    case = Case("read_clear_order", "read_clear", R)
+    rng = random.Random(702)
+    case.config(asm.reg_word(asm.REG_WINDOW_LENGTH, 3))
+
+    # CTRL 3 directly behind and directly ahead of a read-and-clear word,
+    # and a drop between the two
+    case.samples(noise(rng, 8 + 4, 32767))
+    case.config(asm.read_clear(), asm.window_reset())
+    case.samples(noise(rng, 8 + 3, 32767))
+    case.config(asm.window_reset(), asm.read_clear())
+    case.samples(noise(rng, 8 + 2, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.window_reset(), asm.read_clear())
+    case.samples(noise(rng, 8 + 3, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+
+    # Instruction 0 loads window sample 8, which is never written because
+    # nothing releases the full window, so the sequencer runs until a halt.
+    # Instruction 1 halts at once.
+    program = [I(ld_op="AG0", ld_dst=0, ctl="HALT"), I(ctl="HALT")]
+    case.config(asm.prog_words(program))
+    case.config(asm.ag_words(0, pointer=8, length_log2=3, window=True))
+    case.config(asm.start(0), asm.read_clear())
+    case.config(asm.prog_word(6, 4, 0x5A5A))
+    case.wait_all()
+    case.config([asm.ctrl_word(action) for action in (5, 6, 7)], asm.read_clear())
+    case.wait_all()
+    case.config(asm.halt(), asm.read_clear())
+    case.samples(noise(rng, 2, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 2, 32767))
+    case.config(asm.start(0), asm.read_clear())
+    case.wait_all()
+    case.config(asm.halt())
+    case.samples(noise(rng, 2, 32767))
+
+    # the samples behind the start wait while it runs and drop at its halt
+    case.config(asm.start(1))
+    case.samples(noise(rng, 3, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+    case.end()
+    case.checks.append(drop_check(case))
+    return case
+
+
+def case_read_clear_queue(R):
+    case = Case("read_clear_queue", "read_clear", R)
+    rng = random.Random(703)
+    # The bench holds TREADY low from the start, so ten words fill the buffer
+    # and the output stage, four requests wait for credit and the decoder
+    # holds the next read-and-clear word with the samples behind it.
+    case.config(asm.reg_word(asm.REG_WINDOW_LENGTH, 3))
+    case.samples(noise(rng, 8 + 6, 32767))
+    for k in range(24):
+        case.config(asm.read_clear())
+        case.samples(noise(rng, k % 4, 32767))
+    case.config(asm.read_clear(), asm.status_request(), asm.read_clear(), asm.status_request())
+    case.wait_all()
+    case.end()
+    case.checks.append(drop_check(case))
+    return case
+
+
+def case_read_clear_reset(R):
+    case = Case("read_clear_reset", "read_clear", R)
+    rng = random.Random(704)
+    # The bench holds TREADY low after two words, so the reset finds
+    # read-and-clear words in the output buffer, the request queue and the
+    # decoder.
+    case.config(asm.reg_word(asm.REG_WINDOW_LENGTH, 3))
+    case.samples(noise(rng, 8 + 6, 32767))
+    for k in range(17):
+        case.config(asm.read_clear())
+        case.samples(noise(rng, k % 3, 32767))
+    case.reset(4)
+
+    # The window length, the loop counts and the dropped count are back at
+    # zero, so each loop body below runs once.
+    case.config(asm.read_clear())
+    case.config(table(64, distinct_values(rng)))
+    program = [
+        I(ld_op="IMM", ld_dst=0, imm=64),
+        I(mv_op="SEND1", mv_src=0, mv_sel=3, ctl="LOOP1", target=1),
+        I(mv_op="SEND1", mv_src=0, mv_sel=7, mv_dst=1, ctl="LOOP2", target=1),
+        I(mv_op="SEND1", mv_src=0, mv_sel=12, ctl="LOOP3", target=1),
+        last_send(0, 14),
+    ]
+    case.config(asm.prog_words(program))
+    case.config(asm.start(0))
+    case.wait_all()
+    case.samples(noise(rng, 8 + 3, 32767))
+    case.config(asm.read_clear())
+    case.samples(noise(rng, 1, 32767))
+    case.config(asm.status_request())
+    case.wait_all()
+    case.end()
+    case.checks.append(drop_check(case))
+    return case
+
+
 # RUN random
 REGION = 128
 REGION_SIZE = 16
@@ -1691,6 +1910,7 @@ CASES = [
     case_hazard_move_result,
     case_hazard_send_status,
     case_hazard_load_outside,
+    case_hazard_mem_outside,
     case_hazard_credit_hold,
     case_config_prog_running,
     case_config_prog_discard,
@@ -1713,6 +1933,10 @@ CASES = [
     case_alu_broadcast,
     case_alu_network,
     case_alu_register_count,
+    case_read_clear_drops,
+    case_read_clear_order,
+    case_read_clear_queue,
+    case_read_clear_reset,
 ] + [lambda R, n=n: case_random(R, n) for n in range(1, 5)]
 
 
@@ -1728,8 +1952,9 @@ def check_package():
     codes = {name: int(value) for name, value in re.findall(pattern, text)}
     expected = {"CMD_MEM": asm.CMD_MEM, "CMD_PROG": asm.CMD_PROG, "CMD_REG": asm.CMD_REG, "CMD_CTRL": asm.CMD_CTRL,
                 "CTRL_START": asm.CTRL_START, "CTRL_HALT": asm.CTRL_HALT, "CTRL_STATUS": asm.CTRL_STATUS,
-                "CTRL_WINDOW_RESET": asm.CTRL_WINDOW_RESET, "STATUS_PROGRAM": asm.STATUS_PROGRAM,
-                "STATUS_REQUESTED": asm.STATUS_REQUESTED, "STATUS_REFUSED": asm.STATUS_REFUSED}
+                "CTRL_WINDOW_RESET": asm.CTRL_WINDOW_RESET, "CTRL_READ_CLEAR": asm.CTRL_READ_CLEAR,
+                "STATUS_PROGRAM": asm.STATUS_PROGRAM, "STATUS_REQUESTED": asm.STATUS_REQUESTED,
+                "STATUS_REFUSED": asm.STATUS_REFUSED, "STATUS_DROPPED": asm.STATUS_DROPPED}
     for prefix, names in [("AR_", asm.AR), ("MV_", asm.MV), ("CTL_", asm.CTL), ("LD_", asm.LD), ("ST_", asm.ST)]:
         expected.update({prefix + name: value for name, value in names.items()})
     long_names = {"SLICE": "SLICE", "IMM": "IMMEDIATE", "SAMPLE": "SAMPLE", "ZERO": "ZERO"}
@@ -1741,7 +1966,7 @@ def check_package():
 
 def configuration_status(word):
     data, user, _ = word
-    return bool(user) and (data >> 29) & 7 in (asm.STATUS_REQUESTED, asm.STATUS_REFUSED)
+    return bool(user) and (data >> 29) & 7 in (asm.STATUS_REQUESTED, asm.STATUS_REFUSED, asm.STATUS_DROPPED)
 
 
 def streams(case, words):
@@ -1777,7 +2002,7 @@ def listed_cases():
     path = os.path.join(ROOT, "tests", "cases", "CASES.rst")
     if not os.path.exists(path):
         return None
-    runs = "fir|fir_stress|iir|hazards|config|reset|load|alu|random"
+    runs = "fir|fir_stress|iir|hazards|config|reset|load|alu|read_clear|random"
     return set(re.findall(rf"^(\w+)\s+(?:{runs})\s", open(path).read(), re.M))
 
 
diff --git a/model/vdsp_asm.py b/model/vdsp_asm.py
index 06aa68c..ed0d2d1 100644
--- a/model/vdsp_asm.py
+++ b/model/vdsp_asm.py
@@ -50,6 +50,7 @@ CTRL_START = 0
 CTRL_HALT = 1
 CTRL_STATUS = 2
 CTRL_WINDOW_RESET = 3
+CTRL_READ_CLEAR = 4
 
 # REG ADDRESSES
 REG_AG_BASE = 0
@@ -65,6 +66,7 @@ REG_RELEASE_STEP = 21
 STATUS_PROGRAM = 1
 STATUS_REQUESTED = 2
 STATUS_REFUSED = 3
+STATUS_DROPPED = 4
 
 
 def encode(**fields):
@@ -128,6 +130,10 @@ def window_reset():
     return ctrl_word(CTRL_WINDOW_RESET)
 
 
+def read_clear():
+    return ctrl_word(CTRL_READ_CLEAR)
+
+
 def prog_words(program, first=0):
     """PROG words for a list of instructions placed from PC first on."""
     words = []
diff --git a/model/vdsp_model.py b/model/vdsp_model.py
index 472c357..60d73ff 100644
--- a/model/vdsp_model.py
+++ b/model/vdsp_model.py
@@ -205,8 +205,9 @@ class Array:
                 self.wp = 0
                 self.rp = 0
                 self.dropped = 0
-            else:
-                raise CaseError(f"CTRL action {action} is not defined")
+            elif action == 4:
+                self.status(4, self.running, self.pc, self.fill())
+                self.dropped = 0
 
     def program_word(self, word):
         if self.running:
diff --git a/rtl/vdsp_pkg.sv b/rtl/vdsp_pkg.sv
index 5cf129d..84e19dc 100644
--- a/rtl/vdsp_pkg.sv
+++ b/rtl/vdsp_pkg.sv
@@ -68,11 +68,13 @@ package vdsp_pkg;
   localparam logic [2:0] CTRL_HALT         = 3'd1;
   localparam logic [2:0] CTRL_STATUS       = 3'd2;
   localparam logic [2:0] CTRL_WINDOW_RESET = 3'd3;
+  localparam logic [2:0] CTRL_READ_CLEAR   = 3'd4;
 
   // STATUS KINDS
   localparam logic [2:0] STATUS_PROGRAM   = 3'd1;
   localparam logic [2:0] STATUS_REQUESTED = 3'd2;
   localparam logic [2:0] STATUS_REFUSED   = 3'd3;
+  localparam logic [2:0] STATUS_DROPPED   = 3'd4;
 
   // INSTRUCTION FIELDS
   localparam int INSTRUCTION_BITS = 80;
diff --git a/rtl/vdsp_sequencer.sv b/rtl/vdsp_sequencer.sv
index e4910f1..ab08385 100644
--- a/rtl/vdsp_sequencer.sv
+++ b/rtl/vdsp_sequencer.sv
@@ -145,6 +145,7 @@ module vdsp_sequencer
   logic        start;
   logic        halt_request;
   logic        status_request;
+  logic        read_clear;
   logic        refused;
 
   assign command          = config_word[31:29];
@@ -157,7 +158,8 @@ module vdsp_sequencer
   assign ctrl_word      = config_valid && command == CMD_CTRL;
   assign start          = ctrl_word && action == CTRL_START;
   assign halt_request   = ctrl_word && action == CTRL_HALT;
-  assign status_request = ctrl_word && action == CTRL_STATUS;
+  assign read_clear     = ctrl_word && action == CTRL_READ_CLEAR;
+  assign status_request = (ctrl_word && action == CTRL_STATUS) || read_clear;
   assign refused        = prog_word && running;
 
   // PROGRAM STAGING
@@ -527,11 +529,13 @@ module vdsp_sequencer
   logic        request_push;
   logic        request_pop;
   logic        request_refused;
+  logic        request_dropped;
 
   assign request_ready   = request_count != 3'd0 && credits != 4'd0;
   assign request_pop     = request_ready && !(issue && words != 3'd0);
   assign request_push    = status_request || refused;
   assign request_refused = request_entry[request_head][13];
+  assign request_dropped = !request_refused && request_entry[request_head][2:0] == CTRL_READ_CLEAR;
   assign request_level   = request_count + 3'(request_push) - 3'(request_pop);
 
   always_ff @(posedge clk) begin
@@ -548,9 +552,16 @@ module vdsp_sequencer
     end
   end
 
+  // A read-and-clear request keeps the dropped count of its decode cycle in
+  // the command fields that it does not use, since the input stage clears
+  // the count at the same edge.
   always_ff @(posedge clk) begin
     if (request_push) begin
-      request_entry[request_tail] <= {refused, config_word[28:16]};
+      if (read_clear) begin
+        request_entry[request_tail] <= {1'b0, dropped, config_word[21:16]};
+      end else begin
+        request_entry[request_tail] <= {refused, config_word[28:16]};
+      end
     end
   end
 
@@ -612,6 +623,10 @@ module vdsp_sequencer
     end else if (request_refused) begin
       late_issue.kind = STATUS_REFUSED[1:0];
       late_issue.data = request_entry[request_head][12:0];
+    end else if (request_dropped) begin
+      late_issue.kind    = STATUS_DROPPED[1:0];
+      late_issue.dropped = request_entry[request_head][12:6];
+      late_issue.data    = {3'b000, window_fill};
     end else begin
       late_issue.kind = STATUS_REQUESTED[1:0];
       late_issue.data = {3'b000, window_fill};
@@ -727,7 +742,9 @@ module vdsp_sequencer
   assign single_slice = select_5;
   assign single_half  = half_5;
   assign status_valid = late_stage[5].status;
-  assign status_word  = {1'b0, late_stage[5].kind, late_stage[5].running, late_stage[5].pc,
+  // Kind 4 is the only kind with zero in its two low bits, so bit 31 is
+  // formed here and the delay line keeps two kind bits.
+  assign status_word  = {late_stage[5].kind == 2'b00, late_stage[5].kind, late_stage[5].running, late_stage[5].pc,
                          late_stage[5].dropped, 3'b000, late_stage[5].data};
 
 endmodule
diff --git a/rtl/vdsp_stream_in.sv b/rtl/vdsp_stream_in.sv
index fcf96bb..37919cc 100644
--- a/rtl/vdsp_stream_in.sv
+++ b/rtl/vdsp_stream_in.sv
@@ -87,7 +87,7 @@ module vdsp_stream_in (
   assign config_head    = head_valid && head_user;
   assign sample_head    = head_valid && !head_user;
   assign memory_write   = config_head && command == CMD_MEM;
-  assign status_add     = command == CMD_PROG || (command == CMD_CTRL && head_data[18:16] == CTRL_STATUS);
+  assign status_add     = command == CMD_PROG || (command == CMD_CTRL && (head_data[18:16] == CTRL_STATUS || head_data[18:16] == CTRL_READ_CLEAR));
   assign register_write = config_head && command == CMD_REG;
   assign length_write   = register_write && head_data[20:16] == 5'd20;
   assign step_write     = register_write && head_data[20:16] == 5'd21;
@@ -140,6 +140,13 @@ module vdsp_stream_in (
   // a refusal.
   assign pop = (config_head && !memory_write && !(status_add && request_full)) || sample_drop || bus_grant;
 
+  // The sequencer takes the dropped count into its request queue in the
+  // cycle in which a read-and-clear word leaves the decoder, and the count
+  // restarts from that cycle's own drop.
+  logic read_clear;
+
+  assign read_clear = config_valid && config_word[31:29] == CMD_CTRL && config_word[18:16] == CTRL_READ_CLEAR;
+
   // CONTROL REGISTERS
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -172,6 +179,8 @@ module vdsp_stream_in (
 
       if (window_reset) begin
         dropped <= '0;
+      end else if (read_clear) begin
+        dropped <= 7'(sample_drop);
       end else if (sample_drop && dropped != 7'd127) begin
         dropped <= dropped + 7'd1;
       end
diff --git a/tb/vdsp_tb.sv b/tb/vdsp_tb.sv
index 06f758d..af88a1b 100644
--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -175,6 +175,87 @@ module vdsp_tb;
     reset_history  = {reset_history[1:0], rst_n};
   end
 
+  // DROP LEDGER
+  // No program of the read_clear cases releases a window sample, so a sample
+  // taken with the window full is dropped, at once or when the sequencer
+  // halts. The ledger counts drops in stream order and checks each kind 4
+  // word against the drops ahead of its CTRL 4 word. At the end of a case the
+  // kind 4 counts and the count of the last kind 2 word must add up to the
+  // drops that no CTRL 3 cleared, so such a case ends with a CTRL 2 word.
+  bit ledger_on = 1'b0;
+  int ledger_length;        // window length W
+  int ledger_fill;
+  int ledger_pending;       // drops since the last CTRL 4, CTRL 3 or reset
+  int ledger_expected [$];  // drops ahead of each CTRL 4 word not yet answered
+  int ledger_dropped;       // drops since reset that no CTRL 3 cleared
+  int ledger_reported;      // sum of the kind 4 counts since reset
+  int ledger_left;          // count of the last kind 2 word
+  bit ledger_saturated;
+
+  task automatic ledger_restart();
+    ledger_length    = 8;
+    ledger_fill      = 0;
+    ledger_pending   = 0;
+    ledger_dropped   = 0;
+    ledger_reported  = 0;
+    ledger_left      = 0;
+    ledger_saturated = 1'b0;
+    ledger_expected.delete();
+  endtask
+
+  task automatic ledger_input(input logic tuser, input logic [31:0] word);
+    int length_log2;
+
+    if (!tuser) begin
+      if (ledger_fill < ledger_length) begin
+        ledger_fill++;
+      end else begin
+        ledger_pending++;
+        ledger_dropped++;
+      end
+    end else if (word[31:29] == 3'd3 && word[20:16] == 5'd20) begin
+      length_log2   = word[3:0] < 3 ? 3 : (word[3:0] > 9 ? 9 : int'(word[3:0]));
+      ledger_length = 1 << length_log2;
+    end else if (word[31:29] == 3'd4 && word[18:16] == 3'd3) begin
+      ledger_dropped -= ledger_pending;
+      ledger_pending = 0;
+      ledger_fill    = 0;
+    end else if (word[31:29] == 3'd4 && word[18:16] == 3'd4) begin
+      ledger_expected.push_back(ledger_pending);
+      ledger_pending = 0;
+    end
+  endtask
+
+  task automatic ledger_status(input logic [31:0] word);
+    int count;
+    int expected;
+
+    count = int'(word[22:16]);
+    if (word[31:29] == 3'd2) ledger_left = count;
+    if (word[31:29] != 3'd4) return;
+
+    if (ledger_expected.size() == 0) fail($sformatf("kind 4 word %08h with no CTRL 4 word ahead of it", word));
+    expected = ledger_expected.pop_front();
+    if (count != (expected > 127 ? 127 : expected)) begin
+      fail($sformatf("kind 4 word at output word %0d reports %0d drops, the input stream had %0d",
+                     expected_index, count, expected));
+    end
+    ledger_reported += count;
+    if (count == 127) ledger_saturated = 1'b1;
+  endtask
+
+  // A saturated word stands for 127 or more drops, so the sum is then a bound.
+  task automatic ledger_close();
+    if (ledger_expected.size() != 0) fail($sformatf("%0d CTRL 4 words got no kind 4 word", ledger_expected.size()));
+    if (ledger_saturated ? ledger_reported + ledger_left > ledger_dropped
+                         : ledger_reported + ledger_left != ledger_dropped) begin
+      fail($sformatf("%0d drops, but the kind 4 words report %0d and %0d are left", ledger_dropped,
+                     ledger_reported, ledger_left));
+    end
+    $display("drop ledger of %s: %0d dropped, %0d reported by kind 4 words, %0d left", case_name, ledger_dropped,
+             ledger_reported, ledger_left);
+  endtask
+
   // OUTPUT CHECK
   task automatic show_mismatch(input logic [35:0] record, input logic [33:0] word, input logic [33:0] mask);
     $display("mismatch in case %s at output word %0d (cycle %0d): expected %09h received %09h, compared bits %09h",
@@ -183,11 +264,11 @@ module vdsp_tb;
   endtask
 
   // FREE STATUS ORDER
-  // Configuration status words (kinds 2 and 3) and instruction words share
+  // Configuration status words (kinds 2 to 4) and instruction words share
   // credit, so a case may let them interleave in any order. Each kind is then
   // matched against its own records in file order.
   function automatic bit configuration_status(input logic [35:0] record);
-    return record[35:34] == OUT_STATUS && record[32] && (record[31:29] == 3'd2 || record[31:29] == 3'd3);
+    return record[35:34] == OUT_STATUS && record[32] && record[31:29] inside {3'd2, 3'd3, 3'd4};
   endfunction
 
   function automatic int next_of_kind(input int position, input bit status);
@@ -257,12 +338,14 @@ module vdsp_tb;
       end
     endcase
 
+    if (ledger_on && word[32]) ledger_status(word[31:0]);
     expected_index++;
   endtask
 
   always @(posedge clk) begin
     cycle++;
     input_accepted = s_axis_tvalid && s_axis_tready;
+    if (ledger_on && case_active && input_accepted) ledger_input(s_axis_tuser, s_axis_tdata);
     if (checks_on && m_axis_tvalid && m_axis_tready) begin
       check_output({m_axis_tlast, m_axis_tuser, m_axis_tdata});
     end
@@ -311,6 +394,7 @@ module vdsp_tb;
       skip_to_boundary();
       resets_seen++;
     end
+    ledger_restart();
     received_since_reset = 0;
     repeat (cycles) @(negedge clk);
     rst_n = 1'b1;
@@ -440,6 +524,7 @@ module vdsp_tb;
     end
 
     repeat (QUIET_CYCLES) @(negedge clk);
+    if (ledger_on) ledger_close();
     case_active = 1'b0;
     $display("case %s passed: %0d output words, cycle %0d", name, case_received, cycle);
   endtask
@@ -479,7 +564,8 @@ module vdsp_tb;
   endfunction
 
   // RUNS
-  localparam string DIRECTED_RUNS [8] = '{"fir", "fir_stress", "iir", "hazards", "config", "reset", "load", "alu"};
+  localparam string DIRECTED_RUNS [9] = '{"fir", "fir_stress", "iir", "hazards", "config", "reset", "load", "alu",
+                                          "read_clear"};
 
   typedef string name_list [$];
 
@@ -490,13 +576,14 @@ module vdsp_tb;
       "iir":        return '{"iir_identity", "iir_biquad"};
       "hazards":    return '{"hazard_store_load", "hazard_load_window", "hazard_store_stream",
                              "hazard_fir_credit", "hazard_move_result", "hazard_send_status",
-                             "hazard_load_outside", "hazard_credit_hold"};
+                             "hazard_load_outside", "hazard_mem_outside", "hazard_credit_hold"};
       "config":     return '{"config_prog_running", "config_prog_discard", "config_truncated",
                              "config_status", "config_window_reset", "config_window_full"};
       "reset":      return '{"reset_packet", "reset_mid_traffic", "reset_first_access", "reset_minimum"};
       "load":       return '{"load_latency", "load_address_gen", "load_immediate", "load_sample", "load_loops"};
       "alu":        return '{"alu_ops", "alu_shift", "alu_mac", "alu_broadcast", "alu_network",
                              "alu_register_count"};
+      "read_clear": return '{"read_clear_drops", "read_clear_order", "read_clear_queue", "read_clear_reset"};
       "random":     return '{"random_1", "random_2", "random_3", "random_4"};
       default:      return '{};
     endcase
@@ -544,7 +631,7 @@ module vdsp_tb;
         stall_after_words = 8 * 3 + 2;  // inside the first send of block 3
         stall_cycles      = 600;
       end
-      "hazard_fir_credit", "hazard_send_status", "hazard_credit_hold": begin
+      "hazard_fir_credit", "hazard_send_status", "hazard_credit_hold", "read_clear_queue": begin
         stall_after_words = 0;
         stall_cycles      = 300;
       end
@@ -552,13 +639,18 @@ module vdsp_tb;
         stall_after_words = 4;  // the echo words ahead of the refusals
         stall_cycles      = 300;
       end
+      "read_clear_reset": begin
+        stall_after_words = 2;  // the reset comes inside the stretch
+        stall_cycles      = 300;
+      end
       default: ;
     endcase
   endtask
 
   task automatic select_checks(input string name);
     free_status_order = (name == "hazard_credit_hold");
-    input_never_waits = (name == "hazard_load_outside");
+    input_never_waits = (name == "hazard_load_outside" || name == "hazard_mem_outside");
+    ledger_on         = (name.substr(0, 9) == "read_clear");
   endtask
 
   // MAIN
diff --git a/tests/cases/CASES.rst b/tests/cases/CASES.rst
index 8277d98..4a4a3c4 100644
--- a/tests/cases/CASES.rst
+++ b/tests/cases/CASES.rst
@@ -47,6 +47,9 @@ hazard_send_status   hazards    eighteen status requests while halted with TREAD
 hazard_load_outside  hazards    loads of addresses 8 and 511 in every cycle while requests that meet
                                 eight samples fill a window of 8, so no window
                                 write waits; the window read back after the halt
+hazard_mem_outside   hazards    MEM words to addresses 100 to 103 while a loop    requests that meet
+                                loads addresses 8 and 511 in every cycle, so no
+                                MEM write waits; the words read back
 hazard_credit_hold   hazards    a program that sends runs out of credit with      R6, output stream
                                 TREADY low while status requests and refused PROG
                                 words queue, so four wait and instructions that
@@ -105,6 +108,24 @@ alu_network          alu        GROUP, RING, ENTRY from every source, SEND1 of
                                 every slice and half, indexed sends with carry
 alu_register_count   alu        registers at and above REGISTER_COUNT read zero   instruction format
                                 and drop writes; index wrap at 8 bits
+read_clear_drops     read_clear CTRL 4 alone and back to back; a drop directly    status words
+                                ahead of and directly behind a CTRL 4 word; the
+                                count saturated (126, 127, 128 and 200 drops);
+                                CTRL 5 to 7 queue nothing and keep the count
+read_clear_order     read_clear CTRL 4 and CTRL 3 back to back in both orders,    requests that meet
+                                and with a drop between them; CTRL 4 behind a
+                                start and behind a halt; CTRL 5 to 7 while
+                                running; samples that wait while the sequencer
+                                runs and drop at its halt instruction; a refused
+                                PROG halfword 4
+read_clear_queue     read_clear 25 CTRL 4 words with drops between them, then     requests that meet,
+                                CTRL 2 words, while TREADY is low, so four wait   output stream
+                                for credit and the decoder holds the next CTRL 4
+                                word with the samples behind it
+read_clear_reset     read_clear reset while CTRL 4 words wait in the output       requests that meet,
+                                buffer, in the request queue and at the decoder;  reset
+                                then the count, the window length and the three
+                                loop counts start again from zero
 random_1             random     random programs, data and halted-window traffic   all
 random_2             random     as random_1, other seed                           all
 random_3             random     as random_1, other seed                           all
@@ -118,10 +139,17 @@ reference one (program first, program last, and random mixes). Before a reset
 the other interleavings may give only a prefix of the words. In
 hazard_credit_hold, where the interleavings move configuration status words
 among the instruction words, the instruction words (sends and program status
-words) and the configuration status words (kinds 2 and 3) are compared as two
+words) and the configuration status words (kinds 2 to 4) are compared as two
 sequences. The FIR cases are also compared with a numpy convolution and the IIR
 cases with a direct biquad recursion.
 
+No program of the read_clear cases releases a window sample, so once the window
+is full every sample is dropped, at once or when the sequencer halts. The kind 4
+counts of these cases are also compared with the drops counted from the input
+records alone. A kind 2 word is placed only where no drop or CTRL 4 word can
+reach the count before the word reserves credit, because its count is taken
+then.
+
 Bench settings
 --------------
 
@@ -137,9 +165,18 @@ hazard_send_status   TREADY low for the first 300 cycles of the case
 hazard_credit_hold   TREADY low for the first 300 cycles of the case; instruction
                      words and configuration status words are each matched in
                      file order, and either kind may pass the other
-hazard_load_outside  fails if ``s_axis_tready`` is low while a word is offered,
-                     once ``rst_n`` has been high for three edges
+hazard_load_outside, fails if ``s_axis_tready`` is low while a word is offered,
+hazard_mem_outside   once ``rst_n`` has been high for three edges
 config_prog_running  TREADY low for 300 cycles after the 4th word
+read_clear_queue     TREADY low for the first 300 cycles of the case
+read_clear_reset     TREADY low for 300 cycles after the 2nd word, so the reset
+                     comes while TREADY is low
+read_clear_*         drop ledger: the bench counts the drops of the input stream
+                     itself, checks the count of every kind 4 word against the
+                     drops ahead of its CTRL 4 word, and at the end of the case
+                     checks that the kind 4 counts and the count of the last
+                     kind 2 word add up to the drops that no CTRL 3 cleared
+                     (at most, once a word is saturated)
 random_*             random input gaps and output stalls from the seed
 ==================== ===========================================================
 
@@ -152,6 +189,14 @@ with the bench built on a copy of the RTL in which ``window_match`` in
 ``vdsp_stream_in`` takes every load address as inside the window, so a load of
 address 8 or 511 delays the window write.
 
+read_clear fails on copies of the patched RTL in which the count restarts from
+0 instead of from the drop of the clear's own cycle, in which a CTRL 4 word is
+not held while ``request_full`` is high, or in which a kind 4 word takes the
+count when it reserves credit. It fails on each of the three with the dropped
+count left out of the bench's compare too, through the drop ledger alone.
+hazard_mem_outside fails when ``address_match`` in ``vdsp_stream_in`` is stuck
+at 1.
+
 Register count
 --------------
 
diff --git a/tests/cases/hazard_mem_outside.in.hex b/tests/cases/hazard_mem_outside.in.hex
new file mode 100644
index 0000000..fb204c1
--- /dev/null
+++ b/tests/cases/hazard_mem_outside.in.hex
@@ -0,0 +1,149 @@
+// generated by model/make_cases.py
+12008a07c
+12208182d
+124088037
+12608c404
+12808e505
+12a08fa2e
+12c08e833
+12e08f62b
+130087e0d
+132089fbb
+13408dd15
+136080701
+138085065
+13a08827c
+13c08f0c0
+13e08bc59
+121ff8c6a
+123ffac6b
+125ff223c
+127ff8be0
+129ff0556
+12bff8165
+12dfffef4
+12fffd4dc
+131ffd140
+133ffbfbf
+135ffa0d0
+137ff6baa
+139ff4845
+13bff44dd
+13dffd209
+13fff60a5
+140000008
+140010000
+140020000
+140030000
+140042020
+1410001ff
+141010000
+141020000
+141030000
+141044021
+142000000
+142012400
+142020184
+142030000
+14204a000
+16010003f
+160110003
+160120000
+180000000
+200000010
+1206455e9
+12264df61
+12464393e
+126645e20
+12864f3a9
+12a64224c
+12c6497c7
+12e64df7d
+130643364
+132647c24
+13464b493
+136640294
+13864a819
+13a648e7a
+13c6499e7
+13e642f56
+1206555f8
+12265b1b2
+124659a37
+126654c7f
+12865a82e
+12a651b49
+12c65fad7
+12e65cc32
+130653d50
+132651df9
+13465b3b0
+136652ebf
+138652e22
+13a658b88
+13c659362
+13e65ec79
+1206683be
+122661b40
+12466a889
+12666c4ea
+1286646d8
+12a6606a6
+12c66df1f
+12e668e2f
+13066cc23
+13266207c
+13466f7b3
+136663dd7
+138660ea0
+13a66bbf2
+13c664210
+13e660bd2
+1206781ac
+12267b899
+12467620d
+12667a348
+12867cf6b
+12a6762cc
+12c67815e
+12e67fe07
+1306731fa
+13267f33d
+134674dff
+136677d2e
+138673ba6
+13a678209
+13c67a8dc
+13e679d24
+300000001
+140000000
+140010000
+140020000
+140030000
+140040010
+141000000
+141010000
+141020140
+141030000
+141040000
+142000000
+142010400
+142020140
+142030000
+142042000
+143000000
+143010000
+143020180
+143030000
+14304a000
+160000064
+160010000
+160020001
+160030000
+160040002
+160100003
+160110000
+160120000
+180000000
+300000022
+f00000000
diff --git a/tests/cases/hazard_mem_outside.out.hex b/tests/cases/hazard_mem_outside.out.hex
new file mode 100644
index 0000000..c3edc61
--- /dev/null
+++ b/tests/cases/hazard_mem_outside.out.hex
@@ -0,0 +1,36 @@
+// generated by model/make_cases.py
+20000bfbf
+0df6155e9
+0224cf3a9
+07c243364
+28e7aa819
+05e20393e
+0df7d97c7
+00294b493
+22f5699e7
+0b1b255f8
+01b49a82e
+01df93d50
+28b882e22
+04c7f9a37
+0cc32fad7
+02ebfb3b0
+2ec799362
+01b4083be
+006a646d8
+0207ccc23
+2bbf20ea0
+0c4eaa889
+08e2fdf1f
+03dd7f7b3
+20bd24210
+0b89981ac
+062cccf6b
+0f33d31fa
+282093ba6
+0a348620d
+0fe07815e
+07d2e4dff
+29d24a8dc
+2000081ac
+c00000000
diff --git a/tests/cases/read_clear_drops.in.hex b/tests/cases/read_clear_drops.in.hex
new file mode 100644
index 0000000..df96914
--- /dev/null
+++ b/tests/cases/read_clear_drops.in.hex
@@ -0,0 +1,636 @@
+// generated by model/make_cases.py
+180040000
+160140003
+0c7933f45
+09a6effd6
+0496a9c6c
+015900cbb
+06f16bde7
+0b92c088a
+0f8437f2f
+0085e09eb
+0c9a58ac2
+01ac2ad6c
+09efe662d
+00fc8a790
+07ec8e0d7
+180040000
+300000002
+073f08b4d
+180040000
+0eefdd2a0
+180040000
+180040000
+0d496dc8c
+0c2147adb
+0cf486f84
+180040000
+050d39d7a
+0312345e9
+180020000
+300000007
+0a803c04a
+07dbf0a38
+078440416
+090bf0f6c
+024570f04
+0643cee6e
+0ba85f274
+00367e48f
+0e9c4b1ac
+06b93b008
+080bc846e
+0255a2d27
+08f066aa8
+039977b51
+03ecc39ed
+067a73244
+0d1b83cf0
+07d0e4cf5
+02fb7bc1a
+0ea320035
+03fe6f093
+087d99811
+065ab6cb9
+038022e95
+073cc3b83
+0fca9233b
+0e8619ddb
+0a4957bc6
+066d89451
+0f9347092
+0dbdbc225
+0ce090045
+0b0336781
+00167d89a
+0f0f86066
+0376b7eba
+04829c6e3
+0b7357f6e
+03a6877e4
+0b8eb7892
+0afeffaa7
+03c56e482
+0ffa83ce4
+0286f8975
+048fcbdad
+0c1beaf99
+090fc76af
+049a29a1e
+089b8a1f3
+080910ea9
+073babd01
+0021c6635
+0dcd764a0
+07ba6c3a5
+058a208d2
+0cd6e6305
+0e4f9846b
+0c8d907f6
+059159504
+0e1be4652
+0a4fd6acf
+0cd02d1f6
+0ac878daa
+0b4de0119
+0342e5e41
+01bb586aa
+095ba1b02
+0e4063182
+03d999c8d
+035ac4ea7
+024d87ecb
+04f8c8a07
+032fdd63a
+0aace7710
+08317f359
+01591378f
+0a1f2512f
+0977fec11
+06653a128
+004f5c1b7
+090076e92
+0f448600d
+06c2f51c4
+0fe61b80f
+05e7bc732
+0e4dd3710
+0ddc56be6
+075ce4ab5
+06ba076b4
+06b76e7d0
+002d13dd6
+08e24cce8
+0413c8c47
+0eb55675d
+05f329444
+0d1cac17c
+0c3cd5e0c
+0804b4d83
+0cb335935
+0242c357b
+02ecdbffe
+04b021772
+02b91c5dd
+0300f6602
+062a4de73
+07ffdd951
+09459ff1e
+09ec01b19
+094509f4b
+08b6666d8
+0fff27081
+00c12a4b0
+01b113495
+02577162b
+00b0e93d2
+04e39f2a2
+078826d6d
+00e550176
+02aa750b9
+097ec361e
+0f6764501
+057c17184
+07bd18694
+06bca0865
+0ff1db4f2
+07a9c7020
+0a8b22457
+0b60da575
+0b678756c
+01f94f442
+0d03e88fc
+05bf5f256
+0d4fbf37a
+011cf13bd
+0445d0d04
+0add10e9f
+0b9574344
+05e8a6d2f
+006c95ca8
+05323f150
+034b30582
+08b2dbcb0
+0ab057416
+0304f7aef
+0375e5b61
+017f6c7a2
+0675cc84e
+00302378d
+0455181b8
+04f1553e1
+00ef60710
+08dfc7344
+02984cb9c
+0ba59fbaf
+0a663f22d
+0cdd137b0
+0907f7358
+005da74f6
+037031267
+05ff9693f
+032538de7
+067b7db2c
+051ebfdcb
+0862a8287
+0552e81ff
+06a095b91
+0a66c0d99
+0040656f0
+009890e71
+057e0bc8b
+0fa10e196
+0e342ee3a
+08cbf667c
+0bcf9d452
+0cf310211
+09dfc040d
+0694aeb1f
+04cc5feef
+096ae9483
+0632691ba
+0f2aeb3a2
+0ee7abc5d
+0c7b71721
+0c8363707
+00b30be7b
+0a92de653
+06920d361
+00a0fdd19
+0bcd5ecb5
+0a8449c7a
+0bc404e3c
+079fc5e17
+0047e94db
+06a364928
+04944a862
+0e7de2544
+082ddbd52
+0a6764dd2
+020e1a5ad
+0f242a9d0
+180040000
+02387d5cc
+180040000
+097dc306d
+063c3f07a
+08c6a148b
+03c378fb8
+0fd613baa
+052b6c63e
+053747ffe
+0d1790303
+00c88963b
+0546cddb8
+0826fe8b8
+0a10375ed
+07b5c9ec2
+0255cd03c
+0c44dced5
+06ecb6724
+08ec24117
+03f93db6e
+023dfc709
+025977ac1
+045a7b339
+0cdcfef2d
+01c82cfe5
+0b07ecf14
+07c5d3644
+0c12b5c67
+0d65c3080
+0c15e54fa
+06ce76871
+042e70f3b
+03ddf583c
+004edd5d1
+0a705af94
+005698f1b
+0783f5911
+01b69bb4c
+09eaa70e7
+019cf989f
+076caa60b
+0ce859f75
+0953a05da
+0981351fd
+0440de2bb
+0c16e7ab6
+001a0e335
+0e0459430
+039608203
+025140bf0
+0c06522a0
+0cd8a0df3
+0616154e1
+0d824b23f
+0de9dcb1f
+0394f9f95
+0993489ee
+0663bd26a
+0588ecd51
+06cbc8837
+09d257220
+05a6cf867
+0a947e85e
+06a6671ea
+0bacca51f
+0bd77db3c
+0c2739b35
+03eee4915
+0e0fc0ec0
+0d3fcc5e1
+09441015a
+022d24308
+0697c71d8
+07f6ad053
+04a313f93
+0431a5d20
+09d761c96
+0d3ea49cf
+05883f58b
+0ec5ddacc
+0e222a14d
+0a0eb3814
+05e6716ed
+0a115aef3
+06d42d7d3
+05dd2e6eb
+0e0af8bb6
+034d55518
+0830921c0
+02a72b9a1
+061b4a507
+0b07cfabb
+09216dacd
+010af62a6
+0fc104591
+0fc05bb4d
+00c8084b5
+08ec1fc53
+041a5ca31
+0207b7fcc
+0259e279c
+0878e863a
+069bcd590
+06d0b34ed
+0dee2f8fd
+0508fbfa7
+005e50839
+06ae3e4dd
+088eff7a8
+0f02267ab
+08d506544
+080c2dd44
+0b6f41ecc
+05109859b
+0b86c971b
+0a657a7bc
+07ff939e3
+024051d2e
+0330a1775
+02777a65f
+0989cda65
+0b6d65d05
+09ddb13b7
+03684519f
+09fa68eca
+0aa7f4a27
+0c96c3c59
+07419bd73
+180040000
+030e775d7
+03fe6ddd6
+02a03b2d5
+01f13d8e2
+055540661
+049c4c6a9
+018b00499
+075cfd48a
+0a7076516
+08eba7a9c
+01f795ff0
+03105676c
+0b6c233a4
+0931fa8d4
+0df7fe44d
+0826c8efb
+0c6239e7f
+09e6bf6de
+07397158f
+064c9675d
+03da06159
+0372108e1
+05bd0fab8
+0faa5a489
+0386ef13a
+0cc11c95d
+060a5879e
+0f1a19ab2
+04c99ea8f
+0c1643631
+0a7d38fbc
+000e376dc
+01fd35ecb
+04642416f
+0fd30ec3f
+0722700ca
+05a99fda5
+0e090ee1a
+080135c90
+080e4ed66
+0ea01e674
+052f5ddb0
+0edaf42d9
+0431ac2ba
+05d0741b3
+00e1f7d63
+070ab1837
+0a7e54122
+03a835a3f
+054969919
+0875cf84a
+0b15401f2
+0e28ccb92
+0eadfc4c8
+0ae7370ea
+0cefd5150
+03e2cc6e4
+06798080f
+0c5b27f8e
+0236246b5
+0d37d4c0e
+0ef1a1013
+069cdfdc7
+0c0683f05
+079f14d90
+01bf92010
+0b8a85102
+02369e487
+0a3728a69
+0042a8f82
+0d34e983e
+0750a2462
+057cd4426
+0bb0e0a1a
+0bb9a2815
+0f6705433
+0ed431558
+0a0e4066c
+071b0acbc
+02d5c57f8
+0cc94d866
+0e87d7f0d
+0707b92da
+04e8a4f97
+02e225d26
+0bbf3287a
+002c9d583
+025989c80
+0998d9208
+0a9e1902d
+092be6db7
+01a6f1524
+0c782586e
+04f75e461
+0c5962d96
+0129cf048
+011679745
+0f62c6ec2
+017fb8243
+0f751cce5
+0091a9328
+09e34aeab
+0ce46d4a8
+0c9c13db1
+02092b411
+032773e73
+015aadd47
+0c5a3ed0c
+06721c706
+0be5beefd
+081750954
+05d5a3409
+06a597f40
+0d4ccf9f6
+0f3703e89
+0745cd09a
+021f52df8
+0202cfeaa
+0d6a4d796
+08be509b8
+0b1834ce5
+02958713f
+00702c770
+0bc97a6b7
+04ae7d18f
+0a41a7f50
+01b910b70
+180040000
+089b1f6ff
+02b48f956
+082829204
+07bf284a1
+0905ebcbc
+0ab9f50f1
+0faa7c674
+0c3b75af2
+0c2a3a240
+0f179c8a5
+0a0b87ee0
+06bd0136f
+01aab3945
+01a221236
+070954a4e
+057fc38ad
+00942202d
+08121a8e0
+05991a2ca
+087f34a81
+01920e3e9
+0ccc3c75d
+0be552455
+0c5aa30cf
+0b1bfb523
+0124fc713
+05b3d83ba
+0df64bbdf
+04a284107
+03d98705c
+07cd512d9
+0d6e10b8e
+0c845d7ac
+0d4f36413
+0949ebfd9
+027a3f04c
+0fd29d9a7
+0295c1998
+00da169b3
+05589723d
+099b4cc25
+01faeebc6
+0527d7f3e
+0309f6177
+04d24311d
+02ebf61cc
+08d4b1727
+0ba2c429e
+00b9ce5de
+0265903d1
+0cd9ec63d
+0e9e30e47
+0a4f622d4
+0d513eddc
+0bb2fe333
+09d3c6039
+0be39b897
+087516817
+00b719ba5
+0cf893767
+014c45353
+0f32aceb0
+028a87c6c
+007cfe6b7
+0715fafec
+0170f7503
+081492724
+042d87e1e
+0eb4f97de
+0a9186d9f
+0a3db19a1
+04bc7dffa
+073f77394
+0706ac27a
+0ee6ab7f7
+04c3fdc69
+0956297cc
+095ee99fb
+05d8f9cfd
+024f00c0c
+05d02e8b9
+0b3072a3b
+032e2a558
+0af3034b6
+017691ba1
+0a751723c
+034ceb661
+03a86ddb8
+05c0a46a6
+0cc1b6562
+003031e74
+0d955b179
+0cf314f28
+0f2aa587f
+0eea19157
+065dcc8c8
+0ff05b48c
+0f3be7c96
+00f096766
+0d79ef01f
+07e2a6938
+02531b9f0
+03cc18463
+032ff4c03
+0960d3e4a
+0bbd8aef2
+0e46f4ce4
+097a0b2e7
+06df4c582
+0104c116b
+035ade64a
+07e69eec8
+053332927
+01d3d015c
+08fe04c06
+0f3ab0d9d
+082830df8
+02c579309
+0348404ed
+07f339ab9
+04f9fab0d
+0762777d2
+04aa76ae8
+039b4acb6
+06a7feeb1
+0f642eacc
+0e126d386
+0bd248bc6
+180020000
+30000000c
+180040000
+09e1bbfe0
+0c4d6c954
+007ee826d
+0d06eab89
+180050000
+180060000
+180070000
+0eec2c352
+180020000
+30000000e
+180040000
+0e9aad6d5
+088629c3d
+180020000
+300000010
+f00000000
diff --git a/tests/cases/read_clear_drops.out.hex b/tests/cases/read_clear_drops.out.hex
new file mode 100644
index 0000000..9f9a265
--- /dev/null
+++ b/tests/cases/read_clear_drops.out.hex
@@ -0,0 +1,18 @@
+// generated by model/make_cases.py
+580000000
+580050008
+580010008
+580010008
+580000008
+580030008
+540020008
+5807f0008
+580010008
+5807e0008
+5807f0008
+5407f0008
+5807f0008
+540050008
+580050008
+540020008
+c00000000
diff --git a/tests/cases/read_clear_order.in.hex b/tests/cases/read_clear_order.in.hex
new file mode 100644
index 0000000..c6008ee
--- /dev/null
+++ b/tests/cases/read_clear_order.in.hex
@@ -0,0 +1,102 @@
+// generated by model/make_cases.py
+160140003
+0417043f0
+09bb34b00
+08791a2de
+045666494
+0c5ca5522
+0b223540a
+04954353d
+0ca4c77d7
+0f7ca512e
+0131b66d3
+06fd7eb0e
+0c45893f1
+180040000
+180030000
+0bec37deb
+011b53dee
+0adc9788b
+0fb0f52ad
+0a5767af6
+02a0e3b96
+0ee539440
+0e0553e59
+08079ec08
+0379353f3
+010a4948f
+180030000
+180040000
+0244013b4
+0b727bcaf
+0dcef94d8
+0f2431fa9
+0572a60de
+075239d75
+0ba3df2e9
+0df780a8b
+08e751d5e
+01cdb6ef0
+180040000
+0198a9956
+180030000
+180040000
+0fd58f73a
+03c209f05
+0450c4505
+03d903dff
+064bb2603
+0057eaa82
+0d0ddf60a
+04054112a
+03f14d389
+07573ed6e
+083a8ad91
+180020000
+300000005
+140000000
+140010000
+140020000
+140030000
+14004a010
+141000000
+141010000
+141020000
+141030000
+14104a000
+160000000
+160010008
+160020000
+160030000
+160040043
+180000000
+180040000
+146045a5a
+300000007
+180050000
+180060000
+180070000
+180040000
+300000008
+180010000
+180040000
+058992432
+097320942
+180040000
+02d02528b
+0cc90f243
+180000000
+180040000
+30000000b
+180010000
+0df2227c9
+018dbd970
+180000001
+03dcbcdaf
+06de04c28
+0929fc3ed
+180040000
+0beeee2be
+180020000
+30000000d
+f00000000
diff --git a/tests/cases/read_clear_order.out.hex b/tests/cases/read_clear_order.out.hex
new file mode 100644
index 0000000..ed0c569
--- /dev/null
+++ b/tests/cases/read_clear_order.out.hex
@@ -0,0 +1,15 @@
+// generated by model/make_cases.py
+580040008
+580000000
+580020008
+580000000
+540030008
+590030008
+570000604
+590000008
+580000008
+580020008
+590020008
+581050008
+541010008
+c00000000
diff --git a/tests/cases/read_clear_queue.in.hex b/tests/cases/read_clear_queue.in.hex
new file mode 100644
index 0000000..1116efd
--- /dev/null
+++ b/tests/cases/read_clear_queue.in.hex
@@ -0,0 +1,82 @@
+// generated by model/make_cases.py
+160140003
+0d1708cd6
+0fa78a79d
+026ae78bb
+0eae1bfca
+0d7ad93e9
+083aa9a6f
+0736806d2
+0bb01e4cc
+0097b3954
+0e79dd6db
+0c02da958
+0c0d04618
+068f2a500
+0c3281153
+180040000
+180040000
+058eb4841
+180040000
+0ac1dbde5
+062ccb3b8
+180040000
+0968ae85a
+031559e82
+0cd791f88
+180040000
+180040000
+08e26154b
+180040000
+0fb745927
+0bbfe8bc3
+180040000
+0719208c9
+05c9a9c8e
+0240d6f83
+180040000
+180040000
+0284919bb
+180040000
+0a6a3e039
+0e4a22b58
+180040000
+01f3c01b9
+0ed31d9bd
+03c10df39
+180040000
+180040000
+0a770b7f1
+180040000
+07d3c769d
+08418fe03
+180040000
+0fe33809e
+0fdf830ad
+078b3aaa5
+180040000
+180040000
+060ad376c
+180040000
+07d3633c1
+06e88cf81
+180040000
+07c6041c8
+07a05a990
+0778beade
+180040000
+180040000
+058e3e932
+180040000
+08a47df90
+05edb2fa3
+180040000
+05007e76c
+00140ae30
+05db70b8b
+180040000
+180020000
+180040000
+180020000
+30000001c
+f00000000
diff --git a/tests/cases/read_clear_queue.out.hex b/tests/cases/read_clear_queue.out.hex
new file mode 100644
index 0000000..ebc6d74
--- /dev/null
+++ b/tests/cases/read_clear_queue.out.hex
@@ -0,0 +1,30 @@
+// generated by model/make_cases.py
+580060008
+580000008
+580010008
+580020008
+580030008
+580000008
+580010008
+580020008
+580030008
+580000008
+580010008
+580020008
+580030008
+580000008
+580010008
+580020008
+580030008
+580000008
+580010008
+580020008
+580030008
+580000008
+580010008
+580020008
+580030008
+540000008
+580000008
+540000008
+c00000000
diff --git a/tests/cases/read_clear_reset.in.hex b/tests/cases/read_clear_reset.in.hex
new file mode 100644
index 0000000..75680c8
--- /dev/null
+++ b/tests/cases/read_clear_reset.in.hex
@@ -0,0 +1,110 @@
+// generated by model/make_cases.py
+160140003
+01f655745
+037cadf7a
+0110b3d7e
+054c2ce18
+0eb93e232
+0a9966384
+0f004d2f2
+0dca365b2
+0aa11ad5c
+08654dc42
+0387896a3
+09f6cb131
+033dc2839
+0e4bd2225
+180040000
+180040000
+0bdc5dc08
+180040000
+0d6f5b4f7
+0e9f7746a
+180040000
+180040000
+073e2da06
+180040000
+0f1c41a84
+059516b95
+180040000
+180040000
+02df47d55
+180040000
+0862d0198
+0fe7d13f1
+180040000
+180040000
+0df5adf86
+180040000
+0a944dc01
+0fd0bc028
+180040000
+180040000
+0cae2247e
+180040000
+0557aa065
+0677a7e57
+180040000
+180040000
+0cb141f6a
+400000004
+180040000
+1204089af
+1224058f4
+124401fd2
+1264053e3
+12840f05d
+12a40d58c
+12c404e91
+12e4019cf
+1304042c8
+13240e878
+13440a8c5
+13640dd26
+13840387d
+13a40f064
+13c409288
+13e4068d7
+140000040
+140010000
+140020000
+140030000
+140040020
+141000000
+141010c00
+141020180
+141030000
+141042100
+142000000
+142015c00
+142020180
+142030000
+142044100
+143000000
+143013000
+143020180
+143030000
+143046100
+144000000
+144013800
+144020180
+144030000
+14404a000
+180000000
+300000005
+09d8679c0
+0e28cbfa1
+0c899ec94
+095152a45
+088fba88a
+0002c9c3a
+0c69553c4
+08b2ad87b
+06268d860
+00c0da9fb
+07f818737
+180040000
+007dfe319
+180020000
+300000007
+f00000000
diff --git a/tests/cases/read_clear_reset.out.hex b/tests/cases/read_clear_reset.out.hex
new file mode 100644
index 0000000..8b522a0
--- /dev/null
+++ b/tests/cases/read_clear_reset.out.hex
@@ -0,0 +1,27 @@
+// generated by model/make_cases.py
+580060008
+580000008
+580010008
+580020008
+580000008
+580010008
+580020008
+580000008
+580010008
+580020008
+580000008
+580010008
+580020008
+580000008
+580010008
+580020008
+580000008
+800000000
+580000000
+2000053e3
+219cf0000
+20000387d
+200009288
+582830008
+542810008
+c00000000

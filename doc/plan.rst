Kieserite-VDSP specification
============================

Kieserite-VDSP is a 16-slice SIMD vector DSP array for baseband filtering in a
sub-GHz narrowband radio. It sits between the receive decimation front end and
the demodulator, takes I/Q samples and configuration on one AXI4-Stream input
and returns filtered samples and status words on one AXI4-Stream output. One
sequencer issues one decoded instruction per cycle to all sixteen slices. The
design is built in sky130hd at 79 MHz (12.658 ns) as a top level, ``vdsp_top``,
that holds four copies of one hardened partition, ``vdsp_quad``, of four slices
each, and eight 512 x 32 1RW+1R SRAM macros.

Data format
-----------

Samples and coefficients use the 16-bit fixed-point format of *Deep Learning
fast inference on FPGA for CMS Muon L1 Trigger studies*, section 4.2.1: two's
complement with a sign bit, one integer bit and 14 fraction bits (Q1.14), so a
word covers [-2, 2) in steps of 2^-14.

- A stream word carries I in bits 15:0 and Q in bits 31:16.
- A product of two words is exact, 32 bits with 28 fraction bits.
- The accumulator has 40 bits with 28 fraction bits, so 8 guard bits. It wraps
  modulo 2^40 and never saturates.
- Rounding from the accumulator adds 2^13 and shifts right by 14 (round half
  up), then saturates to [-32768, 32767].
- ALU additions, subtractions, negation and left shifts saturate to the same
  range. Right shifts are arithmetic and truncate.

Top-level units
---------------

===================== ===============================================================
unit                  work
===================== ===============================================================
``vdsp_stream_in``    skid buffer at the west pins, configuration decoder, window
                      write and release pointers, stream writes onto the write bus
``vdsp_sequencer``    program store (32 x 70 bits in flops), fetch with zero-overhead
                      loops, decode, hazard checks, issue and the field delay lines
``vdsp_address_gen``  two instances, AG0 (load address) and AG1 (store address)
``vdsp_memory_port``  one per SRAM: read and RW address registers, write-data mux,
                      load capture register
``vdsp_network``      broadcast select, network sample register
``vdsp_stream_out``   eight-entry output buffer and the output register stage
``vdsp_reset``        reset register at the pin and one register for each region
``vdsp_sram``         wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
``vdsp_clock_gate``   wrapper of ``sky130_fd_sc_hd__sdlclkp``
===================== ===============================================================

The partition ``vdsp_quad`` holds the operation register at its boundary, four
``vdsp_slice`` instances, the group broadcast and ring connections, the
move-data select and the load and store boundary registers. The strap
``quad_index[1:0]`` gives copy p the slices 4p to 4p+3. Each slice holds
``vdsp_regfile`` (``REGISTER_COUNT`` entries of 16 bits, one clock gate per
entry, a load write port, a result write port and three read ports),
``vdsp_multiplier`` (16 x 16 in two stages), the 40-bit accumulator and
``vdsp_alu``.

Memories
--------

SRAM j (``u_sram0`` to ``u_sram7``) holds slice 2j in bits 15:0 and slice 2j+1
in bits 31:16, so partition p uses SRAMs 2p and 2p+1. Every slice therefore has
512 local words. The read port (port 1) serves loads; all eight macros read the
same address. The RW port (port 0) serves stores, which write all eight macros
at one address, and stream writes.

A stream write is one of two kinds:

- An addressed write comes from a configuration word and writes one 16-bit half
  of one SRAM word, using ``wmask0``.
- A window write stores input sample s in every SRAM at once. SRAM j writes it at
  address (s - o_j) mod W, where W is the window length and o_j the SRAM's
  window offset below. So address a of SRAM j holds sample a + o_j.

=== === === === === === === === ===
j   0   1   2   3   4   5   6   7
=== === === === === === === === ===
o_j 0   4   1   5   2   6   3   7
=== === === === === === === === ===

With these offsets, pair 0 of partition p (slices 4p and 4p+1, SRAM 2p) works on
sample n + p and pair 1 (slices 4p+2 and 4p+3, SRAM 2p+1) on sample n + p + 4 when
all slices load address n. A pair send from every partition then carries four
consecutive outputs in partition order (see `Inter-slice network`_).

The window occupies addresses 0 to W-1, where W = 2^w and w is 3 to 9. Samples
are counted by two 10-bit pointers in ``vdsp_stream_in``: the write pointer wp
(the next sample to be written) and the release pointer rp (the oldest sample
not yet released). The window is full when wp - rp >= W. The program advances
rp by the release step with an instruction's release flag, and it must never
move rp past wp. The design does not check this, and a step larger than the
fill wraps the 10-bit fill to 1024 + fill - step, which counts as full unless
step - fill is above 1024 - W.

Sequencer and pipeline
----------------------

The sequencer has three stages ahead of the slices:

===== ============================================================================
stage work
===== ============================================================================
F     program store read at the program counter, next-PC and loop counters
D     decode, address generator update, hazard checks; holds the instruction on a
      hazard
I     issue register; the fields then leave through delay lines
===== ============================================================================

Times below count clock edges after the edge that loads the issue register
(edge 0). Each field of an instruction acts at a fixed edge, whatever happens
to later instructions:

========================== ===== ==============================================
action                     edge  where
========================== ===== ==============================================
load address into column   1     ``vdsp_memory_port`` read address register
address register
release (rp, window fill)  1     ``vdsp_stream_in``; a load in the same
                                 instruction still reads the released sample
SRAM read (port 1)         2     macro; data after the falling edge
load capture register      3     ``vdsp_memory_port``
partition load register    4     ``vdsp_quad``; network sample stage too
network sample register    5     ``vdsp_network``
register-file load write   5     slice, load port
move register load         5     slice, reads register ``mv_src``
move or broadcast write    6     slice, result port; multiplier operand B
arithmetic operands        6     slice (R)
multiplier first stage     7     E1
product register           8     E2
accumulate                 9     E3; an ALU result is ready at the same edge
result write               10    slice, result port (W)
store register             5     ``vdsp_quad`` store register, reads ``mv_src``
top write-data register    6     ``vdsp_memory_port``
SRAM write (port 0)        7     macro
send or status word        7     ``vdsp_stream_out`` output buffer
========================== ===== ==============================================

So the load latency, from issue to register-file write, is 5 cycles against the
limit of 6. The load field leaves the issue register at edge 0, the load-write,
move and store fields at edge 3 and the arithmetic field at edge 4, so the
loaded word is in the register file at edge 5 and the multiplier reads it at
edge 6. A move register loads at edge 5 and drives ``broadcast_data``, so a
broadcast reaches the multiplier's operand register at edge 6 together with
operand A.

The register file has three read ports: operand A, operand B, and the move
source, which feeds both the move register and the store register. A store
therefore writes register ``mv_src``, and a store and a move in one instruction
use the same register.

A register read at edge e sees every write that lands at edge e-1 or earlier.
Inside one instruction, the arithmetic operands therefore see the
instruction's own load, while its move, send and store fields see the register
as it was before that load.

Instruction format
------------------

An instruction has 80 bits, written as five 16-bit halfwords (halfword 0 holds
bits 15:0). The zero fields (bits 61:58 and 21:16) are not stored, so the
program store holds 70 bits per instruction.

========== ======= ===========================================================
bits       field   meaning
========== ======= ===========================================================
79:77      ctl     0 next, 1 end of loop 1, 2 end of loop 2, 3 end of loop 3,
                   4 jump, 5 halt, 6 and 7 act as next
76:72      target  loop start or jump address
71         rel     advance the release pointer by the release step
70         stat    queue a program status word
69:68      ld_op   0 none, 1 register from AG0, 2 register from ``imm`` address,
                   3 network sample register from AG0
67:64      ld_dst  register; for ld_op 3, {SRAM j[2:0], half}
63:62      st_op   0 none, 1 to AG1 address, 2 to ``imm`` address, 3 none;
                   every slice stores its register ``mv_src``
61:58      --      zero
57:54      ar_op   arithmetic operation, table below
53:50      ar_dst  result register
49:46      ar_a    operand A register
45:42      ar_b    operand B register, or the shift amount of SHL and SHR
41         ar_bc   operand B is ``broadcast_data``
40:38      mv_op   move operation, table below
37:34      mv_src  register loaded into every move register
33:30      mv_dst  destination register; for SEND1, bit 30 chooses the half
                   (0 I, 1 Q)
29:26      mv_sel  slice 0 to 15 (BCAST source, SEND1), slice in group
                   (GROUP, bits 27:26), pair (SENDP, bit 26)
25         mv_idx  indexed: {mv_src, mv_sel} + loop 1 counter
24         mv_wr   BCAST also writes ``mv_dst`` in every slice
23:22      bsrc    broadcast source: 0 slice ``mv_sel``, 1 ``imm``, 2 network
                   sample register, 3 zero
21:16      --      zero
15:0       imm     immediate data, or a 9-bit address in bits 8:0
========== ======= ===========================================================

Arithmetic operations. A and B are the operands read at edge 6; B is the
register ``ar_b`` or, with ``ar_bc``, ``broadcast_data``.

== ===== ===================================================================
op name  action
== ===== ===================================================================
0  NOP   nothing
1  MUL   acc = A x B
2  MAC   acc = acc + A x B
3  MSU   acc = acc - A x B
4  RND   dst = round and saturate (acc), acc as it stands after edge 8
5  ADD   dst = sat(A + B)
6  SUB   dst = sat(A - B)
7  AND   dst = A and B
8  OR    dst = A or B
9  XOR   dst = A xor B
10 SHL   dst = sat(A << ar_b)
11 SHR   dst = A >>> ar_b
12 MIN   dst = signed minimum of A and B
13 MAX   dst = signed maximum of A and B
14 PASS  dst = A
15 NEG   dst = sat(-A)
== ===== ===================================================================

Move operations. Every move first loads each slice's move register with its
register ``mv_src`` at edge 5; the destination write or the send happens at
edge 6 or 7. A BCAST from ``bsrc`` 1 to 3 never uses that value.

== ====== ====================================================================
op name   action
== ====== ====================================================================
0  none
1  BCAST  ``broadcast_data`` = source ``bsrc``; with ``mv_wr`` every slice
          writes it to ``mv_dst``; with ``ar_bc`` the multiplier takes it
2  GROUP  every slice of a partition writes that partition's slice
          ``mv_sel[1:0]`` move register to ``mv_dst``
3  RING   slice i writes the move register of slice (i - 1) mod 16 to
          ``mv_dst``
4  ENTRY  as RING, but slice 0 writes ``broadcast_data`` (source ``bsrc``)
5  SENDP  each partition sends pair ``mv_sel[0]`` as one word {Q = odd slice,
          I = even slice}; four words, partition 0 first
6  SEND1  slice ``mv_sel`` sends one word with its value in the half chosen by
          bit 30 and zero in the other
7  none
== ====== ====================================================================

With ``mv_idx``, the 8-bit index {mv_src, mv_sel} plus the loop 1 counter gives
the source register (bits 7:4) and slice (bits 3:0). Indexed broadcast of 32
coefficients stored as slice k mod 16, register r + k div 16 is therefore one
instruction in a loop.

Register indices at or above ``REGISTER_COUNT`` read as zero, and writes to
them are dropped.

Loops and control flow
----------------------

The sequencer has three loop counters. Loop l runs its body count_l + 1 times,
where count_l is a configuration register. An instruction with ctl l (1 to 3)
ends loop l: if the counter is below count_l, the counter increments and the
next instruction is ``target``; otherwise the counter clears and the program
continues at PC + 1. The decision is made at fetch, so loops and jumps cost no
cycle, and a loop end that is already at D when its loop count is written
keeps the decision made at its fetch. A jump goes to ``target``. A halt issues
its own instruction and then stops the sequencer. After the last instruction
(31) the program continues at 0. CTRL start clears the three loop counters
and the instruction held at D, and fetches from the given PC. An instruction
that issues in the cycle of a start completes. The loop 1 counter used by an
indexed move is its value when that instruction is fetched, before the
instruction's own loop update.

Results never depend on holds. With the register order check, every field sees
the register file, accumulator and memory as left by all earlier instructions
in program order. Inside one instruction the order is: move and store source
read, load write, arithmetic operand read, move write, result write; a load
reads the SRAM before the same instruction's store writes it, and RND reads
the accumulator before the same instruction's MUL, MAC or MSU changes it.

Address generators
------------------

Each address generator has a base B (9 bits), a pointer P and a block start S
(10 bits each), an inner stride and an outer step (10-bit signed), a length
M = 2^m (m from 0 to 9) and a loop level L (0 to 3). An instruction that uses
the generator (ld_op 1 or 3 for AG0, st_op 1 for AG1) gets the address
(B + (P mod M)) mod 512. At D, after the address is taken:

- if the instruction ends loop L and that loop finishes there, S = S + step and
  P = S + step;
- otherwise, if the instruction used the generator, P = P + stride.

With AG0's window flag set, P counts samples: the window check below compares
it with wp.

Hazard checks at issue
----------------------

The instruction at D is held, and a bubble issues, when any check fails. A
hold never stops fields already issued. The checks are:

1. Window. A load through AG0 with the window flag is held while
   P + 8 > wp (10-bit modular compare), so every SRAM already holds its sample.
   Such a load therefore needs P + 8 - rp to be at most W. A program must keep
   it so, because a load that needs more can never issue (see `Input stream`_).
2. Store in flight. A load is held while a store issued earlier writes the same
   address at or after the load's SRAM read edge.
3. Credit. A send or status flag is held while the output buffer has fewer free
   credits than the instruction's words (4 for SENDP, 1 for SEND1, 1 for stat).
4. Result port. A move that writes the register file (BCAST with ``mv_wr``,
   GROUP, RING, ENTRY) at edge 6 is held while an ALU result or RND issued four
   cycles earlier lands at the same edge, whatever the register indices of the
   move and the result.
5. Stream write starvation. After a stream write was delayed, loads and stores
   are held until it is on the write bus (``stream_wait``). The stores issued
   before the hold take the RW port for at most five more cycles, so a stream
   write waits at most six cycles, whatever mix of loads and stores the program
   issues in every cycle (release 1.2).
6. Status requests. An instruction that takes credit is held while
   ``request_full`` is high, so a program that takes credit in every cycle
   cannot keep configuration status words, and the input behind them, waiting.
7. Register order. An instruction is held while a register that it reads or
   writes has a write from an earlier instruction that lands at or after the
   edge at which this instruction reads or writes it. Results then never depend
   on when a hold happened. Registers at or above ``REGISTER_COUNT`` never
   cause a hold, and a BCAST from ``bsrc`` 1 to 3 reads ``mv_src`` only when it
   also stores.

The RW port cycle of a store (edge 7) is reserved when the store issues. Two
stores never claim one cycle, because every store has the same offset; stream
writes yield to the reservation.

Configuration words
-------------------

A word on the input stream with TUSER = 1 is a configuration word. Every word
stands alone; TLAST is ignored for configuration.

========= =============================================================
bits      field
========= =============================================================
31:29     command: 0 none, 1 MEM, 2 PROG, 3 REG, 4 CTRL, others none
28:16     command fields
15:0      data
========= =============================================================

- MEM: bits 28:25 slice s, bits 24:16 address. Writes data to the slice's half
  (s mod 2) of SRAM s div 2.
- PROG: bits 28:24 instruction, bits 18:16 halfword (0 to 4), bits 23:19
  ignored. The halfword is staged. A halfword for another instruction than the
  staged one discards the staged halfwords. When all five halfwords of one
  instruction are staged, the instruction is written into the program store in
  one cycle and the staging empties. While the sequencer runs, a PROG word is
  refused. It stages nothing, leaves the staging as it is and queues a refusal
  status word.
- REG: bits 20:16 register address, table below. Bits 28:21 and the data bits
  above the register's field are ignored (bit 6 too at address 12), and a REG
  word to an address that the table does not list has no effect.
- CTRL: bits 18:16 action. 0 start at PC = data[4:0], 1 halt, 2 queue a status
  word, 3 window reset (wp = rp = 0, dropped count cleared), 4 read and clear
  (release 1.2). Actions 5 to 7 have no effect. Bits 28:19 and, except for
  CTRL 0, the data field are ignored.

============= ======================= =====================================
address       register                bits
============= ======================= =====================================
0, 8          AG0, AG1 base B         8:0
1, 9          AG0, AG1 pointer        9:0; sets both P and S
2, 10         AG0, AG1 stride         9:0 signed
3, 11         AG0, AG1 step           9:0 signed
4, 12         AG0, AG1 control        3:0 length m, 5:4 loop level L, 6 window
                                      flag (AG0 only)
16, 17, 18    loop 1, 2, 3 count      9:0
20            window length w         3:0, 3 to 9
21            release step            9:0
============= ======================= =====================================

Read and clear (release 1.2). Firmware polls the dropped count to detect
overruns of the front end, and CTRL 3 is no use for that because it also
empties the window. A CTRL 4 word queues a status word of kind 4 that carries
the count and clears the count. Words are judged at the head of the input stage,
one word a cycle: a sample is written or dropped and counted there, and a
configuration word is decoded there. A configuration word leaves the head at
an edge and is handed to the sequencer in the next cycle (``config_valid``), in
which the next word is already at the head. The sequencer copies the count into
its request queue at the end of that hand-over cycle, and at the same edge the
count restarts, from 1 if the sample then at the head is dropped and from 0
otherwise. The head takes the input stream in order, so the count in a kind 4 word is the number of samples dropped ahead of
its CTRL 4 word in the input stream since the previous CTRL 4, CTRL 3 or reset,
saturated at 127, at any stream timing. Which samples are dropped depends on
timing only where a start or a halt meets a full window (the sample directly
behind a start, for example, drops only when it follows the CTRL 0 word back to
back). Every dropped sample is
reported by exactly one kind 4 word or is still in the count, unless a CTRL 3 or
a reset clears it first. A saturated word means 127 or more, and the drops above
127 are not reported.

Status words
------------

A word on the output stream with TUSER = 1 is a status word; TLAST is 0 on it.

========= ==================================================================
bits      field
========= ==================================================================
31:29     kind: 1 program (stat flag), 2 requested (CTRL 2), 3 refused PROG,
          4 read and clear (CTRL 4, release 1.2)
28        sequencer running
27:23     program counter at D, which after a halt instruction holds the
          halt's own PC
22:16     dropped samples, saturating at 127; kind 4: the count that its
          CTRL 4 word took and cleared (release 1.2)
15:0      kind 1, 2 and 4: bits 9:0 window fill wp - rp; kind 3: bits 12:0 of
          the refused word's command fields
========= ==================================================================

The running bit, the program counter and the window fill are snapshots taken
when the word reserves credit, so they depend on stream timing. So does the
count in kinds 1 to 3, which a CTRL 4 can clear while such a word waits
(release 1.2; in release 1.1 the count at a halted sequencer did not depend on
timing). The kind and the count of a kind 4 word are not snapshots. The fill
of a kind 1 word leaves out the releases of its own instruction and of the
instruction that issued at the edge before. Bits 15:10 read 0 in kinds 1, 2
and 4, and bits 15:13 in kind 3.

Kind 4 (release 1.2) is a configuration status word, like kinds 2 and 3. Its
count is taken when its CTRL 4 word leaves the decoder. In kinds 1 to 3 the
count is read when the word reserves credit, so a kind 2 or kind 3 word that
waits for credit while a later CTRL 4 word leaves the decoder can show the
cleared count.

Input stream
------------

A sample word (TUSER = 0) is written into the window when it reaches the head
of the input stage and the window is not full. When it is full:

- while the sequencer runs, the word waits and ``s_axis_tready`` falls, except
  in the last case below;
- while the sequencer is halted, the word is accepted and dropped, and the
  dropped count increments. Configuration words behind it, such as the start
  command, therefore reach the decoder, unless the decoder holds a CTRL 2,
  PROG or CTRL 4 word while ``request_full`` is high; the input then waits for
  ``m_axis_tready`` (release 1.2 adds CTRL 4 to that hold);
- while the sequencer runs with a windowed load at D that needs more samples
  than the window holds (P + 8 - rp > W), nothing can release the window, so
  the word is dropped and counted as while halted, and the configuration words
  behind it reach the decoder in the same way (release 1.2). The drop waits
  while a release is in flight or a configuration word is in its hand-over
  cycle, because either can still free the window or change the load.

The running state is that of the cycle in which the sample is at the head. A
CTRL 0 word sets it one edge after its hand-over cycle, so the one sample
directly behind a start can still be dropped.

CTRL 3 and reset clear the count without a report. CTRL 4 reports it in a
status word and clears it (release 1.2).

``s_axis_tready`` comes from a register and is low during reset. TLAST on sample
words is not used.

Output stream
-------------

Sends and status words enter an eight-entry buffer in the order in which they
reserved credit: at one issue, the instruction's send words first, then its
status word, then a configuration status word. A configuration status word
reserves in a cycle in which no instruction takes credit. Up to four
configuration status words can wait for credit: CTRL 2 requests, PROG refusals
and CTRL 4 requests (release 1.2). While ``request_full`` is high, the decoder
holds every CTRL 2, PROG and CTRL 4 word (a PROG word even while halted, because
a start just ahead of it can make it a refusal), so ``s_axis_tready`` falls and
no status word is lost. Instructions that take credit are held only while
``request_full`` is high, so while a program takes credit in every cycle, one to
three waiting configuration status words wait until it stops or until a fourth
arrives. This is release 1.1 behaviour, which release 1.2 keeps; firmware that
polls with CTRL 4 gets its word in such a stretch only after three more
requests. Output words leave through a two-entry register stage
at the east pins. TLAST is 1 on the last word of every SENDP (the partition 3
word) and on every SEND1 word, and 0 on status words.

With ``m_axis_tready`` high, a word written into the buffer at edge 7 leaves it
in cycle 7 and returns its credit in cycle 8, and an instruction that issues
10 edges after the one that took the credit can take it again. The eight
credits therefore sustain at most 0.8 words per cycle. A loop of SEND1 reaches
that rate (400 words in 498 cycles). A SENDP needs its four credits at once,
and its words leave the buffer one a cycle, so a loop of SENDP sustains 8 words
in 13 cycles (400 words in 645 cycles).

Inter-slice network
-------------------

``broadcast_data[15:0]`` is chosen in ``vdsp_network`` from the four
partitions' ``move_data``, the immediate, the network sample register, or
zero. It reaches all partitions without a register, so a broadcast goes from a
move register to an operand or register file in one cycle. When no broadcast is
issued it is zero.

The ring runs inside each partition from slice 4p to 4p+3 and from partition
p's ``ring_out`` to partition (p+1) mod 4's ``ring_in``. Only the partition with
``quad_index`` 0 uses ``broadcast_data`` for its slice 0 at an ENTRY.

The network sample register gives the ring a way in: a load with ld_op 3 takes
half h of SRAM j's capture register into a 16-bit stage at edge 4 and into the
sample register at edge 5, and an ENTRY with bsrc 2 in the same instruction
puts it into slice 0 at edge 6. The extra stage keeps a younger instruction's
sample load from reaching an older instruction's broadcast.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin and then
by one register for each region (each partition's ``reset_n``, the top band,
each SRAM column). It must be low for at least 2 cycles; every control register
is cleared at the first edge at which its region register is low, so 2 cycles
leave margin for the extra pin and region stages without adding logic. Reset
clears:

- the sequencer to halted, PC 0, no instruction in flight, full credit;
- the staging of program words (a packet cut by reset restarts cleanly);
- the configuration registers, window pointers and dropped count to zero;
- the input skid buffer and the output buffer and stage;
- the configuration status request queue, with ``request_full`` low.

A CTRL 4 word that has not yet left as a status word when reset comes is lost,
like every other accepted word, and so are the drops that it would have
reported (release 1.2).

Reset keeps the program store, the register files, the accumulators and the
SRAM contents. No port accepts a transfer while its region register is
asserted: ``s_axis_tready`` and ``m_axis_tvalid`` are gated by it.

FIR mapping
-----------

A 32-tap FIR with real coefficients on complex samples runs as below. With
every slice loading address n - k in step k, pair 0 of partition p computes
output n + p and pair 1 output n + p + 4. Coefficient h[k] sits in slice
k mod 16, register rc + k div 16, and one block produces 16 real outputs (8
words).

==== ================================================================ =========
PC   work                                                             ctl
==== ================================================================ =========
0    load sample from AG0; BCAST h[0]; MUL sample x broadcast          next
1    load sample from AG0; indexed BCAST h[1 + count]; MAC             loop 1
2    SENDP pair 0 from the result register; release                    next
3    SENDP pair 1; RND into the result register                        jump 0
==== ================================================================ =========

Loop 1 runs 31 times, so a block is 34 cycles with no hold. AG0 has base 0,
length W, stride -1, step +8 and level 1, and starts at P = S = 31. The release
step is 8, so the first load of every block needs P + 8 - rp = 39 samples, and
the window length is W = 64 (w = 6), the smallest that holds them. The round
sits in the second send: the sends read the result register at edge 5 of their
own issue, before the round of the same instruction writes it at edge 10, so a
hold between the two sends cannot change what is sent.

Floorplan and clocking
----------------------

The sizes below are first estimates; the outline is set at RTL freeze from
the partition's synthesis.

.. code-block:: text

    +------------------------------------------------+------------+
    | stream in   sequencer   network   output buffer |  keep-out  |
    +-------+-----+-------------+-------------+-----+-+  (PLL)    |
    | SRAM6 |     | quad 3 (MX) | quad 2      |     | SRAM4      |
    | SRAM7 | gap |     TL      | (R180) TR   | gap | SRAM5      |
    |-------|     |-------------+-------------|     |------------|-> m_axis
    | SRAM1 |     | quad 0 (R0) | quad 1 (MY) |     | SRAM3      |
    | SRAM0 |     |     BL      |     BR      |     | SRAM2      |
    +-------+-----+-------------+-------------+-----+------------+

- The four partitions form a 2 x 2 cluster, placed R0, MY, R180 and MX, so
  every partition's north and east edges face the cluster's centre lines. The
  vertical channel between them is a plain channel of 24 um. The horizontal
  channel (the strip) is 48.96 um (18 rows) high with rows along its whole
  length, which form the network region (see `Network region`_), so it
  holds logic and is not a plain channel. ``clk``, ``broadcast_data`` and ``move_data`` sit on each
  partition's own north edge at its north-east corner, ``ring_in`` and
  ``ring_out`` on its own east edge at the same corner; the other pins sit on
  its own west edge.
- The SRAM columns are west and east of the cluster, four macros each, with
  alternating orientations so that the channels alternate between load
  channels (two dout1 edges facing) and store channels. Each column has an
  outer strip of about 20 um for the port-0 control drivers.
- The north-east keep-out (0.25 S + 20 um square) has a hard placement blockage
  and routing blockages on met1 to met5, and no power strap enters it.
- One clock enters on the south edge below the cluster's vertical channel
  (see `Clock structure`_).

========================= ========================================= ===============================================
item                      first estimate                            first synthesis and placement
========================= ========================================= ===============================================
SRAM                      683.1 x 416.5 um                          683.1 x 416.54 um
partition                 18,000 cells, 0.43 mm2 at 50% utilization 18,119 cells at ``REGISTER_COUNT`` 4 (19,163 at
                                                                    8), 0.14 mm2 of cells, core 398 x 745 um at 50%
SRAM column               about 703 x 1990 um                       705.18 um wide, top edge at 2006.16 um
gap between column and    about 150 um                              155 um needed, 230.6 um given by the die
cluster
die side S                about 2750 um                             2711.70 um
========================= ========================================= ===============================================

``REGISTER_COUNT`` is 4 because that size comes nearest the estimate of
18,000 cells (4: 18,119, 8: 19,163, 16: 21,239 cells from the flow's
synthesis with ABC's delay script). The FIR needs four registers, so it runs
unchanged; the IIR cascade keeps its coefficients in memory and loads them
each step.

Network region
~~~~~~~~~~~~~~

The first full pass placed ``vdsp_network`` in the top band, about 0.8 mm
north of the partitions' network pins at mid-cluster, and flat timing missed
setup by 0.441 ns on the broadcast (run flat_round1). The broadcast is one
cycle from a move register through the network select into an operand
register, so its top-level part must be short. We therefore move the network
and its pins together at the cluster's centre.

- Every partition has ``broadcast_data[15:0]`` and ``move_data[15:0]`` on its
  own north edge beside ``clk``, bit by bit in turn, 1.38 um apart on met2. In
  all four placements the own north edge faces the strip and the own
  north-east corner is the cluster's centre, so the sixteen pin groups meet
  within about 100 um.
- The horizontal channel (the strip) is 18 rows (48.96 um) high, with rows
  along its whole length, and those rows belong to an exclusive region: only
  the network, its repair buffers and the centre clock buffers are placed
  there. It holds logic, so it is not a plain channel; the vertical channel
  is the cluster's plain channel (24 um). The placer and the repair take the
  partitions for free space, so nets between the two gaps (the operation bus
  reaches pins on both sides of the cluster) drew their buffers into any rows
  at the centre. Those nets then crossed the partitions, and eight global
  routes overflowed 11,651 to 20,329 times (runs top_grt_centre_rows to
  top_grt_real_abstract). With the region, such cells are legalised to the
  gaps, where their wires go round the cluster.
- The select registers and every gate between ``move_data`` and
  ``broadcast_data`` are placed by their connections before global placement:
  each cell goes to the mean of its nets' other pins, and the cells are then
  packed in that order into columns 10 um wide. The gates of one partition's
  sources stay on its side and the final NAND of each bit sits at the centre
  line. Spread over the box in name order, a bit's gates lay up to 240 um
  apart.
- The packing sorts the cells by their x place, and cells with equal keys
  keep the order in which they came. That order decides which of several
  equal packings the floorplan makes, and the global route of the centre is
  sensitive to it: every draw so far needed 37 to 60 of the router's
  congestion iterations at the strip beside the network. Taken by handle
  (memory addresses), one draw (run top_route_sides) routed with no overflow
  and signed off; taken by name (run release_d), the iterations sent
  ``broadcast_data[11]`` round the south of the die (-3.03 ns after repair).
  Strips of 20 and 22 rows (trials top_grt_strip20, top_grt_strip22) left
  314 and 285 overflows after 60 iterations, so a taller strip is no cure.
  The floorplan therefore applies the places of top_route_sides from a
  committed table (``flow/vdsp_top/network_cells.txt``, written by
  ``flow/vdsp_top/network_table.tcl`` from that run's floorplan), and stops
  when the netlist's network cells differ from it. With the table the
  floorplan database is byte for byte that of top_route_sides. The
  centre's small margin stays: a netlist change that moves the network
  needs a new table and a global route without overflow before it is used.
- The send leaves on a port of its own, ``send_data[31:0]`` on the west edge,
  where its path to the output buffer runs up the gap. ``move_data[15:0]``
  carries only the broadcast source. The send's low half is the same word as
  ``move_data``, but with one port for both, the first global route of the
  new floorplan (run top_grt_centre_send) had 64 send nets leaving the
  centre for the output buffer, which filled the strip and crossed the
  partitions (13,525 overflows, against 130 in the first full pass).
  This is the RTL change after the freeze, and that run is its reason.
- The sample stage's registers stay in the top band above the cluster's
  vertical channel, and the immediate and sample registers stay beside them.
  Their 32 outputs reach the centre through the vertical channel, which they
  would cross in any case, and their 32 scan flip-flops would have taken half
  of the box's rows.
- The 8-to-1 select of the load capture registers is an AND-OR with one
  select register per SRAM column, ``column_select[7:0]``, loaded a cycle
  early from the one-hot code of ``sample_column_next`` (the sequencer's
  ``early_stage[2]`` load register, which ``early_stage[3]`` takes on every
  edge). Each select register is free to sit beside its column's capture
  registers in the gap. With the select taken from ``sample_select`` in the
  band, its path ran from the band out to the memory ports and back within
  the sample stage's cycle, about 4 mm at the farthest column, and run
  top_signoff_4 missed setup there by 2.221 ns at ss. Now the select's path
  ends at the ports and the data's path starts there. This is an RTL change
  after the freeze, and that run is its reason.
- The AND-OR gathers the west SRAMs (0, 1, 6 and 7) and the east SRAMs (2 to
  5) on their own, into ``west_word`` and ``east_word``, and the two halves
  meet in the band. In a global route of the first version (trial
  top_grt_column_select, setup -3.14 ns before repair), synthesis had mixed
  the sides, and the worst path crossed the strip from gap to gap three
  times, with 0.67 pF on a single gate's output. That trial is the reason
  for this second change. With it, global route had no overflow (trial
  top_grt_column_sides). A synthesis keep on the two halves made it worse
  (607 overflows, trial top_grt_column_keep: the kept nets were left driven
  but unread), so no net is kept and the split rests on the RTL's order.
- The ring pins sit on each partition's own east edge at the same corner,
  ``ring_in`` and ``ring_out`` bit by bit in turn, 2.04 um apart on met3. The
  hops from partition 0 to 1 and from 2 to 3 then cross the vertical channel
  straight, and the hops from 1 to 2 and from 3 to 0 run along it across the
  strip, about 60 um each.

The ring's place and the strip's height follow from the capacity at the
centre. A 6.9 um routing cell has about 15 horizontal tracks after the
routing adjustments (met1, met3 and met5), and about 14 upright ones (met2
and met4). The network needs at least two crossings of the centre line a bit
(one source side to the other and the broadcast back), 32 in all, and about
45 with the select and the sources' gates on both sides. With the ring pins
on the north edge too, the hops from 0 to 1 and from 2 to 3 added 32 more.
A strip of 9 rows (24.48 um) is about 3.5 cells high, about 50 tracks, and
with the ring on the east edge it still overflowed 918 times at global
route (run top_grt_ring_east), where the network's wires, the ring hops
running along the vertical channel and the band's 32 wires down that channel
met. A strip of 18 rows gives about 100 horizontal tracks at the centre
line. On the east edge, the hops from 0 to 1 and from 2 to 3 cross the
vertical channel at their own height, where every 6.9 um of channel has about
15 horizontal tracks, and the hops from 1 to 2 and from 3 to 0 run upright
beside the network's inputs from the band (about 48 upright tracks in a
channel of 24 um).

The congestion reports of later runs correct two of these figures.

- The routing cells that straddle the partitions' edges have an upright
  capacity of 0 or 1, so each mouth of the vertical channel, where it meets
  the strip, has about 40 upright tracks (three full cells of 13), not 48.
  The upper mouth carries the hops from 1 to 2 and from 3 to 0 (32 wires),
  the band's 32 wires into the network and the select registers' inputs
  (about 5), some 70 wires in all.
- The strip is the shortest path between the two gaps at the die's
  mid-height, and the partitions' operation pins sit at the north ends of
  their west edges, beside it. So the operation bus from the band reaches
  all four copies most briefly down the vertical channel and along the
  strip. In one global route of a trial (r11_B), 67 nets had pins in both
  gaps at the strip's height, 56 of them the bus or its repair buffers.

Four changes to the centre were tried against these causes: the network's
pins in a slot of their own for each bit along the north edge with the
network placed per bit, one source register for the immediate and the
sample (16 band wires in place of 32), the ring pins in the bit slots so
that no hop runs through the mouths, and the operation bus buffered once
for each side at the top of its gap; a fifth widened the vertical channel
to 42 um. Each still needed 57 to 60 congestion iterations. With the
operation bus per side the centre's overflow after 10 iterations fell from
about 300 to about 100, and to none with the wider channel, but overflow
then appeared over the east SRAM column, whose cause was not found
(runs/vdsp_top/centre_trials.rst). None is adopted, and the arrangement
above, with the committed table, stays.

The broadcast budget follows from this arrangement. The top part is the wire
from a partition pin to the network box (at most about 100 um), the AND-OR of
six sources (about 0.6 ns at ss), and the wire and fanout back to the four
partitions (about 100 um and four partition pins a bit). We estimate 1.1 ns
and give the top 2.52 ns. The partitions keep (12.28 - 2.52) / 2 = 4.88 ns on
each side, against
3.03 ns (move side) and 2.9 ns (broadcast side) that the first placement
needed. The target at the top's placement is flat setup of at least +0.3 ns at
ss on the broadcast.

Clock structure
~~~~~~~~~~~~~~~

The first pass used a stock tree rooted near the die's centre, hung the SRAM
clock pins on nearby leaves and then added about 900 delay cells. The top's
own flip-flops spread from 4.86 to 6.10 ns at ss and the partitions' from
4.71 to 5.01 ns, so flat skew was 1.387 ns (run flat_round1). We now build the
tree from its structure.

- A root buffer (clkbuf_16) stands at the south pin. Its net feeds four stage
  buffers: one at the cluster's centre in the strip, one at the foot of each
  gap, and one for the area south of the cluster. The centre stage also feeds
  a band stage just north of the cluster, through the upper half of the
  vertical channel. The root's net is the longest: about 1.0 mm up the
  vertical channel to the centre stage and about 0.55 mm across to each gap
  foot, on one clkbuf_16, which sign-off's clock-slew check covers.
- Each region has one tap buffer at the centroid of its sinks: the centre
  (the network's flip-flops), the top band, the west column with its gap, the
  east column with its gap (with the output registers beside the ``m_axis``
  pins), and the south area. The partitions' four clock pins meet at the
  centre and get a tap of their own, ``clkbuf_cluster``, fed by the centre
  stage.
- The tree builder builds a local tree below every tap and below every clock
  gate, and nothing above them. SRAM clock pins hang on the nearest leaf of
  their column's tree.
- The latency target is the latest region's mean arrival, where the
  partitions' arrival is the arrival at their pins plus the partition's own
  insertion delay from its Liberty view (2.27 ns at ss in the first pass). The
  other regions get delay cells ahead of their taps to reach it, and a final
  pass delays early leaves to the 99th-percentile arrival.
- Sign-off holds every register clock pin to 150 ps at the typical corner,
  which is about 0.24 ns at ss on this tree, and the tree builder does not
  see that limit. After routing, the ECO stage finds each leaf with a register
  pin over 0.24 ns at ss. A copy of the leaf's clkbuf_16 driver is placed at
  the centre of the sinks farther out than half the leaf's span, fed from the
  driver's own input, and takes those sinks. The far sinks so keep the leaf's
  number of stages and change their arrival only by the wire to the copy. A
  small delay buffer that feeds such a leaf goes to clkbuf_16, because it now
  drives that wire too. Timing is repaired in a second ECO round, on a new
  extraction, since the wires of the split leaves have changed.

Power grid
~~~~~~~~~~

The partition has met1 rails and met4 straps, and its supply pins are those
straps. The top has met1 rails, met4 straps outside the partitions and
SRAMs, and met5 straps across the die that join the partitions' met4 pins
and the SRAMs' rings. The supply enters at the strap ends on the die edges.
The specification's 3% of static drop per rail is shared out between the
levels, since their drops add: 2% for the top and 1% for the partition, with
6 mW counted for each SRAM.

Partition port budgets
----------------------

One constraint set serves all four placements, so every budget is taken from
the worst copy. Times are the part of the cycle left outside the partition, as
input or output delays against the 12.658 ns period less 0.38 ns of setup
uncertainty. Every delay counts from the mean clock arrival at the
partition's own registers (the reference register that ``at_mean_arrival``
picks), so the partition's insertion delay is not part of any budget, and
flat timing measures the outside share from the same reference. Every group
also has a minimum delay of 0 ns, which checks hold at the ports against
data that changes right at the mean clock arrival. The wire estimate is about 0.5 ns/mm for buffered wire at the slow
corner. The first full pass showed the top using more than its share on 56 of
88 boundary rows (run flat_round1), so every group is derived again below from
the new floorplan and from what flat timing measured outside the partition.

================================ ========== ===================================================
ports                            budget     derivation
================================ ========== ===================================================
``broadcast_data`` in,           7.4 ns     The top keeps 7.4 + 7.4 - 12.28 = 2.52 ns for the
``move_data`` out                each       network at the centre (see `Network region`_), and
                                            each partition keeps 4.88 ns.
``send_data`` out                8.0 ns     The send to the output buffer in the top band, about
                                            1.5 mm up the gap. The partition keeps 4.28 ns.
``ring_in``, ``ring_out``        6.4 ns     The hop is about 60 um at the centre, so the top
                                 each       keeps 0.52 ns and the rest is split evenly.
``operation``                    7.5 ns     Flat timing measured up to 6.92 ns outside, for
                                            about 1.5 mm from the sequencer to the farthest copy
                                            with repeaters. The partition needs 2.55 ns.
``reset_n``, ``quad_index``      3.0 ns     Flat timing measured up to 1.88 ns outside; a region
                                            register sits near each copy.
``load_data`` in,                3.5 ns     Flat timing measured up to 2.61 ns outside over about
``store_data`` out                          1 mm to the memory port. The partition needed
                                            2.75 ns.
scan ports                       8.0 ns     The top's own port budget at the south pins (6.0 ns
                                 (func),    in ``func``, 20.0 ns in ``shift``) plus 2.0 ns of
                                 22.0 ns    wire to the partition's west edge. Flat timing
                                 (shift)    measured 7.55 ns outside in ``func``.
================================ ========== ===================================================

Each output group also carries the load that the top gives it, taken from
the top's extracted wiring at ss in the first pass (run top_signoff_2), or
estimated for the pins that moved to the centre. Every input is driven by a
buf_4 (``ring_in`` by a buf_2, the ring driver's size). A driving cell sees only
the partition's own pin load, so the slower edges that the top's wires give
(up to 0.98 ns at ``load_data`` and 0.65 ns at the 90th percentile of
``operation`` in the first pass) are seen in flat timing only, and the input
budgets keep margin for them.

================================ ========== ====================================================
ports                            load       source
================================ ========== ====================================================
``move_data``                    40 fF      estimate: about 100 um to the network box
``send_data``                    220 fF     measured up to 213 fF for ``move_data`` on the west
                                            edge in the first pass
``ring_out``                     30 fF      estimate: a hop of 60 to 120 um
``store_data``                   40 fF      measured up to 39 fF
``scan_out``                     220 fF     measured up to 220 fF
================================ ========== ====================================================

The column is four macros and five channels of about 66 um on the 6.9 um grid
plus the outer strip, about 1990 um. Its top must stay below the keep-out at
0.75 S - 20 um, so S must be at least 2680 um.

At the first top floorplan the column is a 22.08 um outer strip and the
683.1 um macro wide, with four macros on a 483.0 um pitch (70 cells of 6.9 um),
so the channels are 66.46 um and the column top is at 2006.16 um. Keeping the
column one 6.9 um cell below the keep-out gives S = (2006.16 + 6.9 + 20) / 0.75,
rounded up to the grid: 2711.70 um, with the keep-out a 697.93 um square whose
lower edge is 7.6 um above the column top. In the first pass each gap carried 321 nets (121 from the partitions'
west edges: move data, operation, broadcast and reset; 200 from the memory
ports of one column, including the 128 capture bits to the network's sample
select). At 2.06 usable vertical tracks per um (met2 at 55%, met4 at 85% less
the straps) that needs 155 um; the die side leaves 230.6 um. With the network
at the centre, the west edges carry 105 of those nets (``send_data``,
operation and reset), so a gap carries about 305 nets. The plain vertical
channel is 24.06 um after snapping to the tracks.

Unit connections
----------------

Cycle c runs from edge c to edge c+1, counted from the issue edge of the
instruction that the signal belongs to. Every signal below comes from a
register unless it is marked as combinational.

Sequencer to partitions, ``operation[38:0]``. The load-write, move and store
fields are valid in cycle 3 and the arithmetic fields in cycle 4, so each copy
of ``vdsp_quad`` loads them into its operation register at edges 4 and 5.

========= ========= ====================================================
bits      field     meaning
========= ========= ====================================================
0         ld_en     load write at edge 5
4:1       ld_dst    load destination register
7:5       mv_op     move operation
11:8      mv_src    move source (after indexing), also the store source
15:12     mv_dst    move destination, or the SEND1 half in bit 12
19:16     mv_sel    slice (after indexing)
20        mv_wr     BCAST writes ``mv_dst``
21        st_en     store register loads at edge 5
25:22     ar_op     arithmetic operation
29:26     ar_dst    result register
33:30     ar_a      operand A register
37:34     ar_b      operand B register or shift amount
38        ar_bc     operand B is ``broadcast_data``
========= ========= ====================================================

Sequencer to memory ports and network:

======================== ===== ===============================================
signal                   cycle meaning
======================== ===== ===============================================
load_valid, load_address 0     read port request, address 8:0
store_write,             5     RW port store; data comes from the partitions'
store_address                  ``store_data`` in the same cycle
sample_column_next[3:1]  2     SRAM column of the next cycle's sample_select;
                               the network's column select registers take
                               its one-hot code at edge 3
sample_load,             3     network sample stage takes half
sample_select[3:0]             sample_select[0] of SRAM sample_select[3:1];
                               the sample register follows at edge 5
broadcast_enable,        4     network select register loads at edge 5
broadcast_source[1:0],
broadcast_slice[3:0],
broadcast_immediate
======================== ===== ===============================================

Sequencer to output stream, valid in cycle 5 beside the partitions'
``send_data``: send_pair, send_single, single_slice[3:0], single_half,
status_valid and status_word[31:0]. ``vdsp_stream_out`` captures them at edge
6 and writes the buffer at edge 7, and returns ``credit_return`` for each word
that leaves the buffer.

Input stream and sequencer:

======================= ========================================================
signal                  meaning
======================= ========================================================
config_valid,           a configuration word leaves the decoder this cycle; the
config_word[31:0]       sequencer takes PROG, REG 0 to 18, CTRL 0 to 2 and
                        CTRL 4 (release 1.2)
write_pointer[9:0]      wp, incremented at the edge that puts a window write on
                        the write bus
window_fill[9:0],       for status words. A CTRL 4 request takes dropped in the
dropped[6:0]            cycle in which its word leaves the decoder, and
                        ``vdsp_stream_in`` restarts the count at the end of
                        that cycle (release 1.2)
running                 sequencer started and not halted
release                 an instruction with ``rel`` issues
window_hold             combinational: the instruction at D is a windowed AG0
                        load held by the window check (release 1.2)
store_next              ``store_write`` is high in the next cycle
load_issue,             combinational: the instruction at D issues a read-port
load_issue_address      load at the next edge, at this address
stream_wait             a stream write was delayed at the last edge
request_full            four configuration status words wait for credit, or
                        three when request_full was low in the cycle before,
                        since a word may then be on its way from the decoder
======================= ========================================================

The write bus from ``vdsp_stream_in`` to the eight memory ports carries
stream_write, stream_window, stream_address[8:0] (the low 9 bits of the sample
index, or the MEM address), stream_slice[3:0], stream_data[31:0] and window_length[3:0]. A memory
port loads it into its RW registers at the end of the cycle in which it is
valid, and the macro takes it at the next edge. ``vdsp_stream_in`` never drives
it in a cycle in which ``store_write`` is high, and never in the cycle in which
a load issued at the same edge reads the same word of any SRAM.

Each memory port returns its load capture register. Partition p gets
``load_data[63:0]`` = {capture of SRAM 2p+1, capture of SRAM 2p} and drives
``store_data[63:0]`` in the same order, so local slice i of partition p uses
bits 16i+15:16i.

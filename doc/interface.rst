Kieserite-VDSP interface
========================

This note gives what is seen at the ports of ``vdsp_top`` and ``vdsp_quad`` and
in the architectural registers, with the outcome wherever two requests meet on
one address or resource. The instruction set, the configuration and status
word formats and the pipeline offsets are in the specification (plan).

Top-level ports
---------------

All ports are synchronous to ``clk``. Input delays and output delays are the
specification's: 5.7 ns on the ``s_axis_`` ports, 5.1 ns on the ``m_axis_``
ports.

==================== ===== ===== ======== ==================================================
port                 dir   width edge     meaning
==================== ===== ===== ======== ==================================================
clk                  in    1     south    12.658 ns in ``func``, 50 ns in ``shift``
rst_n                in    1     south    synchronous reset, active low, at least 2 cycles
s_axis_tdata         in    32    west     sample {Q, I} or configuration word
s_axis_tuser         in    1     west     1: configuration word
s_axis_tlast         in    1     west     not used
s_axis_tvalid        in    1     west
s_axis_tready        out   1     west     from a register; low in reset
m_axis_tdata         out   32    east     output sample {Q, I} or status word
m_axis_tuser         out   1     east     1: status word
m_axis_tlast         out   1     east     last word of a send
m_axis_tvalid        out   1     east     from a register; low in reset
m_axis_tready        in    1     east
scan_en              in    1     south    1 in ``shift``; test enable of every clock gate
scan_in              in    12    south    scan chain inputs; 0 to 7 pass to the partitions
scan_out             out   12    south    scan chain outputs; 0 to 7 from the partitions,
                                          8 to 11 tied low in the RTL
==================== ===== ===== ======== ==================================================

Both streams follow AXI4-Stream: a word moves at a rising edge with TVALID and
TREADY high, and TVALID, once high, stays high with its word until it moves.

Partition ports
---------------

``vdsp_quad`` has one pin set for all four placements. Sides are the
partition's own, before its placement orientation.

==================== ===== ===== ========== =============================================
port                 dir   width side       meaning
==================== ===== ===== ========== =============================================
clk                  in    1     NE corner  clock
reset_n              in    1     west       region reset, synchronous, active low
quad_index           in    2     west       tied at the top; partition p holds slices 4p to 4p+3
operation            in    39    west       operation bus (plan, unit connections)
broadcast_data       in    16    north, NE  broadcast word, no register at the top
move_data            out   16    north, NE  move register of local slice ``mv_sel[1:0]``
                                            (SENDP: slice 2 ``mv_sel[0]``), the broadcast
                                            source
send_data            out   32    west       send pair: bits 15:0 equal ``move_data``, bits
                                            31:16 slice 2 ``mv_sel[0]`` + 1
ring_in              in    16    east, NE   move register of slice 4p - 1
ring_out             out   16    east, NE   move register of local slice 3
load_data            in    64    west       load capture registers, local slice i in 16i+15:16i
store_data           out   64    west       store register, same order
scan_en              in    1     west
scan_in              in    2     west
scan_out             out   2     west       tied low in the RTL
==================== ===== ===== ========== =============================================

Scan shift
----------

In ``shift``, ``scan_en`` is held at 1, which also enables every clock gate.
Each rising edge moves every chain by one flop, so a bit applied at
``scan_in[n]`` leaves at ``scan_out[n]`` after as many rising edges as chain n
has flops. Chains 0 to 7 run through the partitions (partition p takes
``scan_in[2p+1:2p]``), and chains 8 to 11 through the top's own flops.

``scan_en`` changes only while the clock runs at the shift period, and every
change must come at least 31.974 ns before the next rising edge of ``clk``.
Sign-off holds ``scan_en`` by case analysis and does not time its paths, so
this figure comes from the implementation flow. The flow gives those paths a
setup multicycle of three func periods (37.974 ns) from the edge before the
change, and the 6.0 ns input delay of the south-edge test pins is spent
before the change. At 50 ns a change can therefore come up to 18.026 ns after a rising
edge. Note that this is tighter than the 20 ns shift budget of the other test
inputs, so ``scan_en`` can't be driven on their timing.

The same exception checks hold at the edge before the change with no input
delay, so a change must also wait until that edge has reached the flops.

The scan shift testbenches check the 31.974 ns at every change of ``scan_en``.
They can't check the hold side, because their netlist has unit cell delays
and no real clock latency.

Architectural registers
-----------------------

================== ============ =========================================== ===========
register           width        written by                                  reset
================== ============ =========================================== ===========
program store      32 x 70      PROG commit, only while halted              kept
PROG staging       80 + index   PROG words                                  empty
program counter    5            fetch; CTRL start                           0
running            1            CTRL start; CTRL halt and halt instruction  0
loop counters      3 x 10       fetch                                       0
loop counts        3 x 10       REG 16 to 18                                0
AG0, AG1           B, P, S,     REG 0 to 4 and 8 to 12; P and S at D        0
                   stride,
                   step, m, L
window length w    4            REG 20                                      0 (read as 3)
release step       10           REG 21                                      0
wp, rp             10 each      window writes; release; CTRL 3              0
dropped count      7            dropped samples; CTRL 3; CTRL 4 (release    0
                                1.2)
credits            4            issue; buffer output                        8
status requests    4 x 14       CTRL 2, refused PROG, CTRL 4 (release 1.2)  empty
register files     16 x R x 16  load, move and result writes                kept
accumulators       16 x 40      MUL, MAC, MSU                               kept
SRAM words         8 x 512 x 32 stores, stream writes                       kept
================== ============ =========================================== ===========

A window length below 3 is taken as 3, and one above 9 as 9.

Requests that meet
------------------

=========================================== =================================================
case                                        outcome
=========================================== =================================================
store and stream write in one cycle         The store takes the RW port, and the stream
                                            write waits in the input stage. From the next
                                            cycle, loads and stores are held at issue until
                                            the write is on the bus. With any mix of stores
                                            and loads the write therefore waits at most six
                                            cycles, and ``s_axis_tready`` can stay low up to
                                            six cycles longer (release 1.2).
store and stream write (addressed or        The later write to take the RW port wins, and
window) to one SRAM word                    which that is depends on when the stream word
                                            arrives, so the order is free.
load and stream write to one SRAM word in   The stream write waits one cycle and the load
one cycle                                   returns the word before the write.
load behind a store to the same address     The load is held at issue until the store's
                                            SRAM write edge has passed, so it returns the
                                            stored word.
load and store in one instruction, one      The load returns the old word (read edge 2,
address                                     write edge 7).
two stores                                  Never meet: both write at edge 7 of their own
                                            issue.
load of a window sample not yet written     Held at issue until P + 8 <= wp.
sample word with the window full            Running: waits, unless a windowed load that needs
                                            more samples than the window holds waits at
                                            issue (row below). Halted: accepted, dropped and
                                            counted.
windowed load with P + 8 - rp above W       The load can never issue. A sample that reaches
(release 1.2)                               the full window meanwhile is accepted, dropped
                                            and counted as if halted, so CTRL 1, CTRL 2 and
                                            the other configuration words behind it reach
                                            the decoder (plan, Input stream).
CTRL 4 and a drop in the cycle in which     The kind 4 word carries the count without that
its word leaves the decoder (release 1.2)   drop, and the count restarts at 1, so the drop
                                            goes to the next kind 4 word. A drop directly
                                            ahead of the CTRL 4 word is in its own word.
CTRL 4 with the count saturated (release    The kind 4 word carries 127, which means 127 or
1.2)                                        more. The count restarts at 0, or at 1 with a
                                            drop in that cycle.
send and status word in one instruction     The send words enter the buffer first, then the
                                            status word.
instruction status and configuration        The instruction's words come first. The
status in one cycle                         configuration status word reserves in a later
                                            cycle in which no instruction takes credit.
send or status without credit               Held at issue; no word is ever lost.
CTRL 2 or PROG word while four              The decoder holds the word, so
configuration status words wait             ``s_axis_tready`` falls until one has credit.
                                            Instructions that take credit are held
                                            meanwhile, so the waiting words get it first.
CTRL 4 word while four configuration        Held like a CTRL 2 word. The samples behind it
status words wait (release 1.2)             wait too, so the hold changes neither the
                                            count of its kind 4 word nor the drops that
                                            the next one reports.
CTRL 2 or PROG refusal waiting for credit   The kind 2 or kind 3 word shows the count when
while a later CTRL 4 word leaves the        it reserves credit, which can be the cleared
decoder (release 1.2)                       count.
configuration status words and              The order between the two kinds is free,
instructions that take credit, both         because it depends on when credit returns
waiting for credit                          (``m_axis_tready``) and when the configuration
                                            words arrive. Every word leaves once, the
                                            instructions' words (sends and program status
                                            words) in issue order and the configuration
                                            status words (kinds 2 to 4, kind 4 from
                                            release 1.2) in the order of their
                                            configuration words.
loads of the same words in every cycle      The stream write waits at most one cycle,
against a waiting stream write              because after a delayed write the loads are held
                                            until it is on the bus.
move write and ALU result on one register   The later instruction is held at issue.
file port at one edge
load write and move or result write to one  Never happens: the register order check holds
register at one edge                        the later instruction, and within one
                                            instruction the writes land at edges 5, 6 and 10.
read of a register with an earlier write    Held at issue until the write has landed.
still in flight
PROG word while running                     Refused; a status word of kind 3 is queued.
CTRL 4 directly behind CTRL 3 (release 1.2) The kind 4 word carries 0, since the CTRL 3
                                            cleared the count without a report.
CTRL 3 directly behind CTRL 4 (release 1.2) The kind 4 word reports every drop ahead of
                                            the CTRL 4 word, and the count is zero after
                                            the CTRL 3.
CTRL 4 and a halt or start (release 1.2)    The kind 4 word reports the drops ahead of its
                                            CTRL 4 word. A halt (CTRL 1 or the halt
                                            instruction) makes later samples at a full
                                            window drop, and a start makes them wait
                                            from the second sample behind its word (plan,
                                            Input stream). The running bit is
                                            that of the cycle in which the word reserves
                                            credit.
PROG halfword for another instruction       The staged halfwords are discarded and the new
                                            one is staged.
REG word while running                      Takes effect at once, between two issues. A loop
                                            end already at D when its loop count is written
                                            keeps the decision made at its fetch.
CTRL start while running                    The program restarts at the given PC; fields
                                            already issued complete.
reset during a configuration packet         Staging empties; the next word after reset is
                                            decoded on its own.
reset during a stream transfer              No word is accepted while the region register
                                            is asserted; words already accepted are lost,
                                            and the output stream restarts empty.
reset while CTRL 4 words wait (release 1.2) A CTRL 4 word whose status word has not left
                                            is lost like every accepted word, and so are
                                            the drops that it would have reported. The
                                            count restarts at 0.
=========================================== =================================================

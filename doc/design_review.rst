Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements from three sides: ordinary operation, limits and mode changes,
and budgets. A second reading of the plan gave four more cases (R1 to R4),
and unit tests of the RTL two more (R5, R6). After release 1.0 the plan was
read again, against the requirements only, by a reviewer who had no part in
it (R16 to R24). The read-and-clear action of release 1.2 was read in the
same way, against the requirements and the changed sections only (R25 to
R31); its cases live in the release 1.2 patched copy of tests/cases. R32 and R33
are faults of the input stream in release 1.2, each shown by a bench case
that failed before its fix and lives in the same copy. Each
row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Test names are case files of tests/cases,
listed with their bench runs in tests/cases/CASES.rst.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The coefficient broadcast used the result port and ``move_data`` in
       every step, so the round and the send of a block had no slot and 34
       cycles could not be scheduled.
     - high
     - ``broadcast_data`` feeds operand B directly; the two cycles between
       blocks send the previous block; the FIR needs four registers.
     - case fir_workload (``bench_fir_block_cycles`` 34); tests/register_count.sh
       at ``REGISTER_COUNT`` 8 and 16, the bench itself at 4
   * - DR2
     - With loads six steps ahead and one sample register, step k read the
       sample of step k+2, so an impulse gave y[n] = x[n-2].
     - high
     - One instruction is one data step; the arithmetic field leaves four
       cycles after the load field.
     - cases fir_impulse, fir_step
   * - DR3
     - Nothing tied the program to the input: slow input read stale words,
       fast input overwrote unread samples, and AG0 could not step n to n-31
       then n+8.
     - high
     - Window write and release pointers, loads of unwritten samples held at
       issue, ``s_axis_tready`` low on a full window, an outer step in each
       address generator.
     - cases fir_slow_input, fir_output_stall
   * - DR4
     - A hold at issue let earlier loads land while later multiplies waited.
     - high
     - Fields of an issued instruction always complete; holds only insert
       bubbles at issue.
     - case fir_output_stall (TREADY low for 600 cycles inside block 3)
   * - DR5
     - A load two cycles behind a store to its address met it in one macro
       cycle, where the read is undefined.
     - medium
     - A load behind a store to its address is held until the store has
       reached the macro; a load and a store in one instruction return the
       old word.
     - cases hazard_store_load, iir_biquad
   * - DR6
     - Room was checked at issue but words arrive later, so back-to-back
       sends could overflow the output buffer, with status words as a second
       writer.
     - medium
     - Sends and status words reserve credit at issue, sends first.
     - case hazard_send_status
   * - DR7
     - A packet cut by reset resumed mid-instruction, a short packet shifted
       decoding, a program write could be fetched half old, and a
       registered ``s_axis_tready`` took a word in reset.
     - high
     - Self-contained configuration words, staged program words committed
       whole and only while halted, ``s_axis_tready`` gated by the region
       reset register.
     - cases reset_packet, reset_mid_traffic, reset_first_access,
       reset_minimum, config_truncated, config_prog_running,
       config_prog_discard
   * - DR8
     - The ring had no way in or out for an IIR cascade.
     - medium
     - ENTRY gives slice 0 ``broadcast_data``; SEND1 sends one slice.
     - cases iir_identity, iir_biquad
   * - DR9
     - The SRAM port-0 control pins faced a core edge with no room for
       drivers.
     - high
     - An outer strip of about 20 um with tap rows beside each column.
     - top floorplan with a 22.08 um outer strip (run top_place_first);
       global route with no overflow at those pins is still open
   * - DR10
     - A window register chain of about 9.5 mm of 32-bit links overloaded
       the east gap and the store-channel mouths.
     - high
     - One 32-bit write bus; each sample is written once into every SRAM
       at its own offset; gaps sized from a track count.
     - gaps of 230 um against 155 um from a count of 321 nets each
       (run top_place_first); the top's routed congestion map is still open
   * - DR11
     - The die side left about 19 um below the keep-out on the 6.9 um grid.
     - medium
     - S of about 2750 um as the first estimate, set at RTL freeze.
     - flow/check_floorplan.py on the placed top: die 2711.7 um, column top
       7.6 um below the keep-out
   * - R1
     - A full window while halted blocked the configuration words behind a
       waiting sample, so the start command never arrived and the block hung
       until reset.
     - high
     - While halted, a sample that finds the window full is accepted,
       dropped and counted in the status word.
     - case config_window_full
   * - R2
     - With the planned offset j for SRAM j, the two sends of a block gave
       outputs in the order 0, 2, 4, 6, 1, 3, 5, 7.
     - high
     - Window offsets 0, 4, 1, 5, 2, 6, 3, 7 for SRAMs 0 to 7, so each send
       carries four consecutive outputs.
     - case fir_workload, against numpy in the generator
   * - R3
     - With only four credits free, the first send issued, the second was
       held, and the round in the first overwrote the result register before
       the second read it.
     - high
     - A register order check holds any instruction whose register has an
       earlier write still in flight; the round sits in the second send.
     - case hazard_fir_credit
   * - R4
     - The entry shift had no source for a new sample: every broadcast source
       was an old output or an immediate.
     - medium
     - A network sample register, loaded from one SRAM half by a load, is a
       broadcast source for ENTRY.
     - cases iir_identity, iir_biquad
   * - R5
     - A running program that loads the same words in every cycle kept a
       waiting stream write, and the configuration words behind it, out for
       good.
     - high
     - Loads are held after a delayed stream write until it is on the bus,
       which with loads alone is one cycle (stores too, see R32).
     - case hazard_load_window
   * - R6
     - A fifth configuration status request while four waited for credit was
       dropped, and a program taking credit in every cycle kept them waiting.
     - medium
     - The decoder holds the word while four wait, and instructions that take
       credit yield to waiting status words.
     - cases hazard_send_status, config_prog_running, hazard_credit_hold (the
       order between the two kinds is free, so that case checks the set of
       words and the order within each kind)

Review of the revised floorplan
-------------------------------

The move of the network to the cluster's centre, the partition's new pins,
the new port budgets and the clock structure changed the architecture, so
the revised plan was read again against the requirements alone, by reading
and working cases by hand. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7
     - The budgets named no clock reference. Counted from the partition's
       clock pin, every input launched at the top would arrive 2.27 ns (the
       partition's insertion delay) after its budget.
     - high
     - The plan now states the reference: every delay counts from the mean
       clock arrival at the partition's registers, as the constraints set it
       (``at_mean_arrival``), and flat timing splits each path at the same
       reference. No budget changed.
     - boundary table of run flat_cts_trial2 (placement estimate; no routed
       flat run yet)
   * - R8
     - The broadcast's recovery was not shown: the first pass's top-level
       share was far above its wire length, so shorter wire alone might not
       reach the +0.3 ns target.
     - high
     - Judged at placement before any detailed route.
     - runs flat_cts_trial and flat_cts_trial2 (+1.80 and +2.23 ns on the
       broadcast at ss, placement estimate); no routed flat run yet
   * - R9
     - With ``ring_out`` on the own east edge, the upper partitions' 32 ring
       nets and the nets from the top band met at the foot of the vertical
       channel, about 76 nets for about 49 tracks.
     - high
     - ``ring_out`` first moved to the own north edge beside ``ring_in``.
       With every hop in the strip, 32 hops and the network's crossings met
       on the strip's centre line (1,495 overflows in run
       top_grt_region_trial), so both ring pins went to the own east edge
       (partition run quad_ring_east) and the strip to 18 rows. The crowding
       that this finding predicts is seen: the hops from partition 1 to 2
       and from 3 to 0 run along the channel and missed their budget by up
       to 0.591 ns in flat_routed_centre. With no overflow left (run
       top_route_sides), flat runs flat_sides and flat_record8 meet every
       hop (+1.797 ns on the hop from 1 to 2), but that hop's share outside
       the partitions,
       7.205 ns, is still over its budget of 6.4 ns. Open.
     - floorplan check (partition pins); runs top_grt_region_trial,
       top_grt_wide_region, flat_routed_centre, flat_sides and flat_record8
   * - R10
     - No route was given for the send's low half, the 64 ``move_data[15:0]``
       bits that the output buffer also takes.
     - medium
     - The send has a port of its own, ``send_data[31:0]`` on the west edge
       (an RTL change after the freeze). The first global route with one
       port overflowed on those nets.
     - runs top_grt_centre_send (the failing case) and top_grt_centre_rows
       (no send nets at the centre)
   * - R11
     - Outside the network box the strip holds only wires and repeaters, so
       it could be read as a plain channel wider than 25 um.
     - medium
     - The strip holds the network, so it is not a plain channel (the plan
       says so for the channel that holds the network logic). Its rows run
       along its whole length and belong to an exclusive network region, so
       nothing else is placed there. A 9-row strip with rows only in a box
       at its centre overflowed at the centre line in global route (918
       overflows), and the strip is back at 18 rows (48.96 um). The vertical
       channel is the plain channel, at 24 um.
     - floorplan check (plain channels, network strip); runs
       top_grt_ring_east (9 rows, 918 overflows) and top_grt_wide_region
       (18 rows, 666)
   * - R12
     - A partial blockage of 20% caps the strip's density but does not keep
       other logic out.
     - medium
     - After global placement the strip held 277 cells (2,571 um2, 6.2%),
       but repair then put the operation bus's and the scan chains' buffers
       there, and global route overflowed 13,093 times (run
       top_grt_centre_rows). The partial blockage is gone; rows outside the
       network box are removed.
     - runs top_grt_centre_send and top_grt_centre_rows
   * - R13
     - The plan gave no hold budgets, and nothing held ``ring_out``'s edge to
       the transition assumed at ``ring_in``.
     - low
     - Every group has a minimum delay of 0 ns, now stated. ``ring_in`` is
       driven by a buf_2, the size of the ring driver, and ``ring_out`` carries
       the hop's load. The edge itself is seen in flat timing only.
     - hold columns of the boundary table of run flat_cts_trial2
   * - R14
     - Stale figures: two plain channels, 121 gap nets from the partitions,
       2.5 against 2.52 ns, 16 loads on ``broadcast_data``, a 60 um hop for
       every hop.
     - low
     - Corrected in the plan.
     - none needed
   * - R15
     - Found in sign-off run top_signoff_4, not by reading: the sample stage's
       8-to-1 select was driven from ``sample_select`` in the band, so its
       path ran from the band out to the memory ports in both gaps and back
       within one cycle (setup -2.221 ns at ss).
     - high
     - One select register per SRAM column, loaded a cycle early from the
       sequencer's ``early_stage[2]``, and the west and east columns
       gathered apart (two RTL changes after the freeze, see the plan's
       network section).
     - the bench's load_sample case (it fails with the column decode off by
       one); global routes of trials top_grt_column_select and
       top_grt_column_sides

   * - R16
     - The upper mouth of the vertical channel, where it meets the strip, has
       about 40 upright tracks (three full routing cells of 13; the cells on
       the partitions' edges have 0 or 1). It carries the ring hops from 1
       to 2 and from 3 to 0 (32), the band's wires into the network (32),
       the select registers' inputs (7) and the clock trunk (1), 72 in all,
       and the operation bus reaches the four copies most briefly through it
       and the strip. Every global route needed 37 to 60 congestion
       iterations.
     - high
     - None adopted. Five changes were tried at global route (bit slots for
       the network pins, one source register, the ring in the slots, the
       operation bus buffered per side, and a vertical channel of 42 um);
       see runs/vdsp_top/centre_trials.rst. The arrangement of release 1.0
       stays, with the committed table of network places.
     - trials r11_A to r11_wide; the global route of every release run
       (iterations in its log)
   * - R17
     - The floorplan section gave the strip as 9 rows (24.48 um) with rows
       only in a 280 um box, and the network section as 18 rows along its
       whole length. A script built from the first is the one that
       overflowed 918 times (top_grt_ring_east).
     - medium
     - The floorplan section now gives 18 rows along the whole length, as
       built; the strip holds the network region, so it is not a plain
       channel.
     - flow/check_floorplan.py on the placed top (plain channel 23.83 um,
       strip 49.22 um as the network region)
   * - R18
     - The plan said no clock trunk wire is longer than about 800 um. The
       root at the south pin drives the centre stage about 1.0 mm away and
       the gap feet about 0.55 mm across, on one net.
     - medium
     - The statement is corrected. The root and stages are clkbuf_16, and
       the clock pins meet the slew limit.
     - sign-off's clock-slew check in every top sign-off (147.12 ps at tt in
       release_e)
   * - R19
     - Sign-off limits clock-pin slew to 150 ps at tt, and the clock-leaf
       ECO looks for pins over 0.24 ns at ss, a ratio taken from one run. A
       wire-dominated leaf could pass the ECO's filter and fail sign-off.
     - medium
     - None; the ratio and the 2.9 ps of margin are listed as an open item.
     - sign-off's clock-slew check at tt in every top sign-off
   * - R20
     - The requirements share the 3% drop between the levels, and the plan
       gave no split, so a partition at 2.5% and a top at 1% would pass on
       their own and fail together.
     - medium
     - The plan states the split (2% top, 1% partition, 6 mW for each SRAM),
       as the limits files already held.
     - sign-off's drop check at each level (0.350% top, 0.017% partition in
       release_e)
   * - R21
     - The ring pins run about 65 um from the corner, so the hop from 1 to 2
       for bit 15 is about 173 um, not 60, and its load about 70 fF against
       the 30 fF in the partition's constraints.
     - low
     - None in this release; the partition is unchanged. The hop's outside
       share is over its budget split with +1.797 ns of slack, and is
       listed.
     - flat timing's boundary table (runs/flat/release_e_boundary.rpt)
   * - R22
     - The unit table gave the program store as 32 x 80 bits of flops,
       and 70 bits are stored.
     - low
     - Corrected to 32 x 70.
     - none needed
   * - R23
     - The SRAM column's size gave its top edge (2006.16 um) as its height.
     - low
     - Corrected.
     - none needed
   * - R24
     - The keep-out gets routing blockages on met1 to met5, and li1 is also
       a routing layer.
     - low
     - None; the placement blockage keeps cells, and so li1, out.
     - ``make top-keepout`` on the GDS (55 drawn layers, li1 among them),
       whose planted shape fails
   * - R25
     - The plan did not say at which stage a sample is judged full, dropped
       and counted. Counted at acceptance, a sample accepted behind a CTRL 4
       word that is held while ``request_full`` is high would join that
       word's count, which then depends on stream timing; counted at the
       decoder, the stated drop in the CTRL 4 word's own cycle could not
       happen.
     - medium
     - The plan (Read and clear) states that words are judged at the head of
       the input stage and that the count is taken in the hand-over cycle
       after the CTRL 4 word leaves the head, in which the next sample is at
       the head. The RTL already worked so; no RTL change.
     - ``read_clear_drops`` (drop directly ahead and directly behind),
       ``read_clear_queue`` (samples behind held CTRL 4 words)
   * - R26
     - A drop in the cycle in which a CTRL 3 or CTRL 0 word leaves the
       decoder had no stated outcome.
     - medium
     - With R25's rule, CTRL 3 empties the window at its own head cycle, so
       the sample behind it is judged against the empty window. A start takes
       effect one edge after its hand-over cycle, so the one sample directly
       behind it can still drop; the plan (Input stream) states this.
     - ``read_clear_order`` (CTRL 3 and CTRL 4 in both orders, with a drop
       between); no case puts a sample at a full window directly behind a
       start
   * - R27
     - The plan said that the running bit and the count at a halted
       sequencer do not depend on timing, but a kind 2 word that waits for
       credit can show a count that a later CTRL 4 cleared, and a word that
       waits across a start shows running 1.
     - medium
     - Reworded (Status words): only the kind and the count of a kind 4 word
       are independent of timing.
     - ``read_clear_order`` and ``read_clear_drops`` compare every kind 4
       count; their kind 2 words sit where no race is possible
   * - R28
     - With one to three configuration status words waiting, a program that
       takes credit in every cycle keeps them waiting until it stops or a
       fourth request arrives, so a polling CTRL 4 may get no answer.
     - medium
     - None in release 1.2, which keeps release 1.1's request handling; the
       plan (Output stream) states the behaviour. Listed under the README's
       open items for a later base release.
     - Not covered by a test
   * - R29
     - The reset list left out the configuration status request queue, so a
       checker had no reset value for it or for its kind 4 counts.
     - low
     - The plan's reset list and the interface's register table name the
       queue (four entries, empty after reset).
     - ``read_clear_reset`` (reset with CTRL 4 words in the buffer, the queue
       and the decoder)
   * - R30
     - The plan said that configuration words behind a dropped sample always
       reach the decoder, which a CTRL 4 word held while ``request_full`` is
       high prevents.
     - low
     - The exception is stated (Input stream).
     - ``read_clear_queue``
   * - R31
     - Status bits 15:10 of kinds 1, 2 and 4 and the unused fields of a CTRL
       word were not specified.
     - low
     - The plan gives them: status bits 15:10 read 0, and CTRL bits 28:19
       and, except for CTRL 0, the data field are ignored.
     - Not covered: the bench compares status bits 31:28 and 22:16 only
   * - R32
     - A store at its SRAM write edge in every cycle kept a waiting stream
       write (MEM word or window sample) out for good, because every store
       reservation took the RW port first and ``stream_wait`` held only
       loads. The CTRL 1 behind the samples never reached the decoder, so
       only ``rst_n`` stopped such a program.
     - high
     - A stream write delayed by a store or a load raises ``stream_wait``,
       which holds loads and stores at issue until the write is on the bus.
       The write waits at most six cycles (plan, Hazard checks at issue;
       interface, Requests that meet).
     - ``hazard_store_spin`` (stores alone and mixed with loads, against
       window writes and MEM words; the bench fails it when an input word
       waits more than 7 cycles)
   * - R33
     - A windowed AG0 load with P + 8 - rp above W can never issue, and a
       sample at the full window waited while the sequencer ran, so the
       CTRL 1 and CTRL 2 behind it never reached the decoder. No document
       bounded P + 8 - rp.
     - low
     - The plan (Hazard checks at issue, FIR mapping) states that a windowed
       load needs P + 8 - rp at most W and gives the FIR's W = 64. While such
       a load waits at D, a sample at the full window is dropped and counted
       as while halted (plan, Input stream).
     - ``config_window_short`` (a window of 8, the FIR with a window of 32, a
       REG word that frees the load, a restart with the load still at D)

Surviving mutants
-----------------

The partition's mutant check leaves two survivors. Both hold the move
register's load enable at 1 (``move_load`` of ``vdsp_quad``, the condition of
``move_value <= move_source`` in ``vdsp_slice``), one in slice 0 and one in
slice 2. The move register then reloads from register ``mv_src`` at every
edge instead of only at edge 5 of a move. The partition's ``move_data`` and
``ring_out`` pins change in cycles after an instruction without a move, so the
proof at the partition's pins finds a difference.

No program can show that difference at the top's ports, because the top reads
those pins only at edge 6 of a move, one edge after the same move has loaded
every move register of every partition:

- ``vdsp_stream_out`` captures the words of a SENDP or SEND1 at edge 6. A word
  enters the output buffer only with a send.
- A broadcast from a slice (BCAST or ENTRY with bsrc 0) reaches operand B or
  the register files at edge 6. The network's slice select is set at edge 5
  only for such a move, and ``broadcast_data`` is zero or another source
  otherwise.
- GROUP, RING and ENTRY write the local move registers, and ``ring_in`` from
  the partition before, at edge 6. The operation bus is shared, so the
  partition before has loaded its move registers at the same edge 5.

At edge 6 the mutant's register holds the word that it loaded at edge 5, as
the enabled register does. No bench case can catch either mutant, and both
stay counted as survivors. This is an argument from the RTL and has no proof
behind it.

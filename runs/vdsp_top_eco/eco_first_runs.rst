ECO first runs: dead cells and antenna repair
=============================================

The release 1.2 patch (393 new cells, 123 register inputs moved, 296 dead
cells) was first applied to the rebuilt release 1.1 top (the build folder
of release_h, whose final database is equal to release_h's). Two runs
stopped in antenna repair, and the cause was the order of removal and
creation of cells.

Run eco_trial1 placed and routed the patch in one session, with the dead
cells destroyed right after the patch was applied. The detailed route of
the 661 rerouted nets converged in 17 minutes (2,668 violations in the
first pass, 0 after the ninth), and then ``repair_antennas`` stopped::

    [INFO ANT-0002] Found 23 net violations.
    [INFO GRT-0012] Found 30 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...

Run eco_make_1 moved antenna repair and fill into a fresh session on the
routed database. It stopped in the same place (33 nets, 35 pins), so the
cause was in the database and not in the router's incremental state. The
project's own diode insertion in its place then stopped the detailed router
with::

    [ERROR DRT-0106] Component pin patch_antenna_1_34/B1 not found.

A diode has no pin B1. odb reuses a destroyed instance's number for the next
instance created, so the likely cause is that the 35th diode took the number
of a removed cell with a pin B1, whose pin data the router still found. The
ECO therefore only disconnects the dead
cells when it applies the patch, and destroys them in its last stage after
every new cell and diode exists (flow/eco/eco.tcl, ``remove_dead_cells``).
Antenna diodes of the patch are placed by the ECO's own step, one diode_2
beside each pin that ``check_antennas`` marks, legalised with every other
cell locked, since ``repair_antennas`` stopped on both databases.

Four more runs stopped in the repair round and were each followed by a fix
in the flow:

- eco_make_2 (dead cells kept until the end; antennas clean after one pass of
  24 diodes): setup at ss read -6.390 ns before repair, on the input stage's
  ``head_data`` registers, with an o21ai_0 of the patch driving 40 gates
  (4.02 ns slew). The repair round then stopped in Tcl on a list of names
  with brackets; dont_touch is now set on the database objects. The patch
  round now repairs the new nets on placement parasitics before they are
  routed.
- eco_make_3: ``repair_design`` on the new nets stopped with RSZ-3006, since
  an old register's D pin on a new net was dont_touch (ODB-1211). Cells with
  an input on a new net are now left free while the rest of the frozen design
  is dont_touch.
- eco_make_4: after routing, 25 new pins were still over the 1.5 ns slew
  limit and setup read -2.389 ns before repair. ``repair_timing`` stopped with ODB-0372 on a pin swap that would have
  moved a patch gate's pin off a dont_touch old net, so pin swaps, gate
  clones and buffer removal are off in the repair round.
- eco_make_5: setup at ss was -2.389 ns before repair and -0.241 ns after it,
  on ``s_axis_tready``. The path runs from the top's reset register through
  an old inv_1 that the patch had given nine loads (0.249 pF, 2.155 ns
  slew), and the old net could not be buffered. Every reused net that feeds
  two or more patch gates now gets a buffer of its own for them (72 nets).
  The same run also left two repair buffers overlapping locked cells
  (DPL-0033), and legalisation now widens its search once before it stops.
- eco_make_6 to eco_make_10 (the patch round again with the isolation
  buffers: 72 nets isolated, 1,036 nets routed, 29 and then 2 diodes; setup
  -1.865 ns before repair, +0.070 ns after it): the legaliser left one or two
  repair buffers where repair had put them, off the site grid (DPL-0006),
  whatever the search width. The cause was the same number reuse: the repair
  round took its list of old cells before it removed the fillers, and a
  stale handle in that list locked the buffer that took a filler's number.
  The lists are now taken after the fillers are removed. Trials that moved
  the buffers off macros and onto the row grid, or stopped repair from
  buffering (setup then -0.008 ns), did not help and were taken out.

==================== ========================= ===================================
run                  stage reached             result
==================== ========================= ===================================
eco_trial1           detailed route, antennas  0 router violations; signal 11 in
                                               ``repair_antennas`` (23 nets)
eco_make_1           antenna repair in a fresh signal 11 again (33 nets); own diodes
                     session                   then DRT-0106 on a reused number
eco_make_2           repair round              setup -6.390 ns before repair; Tcl
                                               error in the dont_touch list
eco_make_3           patch round, repair       RSZ-3006 (dont_touch load pin)
eco_make_4           repair round              ODB-0372 (pin swap on an old net);
                                               setup -2.389 ns before repair
eco_make_5           repair round              setup -0.241 ns after repair
                                               (``s_axis_tready``), DPL-0033
eco_make_6 to 10     repair round              setup +0.070 ns after repair;
                                               DPL-0006 on a stale-locked buffer
==================== ========================= ===================================

Not checked in these runs: timing, sign-off, and whether the removed cells'
numbers also reach other tools. The patch of eco_trial1 was the patcher's
first, which a later proof with ABC showed wrong on 17 register inputs (a
false match of two nets by their random signatures); eco_make_1 used the
proven patch.

First sign-off of the ECO
-------------------------

Run eco_signoff_1 signed off the database of eco_make_11 with
signoff/vdsp_top_eco.toml (20 minutes, 8 threads). 27 checks passed, among
them equiv, rtl, gatesim, bench, mutants, lvs, routing, antenna, clocks
(clock-pin slew 145.40 ps at tt), ir (0.349%) and goals (475 cells added,
295 removed, none moved or resized, 1,234 nets rerouted). Five failed:

- electrical: 87 pins over the 1.5 ns slew limit at ss, worst
  ``eco_isolate_60/A`` at 3.825 ns, and 21 over capacitance, worst an old
  request entry register's Q at 259.4 fF. The isolation buffers stood at
  their new loads' median, so the old nets, which repair may not touch, ran
  out to them. They now stand at the old net's driver, and a reused net
  with one new load more than 50 um from its driver is isolated too (146
  nets in eco_make_12).
- slack: setup -0.032 ns at ss, ``u_sequencer.instruction[57]`` to
  ``u_stream_in.head_data[31]``, on the same slow nets.
- drc: nwell.2a at 138 places and hvtp.1, hvtp.2 and nwell.1 at 8, at the
  sites of removed cells (``place6108``, a buf_2 of the frozen repair, at
  1151.38 um in row 717). The filler pass ran in the session that had
  destroyed the dead cells and left their sites empty; a legaliser pass with
  every cell locked now comes first, and a trial on the database of
  eco_make_11 filled that site.
- frozen: the diode ``ANTENNA_333``, which the patch removes, is not a
  change that the placement check counts, and an exception that matches no
  change fails. flow/eco/frozen_except.py now leaves diodes out.
- record: runs/signoff.csv had no row for ``vdsp_top_eco``.


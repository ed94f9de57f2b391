Kieserite-VDSP integration notes
================================

Kieserite-VDSP is a 16-slice SIMD vector DSP array in sky130hd, clocked at
79 MHz (12.658 ns). The top level ``vdsp_top`` is a 2711.70 um square. It
holds four copies of the hardened partition ``vdsp_quad`` (408.065 x
756.37 um) in a 2 x 2 cluster at its centre and eight 512 x 32 1RW+1R SRAM
macros (``sky130_sram_2kbyte_1rw1r_32x512_8``) in a west and an east column.
The chip places ``vdsp_top`` as one hard macro with one clock, a synchronous
reset, an AXI4-Stream input and output and twelve scan chains.

Both levels give SIGNOFF PASS: the partition in run quad_ring_east (again
as quad_record3 after the top's RTL changes), with the network pins on its
north edge and the ring pins on its east edge, both at its north-east
corner, and the send port on its west edge; the top in run top_record8, on
the routed database of run top_route_sides with the two-round clock-leaf
ECO of run top_eco_two_round (runs/vdsp_top/eco_two_round.rst). Flat timing
of that pair (run flat_record8) has no setup or hold violation in either
mode at ss or ff, and flop skew is 0.492 ns at ss and 0.149 ns at ff against
the specification's 0.8 ns. The top's static IR drop in top_record8 is
0.350% (6.29 mV, limit 2% for the top), with 183.41 mW at tt on the FIR
workload and 6 mW counted for each SRAM. Release 1.0 is commit e9bccc1:
``make signoff`` on a clean clone of it (run release_e) rebuilt both levels
equal byte for byte to those layouts and gave SIGNOFF PASS at both, with
every own check passing (see `Runs`_). Release 1.1 is commit 86cd7d4, whose
clean run release_h rebuilt the same partition and, on the new timing views
(see `Timing views`_), a new top: SIGNOFF PASS at both levels, top setup
+0.063 ns at ss and hold +0.070 ns at ff, flat timing without violation
(skew 0.619 ns at ss and 0.218 ns at ff), and both view comparisons within
0.1 ns. Where a figure below names a run of release 1.0, it is that run's.
Figures below that name top_signoff_2 come from the earlier routed top on
the previous partition.

Release 1.2
-----------

Release 1.2 adds one configuration action, CTRL 4 (read and clear of the
dropped-sample count, with a status word of kind 4), and mends two ways in
which a legal program could stop the input stream for good: a delayed
stream write now holds loads and stores at issue, so it waits at most six
cycles, and a sample at a full window is dropped while a windowed load that
the window can never satisfy waits at D. The specification is in the plan
(Configuration words, Read and clear; Hazard checks at issue; Input stream)
and in interface.rst, marked as release 1.2. The partition and its views are
those of release 1.1.

The frozen RTL and bench stay as they are. eco/release_1_2.patch holds the
change to the RTL, the model, the cases and the bench, and ``make eco-src``
applies it to a copy in ``build/eco/src``. ``make r12-final`` lays the copy
out with the top's own flow, scripts and floorplan in ``build/vdsp_top_12``.
Synthesis numbers the network's cells otherwise than in release 1.1, so
flow/release_1_2/network_names.py first gives them the names of the
committed network table, matched by their fan-in cones. The outline, pins,
pin order and ports are those of release 1.1, which the [frozen] table of
signoff/vdsp_top_12.toml checks against the rebuilt release 1.1 top.
``make r12-signoff`` signs that configuration off and runs the project's
own checks on the release 1.2 top (scan shift of every chain, four-state on
the patched RTL, flat timing with the release 1.1 partitions, both view
comparisons, keep-out, network and floorplan), and ``make r12-handoff``
writes its views to ``build/handoff_12/vdsp_top``.

The read-and-clear action alone was first made as an ECO on the routed top
of release 1.1 (flow/eco, runs eco_make_12 and eco_signoff_2 at commit
e06a5d4, which passed every sign-off check but electrical on one reused
frozen net). With the two mends, both of which change the sequencer's issue
condition, the ECO's netlist patcher did not converge and would have
rebuilt about 330 register inputs with about 1,760 cells (run eco_make_13,
runs/vdsp_top_eco/eco_patch_repairs.rst), so release 1.2 is a new layout.
flow/eco and signoff/vdsp_top_eco.toml stay in the tree as they ran at
e06a5d4, outside make and CI.

What integration receives in release 1.2 is the release 1.2 top's GDS,
netlist, LEF, setup and hold Liberty views at each corner, SPEF and SDC,
and the release 1.1 partition views unchanged. The pin tables do not change.

``make r12-final`` ends with two rounds of the release's own on the routed
top (flow/release_1_2, round_3.tcl and round_4.tcl): round 3 puts a buffer
beside each partition output over the slew limit, feeds clock leaves that
arrive more than 0.4 ns after the top registers' median again from their
own tap's tree, delays the partitions' clock buffer to the top registers'
mean arrival, and removes the repair buffers of any broadcast or move net
tree that the network check finds too long; round 4 delays the new clock
feeds to the other leaves on round 3's extraction, repairs setup, hold and
slew where any misses, and places antenna diodes.

Release 1.2 is commit 27cfe5c and is signed off on run release_j, one
``make signoff`` from a clean clone of it (6 threads, 3 h 33 min):
SIGNOFF PASS for vdsp_quad (28 checks), vdsp_top (30) and vdsp_top_12 (31),
and every own check passes at each level. For the release 1.2 top: setup
+0.137 ns at ss and hold +0.067 ns at ff (estimates for SRAM paths); flat
timing with the release 1.1 partitions has no setup or hold violation and
a flop skew of 0.677 ns at ss and 0.244 ns at ff; the partition views agree
with flat timing within 0.019 ns on every boundary group, and the top's
views with its own timing within 0.034 ns; scan shift, four-state,
keep-out, network and floorplan checks pass. ``signoff run --release``
from the project's root passes for each level (quad_release, top_release,
top_12_release). The release 1.2 top's final DEF and netlist are those of
run r12_late_3 (runs/vdsp_top/release_j.rst, runs/vdsp_top/release_1_2.rst).

Hand-off views
--------------

``make handoff`` writes every view of both levels into
``build/handoff/vdsp_quad/`` and ``build/handoff/vdsp_top/``, together with
the two pin tables. ``make pin-tables`` writes the pin tables alone. Each view
is written from the level's final database.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - view
     - file (LEVEL is ``vdsp_quad`` or ``vdsp_top``)
     - corner or mode
     - made by
   * - routed GDS
     - ``LEVEL.gds``
     - none
     - copy of the final layout. The top's GDS has the standard cells, the
       SRAM and the partition merged in.
   * - LEF abstract
     - ``LEVEL.lef``
     - none
     - ``write_abstract_lef``, with ``-bloat_occupied_layers`` for the
       partition only, and a gate area on each signal input (see the notes)
   * - netlist
     - ``LEVEL.v``
     - none
     - final netlist, without fill and tap cells
   * - Liberty
     - ``LEVEL_PVT.lib`` (setup view) and ``LEVEL_PVT_hold.lib`` (hold
       view), where PVT is ``ss_100C_1v60``, ``tt_025C_1v80`` or
       ``ff_n40C_1v95``
     - ss, tt, ff
     - ``flow/handoff/timing_model.tcl``, one corner per session (see
       `Timing views`_)
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - max, nominal and min calibre rules
     - OpenRCX, one corner per session
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
     - the level's SDC read with the mode set and written out
   * - pin tables
     - documents *vdsp_quad pins* and *vdsp_top pins*
     - none
     - ``make pin-tables``, from the final databases

Notes on the views:

- The SRAM views are the kit's and are not repeated. The SRAM has a typical
  Liberty view only. Every level reads it at all three corners with 10% early
  and late derates on its arcs. Every path through an SRAM is therefore an
  estimate at ss and ff.
- The Liberty views count from the level's clock pin with no source
  latency. The insertion delay of the level's own tree is inside every arc,
  so a chip-level analysis with these views sees the budgets at the pins.
- The top's Liberty views are built on the partition's and the SRAM's
  Liberty views and model the ports only. Paths inside the partitions show
  only in a flat analysis with both levels' netlists and SPEF, as in run
  flat_record8 (``make flat-timing``).
- The written SDC holds the case analysis of its mode. Port delays refer to a
  register at the level's mean clock arrival. The flow's multicycle on
  ``scan_en`` is not part of it (see `Scan and modes`_).
- The partition's abstract states each signal pin's antenna areas from the
  partition's GDS, measured layer by layer at each stage from the pin's own
  metal up (``check_antenna_gds.py --pin-areas``,
  flow/vdsp_quad/lef_antenna.py): as ``ANTENNADIFFAREA`` the diffusion of
  drivers and diodes that the pin's net joins at its own layer, and as
  ``ANTENNAGATEAREA`` the least over the stages that join a gate of that
  gate area less the side area of the partition's own metal of the stage
  over the stage's limit. A driver that joins the pin only through a higher
  metal is left out, and a pin that joins no gate states none. OpenROAD's
  ``check_antennas`` ignores a ``LAYER`` on these areas and any
  ``ANTENNAPARTIALMETALSIDEAREA``, so the partition's own metal is taken
  out of the gate area instead. The SRAM's LEF copy states 0.06 um2 on each
  input.
- The GDS of each level is checked against the technology LEF's antenna
  rules with every macro's own metal and gates, stage by stage (``make
  quad-antenna`` and ``make top-antenna``, flow/check_antenna_gds.py). The
  flow draws every pin shape of a level on its metal's drawing datatype
  (flow/draw_pins.py), since the DEF streaming writes pins on the pin
  datatype only, which makes no mask. ``make quad-pin-contact`` and ``make
  top-antenna`` check that each pin shape of the level lies within drawn
  metal and that every top wire on a partition or SRAM pin meets the
  macro's drawn metal (flow/check_pin_contact.py).
- The partition's abstract obstructs every layer it uses over its whole
  die. The top's abstract keeps the real shapes, so the north-east keep-out
  stays open (see `Keep-out`_).
- ``make handoff`` wrote every view above from the final databases of
  quad_ring_east and top_eco_two_round (run handoff_record8, 2 min 19 s on
  4 threads). The pin tables it wrote again equal the committed ones.

Timing views
------------

We write the Liberty views of both levels with our own writer
(``flow/handoff/timing_model.tcl``, with ``flow/handoff/liberty_view.py``
for the file format), one corner a session, from the level's final database
and its extraction at that corner. The session reads the level's SDC
without driving cells and with every input delay at zero, and reads the
timing off the layout:

- each input gets ``setup_rising`` and ``hold_rising`` arcs from its worst
  path each way, as tables over clock slew and data slew;
- each output gets a clock-to-output arc as a table over clock slew and
  load, from its longest path in the setup view and from its shortest in
  the hold view;
- ``clk`` carries the tree's insertion delay (``max_clock_tree_path`` and
  ``min_clock_tree_path``), which the top's clock tree script reads from
  the partition's ss view.

So each corner has two files, ``LEVEL_PVT.lib`` and ``LEVEL_PVT_hold.lib``,
which differ only in their clock-to-output arcs. Delay arcs are written
without derate, because the parent's 5% cell derate then scales them as
flat timing scales the paths inside. Check arcs carry the level's own 5%
derates, because OpenSTA does not apply a ``-cell_delay`` derate to timing
checks. In trials on release_e's layouts (``func`` at ss), check arcs
without derate left 6 of the partition's 22 groups within 0.1 ns (input
setup 0.15 to 0.28 ns optimistic), and delay arcs with derate left 9 (up to
0.346 ns off).

Which checks read which arcs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - analysis
     - views read
   * - our own STA (``make flat-views`` and the hand-off view sessions)
     - the setup view with ``read_liberty -max`` and the hold view with
       ``-min`` at each corner, so setup reads the longest and hold the
       shortest paths
   * - sign-off of the top
     - one view a corner: the setup view at ss and tt, the hold view at ff
   * - the top's flow
     - the setup view at ss and ff

Sign-off's hold at ss and tt through a partition output therefore reads the
longest clock-to-output arc, and its setup at ff the shortest. Those two
checks are taken from flat timing and from ``make flat-views``, which read
the layout and both views; the pending row ``views_one_per_corner`` says so.
The top's flow repairs hold at ff against the setup view, as it did with
the earlier views.

``make flat-views`` compares every timed boundary group of the partition
(its views in place of its netlist, against flat timing of both levels) and
every port group of the top (its hand-off views in a wrapper under the
top's SDC, against the top's own timing of its ports) at ss and ff in
``func`` and ``shift``. It fails when any group differs by more than
0.1 ns, and ``make flat-views-fault`` moves the ``reset_n`` setup arc of a
copy of the partition's ss view by 0.3 ns and passes only if that group,
and no other, then fails. ``make signoff`` runs both.

On the layouts of release_e (runs/flat/views_writer_release_e.rpt), all 22
partition groups agree within 0.040 ns and all 14 top groups within
0.022 ns, at both corners in both modes. With ``write_timing_model``, 19 of
the 22 partition groups at ss were off by more than 0.1 ns
(runs/flat/release_e_views.rpt), mostly on the unsafe side.

Clock
-----

``clk`` enters on the south edge at x = 1356.77 um on met2, below the
cluster's vertical channel and among the reset and test pins. The tree is
built from its structure (the specification, section *Clock structure*):

- A ``clkbuf_16`` root at the pin drives four stage buffers: one at the
  cluster's centre in the network box, one at the foot of each gap and one
  for the area south of the cluster. The centre stage also feeds a band stage
  north of the cluster through the upper half of the vertical channel. No
  trunk wire is longer than about 800 um.
- Each region has one tap buffer at the centroid of its sinks: the centre
  (the network's flops), the top band, the west column with its gap, the east
  column with its gap (with the output registers beside the ``m_axis`` pins)
  and the south area. The four partition clock pins meet at the centre and
  have a tap of their own, ``clkbuf_cluster``, fed by the centre stage.
- The tree builder makes a local tree below every tap and every clock gate,
  and nothing above them. The SRAM clock pins hang on the nearest leaf of
  their column's tree.
- Region balance comes first. Every region is delayed ahead of its tap to the
  latest region's mean arrival, where the partitions count with their own
  insertion delay from their Liberty view. Leaf balance follows. A final pass
  delays early leaves to the arrival below which 99% of the sinks lie.

After routing, the ECO stage copies the driver of each leaf whose register
pins read over 0.24 ns of slew at ss to the centre of the leaf's far sinks,
fed from the driver's input, and repairs timing in a second round on a new
extraction (doc/plan.rst, Clock structure). In top_eco_two_round it split
five leaves: one south leaf of write-data registers, three gated leaves of
the program store and one leaf of the west column.

Latency and skew
~~~~~~~~~~~~~~~~

Arrivals are the midpoint of the early and late arrival at each flop, counted
from the ``clk`` pin of the level. Flat timing has no typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - figure
     - ss
     - tt
     - ff
     - run
   * - top's own flops, mean arrival
     - 4.562 ns
     - not run
     - 1.693 ns
     - flat_record8
   * - top's own flops, earliest to latest
     - 4.278 to 4.769 ns
     - not run
     - 1.621 to 1.767 ns
     - flat_record8
   * - clock at the partition pins
     - 2.220 to 2.225 ns
     - not run
     - 0.825 to 0.828 ns
     - flat_record8
   * - partitions' flops in the top, earliest to latest
     - 4.328 to 4.637 ns
     - not run
     - 1.618 to 1.713 ns
     - flat_record8
   * - skew over all flops of both levels (limit 0.8 ns)
     - 0.492 ns
     - not run
     - 0.149 ns
     - flat_record8
   * - port-register skew of the top (limit 0.5 ns)
     - 0.259 ns
     - 0.118 ns
     - 0.071 ns
     - top_record8
   * - port-register skew of the partition (limit 0.3 ns)
     - 0.150 ns
     - 0.064 ns
     - 0.042 ns
     - quad_record3
   * - partition's port registers, mean arrival at its own pin
     - 2.284 ns
     - 1.286 ns
     - 0.855 ns
     - quad_record3
   * - clock-pin slew (limit 150 ps at tt)
     -
     - 147.12 ps top, 92.8 ps partition
     -
     - top_record8, quad_record3

The earliest top flops are ``u_port2`` write-data registers on the south
leaf (4.064 ns at ss, early arrival), and the latest are program-store
registers behind the clock gate of ``g_program[10]`` (4.531 ns, early
arrival).

Conditions at the pins
~~~~~~~~~~~~~~~~~~~~~~

The top's limits and its SDC assume the following at the pins, and the
views were timed with them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumed
   * - clock period
     - 12.658 ns in ``func``, 50.0 ns in ``shift``
   * - clock uncertainty
     - 0.38 ns for setup and 0.05 ns for hold. The jitter of the chip's clock
       at the pin must fit in them.
   * - clock source latency
     - none
   * - input drivers
     - ``sky130_fd_sc_hd__buf_4`` (pin X) on every input, ``clk`` included
   * - output loads
     - 15 fF on every output
   * - transition
     - at most 1.5 ns everywhere in the design
   * - port delays
     - the budgets in `Top-level budgets`_, with 0.0 ns as the minimum input
       and output delay on every port

No input transition is set on ``clk``. Its edge at the pin is what a
``buf_4`` gives into the pin's load, and no run has reported that transition.
The chip's clock must be at least that fast at the pin.

Port delays count from the mean clock arrival at the level's own registers,
not from the ``clk`` pin. At ss that arrival is 4.562 ns after the pin (run
top_record8). The Liberty views carry this delay in their arcs.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin and then
by one register for each region (each partition's ``reset_n``, the top band
and each SRAM column). It must be held low for at least 2 cycles of a running
``clk`` (Kieserite-VDSP interface, section *Reset*). Its input delay is the
south-pin budget below. ``s_axis_tready`` and ``m_axis_tvalid`` are low while
the region register is asserted. The program store, register files,
accumulators and SRAM contents are kept through reset.

Budgets
-------

Top-level budgets
~~~~~~~~~~~~~~~~~

The top's budgets are the specification's. The SDC sets each as the maximum
delay outside the top and sets 0.0 ns as the minimum. What is left inside is
the period less 0.38 ns of setup uncertainty less the budget. That is
12.278 ns less the budget in ``func`` and 29.62 ns on every port in
``shift``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 12 10 26

   * - ports
     - dir
     - ``func``
     - ``shift``
     - inside, ``func``
     - note
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - 5.7 ns
     - 20.0 ns
     - 6.578 ns
     - west edge, into the skid buffer. ``s_axis_tlast`` is not read.
   * - ``s_axis_tready``
     - out
     - 5.7 ns
     - 20.0 ns
     - 6.578 ns
     - from a register
   * - ``m_axis_tready``
     - in
     - 5.1 ns
     - 20.0 ns
     - 7.178 ns
     - east edge
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - out
     - 5.1 ns
     - 20.0 ns
     - 7.178 ns
     - from the output register stage
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 6.0 ns
     - 20.0 ns
     - 6.278 ns
     - south edge. ``scan_en`` is held by case analysis in both modes.
   * - ``scan_out``
     - out
     - 6.0 ns
     - 20.0 ns
     - 6.278 ns
     - south edge

Every port path of top_record8 meets its budget. The worst output path is
``m_axis_tvalid`` in ``func`` at +1.315 ns (ss), from ``u_reset.reset_top_n``. No run has reported slack for
each port group.

Partition budgets
~~~~~~~~~~~~~~~~~

One constraint set serves all four placements, so every budget is taken from
the worst copy. A budget is the time outside the partition out of the
12.278 ns, counted from the partition's mean clock arrival. The budgets are
times, not shares of the cycle. ``shift`` keeps them, and only the test
pins change. The full derivation is in the specification, section *Partition
port budgets*. The largest times outside the partition in ``func`` that
flat run flat_record8 measured are: ``broadcast_data`` 7.07 ns,
``move_data`` 5.66 ns, ``send_data`` 5.55 ns, ``ring_in`` 6.78 ns,
``ring_out`` 7.21 ns (over its 6.4 ns, with +1.797 ns of slack),
``operation`` 5.21 ns, ``reset_n`` 1.57 ns, ``load_data`` 2.72 ns,
``store_data`` 1.98 ns, ``scan_in`` 7.53 ns and ``scan_out`` 7.26 ns. The
figures that the table names from flat_round1 were taken on the earlier
floorplan, with the network in the top band.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - ports
     - budget
     - load
     - derivation
   * - ``broadcast_data`` in, ``move_data[15:0]`` out
     - 7.4 ns each
     - 40 fF on ``move_data`` (estimate)
     - The top keeps 7.4 + 7.4 - 12.28 = 2.52 ns for the network at the
       cluster's centre, against an estimate of 1.1 ns, and each partition
       keeps 4.88 ns. ``move_data`` carries only the broadcast source.
   * - ``send_data[31:0]`` out
     - 8.0 ns
     - 220 fF (up to 213 fF measured for ``move_data`` at the west edge)
     - The send pair to the output buffer in the top band, about 1.5 mm up
       the gap. The partition keeps 4.28 ns.
   * - ``ring_in`` in, ``ring_out`` out
     - 6.4 ns each
     - 30 fF on ``ring_out`` (estimate)
     - A hop of 60 um along the strip's edge or 120 um across it. The top
       keeps 0.52 ns and the rest is split evenly.
   * - ``operation`` in
     - 7.5 ns
     - none
     - About 1.5 mm with repeaters from the sequencer to the farthest copy.
       flat_round1 measured up to 6.92 ns outside. The partition needs
       2.55 ns.
   * - ``reset_n``, ``quad_index`` in
     - 3.0 ns
     - none
     - A region register sits near each copy. flat_round1 measured up to
       1.88 ns outside. ``quad_index`` is tied at the top and has no timed
       path.
   * - ``load_data`` in, ``store_data`` out
     - 3.5 ns
     - 40 fF on ``store_data`` (up to 39 fF measured)
     - About 1 mm to the memory port. flat_round1 measured up to 2.61 ns
       outside, and the partition needed 2.75 ns.
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 8.0 ns in ``func``, 22.0 ns in ``shift``
     - 220 fF on ``scan_out`` (measured)
     - The top's south-pin budget plus 2.0 ns of wire to the partition's
       west edge. flat_round1 measured up to 7.55 ns outside in ``func``.

The measured loads come from the top's extracted wiring at ss in
top_signoff_2, and the estimates are for pins that moved to the cluster's
centre. Every input is driven by a ``buf_4``, except ``ring_in``, which gets
a ``buf_2`` because that is the size of the ring driver. No input transition
is set. A driving cell sees only the partition's own pin load, so the slower
edges of the top's wires (up to 0.98 ns at ``load_data`` in top_signoff_2)
show in flat timing only, and the input budgets keep margin for them.

The partition's Liberty views are written without input drivers, because
a driving cell on ``clk`` would add its delay to every arc. The loads stay in
the views. How they compare with flat timing is in `Timing views`_.

Power
-----

The supply enters at the ends of the top's straps on the die edges. The grid
has met1 followpins, met4 straps running north to south at a 27.14 um pitch
and met5 straps running west to east at a 27.2 um pitch, all 1.6 um wide and
extended to the die boundary. VDD and VSS alternate, 13.57 um apart on met4
and 13.6 um apart on met5.

- met4 ends lie on the south and north edges, met5 ends on the west and east
  edges.
- No strap enters the keep-out. The north edge therefore has met4 ends only
  up to x = 2000.31 um, and the east edge met5 ends only up to
  y = 2004.64 um.
- Sign-off feeds VDD at 344 and VSS at 347 strap ends, each an ideal source.
- The partitions and the SRAMs are joined from met5 to their met4 pins and
  rings. The partition's own supply pins are its met4 straps, and its signals
  stay on met1 to met4.

The static drop of each level is judged on its own, against 2% for the top
and 1% for the partition, and the sum against the specification's 3%. The
top's analysis runs from the strap ends to every pin, the partitions' pins
among them. The partition's analysis runs from its met4 pins inward. Both are
at tt (1.80 V) on the FIR workload in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - rail
     - top, strap ends to pins (run top_record8, estimate)
     - partition, from its pins (run quad_signoff_3)
     - sum (limit 3%)
   * - VDD
     - 0.350% (6.29 mV), worst at ``u_quad2``
     - 0.018% (0.326 mV)
     - 0.368%, estimate
   * - VSS
     - 0.337% (6.07 mV), worst at ``u_quad3``
     - 0.011% (0.202 mV)
     - 0.348%, estimate

The top's figures are estimates because they rest on the SRAM's typical-only
view. The top's configuration adds 6 mW to each SRAM on top of what its
Liberty view gives at this activity, and each partition counts the 17.86 mW
of its own run (quad_ring_east). In top_record8 the top draws 183.41 mW in
all, 154.67 mW of it in the macros (the SRAMs and the four partitions). The partition column of the table is
from quad_signoff_3, the earlier partition's run; the present partition's
run reports 0.017%.

Not analysed: dynamic drop, current density and electromigration, and the
drop of the chip's own grid up to the strap ends, which these figures do not
count.

Floorplan at the boundary
-------------------------

Keep-out
~~~~~~~~

The north-east corner of the top is a square of 0.25 S + 20 um, where S is
the die side. At S = 2711.70 um it is 697.93 um wide, with its lower-left
corner at (2013.78, 2013.78) um. The square is left for the PLL. It holds no
rows, cells or macros (hard placement blockage), no routing on met1 to met5
(routing obstructions) and no power straps. The east SRAM column ends 7.6 um
below it.

- ``flow/check_floorplan.py`` found the square clean, with both blockages, on
  the placed top. On the routed GDS of top_eco_two_round, with the SRAMs and
  partitions merged, ``make top-keepout`` found no shape on any of the 55
  drawn layers and no cell inside the square. Only the marker shapes of the
  keep-out itself lie there (the met1 to met5 blockages, the placement
  blockage and the die outline). A copy with one met2 shape planted inside
  fails the check (``make top-keepout-fault``).
- The top's LEF abstract is written without ``-bloat_occupied_layers`` and
  keeps the real shapes, so the square stays open for a PLL. The abstract
  now in the build predates that rule and still obstructs the whole die.

Pin sides
~~~~~~~~~

The positions of every pin are in the document *vdsp_top pins*. The layout
of top_record8 has these sides, and the north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 10 20

   * - edge
     - pins
     - layer
     - pitch
     - span
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - met2
     - 0.92 um
     - x = 1343.89 to 1367.81 um
   * - west
     - ``s_axis_tdata[31:0]``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tuser``, ``s_axis_tvalid``
     - met3
     - 1.36 um
     - y = 2334.78 to 2382.38 um
   * - east
     - ``m_axis_tdata[31:0]``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tuser``, ``m_axis_tvalid``
     - met3
     - 1.36 um
     - y = 982.26 to 1029.86 um

The partition has ``clk``, ``broadcast_data`` and ``move_data[15:0]`` on its
own north edge at the north-east corner (met2, 1.38 um pitch, the two buses
bit by bit in turn), and ``ring_in`` and ``ring_out`` on its own east edge at
the same corner (met3, 2.04 um pitch, in turn). Every other pin is on its own
west edge (met3, 2.04 um pitch), ``send_data[31:0]`` among them. The document
*vdsp_quad pins* gives the positions in the partition's database. The
placements (R0, MY, R180, MX) turn that corner to the cluster's centre in all
four copies.

The horizontal channel between the upper and lower partitions is 48.96 um
(18 rows) high. Its rows form the exclusive network region, which holds only
the network, its buffers and the centre clock buffers, so it is not a plain
channel. The vertical channel is plain and 24 um wide.

Scan and modes
--------------

Every flop of both levels is a scan flop, and ``scan_en`` is the test enable
of every clock gate. A bit applied at ``scan_in[n]`` leaves at
``scan_out[n]`` after as many rising edges as chain n has flops. Chain order
is in the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 40

   * - chains
     - flops of
     - flops
     - order
   * - 0, 2, 4, 6
     - partition chain 0 of ``u_quad0`` to ``u_quad3``
     - 665
     - south half of the partition, in 8-row bands that snake from south to
       north in its own frame
   * - 1, 3, 5, 7
     - partition chain 1 of ``u_quad0`` to ``u_quad3``
     - 664
     - north half of the partition, the same way
   * - 8, 9
     - the top's own flops, west half, south and north
     - 1,164
     - nearest first from the ``scan_in`` pin
   * - 10, 11
     - the top's own flops, east half, south and north
     - 1,164
     - nearest first from the ``scan_in`` pin

The partition's lengths come from its netlist of quad_signoff_3 and the
top's from its netlist of top_eco_two_round. All 4,664 scan flops of the top
sit on chains 8 to 11, 1,166 on each. Every chain ends on a flop that drives no port, and no
chain of the top ends on a register of ``u_reset``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 28 28

   * - mode
     - ``clk``
     - ``scan_en``
     - top port budgets
     - use
   * - ``func``
     - 12.658 ns (79 MHz)
     - 0
     - 5.1 to 6.0 ns by group
     - normal operation
   * - ``shift``
     - 50.0 ns (20 MHz)
     - 1
     - 20.0 ns on every port
     - scan load, capture and unload

There is no at-speed test mode. A shift sequence runs as follows:

1. Run ``clk`` at 50 ns.
2. Raise ``scan_en``. The change must come after the last rising edge has
   reached every flop and at least 31.974 ns before the next rising edge, so
   no later than 18.026 ns after the last one. At ss the latest flop sees an
   edge 5.01 ns after the pin (late arrival, run flat_record8).
3. Apply 1,164 rising edges with data on ``scan_in``. On chains 0 to 7 only
   the last 665 or 664 bits stay in the chain.
4. Lower ``scan_en`` under the same rule and give the capture edge at the
   shift period. The next load unloads the captured state.

The 31.974 ns comes from the implementation flow and not from sign-off
(Kieserite-VDSP interface, section *Scan shift*). The flow gives the paths
from ``scan_en`` a setup multicycle of three ``func`` periods (37.974 ns)
from the edge before the change, less the 6.0 ns input delay of the south
pins. Sign-off and the written SDC hold ``scan_en`` by case analysis and time
none of its paths. Note that the rule is tighter than the 20.0 ns shift budget
of the other test pins, so ``scan_en`` cannot be driven on their timing.

Run status
----------

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - what was run
     - result
   * - release_m
     - ``make signoff`` on a clean clone of commit af5ad94, 6 threads, from
       20:03, at the lowest priority beside release_l
     - partition SIGNOFF PASS (28 checks), its final DEF and abstract equal
       to release_l's; release 1.1's routed database equal to release_l's;
       release 1.2's clock tree one mirrored cell apart from release_l's
   * - release_l
     - ``make signoff`` in one clone with release_k's build folder copied
       in, at cdf3f79, 84bf811 and af5ad94 (6 threads); release 1.1's rounds
       3 and 4 and the repeater stage of release 1.2 again by hand at
       b1f567e and eaeee6f; sign-off, own checks and ``signoff run
       --release`` by hand (runs/vdsp_top/release_l.rst)
     - SIGNOFF PASS for vdsp_quad (28 checks), vdsp_top (30) and
       vdsp_top_12 (30, with ``--record``), and ``signoff run --release``
       passes for each (29, 31 and 32 checks); own checks pass but the GDS
       antenna check (1 net on release 1.1's top, 2 on release 1.2's) and
       release 1.2's view comparisons, which were not run
   * - release_k
     - ``make signoff`` on a clean clone of commit 6ff733c (the partition's
       abstract with 0.06 um2 inputs and no diffusion), stopped in detailed
       routing, then again in the same clone at c431bde (jumpers before
       diodes), 6 threads; ``make r12-checks`` by hand in its build folder
       (runs/vdsp_top/release_k.rst)
     - vdsp_quad SIGNOFF PASS (28 checks), GDS antenna check passes;
       vdsp_top_12 SIGNOFF FAIL on antenna (1 net), slew (18 pins at ss),
       record, and frozen (run order; passes when run again), flat timing, scan and four-state
       pass, GDS antenna check 1 net, no partition pin with drawn contact;
       vdsp_top SIGNOFF FAIL on antenna (11 ring hops), slew (17 pins at
       ss) and record, GDS antenna check 3 nets, no partition pin with
       drawn contact
   * - release_j
     - ``make signoff`` on a clean clone of commit 27cfe5c (release 1.2), 6
       threads, 3 h 33 min: every level from the RTL, sign-off runs
       quad_full, top_full and top_12, and every own check of each; then
       ``signoff run --release`` for each level from the project's root
       (runs/vdsp_top/release_j.rst)
     - SIGNOFF PASS for vdsp_quad, vdsp_top and vdsp_top_12 (28, 30 and 31
       checks), every own check passes; final DEF and netlist equal to
       release_i's (partition, release 1.1 top) and r12_late_3's (release
       1.2 top); the three release runs pass
   * - r12_late_3, top_12
     - ``make r12-final`` with the committed rounds 3 and 4 on a copy of
       r12's build folder, then ``signoff run signoff/vdsp_top_12.toml
       --record`` and every target of ``make r12-checks``
       (runs/vdsp_top/release_1_2.rst)
     - SIGNOFF PASS, 31 checks; every own check passes: flat skew
       0.677 ns at ss, views within 0.019 ns of flat timing, 80 network
       trees within their limit
   * - r12_late_2
     - the same rounds before the clock feeds were taken from the leaves'
       own tap and trimmed in round 4
     - SIGNOFF PASS (31 checks); flat timing failed on skew (1.446 ns at
       ss), since the re-fed leaves came 0.4 ns later than estimated and
       one feed slowed the south tap's branch
   * - r12_late_1, r12b
     - the rounds in one script (r12_late_1), and by hand on a copy (trial
       r12b)
     - r12b stopped in global route (GRT-0703) and in repair_antennas
       (signal 11); r12_late_1 left one antenna violation (net10440)
   * - r12, top_12
     - ``make r12-final`` at commit 941b528 on a clean clone with the
       release 1.1 partition of release_i, then
       ``signoff run signoff/vdsp_top_12.toml --record`` and the project's
       own checks on the release 1.2 top (runs/vdsp_top/release_1_2.rst)
     - SIGNOFF FAIL on electrical alone (two slew pins at ss, pending); 30
       checks pass; scan, four-state, keep-out and the floorplan check
       pass; flat timing fails on skew (0.993 ns at ss), the partition
       views against flat timing on scan_in and scan_out (0.105 and
       0.101 ns) and the network check on broadcast_data[13] (pending)
   * - release_i
     - the release 1.1 part of ``make signoff`` on a clean clone of commit
       83548a2, 6 threads, steps in three parallel groups; then
       ``signoff run --release`` on both levels from the project's root
       (runs/vdsp_top/release_1_2.rst)
     - SIGNOFF PASS for both levels (28 and 30 checks), every own check
       passes, figures equal to release_h's; both release runs pass
   * - eco_signoff_2
     - ``make eco-final`` (run eco_make_12) on the build folder of release_h,
       then sign-off of signoff/vdsp_top_eco.toml and the ECO's own checks
       (runs/vdsp_top_eco/eco_signoff.rst)
     - SIGNOFF FAIL on electrical (eleven pins of one reused frozen net at
       ss, now pending) and record (no row yet, now added); 30 checks and
       the own checks pass
   * - release_h
     - ``make signoff`` on a clean clone of commit 86cd7d4 (release 1.1), 6
       threads: both levels from the RTL, sign-off runs quad_full and
       top_full, both scan shifts with their fault runs, the four-state
       check, flat timing, both view comparisons with their planted fault,
       the keep-out and network checks and the floorplan checks;
       ``make handoff`` followed in its build folder
       (runs/vdsp_top/release_1_1.rst)
     - SIGNOFF PASS for both levels (28 and 30 checks), and every own check
       passes
   * - release_g
     - the same on commit 7580e0d, which differs in the sign-off record
       only
     - top_full failed ``record`` alone (setup +0.063 ns against +0.506 ns
       recorded); the record was renewed from it, and the rest passed when
       run by hand in its build folder
   * - release_e
     - ``make signoff`` on a clean clone of commit e9bccc1 (release 1.0),
       6 threads, 160 min: both levels from the RTL to GDS, sign-off runs
       quad_full and top_full, both scan shifts with their fault runs, the
       four-state check, flat timing, and the keep-out check with its
       fault run; the floorplan checks of both levels, ``signoff run
       --release`` on each level (quad_release, top_release) and ``make
       flat-views`` followed in the same build folder
       (runs/vdsp_top/release_1_0.rst)
     - SIGNOFF PASS for both levels (28 and 30 checks), and every own check
       passes; views against flat timing fail as listed below. The
       partition's final DEF and netlist equal those of quad_ring_east, and
       the top's those of top_eco_two_round, so the figures of the runs
       below hold for release 1.0 as well.
   * - quad_record3
     - whole sign-off of the partition of quad_ring_east in ``func`` and
       ``shift`` at ss, tt and ff, after the top's last RTL change
     - SIGNOFF PASS, 29 checks. 0 DRC markers (236 KLayout rules), LVS
       clean, 0 antenna nets.
   * - top_record8
     - whole sign-off of the top of top_route_sides with the ECO of
       top_eco_two_round, on the views of quad_ring_east
     - SIGNOFF PASS, 30 checks. Routing, DRC and LVS are clean, with the
       partitions and SRAMs as black boxes, and 0 antenna nets.
   * - flat_record8
     - flat timing and skew of both levels from the extractions of
       quad_record3 and top_record8, ``func`` and ``shift`` at ss and ff
     - pass: no setup or hold violation, skew 0.492 ns at ss and 0.149 ns
       at ff
   * - scan shift of the partition
     - both chains of the netlist of quad_signoff_3
     - pass at 665 and 664 flops. A copy with one chain cut fails with 663
       bits out of place, and a ``scan_en`` change 30 ns before an edge
       fails.
   * - scan shift of the top
     - all twelve chains of the netlist of top_eco_two_round, with the
       partitions replaced by 665-flop shift registers
     - pass, 3,498 bits. Its fault run, a ``scan_en`` change 30 ns before
       an edge, fails as it must.

Slack in ns, setup and then hold, from sign-off runs quad_record2 (the
partition) and top_record8 (the top), and flat run flat_record8 (both levels
routed, ss and ff only).

=============== =============== =============== =============== =============== ===============
level           mode            ss              tt              ff              run
=============== =============== =============== =============== =============== ===============
``vdsp_quad``   ``func``        +0.051 / +0.206 +2.014 / +0.067 +2.796 / +0.032 quad_record2
``vdsp_quad``   ``shift``       +25.15 / +0.206 +26.30 / +0.067 +26.76 / +0.032 quad_record2
``vdsp_top``    ``func``        +0.506 / +0.264 +4.011 / +0.104 +4.743 / +0.059 top_record8
``vdsp_top``    ``shift``       +22.14 / +0.264 +23.06 / +0.104 +23.41 / +0.059 top_record8
flat            ``func``        +0.486 / +0.264 not run         +4.743 / +0.059 flat_record8
flat            ``shift``       +22.14 / +0.264 not run         +23.41 / +0.059 flat_record8
=============== =============== =============== =============== =============== ===============

Pending items
~~~~~~~~~~~~~

In run release_l every sign-off check of every level passes on layouts
whose pins are drawn and pass the pin contact check; the GDS antenna check
misses one net on release 1.1's top and two on release 1.2's (rows
``top_gds_antenna`` and ``top_12_gds_antenna`` of ``signoff/pending``,
runs/vdsp_top/release_l.rst), and no clean-checkout run of the present
commit has been made. One sign-off item is open,
whose reason is the sign-off command's.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - item
     - figure
     - run
   * - ``views_one_per_corner``
     - The command takes one Liberty view a corner for the partition, so the
       top's sign-off reads hold at ss and tt through the partition's
       outputs from the setup view. Flat timing (hold +0.070 ns at ff) and
       ``make flat-views`` (22 of 22 groups within 0.1 ns) stand in.
     - release_h

8 of 96 boundary rows of flat timing in release_h exceed their budget split
(the ring hops from partition 1 to 2 and from 3 to 0, up to 8.023 ns outside
the partitions against 6.4 ns) with +1.088 ns of slack. The hop is about
173 um for bit 15 and its load about 70 fF, against the 60 um and 30 fF that
the budget assumed (review finding R21). A budget split is not a limit, so
the rows are listed here and not as misses.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Routing margin at the cluster's centre. Every global route of it needed
  37 to 60 congestion iterations (47 in release_h), against a target of at
  most 10, and the floorplan applies the network cells' places of run
  top_route_sides from a committed table. Three changes before release 1.0
  and six after it failed to bring the route under 10 iterations
  (runs/vdsp_top/release_runs.rst, runs/vdsp_top/centre_trials.rst). A
  netlist change that moves the network needs a new table.
- Hand-off views of quad_signoff_3, and a top abstract with the real shapes.
- The partition's clock skew at tt and ff, which quad_signoff_3 does not
  report.
- Metal density at either level. The top has filler cells but no metal
  fill.
- Flat timing at tt, and signal integrity at any level.
- Glitch power, because the activity comes from a simulation without cell
  delays.
- Sign-off's equivalence check compares only with ``scan_en`` at 0 and not
  the ``scan_out`` ports. The scan chains are covered by the shift
  simulations alone.
- The hold side of the ``scan_en`` rule. The shift benches check the
  31.974 ns at every change but use unit cell delays and no clock latency.
- Chains 1, 3, 5 and 7 at their real length inside the top, since the top's
  shift simulation gives both partition chains 665 flops.
- A comparison of the hand-off SPEF with sign-off's own extraction. The
  hand-off Liberty views are compared by ``make flat-views``.

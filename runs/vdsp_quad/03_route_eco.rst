vdsp_quad detailed route and ECO round
======================================

Detailed routing keeps signals on met1 to met4, since the top's supply straps
run on met5 over the partition. After it, antennas are checked and, if any
net breaks the rule, repaired with one round of diodes and routed again, up
to three times. Filler cells and metal fill on met2 to met4 follow (met1 has
no room between the rails). Each corner is then extracted in a session of
its own with the kit's calibre rules (max for ss, min for ff, nominal for tt)
and cut resistances as sign-off takes them, because extraction drops the
router's patches and must not write a database.

The ECO round reads the routed database with those parasitics, judges
setup, hold, slew, capacitance and antennas against zero, and repairs only
when something is missed. Cells that were there stay locked during
legalisation, so only new and resized cells move. A net loses its wires
only when its pins change or move, and only those nets are routed again.
When nothing is missed, the database is written unchanged.

First routed build
------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 9 antenna violations.
   [INFO GRT-0015] Inserted 9 diodes.
   before the round: setup -0.512 ns, hold 0.101 ns, 4 slew, capacitance or fanout misses, 0 antenna nets

The routed and extracted layout missed setup by 0.51 ns on
``broadcast_data[13]`` into the register files of slice 1. The input buffer
``input1664`` (``buf_4``) drove 0.32 pF with a 1.39 ns edge, which is under
the 1.5 ns limit but over the slew margin, and cost 1.12 ns. The capture flop
sees the clock 0.28 ns earlier than the reference register of the port
budget once the 5% derates are applied, so the 3.3 ns budget inside the
partition leaves no room for such an edge.

The round resized seven cells for slew (the input buffer became a
``clkbuf_8``) and two for setup, and routed 22 nets again. The ECO's
detailed route took 4 minutes.

Final build
-----------

The build from the committed scripts, which repairs setup once more after
the second diode pass, came out of routing closer:

.. code-block:: text

   before the round: setup -0.023 ns, hold 0.100 ns, 4 slew, capacitance or fanout misses, 0 antenna nets
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   nets routed again: 17
   [INFO DRT-0199]   Number of violations = 0.

============================ ============ ============ ============ ============
figure                       first build, first build, final build, final build,
                             routed       after ECO    routed       after ECO
============================ ============ ============ ============ ============
setup WNS, ss (extracted)    -0.512 ns    +0.061 ns    -0.023 ns    +0.127 ns
setup TNS, ss                -1.992 ns    0            -0.023 ns    0
hold WNS, ff                 +0.101 ns    +0.100 ns    +0.100 ns    +0.100 ns
slew and capacitance misses  4            0            4            0
router violations            0            0            0            0
antenna nets                 0            0            0            0
============================ ============ ============ ============ ============

The ECO's repairs use global-route estimates for the nets that they touch
(OpenROAD prints EST-0027), so each round is judged again on extracted
parasitics by the final report and by sign-off, which agreed with the flow
to the picosecond on the first build.

Not done: the round was not exercised with a planted hold miss, and we did
not try a second round, since one was enough in both builds.

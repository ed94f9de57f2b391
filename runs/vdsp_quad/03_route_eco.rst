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

Later builds
------------

The second build repaired setup once more after the second diode pass at
global route. It came out of routing at -0.023 ns, and the round left
+0.127 ns, but sign-off read +0.068 ns on the same layout. Both numbers were
right for their constraints: under make the SDC had lost its input drivers
(see the sign-off record). The final build, with the drivers back in every
stage, needed no setup repair at all:

.. code-block:: text

   [INFO GRT-0015] Inserted 22 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   router violations: 0
   before the round: setup 0.158 ns, hold 0.117 ns, 5 slew, capacitance or fanout misses, 0 antenna nets
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0098] No setup violations found
   nets routed again: 9

=============================== ========== ========== ========== ========== ========== ==========
figure                          first,     first,     second,    second,    final,     final,
                                routed     after ECO  routed     after ECO  routed     after ECO
=============================== ========== ========== ========== ========== ========== ==========
setup WNS, ss (flow)            -0.512 ns  +0.061 ns  -0.023 ns  +0.127 ns  +0.158 ns  +0.158 ns
setup WNS, ss (sign-off)                   +0.061 ns             +0.068 ns             +0.161 ns
hold WNS, ff (flow)             +0.101 ns  +0.100 ns  +0.100 ns  +0.100 ns  +0.117 ns  +0.117 ns
pins over slew or cap limit     4          0          4          0          5          0
router violations               0          0          0          0          0          0
antenna nets                    0          0          0          0          0          0
=============================== ========== ========== ========== ========== ========== ==========

The round's repairs use global-route estimates for the nets that they touch
(OpenROAD prints EST-0027), so every result is judged again on extracted
parasitics by the final report and by sign-off. With the same constraints
the two agreed within 3 ps.

Detailed routing took 23 minutes in the final build, three passes of the
router with two diode rounds between them; the ECO round took 3.5 minutes.

Not done: the round was not exercised with a planted hold miss, and no
build needed a second round.

Top: routed clean with the column select split by side
======================================================

Run top_route_sides is the first full flow of the top after the two RTL
changes to the sample stage's select (one select register per SRAM column,
and the west and east columns gathered apart; doc/plan.rst, network
section) and the flow changes to antenna repair: the network region is
taken away while repair_antennas legalises its diodes and made again after,
and diodes beside network, centre and ring pins join it. It ran from
synthesis with 6 threads (global route and the stages after it with the
same), on the partition of quad_ring_east. Sign-off runs top_signoff_5 (the
routed database as written) and top_signoff_6 (after the clock-leaf ECO
below) read it.

Global route
------------

The first global route had no overflow, against 520 in top_route_centre::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1773102        409901           23.12%             0 /  0 /  0

Setup before repair was -0.38 ns at ss (a memory port's write address and
two sample-stage bits) and +0.116 ns after it; the sample stage's select,
-2.221 ns in top_signoff_4, no longer binds. The broadcast into the
partitions read +1.85 to +2.35 ns against the partitions' views. Antenna
repair took 1,305 nets through jumpers and 3,384 diodes in five rounds,
with no legaliser failure; 29 nets were left to the route stage. At the
end of the stage setup was +0.08 ns and hold +0.06 ns, with 3 pins over the
slew limit.

Detailed route
--------------

The first detailed route converged to 0 violations. The antenna rounds
found 163, 18 and 3 nets, added 561, 46 and 5 diodes, and each route after
them ended at 0 violations; the check after the third round found no
antenna net. The placement stayed legal after every round, so no routed
cell moved. On the extraction of the routed database the ECO stage read
setup +0.504 ns, hold +0.059 ns and no slew or capacitance miss.

Sign-off of the routed database (top_signoff_5)
-----------------------------------------------

Routing, antenna, DRC (1,762 s), LVS, parasitics, slack (setup +0.504 ns,
hold +0.059 ns), electrical, IR, power (183.35 mW), constraints, bench,
gate-level simulation, equivalence and mutants pass; the pending rows of
the checks that now pass fail the run until they are removed. Two checks
fail on their own:

- clocks: 15 of 4,664 register clock pins over 150 ps at the typical
  corner, worst 189.03 ps on ``u_port0.write_data[24]``. Seven sit on a
  south leaf that spans 1.2 mm with seven sinks (``u_port0`` and
  ``u_port2`` write-data registers), eight on a gated leaf of the program
  store (``g_program[10]``). The flow's slow corner read the same slews as
  sign-off's (0.296 and 0.250 ns).
- levels: the partition's recorded run predates the RTL changes of the
  top, so the partition was signed off again (quad_record3, SIGNOFF PASS,
  29 checks).

Scan shift passes on all 12 chains of the routed netlist (1,166 flops in
each top chain, 665 in each partition chain), and its fault runs fail as
they must.

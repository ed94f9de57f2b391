Top: first route with the network at the centre
================================================

Run top_route_centre took the floorplan of run top_grt_wide_region (18-row
strip as the network region, partition of quad_ring_east) through the whole
flow from the tree on: global route with repair and diodes, detailed route
with three antenna rounds, extraction at both corners, and the final
database with no ECO round. Sign-off run top_signoff_4 and flat run
flat_routed_centre read it.

Global and detailed route
-------------------------

Global route with 60 congestion iterations ended at 520 overflows, against
666 with 30 in the trial::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met2            471504        170058           36.07%             1 /  2 / 138
    met4            340418         61920           18.19%             1 /  7 / 239
    Total          1773113        469475           26.48%             7 / 11 / 520

Repair on the routed estimates took about 50 minutes, because every buffer
it inserted rerouted its nets in a congested grid. Setup after repair was
-1.65 ns, all of it on the sample stage's select. The first detailed route
converged to 20 violations in about 10 minutes.

The first antenna round stopped the run: diodes beside partition pins that
face the vertical channel, which has no rows, could not be legalised
(DPL-0036). The rerun legalised them with a reach of 2 mm, as global route
does. That was a mistake: the diodes moved away from the routes already
planned for them, the router could not join them, and the three rounds left
307 antenna nets and 50 router violations.

Sign-off and flat timing
------------------------

=============================== ========================================
check (top_signoff_4)           result
=============================== ========================================
routing, lvs                    351 open nets, each at a diode; 11 shorts
                                and spacing errors between VDD or VSS
                                and net9605 or net9854 on met4 and met5
                                at (1708 to 1738, 1026 to 1069), over the
                                lower edge of ``u_quad2``
antenna                         307 nets
setup at ss, func               -2.221 ns, sample_select[3] to
                                sample_stage[9], 21 endpoints
hold at ff                      -0.006 ns, 2 scan paths in the
                                program store
slew at ss                      126 pins, worst 7.03 ns on the diodes of
                                a network input
=============================== ========================================

Bench, gate-level simulation, equivalence, structure, crossings, placement,
grid, IR, power, clocks, constraints and the macros pass; their pending
rows go. Scan shift passes on all 12 chains of the routed netlist, and its
fault runs fail as they must.

Flat timing of both routed levels, with the partition's extraction from its
flow (the same rules as sign-off) and the top's extraction of the routed
database (``runs/flat/centre_summary.rpt``, ``runs/flat/centre_boundary.rpt``):

=============================== =============== =====================
figure                          flat_round1     flat_routed_centre
=============================== =============== =====================
func setup WNS at ss            -0.441 ns       -2.221 ns
worst broadcast setup at ss     -0.441 ns       -1.430 ns
func hold WNS at ff             +0.034 ns       -0.006 ns
skew over all flops at ss       1.387 ns        0.713 ns
skew over all flops at ff       0.498 ns        0.223 ns
boundary rows over budget       56 of 88        20 of 96
=============================== =============== =====================

The skew target is met at both corners with the clock structure of the
plan. The broadcast's worst path now starts at the immediate register in
the band and runs through the network input whose diodes the antenna round
moved away (7 ns of slew); the paths from the partitions' move registers
meet their budget. The ring hops that cross the vertical channel straight
have +5.07 ns, and the two that run along it (partition 1 to 2, and 3 to 0)
took 8.8 to 9.5 ns outside the partitions against 6.4 ns, and miss by up to
0.591 ns. Two store_data rows are over budget as well.

A trial in a scratch folder (run top_route_diode_removal) started detailed
routing from the same global route after removing the 54 diodes that stood
more than 30 um from every pin of their nets. The first detailed route
ended at 16 violations, with 308 antenna nets, and the next antenna round
crashed in the repair (signal 11 in ``RepairAntennas::setDiodeLoc``), which
seems to keep the removed diodes. The flow was left as it was.

Next
----

- Keep a diode that cannot be legalised beside its pin out of the layout
  from the start (for instance by giving the vertical channel's pins a
  repair of their own before the router's rounds), since removing diodes
  afterwards crashed the next antenna repair.
- Give the sample stage's select its own buffer tree from the band down
  both gaps, or move the stage's select gates beside the capture registers.
- Route the two along-channel ring hops with priority, or move the ring pins
  further from the corner so that these hops do not meet the network's
  inputs at the foot of the vertical channel.

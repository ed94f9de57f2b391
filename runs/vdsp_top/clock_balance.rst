Top: clock balance and the second placement
============================================

The first routed top had 1.13 ns of skew among its own flops and 1.43 ns
flat (run ``flat_top_first`` below), against the specification's 0.8 ns. Its
tree gave each clock gate and the partition cluster whole clock delay cells
of about 0.88 ns, so every branch stayed up to 0.45 ns off the free flops'
mean, and late branches could not be helped at all::

    free flops at 3.873 ns, one delay cell 0.877 ns
    u_sequencer.g_program\[27\].u_gate.u_gate/CLK -0.356 ns early: 0 delay cells
    clkbuf_cluster/A 0.563 ns early: 0 delay cells

Flat timing of that layout (``make flat-timing``, both sign-off extractions)
put the partitions' flops 0.76 ns ahead of the top's mean:

============  =======  =====  ========  ======  =====
corner        level    flops  earliest  latest  mean
============  =======  =====  ========  ======  =====
ss_100C_1v60  top       4672     3.643   4.776  4.277
ss_100C_1v60  u_quad0   1329     3.348   3.650  3.516
============  =======  =====  ========  ======  =====

Trials at the clock tree
------------------------

Each trial ran the clock tree stage alone on the same placed database
(``build/top_try``), read at the placement estimate at ss.

================================= ========================================= ===========================
trial                             outcome                                   decision
================================= ========================================= ===========================
``repair_clock_nets`` at 300 um   123 buffers in 61 nets, flop arrivals     800 um: 13 buffers in 8
                                  4.7 to 8.8 ns, 547 hold buffers           nets
branches, fine cells              branches 4.14 to 4.40 ns, but leaves      balance leaves instead
                                  3.86 to 5.21 ns
leaves to the latest leaf         one leaf at 6.8 ns: 4,049 delay cells,    aim at the 99th percentile
                                  latency 8 ns, 2,029 hold buffers          of the sinks
branches, then leaves at the      legalised branch cells spread the gated   leaves only
99th percentile                   leaves to 6.4 ns, target 6.4 ns
leaves only                       partitions 6.55 ns: the cluster's cells   one timing snapshot per
                                  were moved out of the crossing, and       pass; trunk buffer at the
                                  arrivals read between insertions lacked   pin with the partitions'
                                  the new nets' parasitics                  cells in front of it
snapshot passes, trunk buffer     bulk within 0.4 ns, partitions 4.82 ns    taken
================================= ========================================= ===========================

The taken version leaves 566 leaves between 4.53 and 5.81 ns at the
placement estimate. Of the 4,672 sinks, 4,515 lie between 4.5 and 4.9 ns. The
late tail is eight groups with 33 sinks: five leaves of port-0 registers
beside SRAM0 in the south-west corner (5.37 to 5.42 ns), two lone flops whose
delay chains overshot (5.45 and 5.75 ns) and one leaf at the cluster's east
edge (5.78 ns). These set the top's skew until they are mended.

Placement and channel trials
----------------------------

- Rows in the cluster's channels under hard blockages, so that diodes could
  stand beside the partitions' channel pins, failed the taps in those rows
  (``DPL-0004 Placed in rows check failed (519)``).
- Under soft blockages instead, the legaliser put 858 repair buffers into the
  vertical channel, and their nets crossed the partitions: global route
  ended with 24,220 overflows (met1 13,184, met2 9,380), all over the
  cluster. The channels have no rows again, and the routing stage reports a
  stop of antenna repair and legalises with a wider reach instead.
- Global placement at a density of 0.45 with the routability mode took the
  sequencer out of the packed block where the first route left most of its
  markers.

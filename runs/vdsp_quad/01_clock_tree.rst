vdsp_quad clock tree
====================

The partition has 1,329 scan flops on one clock, ``clk``, whose pin sits at
the north-east corner of a 398 x 745 um core. 256 of the flops are register
file entries behind sixteen ``sdlclkp_1`` gates, one gate for each entry of
each slice. The tree is built on the placed database, the SDC is read again
with ``::clock_tree_built`` set, so that the port budgets count from the mean
arrival, and setup and hold are then repaired at both corners.

First build
-----------

We started with clusters of at most 16 flops within 40 um and
``-balance_levels``. The tool's own lines:

.. code-block:: text

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 1189
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0207]  Dummy loads inserted 116

The arrival at each flop, midway between early and late, as the port
budgets take it, spread over 0.46 ns at the slow corner. Eight flops sat
0.3 ns ahead of the rest. Tracing them showed each one wired straight to a
trunk buffer: the H-tree leaves a cluster of one flop without a leaf
buffer. The clock port itself drove 0.15 pF, the 550 um wire from the corner
to the tree's root at the core centre, with a 0.66 ns edge.

Fix
---

- The tree builder chooses its own cluster size and diameter.
- Every flop that still hangs on a trunk net gets a ``clkbuf_4`` of its own
  (one flop, ``store_data[9]``, in the final build).
- A ``clkbuf_16`` next to the pin drives the wire to the root.
- The root nets keep the default rule (``-apply_ndr none``), since global
  route stopped on ``clknet_0_clk`` with GRT-0183 otherwise.

Results
-------

Placement estimates after the tree stage, at the slow corner, except where
noted:

======================== ============ =========== ================
figure                   first build  fixed       signed off (RC
                                                  extracted)
======================== ============ =========== ================
mean latency, ss         2.42 ns      2.11 ns     2.257 ns
skew over all flops, ss  0.46 ns      0.21 ns     0.216 ns
skew over all flops, ff  0.18 ns      0.08 ns     0.077 ns
lone flops on trunks     8            0           0
clock pin slew           0.66 ns      0.07 ns
setup WNS after repair   +0.12 ns     +0.15 ns
hold WNS after repair    +0.06 ns     +0.10 ns
======================== ============ =========== ================

At sign-off the latency is 2.257 ns at ss, 1.270 ns at tt and 0.844 ns at
ff; the port registers lie within 0.094 ns of the mean (limit 0.3 ns) and
the worst clock-pin slew at tt is 87 ps (limit 150 ps). The top's tree must
deliver ``clk`` to each partition pin that much ahead of its own flops to
stay inside the 0.8 ns skew target over both levels.

Not checked: the dummy loads (90 in the final tree) were left in place, and
the tree was not rebuilt with other buffer lists.

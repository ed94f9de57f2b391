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
  (``store_data[9]`` in the first routed build, none in the final one).
- A ``clkbuf_16`` next to the pin drives the wire to the root.
- The root nets keep the default rule (``-apply_ndr none``), since global
  route stopped on ``clknet_0_clk`` with GRT-0183 otherwise.

Results
-------

Placement estimates after the tree stage of the first build, and the
extracted final layout as sign-off reads it:

======================== ============ =========== ==============
figure                   first tree   fixed tree  final, signed
                                                  off
======================== ============ =========== ==============
mean latency, ss         2.42 ns      2.11 ns     2.219 ns
skew over all flops, ss  0.46 ns      0.21 ns     0.302 ns
skew over all flops, ff  0.18 ns      0.08 ns     0.093 ns
lone flops on trunks     8            0           0
clock pin slew, ss       0.66 ns      0.07 ns
setup WNS after repair   +0.12 ns     +0.15 ns
hold WNS after repair    +0.06 ns     +0.10 ns
======================== ============ =========== ==============

The mean latency at sign-off is 2.219 ns at ss, 1.249 ns at tt and 0.834 ns
at ff. The port registers lie within 0.134 ns of the mean (limit 0.3 ns),
and the worst clock-pin slew at tt is 86 ps (limit 150 ps).

The skew of the final build is 0.09 ns wider than that of the first routed
one (0.216 ns). After the placement was rebuilt with input drivers, the
register-file flops behind the gates arrive last (2.22 to 2.35 ns at ss,
against 2.05 to 2.33 ns for the free flops), where before they sat in the
middle: the tree builder balances gated branches against free ones only
coarsely. The partition's own 0.30 ns leaves 0.5 ns of the 0.8 ns target
over both levels to the top, whose tree has to deliver ``clk`` to each
partition pin about 2.2 ns (ss) ahead of its own flops; the views carry
that latency in their arcs.

Not checked: the dummy loads (96 in the final tree) were left in place, and
the tree was not rebuilt with other buffer lists or a delay on the gated
branches.

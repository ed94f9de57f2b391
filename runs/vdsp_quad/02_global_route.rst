vdsp_quad global route and antennas
===================================

Global route runs on met1 to met4 with the layer adjustments that halved
detailed routing on a sky130 tile (0.6, 0.45, 0.2 and 0.15 on met1 to met4),
set in the global-route stage only, so that the placer is not affected.
Congestion is low in every run: met2 is the busiest layer at 76% and no
layer overflows. The stage also repairs timing on routed estimates and puts
antenna diodes in. Four runs decided its order.

Run 1: heap underflow
---------------------

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_clk: heap underflow during 3D maze routing.

The tree's root nets carried the tree builder's non-default rule. We build
the tree with ``-apply_ndr none`` now, and the stage routes.

Run 2: repair, then diodes
--------------------------

Repair on routed estimates took setup from -1.28 ns to +0.07 ns. The
antenna repair that followed put in 533 diodes over five rounds, and the
stage ended with:

.. code-block:: text

   worst slack max -0.64
   tns max -5.52
   g_slice[3].u_slice/_1219_/Y             1.44    2.21   -0.78 (VIOLATED)

49 pins were over their slew limit and 7 over their capacitance limit. The
worst path was ``broadcast_data[13]`` into a register-file entry: its input
buffer (``buf_4``) drives 0.32 pF over 370 um to all four slices, and that
net now carried twelve diodes.

Run 3: diodes, then repair
--------------------------

With the diodes in first, repair sees their load. Buffers and moved cells
give new wires, so the antennas were repaired a second time, which added
58 diodes and left setup at -0.30 ns on the same path. Half of that was
clock: the register-file flops reached 0.29 ns ahead of the mean arrival
on global-route estimates.

Run 4: repeaters on long wires
------------------------------

To take the broadcast nets apart we tried ``repair_design -max_wire_length
200``. It added 755 buffers on 442 nets (+5.6% area), the second antenna
pass added 117 diodes, and the incremental route stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

We dropped the wire-length limit.

Chosen order
------------

Diodes at a 30% margin, repair (slew and capacitance at a 20% margin, setup
at 0.1 ns, hold at 0.05 ns), diodes again, and a last setup repair at
0.05 ns. What the extracted layout still misses goes to the ECO round
(see the routing record). In the final build the stage ends at +0.06 ns of
setup and +0.13 ns of hold on routed estimates, with 577 diodes and one
antenna net left to the detailed router.

Runs 2 to 4 were made through make with an SDC that had lost its input
drivers there (see the sign-off record), so their slacks are optimistic on
the input paths.

============ ========== ========== ========= ======== ==============
run          setup WNS  setup TNS  hold WNS  diodes   note
============ ========== ========== ========= ======== ==============
1            --         --         --        --       GRT-0183
2            -0.64 ns   -5.52 ns   +0.08 ns  533      49 slew misses
3            -0.30 ns   -1.45 ns   +0.09 ns  679      3 slew misses
4            --         --         --        738      GRT-0232
final        +0.06 ns   0          +0.13 ns  577      1 antenna net
============ ========== ========== ========= ======== ==============

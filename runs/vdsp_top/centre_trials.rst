Centre trials after release 1.0: runs r11_A to r11_wide
=======================================================

The target for a new centre was no overflow after at most 10 of the global
router's congestion iterations, on placement draws at 4, 6 and 8 threads.
Every trial below missed it at its first draw, so no second draw was run and
none of them is adopted. The code of the trials is on the local branch
``centre-trials`` (commit 42db1fe), not on main.

All trials started from commit 235032d with the changes named, the
partition's synthesis and release_e's partition views (the LEF from the
placed partition with the new pins), and ran the top from synthesis through
global route with 60 congestion iterations allowed. "At 10" is a separate
global route of the same tree database stopped after 10 iterations
(``global_route -congestion_iterations 10``), whose congestion report gives
where the overflow stands then.

Arrangements tried
------------------

- **Bit slots (A).** Each partition's ``broadcast_data[k]`` and
  ``move_data[k]`` sit side by side in a slot of their own on the north
  edge, 9.2 um per bit from the corner, so bit k of u_quad0 and u_quad3 meets
  at one place of the strip and bit k of u_quad1 and u_quad2 at its mirror
  image. The network is built per bit from kept modules (a west half, an
  east half and a join), placed by name: each half at its bit's place and
  the join at the west place for even bits and the east place for odd ones.
  The ring stays on the east edge.
- **Source register (A2).** As A, with the immediate and the network sample
  register merged into one band register, so 16 wires come down the vertical
  channel instead of 32.
- **Ring in the slots (B).** As A2, with ``ring_out[k]`` and ``ring_in[k]``
  in the slot of bit k, so the hops from 1 to 2 and from 3 to 0 cross the
  strip straight and the hops from 0 to 1 and from 2 to 3 run along it. The
  partition's ``ring_out`` load goes from 30 to 70 fF.
- **Operation bus per side (B_op, A2_op).** As B and A2, with the operation
  bus buffered once for each side at the top of its gap (78 buf_8 cells
  placed by the floorplan), so that no operation net joins the two gaps.
- **Wider vertical channel (wide).** As A2_op, with the vertical channel
  widened from 24 to 42 um (six routing cells, about 78 upright tracks at
  each mouth), taken from the two gaps (230.6 to 221.6 um each, against
  155 um needed). A channel that wide must hold logic to meet the
  specification's 25 um for plain channels; the trial gave it no rows and
  tested routing only.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 8 50

   * - trial
     - threads
     - iterations used
     - overflow at end
     - at 10
     - setup before repair; where the overflow is at 10
   * - release_e (its tree database)
     - 6
     - 37
     - 0
     - 337
     - -0.38 ns; 300 of 337 at the centre
   * - r11_A
     - 4
     - 60
     - 305
     - -
     - -0.85 ns; at the end, the vertical channel's upper mouth (x 1338 to
       1387 um, y 1028 to 1049 um)
   * - r11_A2
     - 6
     - 60
     - 269
     - -
     - -0.43 ns
   * - r11_B
     - 4
     - 60
     - 118
     - 957
     - -0.50 ns; about 600 horizontal at the centre (x 1250 to 1460 um, y 950
       to 1060 um)
   * - r11_B_op
     - 4
     - 60
     - 173
     - 982
     - -1.81 ns; about 100 at the centre, 880 over the east SRAM column
   * - r11_A2_op
     - 6
     - 60
     - 377
     - -
     - -1.76 ns
   * - r11_wide
     - 6
     - 60
     - 294
     - 1067
     - -0.76 ns; none at the centre, all 1,067 east of x = 2000 um, over and
       beside the east SRAM column

Overflow at the end is the router's 3D total; at 10 is the sum of the
congestion report's 2D edges.

The partition was hardened with both pin sets, from floorplan to views on 6
threads: the bit slots with the ring on the east edge gave setup +0.089 ns
and hold +0.076 ns (fast) in the flow's final report, the ring in the slots
+0.076 ns and +0.053 ns, both with 0 router violations.

Cause, as read from the reports
-------------------------------

- **The mouths of the vertical channel.** The channel is 24 um, and the
  routing cells that straddle the partitions' edges have capacity 0 or 1, so
  each mouth of the strip has about 40 upright tracks (13 in each of three
  full cells). With the ring on the east edge, the hops from 1 to 2 and from
  3 to 0 (32 wires) and the band's wires into the network (32, or 16 with
  the source register) all pass the upper mouth: about 70, or 54, against
  40. r11_A's overflow at the end sat there, on ``ring`` and the join inputs.
- **Gap to gap through the strip.** The strip is the shortest path between
  the two gaps at the die's mid-height. In r11_B, 67 nets had pins in both
  gaps within 150 um of the strip's height; 48 were driven by repair
  buffers of the operation bus and 8 by the operation registers. The
  partitions' operation pins sit at the north end of their west edges, by
  the strip, so the bus from the band reaches all four copies most briefly
  down the vertical channel and along the strip. With the ring also along
  the strip, r11_B had about 600 overflows at the centre after 10
  iterations.
- **Elsewhere.** With the operation bus buffered per side (r11_B_op), the
  centre fell to about 100 overflows at 10 iterations, but ten nets of the
  east column's port-0 drivers and output buffers then ran straight over
  the SRAMs (capacity 0; 880 of the 982 overflows were east of x = 2000
  um), and the router still used all 60 iterations.

The same east-column overflow came with every trial that buffered the
operation bus per side (r11_B_op, r11_A2_op, r11_wide) and with none
that did not; its cause was not found. In r11_wide the centre had no
overflow left after 10 iterations.

A legaliser fault was found on the way. In the first runs of r11_A2 and
r11_B, ``claim_network_cells`` made a repair buffer 1 um over the strip's
west end a member of the network region, and detailed placement then packed
every member against the two ends of the strip (max displacement 777 um).
Claiming only cells that lie wholly in the strip cured it (also on the
branch). r11_A's members had stayed at their places; the figures of the
other trials above are from runs after that change.

More routing supply was tried on release_e's own tree database by lowering
the global router's layer adjustments, stopping at 10 iterations: 0.5,
0.35, 0.15, 0.1 and 0.1 on met1 to met5 left 143 overflows and 0.4, 0.25,
0.1, 0.05 and 0.05 left 49, all at the centre. The adjustments in use (0.6,
0.45, 0.2, 0.15, 0.15) were chosen for detailed-routing time, and a detailed
route at lower ones was not tried.

What was not done
-----------------

No second or third draw, no detailed route and no flat timing of any trial;
the flat setup on the broadcast after repair was therefore not measured.
The broadcast's slack at the top's view before repair was +2.71 ns in r11_A
(bit 10 into u_quad0). The derivation of supply against demand above was
written from these reports after the trials, not before them. The plan's
network region is unchanged, and the committed table of network places
stays.

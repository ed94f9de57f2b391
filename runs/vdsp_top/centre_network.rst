Top: network at the cluster's centre
====================================

The first full pass missed flat setup by 0.441 ns on the broadcast (run
flat_round1). The network moved to a strip of 18 rows between the upper and
lower partitions, the partition's broadcast pins moved to its north-east
corner, and the top's clock became a placed trunk with one tap per region
(doc/plan.rst, "Network region" and "Clock structure"). These runs judged the
change before any detailed route.

Trial placement on the placed partition's views
-----------------------------------------------

Run top_place_centre_trial placed the top in its own folder on views of the
placed partition (ideal clock inside the partition). The broadcast read
+4.52 ns of slack at the partition pins at the placement estimate, against
-1.10 ns at global route for the network in the top band. The tree on those
views put the partitions' clock pins at 10.8 ns, because an unbuilt tree
leaves every flop's clock pin on the partition's ``clk``; on the first pass's
final views the region balance brought every region to 4.61 to 4.91 ns and
the leaf balance to 5.14 to 5.34 ns.

Flat trial at the clock tree
----------------------------

Run flat_cts_trial took the rebuilt partition (routed and extracted) and the
top's clock tree stage with its placement estimate, in the flat script:

======================================= =============== ===============
figure                                  flat_round1     flat_cts_trial
                                        (routed)        (placement)
======================================= =============== ===============
func setup WNS at ss                    -0.441 ns       +0.383 ns
worst broadcast setup slack at ss       -0.441 ns       +1.80 ns
func hold WNS at ff                     +0.034 ns       +0.043 ns
skew over all flops at ss               1.387 ns        0.299 ns
skew over all flops at ff               0.498 ns        0.138 ns
top's own flops at ss                   4.86 to 6.10 ns 4.99 to 5.29 ns
partitions' flops at ss                 4.71 to 5.01 ns 5.01 to 5.27 ns
======================================= =============== ===============

The tree used 2,029 delay cells, against about 900 in the first pass. The
region balance needs few; most come from the leaf balance, which lifts every
leaf to the 99th-percentile arrival.

Global route with the send at the centre
----------------------------------------

Run top_grt_centre_send routed the same database globally and was stopped
there::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            374019        131460           35.15%             6 /  1 / 3551
    met2            471548        171824           36.44%             1 /  6 / 8544
    Total          1773047        477256           26.92%            18 / 14 / 13525
    worst slack max -8.43

The congestion report shows gcells of zero capacity over the partitions,
used by ``move_data`` nets, and full gcells in the strip east of the network
(capacity 15, usage 16, with ``move_data[45]``, ``[69]``, ``[71]`` and ``[73]``).
With one port for the broadcast source and the send, the send's 64 low bits
left the centre for the output buffer in the east gap and the band, and
the strip could not hold them. The worst paths were the sample stage and the
output buffer's slots, whose nets went round the overflow.

The fix is a port of its own for the send, ``send_data[31:0]`` on the west
edge, with ``move_data[15:0]`` left as the broadcast source at the centre. It
is an RTL change after the freeze (``vdsp_quad`` and ``vdsp_top``), and this
run is its reason. Nothing was routed in detail on this floorplan.

Global route with rows along the strip
--------------------------------------

Run top_grt_centre_rows took the partition with ``send_data`` (run
quad_send_port) and the same 18-row strip. Overflow stayed at 13,093::

    met1            373906        125978           33.69%             8 /  1 / 3734
    met2            472030        168434           35.68%             1 /  6 / 7819
    Total          1773616        461035           25.99%            18 / 10 / 13093

Nine tenths of the overflowing gcells have no capacity: they lie over the
partitions. The nets there are repair buffers' nets between the strip and
the area south of the cluster or the far side of it: for instance net7353
from a buffer at (1385, 218) below ``u_quad1`` to one at (1390, 990) in the
strip, and net8986 from a buffer in the strip to ``u_quad3``'s ``operation[34]``
pin. The operation bus reaches pins on both sides of the cluster, so its
Steiner trees branch at the centre, and with rows there the repair put its
buffers in the strip. The first pass had no rows between the partitions and
routed with 130 overflows.

The strip is now 9 rows (24.48 um) with rows only in a 280 um box at its
centre, which holds the network and the centre clock buffers. Outside the
box it is a plain channel within 25 um.

Global route with a small network box
-------------------------------------

Run top_grt_centre_box cut the strip to 9 rows with rows only in a 280 um
box. Overflow rose to 18,753 and the broadcast missed by 11.95 ns at global
route::

    u_quad3/broadcast_data[11] (vdsp_quad)   14.93   26.88  -11.95 (VIOLATED)

The box held 294 cells (4,427 um2) at the tree, 83% of its rows, and the
legaliser had moved network gates out of it: ``move_data[40]`` ended on a
nand2 at (1777, 1020), at the strip's east end beside the gap. The same run
showed the output buffer's slots placed along the east gap, so the send
words of ``u_quad0`` and ``u_quad3`` from the west edge crossed the cluster
over the partitions (194 overflowing gcells on ``send_data``).

The next run keeps the 9-row strip, widens the box to 560 um (about 42% full
with the network and the centre clock cells) and holds the output slots in
the band above the cluster for global placement, where both gaps lead.

Flat trial and global route with the wide box
---------------------------------------------

Run flat_cts_trial2 took the signed-off partition (quad_signoff_3) and the
top's clock tree stage of this floorplan:

======================================= ===============
figure                                  flat_cts_trial2
======================================= ===============
func setup WNS at ss                    +0.187 ns
worst broadcast setup slack at ss       +2.23 ns
func hold WNS at ff                     +0.044 ns
skew over all flops at ss               0.333 ns
skew over all flops at ff               0.164 ns
boundary rows over budget               0 of 96
======================================= ===============

Its global route (run top_grt_centre_spread) overflowed 20,329 times and
the broadcast read -14.03 ns. The overflow lay over the partitions within
about 200 um of the strip, on ``move_data`` and the network's nets: the
network's cells had been spread over the whole 560 um box for global
placement and stayed there, so each bit's gates lay up to 280 um from the
pins at the centre, and the nine rows could not carry those wires along the
strip. The next run spreads them over 240 um only.

Compact network, narrow and wide strip
--------------------------------------

Run top_grt_centre_compact spread the network over 240 um of the 560 um box
in the 9-row strip. Overflow fell to 14,957, still almost all of it over
the partitions beside the strip, and the broadcast read -17.16 ns before
repair. Run top_grt_wide_strip, on a copy of the flow outside the project's
stages, went back to an 18-row strip with rows along its length, with the
network over 240 um and the output slots in the band. It overflowed 15,206
times, and its worst path was the sample stage (-6.23 ns). The strip's width
and contents therefore do not decide the overflow.

Every run of this floorplan overflows over the partitions close to the
centre, where each partition has 65 pins on 90 um of its north edge (ring,
broadcast, ``move_data`` and ``clk``) and the partitions' abstract blocks
met1 to met4 over the whole outline. The first pass had 33 pins there and
routed with 130 overflows. What is left to try is spreading those pins
along more of the north edge, or across the north and east edges, with the
partition built again.
Detailed routing was not started on this floorplan.

A last trial, run top_grt_real_abstract, read the partition through an
abstract with its real shapes instead of whole blocked layers, so that the
pins' gcells keep some capacity. Overflow fell only to 11,651, and the
broadcast read -20.36 ns before repair, so the blocked abstract is not the
cause either. Why the broadcast nets detour this far at the centre is not
yet known; the next step is to read one such net's global route guide.

Network region and the ring on the east edge
--------------------------------------------

The congestion report of run top_grt_centre_compact named the nets that
overflowed over the partitions: nine tenths were nets of buffers that the
timing-driven placement and the repair had put in the strip's rows, on nets
between the west and east gaps (net7874 from (908, 1349) to a buffer at
(1294, 1003) in the strip, then on to (1777, 1191)). The placer and the
resizer take the partitions for free space, so any rows at the centre draw
such buffers. The network's gates had also been spread in name order, so a
bit's gates lay up to 240 um apart along the strip.

Three changes followed, each judged at global route before repair:

- The strip's rows form an exclusive region (``network``) after global
  placement. The network's cells belong to it, and a new buffer or clock cell
  in the strip joins it only when one of its nets reaches a region cell or a
  partition's centre pin. Every other cell is legalised to the gaps.
- The network's gates are placed by their connections before global
  placement (each at the mean of its nets' other pins, then packed into
  columns in that order), and the immediate and sample registers stay in the
  band beside the sample stage.
- The partition's ring pins move to its own east edge (run quad_ring_east,
  SIGNOFF PASS), and the strip goes back to 18 rows with rows along its whole
  length, all in the region.

======================= ========== ============= ============================
run                     overflow   broadcast     worst path before repair
======================= ========== ============= ============================
top_grt_centre_compact  14,957     -17.16 ns     broadcast
top_grt_region_trial    1,495      -12.87 ns     broadcast
top_grt_ring_east       918        -13.39 ns     broadcast
top_grt_wide_region     666        +2.73 ns      sample stage (-4.37 ns)
======================= ========== ============= ============================

Run top_grt_region_trial was a scratch run on the previous partition. Its
overflow sat at the centre, 814 gcell entries of it on ring nets: with the
ring pins on the north edge, 32 hops and the network's own crossings met on
the strip's centre line, which has about 50 horizontal tracks in 9 rows.
Run top_grt_ring_east moved the ring to the east edge. The centre still
overflowed, and the router took some nets round the whole cluster: the hop
``ring[23]`` from ``u_quad1/ring_out[7]`` at (1368, 959) to
``u_quad2/ring_in[7]`` at (1368, 1055) went down the vertical channel, along
the south of the cluster and up the west gap. With 18 rows
(top_grt_wide_region) the broadcast meets its budget at global route and
what overflows lies mostly at the strip's ends beside the gaps, where the
operation bus and the partitions' west-edge pins meet::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            374063        120831           32.30%             3 /  1 / 135
    met2            471504        166971           35.41%             1 /  3 / 218
    met4            340418         63735           18.72%             0 /  4 / 223
    Total          1773113        466887           26.33%             8 /  9 / 666

The full run of the flow from the tree on follows from this database.


Clean-checkout runs of make signoff
===================================

Runs of ``make signoff`` were started from clean clones of main, each on 6
threads in a build folder of its own. The first four (release_b to
release_d, and release_f, stopped) did not reach sign-off of the top. Each
found a fault that the runs from the flow's own build folders had not
shown.

release_b (commit 36d22a4)
--------------------------

The partition was rebuilt and signed off (SIGNOFF PASS, 28 checks), and its
final DEF and netlist are equal byte for byte to those of quad_ring_east.
The top stopped at its floorplan::

    Error: floorplan.tcl, 1 cannot read file build/vdsp_quad/views/vdsp_quad_slow.lib.

The outer make had read the views' folder before the views existed, so the
role names of the views went to the top's make through the environment. Fix
(02dfd1c): ``make signoff`` gives the view names to the top's makes.

release_c (commit 02dfd1c)
--------------------------

The partition was equal byte for byte again. The top's floorplan placed 58
cells apart from that of top_route_sides, with the same netlist (apart from
source paths) and the same thread count. Two runs of the floorplan script
on the same inputs differed in 6 cells: the network cells were sorted by
their handles, whose strings hold memory addresses. Fix (a034b7e): they are
sorted by name, and two runs then give the same floorplan.

Global route had no overflow, with setup +0.19 ns before repair and +0.17 ns
after. The run stopped at the extraction of ``eco_1.odb``, which round 1 of
the ECO never wrote: after two antenna passes the loop's counter, which
reused the name ``round``, made round 1 write the final database. Fix
(eda6dfc): the loop counts in a variable of its own. The fixed ECO was then
run by hand on the routed database of release_c. Round 1 split two clock
leaves and repaired one antenna net, and round 2, on its own extraction,
inserted 14 hold buffers; the router ended with 0 violations and 0 antenna
nets after each round.

release_d (commit a034b7e)
--------------------------

The partition was equal byte for byte again, and the top's floorplan equal
to a second run of the same script. Global route had no overflow, but the
broadcast bit 11 into the two right-hand partitions went round the south of
the die::

    u_quad2/broadcast_data[11] (vdsp_quad)   14.54   17.70   -3.15 (VIOLATED)
    u_quad1/broadcast_data[11] (vdsp_quad)   14.55   17.70   -3.15 (VIOLATED)
    u_quad3/broadcast_data[11] (vdsp_quad)   14.54   15.18   -0.64 (VIOLATED)

After repair, six repair buffers stood along that route, at (929, 596),
(1425, 218), (1714, 220), (1777, 566) and (1777, 968) um, for a hop of
about 60 um from the network at (1348, 990) um to a buffer at (1395, 1020)
um. ``repair_timing`` reported no setup violation and setup read -3.03 ns.
The run was stopped in detailed routing and its database was taken on by
hand with the committed route and ECO scripts (8 threads). Detailed route
ended with 0 violations and 0 antenna nets. The ECO read setup -2.005 ns on
the extraction, split five clock leaves in round 1, and in round 2 resized
38 cells on the broadcast path, which left -0.441 ns::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _12312_/Y
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.129 | ...
       final |       0 |      38 |        0 |      0 |     4 |    +0.0% |   -0.441 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.

Sign-off of that layout (top_cont_d, same configuration as top_record8)
fails on slack, and on record for the same setup figure. The other 28
checks pass, DRC and LVS among them, and hold is +0.079 ns::

    FAIL  slack        35 of 36 items passed, 113 s
            fail setup/func/ss_100C_1v60: -0.39803 ns (at least 0), u_quad3/move_data[11] to u_quad2/broadcast_data[11]; 8 of 10368 endpoints miss, by 1.828 ns in all
    SIGNOFF FAIL vdsp_top (not signed off): 28 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults

The partition's views read setup through the inputs 0.2 to 0.4 ns better
than flat timing (runs/flat/record8_views.rpt), so flat timing of this
layout would miss by more. It was not run.

Global route trials (top_grt_critical)
--------------------------------------

``global_route -critical_nets_percentage`` on the tree of release_d:

========= ========================= ===================================
share     overflow                  worst setup before repair
========= ========================= ===================================
0%        0 (release_d)             -3.15 ns, ``broadcast_data[11]``
1%        none reported             -4.24 ns, ``broadcast_data[3]``
2%        congestion left           -0.32 ns, ``m_axis_tdata[10]``
5%        267 (229 on met4)         -2.56 ns, ``m_axis_tdata[17]``
========= ========================= ===================================

The preference moves the detour to other nets and does not remove it, so
the setting was reverted (release_f, begun with 5%, was stopped).

The congestion report of release_d's global route lists 14 edges over
capacity, 13 of them between x = 1331 and 1350 um and y = 990 and 1050 um,
at the west side of the network's cells at the cluster's centre, with
``move_data``, ``broadcast_data`` and ring nets among their sources::

    violation type: Horizontal congestion
        srcs: net:_08723_ ... net:broadcast_data\[3\] net:move_data\[14\] net:move_data\[15\] ...
        comment: capacity:14 usage:15 overflow:1
        bbox = (1331.7000, 993.6000) - (1338.6000, 10...

The centre has too few tracks where the network's cells meet the
partitions' corner pins, and a net that loses there goes round the die.
That is the next work, at its cause: more tracks at the centre (the
network's cells spread further from the corner pins, or a smaller
global-route adjustment inside the network region), judged at global route
on the tree of release_d before another clean run.

Taller strips (top_grt_strip20, top_grt_strip22)
------------------------------------------------

Two trials from commit 6794dae with the strip 20 rows (54.40 um) and 22 rows
(59.84 um) high, each from release_d's synthesis and partition through the
committed floorplan to global route, 6 threads. The first global route of
each ran all 60 congestion iterations and ended with overflow, most of it on
met4 at the strip's centre and along the east die edge::

    strip20  met1 4  met2 9   met3 23  met4 278  total 314
    strip22  met1 3  met2 12  met3 29  met4 241  total 285

Before repair, setup read -4.20 ns (strip20) and -4.51 ns (strip22) on
``u_port5.write_address`` and ``m_axis_tdata``. A taller strip moved the
upper partitions and lengthened the ring hops that run along the vertical
channel, and gained nothing at the centre. Both trials were stopped in
repair. The trials' first attempt stopped when the report folder did not
exist yet; the global route script now makes it first.

A network spread wider (top_grt_spread)
---------------------------------------

The same trial with the network packed at 30% of its rows' area, in five
columns of 10 um from x = 1330.85 um in place of three at 50%. The first
global route again ran all 60 iterations and ended with 280 overflows (249
on met4). Of the 44 congested edges, 33 lie at x = 1300 to 1400 um and
y = 1000 to 1100 um; 26 have a capacity of 0 and lie over the upper
partitions beside their corner pins, just above the strip. Setup before
repair read -2.05 ns on ``u_network.sample_stage[7]``. Stopped in repair.

With the critical-net preference (top_grt_critical), the taller strips and
the wider network, three different changes at the centre were tried and
none removed its congestion.

The network table (commit e9bccc1)
-----------------------------------

Every global route of the centre so far needed 37 to 60 congestion
iterations beside the network (top_route_sides 52, release_d 37), and the
outcome depends on which of several equal packings the floorplan made.
The floorplan now applies the places of the draw that routed and signed off
(top_route_sides), from a committed table that
``flow/vdsp_top/network_table.tcl`` wrote from that run's floorplan
database. With the table, the floorplan of release_d's netlist gave a
database equal byte for byte to that of top_route_sides (md5
acb1e65fe0c91b96cb43b1100e5e8ccc). The table pins a draw; it does not widen
the centre's margin, which stays an open item (doc/plan.rst, Network region).

Top: first placement
====================

The first top placement used the partition views from its placed database
(408 x 756 um) and met setup at the slow corner with the placement estimate:

::

    worst slack max 2.36     (scan_out[7], then u_sequencer arithmetic_chain, s_axis_tready)
    broadcast into u_quad0   +3.40 ns   u_quad1 +4.74   u_quad2 +4.76   u_quad3 +3.93

A trial global route (clock net skipped) left 14 overflows at the cluster
crossing. With global-route parasitics the broadcast into u_quad0 failed by
1.10 ns. The path showed why: the placer had put ``vdsp_network`` in the east
gap beside the output buffer, not in the top band above the cluster's vertical
channel, so the routes to the west partitions detoured round the cluster. One
repair round at global route brought the worst slack to +1.89 ns (broadcast
+2.07 ns into u_quad0).

================================ =================== ======================
figure                           placement estimate  global route, repaired
================================ =================== ======================
setup WNS at ss                  +2.36 ns            +1.89 ns
broadcast into u_quad0           +3.40 ns            +2.07 ns
overflow                         not routed          14
================================ =================== ======================

The fix that followed is a placement region for the network in the top band
and a repair stage at global route ahead of the clock tree. Earlier trials
without soft blockages at the SRAM channel mouths let the output buffer flow
into the east channels and gave 2,379 overflows over the SRAMs.

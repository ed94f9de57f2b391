Top: global route and clock tree
================================

These runs take the placed top with the network in the top band through
global route, repair and the clock tree, on the partition's final views
(clock pin 11 fF, internal clock latency 2.05 to 2.26 ns at ss).

Repair at global route
----------------------

The first repair at global route crashed as soon as ``repair_design`` resized
a cell::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

It crashed the same way outside an incremental route. Global route had
skipped the clock net, which has 1,957 pins before the tree, and a resized
flop then dirtied a net that the router did not hold. With the clock net
routed, the repair ran through.

The broadcast paths are much longer at global route than the placement
estimate shows. Every net between the top band and a partition runs up a
gap, since the partitions and SRAMs block met1 to met4, and the network in
the top band is now far from both gaps.

==================================== =========== =========== ===========
point                                setup WNS   setup TNS   broadcast
                                                             u_quad0
==================================== =========== =========== ===========
placement estimate                   +0.62 ns    0           +1.19 ns
global route, before repair          -7.13 ns    -116.2 ns   -4.77 ns
after repair (same routes)           +0.13 ns    n/a         n/a
global route again after repair      -3.76 ns    -43.3 ns    -3.75 ns
==================================== =========== =========== ===========

The repair met setup on the routes it was given. Routed again in full, the
broadcast nets took other paths, and a buffer was left driving 0.94 pF of
wire (``wire9622``, then 3.8 ns on ``place7585``). The routing stage therefore
repairs inside an incremental route, so that only the touched nets move.

Clock tree
----------

The tree builder took the 48 clock gates as macros and built the free flops'
tree apart from them. In the first trial the clock port's own driver carried
1.3 mm of wire to the tree's root (1.6 ns, 2.1 ns slew) and the gated flops
came out up to 3 ns ahead of the free ones (latency 1.51 to 5.93 ns). A root
buffer at the pin and ``-balance_levels`` brought each gate's branch within
0.5 ns of the free flops' mean.

The SRAM clock pins are taken off the net before the tree and hung on the
nearest leaf of the free tree afterwards (50 to 170 um away). A first
version also took gated leaves, which would have stopped an SRAM's clock
with its capture gate, so only leaves behind buffers alone are used now.

One ``clkbuf_16`` at the cluster's centre drives the four partition clock
pins. With the partition's 2.26 ns inside, its flops sit near the free
flops' mean, and the clock delay cell (0.88 ns) that the balance adds only
where a whole cell fits was not needed there.

======================================= ============
figure (placement estimate, both RC)    after tree
======================================= ============
free flops' mean arrival                4.33 ns
partitions' flops (pin + 2.26 ns)       3.64 ns
latency range                           1.21 to 4.71 ns
setup WNS / TNS at ss                   -0.96 / -0.96 ns
hold WNS at ff                          +0.01 ns
======================================= ============

The spread of 3.5 ns lies inside the gated branches of ``u_stream_out``,
whose trees the builder made with two levels for 34 flops spread along the
top band. The one setup miss is the sample select into
``u_network.sample_stage``, which now crosses from the memory ports to the top
band.

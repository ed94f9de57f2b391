Top: network placement and scan
===============================

The first placed top put ``vdsp_network`` in the east gap. At global route the
broadcast into ``u_quad0`` then missed setup by 1.10 ns, because the select
sat on the far side of the cluster from ``u_quad0``'s west pins. The floorplan
of the specification puts the network in the top band above the cluster's
vertical channel, at equal distance from both gaps, and we moved it there.

Network placement
-----------------

The network's cells are the registers named ``u_network.*`` and every gate
between ``move_data`` and ``broadcast_data`` (the fan-in of the four
partitions' ``broadcast_data`` pins, 152 cells). We tried two ways of holding
them in a 200 x 80 um box above the channel.

- A fence region (``dbRegion``, exclusive) made the placer diverge at its
  first step. The log showed the region's fixed area as 1.2 mm2 in a box of
  0.016 mm2, so the macros were counted inside it::

      [INFO GPL-0017] Fixed instances area:       1217303.741 um^2
      [INFO GPL-0019] Utilization:                    -0.197 %
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

- Cells spread over the box and locked through global placement worked,
  once they were placed after the taps. Placed before them, tapcell moved
  two taps off the site grid and ``check_placement`` stopped the run
  (DPL-0006, ``TAP_TAPCELL_ROW_751_left_8873``).

Scan
----

The 4,656 top flops are swapped for ``sky130_fd_sc_hd__sdfxtp_1`` in the
floorplan stage and stitched after global placement. West and east halves by
x, each split into a south and a north chain by y, give four chains of 1,164
flops, ordered nearest first from their ``scan_in`` pin. A chain never ends on
a flop that drives a port or on the reset pin register. The buffers and the
tie cell that drove ``scan_out[11:8]`` low are removed. The clock gates already
take ``scan_en`` from the RTL.

The floorplan check now finds all twelve chains::

    PASS  scan chains: 12 complete from scan_in to scan_out, target 12
    FLOORPLAN PASS

``tests/scan_shift_top.sh`` shifts 3,600 random bits through the netlist with
the kit's cell models, the partitions replaced by two shift registers of their
chain length. On the final routed netlist it passes with the partition's
chain length of 665 from its final netlist, and on a netlist of the placed
top with the scan input of the middle flop of chain 8 cut it failed as it
must::

    SCAN PASS: chains 8 to 11 of 1164, 1164, 1164 and 1164 flops, chains 0 to 7 of 665, 3492 bits shifted

    SCAN PASS: chains 8 to 11 of 1164, 1164, 1164 and 1164 flops, chains 0 to 7 of 1200, 3600 bits shifted
    cut the scan input of u_sequencer.g_generator[0].u_generator.step[9]$_SDFFE_PN0P_
    SCAN FAIL: 1261 bits out of place

Placement results
-----------------

The placement estimate now uses the slow and fast corners' RC, scaled from
the kit's calibre rules, where the first run used the platform's nominal
values. The figures below come from the run on the partition's earlier
views; the placement on its views of 03:50 was not reported on its own.

============================== ================ ================
figure                         first placement  network and scan
============================== ================ ================
own logic cells                17,401           18,059
setup WNS at ss (estimate)     +2.36 ns         +0.62 ns
broadcast into u_quad0         +1.19 ns         see below
hold WNS at ff (ideal clock)   +0.13 ns         +0.12 ns
floorplan check                PASS (no scan)   PASS (12 chains)
============================== ================ ================

The worst placed path now runs from ``u_sequencer.sample_select`` through the
sample select into ``u_network.sample_stage``, which moved with the network
into the top band, away from the memory ports.

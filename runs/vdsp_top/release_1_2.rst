Release 1.2 layout: runs release_i, r12 and eco_3_trial
========================================================

Run release_i
-------------

The build folder of the earlier runs was not on this machine, so the
release 1.1 part of ``make signoff`` ran again on a clean clone of 83548a2
(6 threads, 12:47 to 15:25): both levels from the RTL, quad_full and
top_full, both scan shifts with their fault runs, four-state, flat timing,
both view comparisons with the planted arc, keep-out, network and floorplan
checks. The steps ran in three parallel groups in place of one make, each
after the step it reads. Every step passed::

    SIGNOFF PASS vdsp_quad: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vdsp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FLAT TIMING PASS
    PASS  starting utilization: 50.13% of the core at the floorplan (148,668 um2 of cells, taps excluded, in 296,547 um2), target 50% within 1 point

The partition's final database is equal to release_h's. The top's final
database differs by checksum (45208e30... against 9a7a8e5d...), with every
figure equal: setup +0.063 ns at ss, hold +0.070 ns at ff, flat skew 0.619
and 0.218 ns, 260,970 um2, 182.90 mW, and the record check passed. From the
same build folder, run from the project's root so that the lock is
compared, ``signoff run --release`` gave SIGNOFF PASS for vdsp_quad (29
checks, quad_release) and for vdsp_top (top_release).

Run r12
-------

``make r12-final`` at 941b528 on a clean clone, with release_i's partition
and its synthesized top, 6 threads, 15:08 to 16:46. The first try at
63e2853 stopped in the floorplan::

    Error: floorplan.tcl, 412 network table: _12258_ is not a network cell of this netlist

Synthesis of the patched sources numbers the network's cells otherwise (the
same buffer is _11705_), so flow/release_1_2/network_names.py now gives the
95 network cells the table's names before the floorplan, matched by their
fan-in cones (95 of 95; 180 cells renamed). Global route then needed 43
congestion iterations and ended with no overflow. After detailed route one
network net, from ``_12272_`` to ``_12277_`` 22 um apart, had 2,773 um of
wire, which put broadcast_data[13] at -5.98 ns. The top's first ECO round
sized the driver and routed the net again (64 um), and the second round
started at +0.134 ns and +0.049 ns.

Sign-off top_12 (``signoff run signoff/vdsp_top_12.toml --record``, 26 min
on 6 threads) passed 30 checks and failed one::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 2 pins over; worst wire12557/A 1.644 ns (at most 1.5), wire12561/A 1.626 ns (at most 1.5)
      fail slew/shift/ss_100C_1v60: 2 pins over; worst wire12557/A 1.644 ns (at most 1.5), wire12561/A 1.626 ns (at most 1.5)
    PASS  frozen       4 of 4 items passed
    SIGNOFF FAIL vdsp_top_12 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record

Both pins are repair buffers at the far end of ring[22] and ring[30], about
1.7 mm from their driver, ``u_quad1``'s ring_out[6] and ring_out[14]. The
top's rounds cannot size a partition's driver, and repair_design found the
three violations in round 2 and changed nothing.

The own checks on the release 1.2 top: scan shift of every chain passes
(3,501 bits) and both fault runs fail, FOUR-STATE PASS on the patched RTL,
and flat timing::

    mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread
    func   ss_100C_1v60      0.134       0.000      0.289      0.000    9997  0.993   0.80   1.473
    func   ff_n40C_1v95      4.323       0.000      0.067      0.000    9997  0.364   0.80   0.544
    FLAT TIMING FAIL

The rest of the checks, run by hand with the same targets after flat
timing stopped ``make r12-checks``::

    FAIL func slow max scan_in: views +2.137 against flat +2.242 ns
    FAIL func slow max scan_out: views +2.426 against flat +2.325 ns
    VIEWS AGAINST FLAT (within 0.1 ns) FAIL
    TOP VIEW AGAINST TOP (within 0.1 ns) PASS
    KEEP-OUT PASS: no shape on any of 55 drawn layers and no cell inside
    broadcast_data\[13\]   6   240.0   3445.9  14.36  OVER
    NETWORK FAIL: 1 of 80 net trees longer than 1.25 x spanning tree + 50 um
    FLOORPLAN PASS

with the planted faults of the keep-out and the floorplan check failing
as they must. The view comparison's planted arc and the network check's
tighter limit did not run, since make stopped at the failing check before
them. broadcast_data[13] is the second
detour of detailed route at the congested centre in this run; its timing
passes. The floorplan check of the placed top (``top-place``) did not run.

The top's registers span 4.339 to 5.294 ns of clock latency at ss (release
1.1: 4.417 to 4.971), with the memory ports, the column select and the
reset distribution latest. The clock tree is a new draw of the same
scripts; its skew has not been worked on.

============================ ================= =================
figure                       release 1.1       release 1.2
                             (release_i)       (r12, top_12)
============================ ================= =================
setup at ss, sign-off        +0.063 ns         +0.134 ns
hold at ff, sign-off         +0.070 ns         +0.067 ns
slew misses at ss            0                 2 pins
clock-pin slew at tt         145.40 ps         140.40 ps
port skew                    0.226 ns          0.291 ns
flat skew at ss, ff          0.619, 0.218 ns   0.993, 0.364 ns
IR drop                      0.349%            0.348%
power at tt (estimate)       182.90 mW         182.55 mW
cell area                    260,970 um2       263,787 um2
synthesized top cells        15,298            15,274
============================ ================= =================

Trial eco_3_trial
-----------------

flow/release_1_2/eco.tcl, by hand on a copy of r12's final database with
its own slow extraction: a buf_8 beside each partition pin whose net
misses the slew limit, taking every load, with every other cell locked,
then incremental global route, detailed route, two antenna passes and fill
(6 minutes). Both slew misses cleared (0 slew and 0 capacitance misses at
ss, setup +0.69 ns in that session), but one antenna violation was left on
net11991, a network net beside the new buffers, which repair_antennas
would not mend since the net already had a diode (GRT-0243). The stage is
therefore not part of ``make r12-final``, and the view comparisons,
keep-out, network and floorplan checks ran on r12 as it stands.

Not run: ``signoff run --release`` on vdsp_top_12, which fails while its
two misses stand.

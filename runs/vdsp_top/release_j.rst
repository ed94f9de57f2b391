Run release_j: make signoff on a clean clone of 27cfe5c
=======================================================

``make signoff THREADS=6`` on a clean clone of commit 27cfe5c with an empty
build folder, 2026-12-26 22:08:24 to 2026-12-27 01:41:00 (3 h 33 min),
exit status 0. The run's last line::

    == 2026-12-27 01:41:00 make signoff: every step of every group passed

flow/signoff.sh ran the partition's flow and views and the top's synthesis
first (22:08 to 22:52), then three groups side by side, each step on 6
threads:

============= =============================================== ===============
group         steps                                           time
============= =============================================== ===============
partition     sign-off quad_full, scan shift and its fault     22:52 to 22:59
              runs, floorplan check
top           release 1.1's top to GDS, sign-off top_full,     22:52 to 01:25
              scan shift and fault runs, four-state; flat
              timing, both view comparisons and the planted
              arc, keep-out and its fault, network, placed
              top's floorplan check
r12           ``make r12-final`` (release 1.2's top with       22:52 to 01:41
              rounds 3 and 4), then ``make r12-signoff``
              (sign-off top_12 and every target of
              ``make r12-checks``)
============= =============================================== ===============

Sign-off
--------

::

    SIGNOFF PASS vdsp_quad: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vdsp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS vdsp_top_12: 31 passed; not applicable: lock, rebuilt, faults

The clone has no lock beside it, so these three runs compare none; the
release runs below, from the project's root, do.

========================== ============== ============== ==============
figure                     vdsp_quad      vdsp_top       vdsp_top_12
                           (quad_full)    (top_full)     (top_12)
========================== ============== ============== ==============
setup at ss                +0.051 ns      +0.063 ns      +0.137 ns
hold at ff                 +0.032 ns      +0.070 ns      +0.067 ns
clock-pin slew at tt       92.80 ps       145.40 ps      140.40 ps
port skew at ss            0.150 ns       0.226 ns       0.289 ns
IR drop                    0.017%         0.349%         0.348%
power at tt (estimate)     17.86 mW       182.90 mW      182.62 mW
cell area                  161,447 um2    260,970 um2    263,792 um2
synthesized cells          18,135         15,298         15,274
DRC markers, router        0, 0           0, 0           0, 0
========================== ============== ============== ==============

The top's figures are estimates for paths through the SRAMs, as the
sign-off command notes.

Own checks
----------

Partition::

    SCAN PASS: 665 and 664 flops, 1995 bits shifted
    SCAN FAIL: 663 bits out of place (fault run, must fail)
    SCAN FAIL: scan_en changed 2 times, 2 too close to a rising edge (fault run, must fail)
    PASS  starting utilization: 50.13% of the core at the floorplan (148,668 um2 of cells, taps excluded, in 296,547 um2), target 50% within 1 point
    FLOORPLAN PASS

Release 1.1 top::

    SCAN PASS: chains 8 to 11 of 1166, 1166, 1166 and 1166 flops, chains 0 to 7 of 665, 3498 bits shifted
    SCAN FAIL: 1188 bits out of place (fault run, must fail)
    FOUR-STATE PASS
    mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread
    func   ss_100C_1v60      0.063       0.000      0.302      0.000    9996  0.619   0.80   1.085
    func   ff_n40C_1v95      4.669       0.000      0.070      0.000    9996  0.218   0.80   0.391
    shift  ss_100C_1v60     21.905       0.000      0.302      0.000    9996  0.619   0.80   1.085
    shift  ff_n40C_1v95     23.340       0.000      0.070      0.000    9996  0.218   0.80   0.391
    FLAT TIMING PASS
    VIEWS AGAINST FLAT (within 0.1 ns) PASS    (worst scan_in, 0.073 ns; the moved reset_n arc fails as it must)
    TOP VIEW AGAINST TOP (within 0.1 ns) PASS  (worst m_axis_tready, 0.013 ns)
    KEEP-OUT PASS: no shape on any of 55 drawn layers and no cell inside
    KEEP-OUT FAIL: 1 shapes on 1 layers and 0 cells inside (planted shape, must fail)
    NETWORK PASS: 80 net trees within 1.25 x spanning tree + 50 um
    FLOORPLAN PASS (placed top)

Release 1.2 top::

    SCAN PASS: chains 8 to 11 of 1166, 1166, 1166 and 1167 flops, chains 0 to 7 of 665, 3501 bits shifted
    SCAN FAIL: 1190 bits out of place (fault run, must fail)
    FOUR-STATE PASS (patched RTL)
    mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread
    func   ss_100C_1v60      0.137       0.000      0.284      0.000    9997  0.677   0.80   1.144
    func   ff_n40C_1v95      4.484       0.000      0.067      0.000    9997  0.244   0.80   0.418
    shift  ss_100C_1v60     21.315       0.000      0.284      0.000    9997  0.677   0.80   1.144
    shift  ff_n40C_1v95     23.155       0.000      0.067      0.000    9997  0.244   0.80   0.418
    FLAT TIMING PASS
    func   slow   max    broadcast_data     2.694     2.675      -0.019  yes
    func   slow   max    scan_in            2.305     2.288      -0.017  yes
    VIEWS AGAINST FLAT (within 0.1 ns) PASS    (worst broadcast_data and move_data, 0.019 ns; the moved arc fails)
    TOP VIEW AGAINST TOP (within 0.1 ns) PASS  (worst m_axis_tready, 0.034 ns)
    KEEP-OUT PASS: no shape on any of 55 drawn layers and no cell inside
    NETWORK PASS: 80 net trees within 1.25 x spanning tree + 50 um
    FLOORPLAN PASS (placed top, final top)
    FLOORPLAN FAIL: 1 targets missed: keep-out clean (planted keep-out wire, must fail)

Equal to the earlier runs
-------------------------

Checksums (md5) of the final DEF and netlist, against the build folder of
release_i and r12_late_3, read after this run:

=============================== ================== ================== =======
file                            release_j          earlier run        equal
=============================== ================== ================== =======
vdsp_quad.def (final)           c8d8926a...        c8d8926a...        yes
                                                   (release_i)
vdsp_quad.v (final)             d3d2b719...        d3d2b719...        yes
vdsp_top.def, release 1.1       5894f29c...        5894f29c...        yes
                                                   (release_i)
vdsp_top.v, release 1.1         e3ca452f...        e3ca452f...        yes
vdsp_top.def, release 1.2       9aeefa97...        9aeefa97...        yes
                                                   (r12_late_3)
vdsp_top.v, release 1.2         d0c76dd1...        d0c76dd1...        yes
=============================== ================== ================== =======

The release 1.2 top's rounds 2 and 3 gave the same DEF as r12's and
r12_late_3's, and its route database is equal to r12's byte for byte. The
synthesized netlists differ only in their source-path attributes, which
name the clone's folder. The GDS files have the sizes of the earlier ones;
read record by record, they differ only in the library and structure dates
(184, 374 and 371 date records for the partition, release 1.1's top and
release 1.2's top), which the stream writer sets at each run. That reading
was a one-off script, not a check of the project's. The layout picture of
the release 1.2 top is byte for byte runs/vdsp_top/release_1_2.png.

The view comparison of release 1.2 is the same report as r12_late_3's. Its
worst group is broadcast_data and move_data at 0.019 ns, not scan_in's
0.017 ns, which the documents had given as the worst.

Release runs
------------

From the project's root on the same build folder, so that the lock is
compared, ``signoff run signoff/NAME.toml --release`` for each level:

::

    SIGNOFF PASS vdsp_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (quad_release, 3 threads)
    SIGNOFF PASS vdsp_top: 31 passed; not applicable: frozen, rebuilt, faults                       (top_release, 4 threads)
    SIGNOFF PASS vdsp_top_12: 32 passed; not applicable: rebuilt, faults                           (top_12_release, 6 threads)

Each started once its level's steps in make signoff had ended, the first
two before the run's end (quad_release at 23:25, top_release at 01:15,
top_12_release at 01:42); no later step of the run writes what they read.
A first quad_release from the clone's root, at 22:59, passed with the lock
not applicable, since the clone has none beside it, and was run again from
the project's root.

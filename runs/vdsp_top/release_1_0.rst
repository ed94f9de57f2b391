Release 1.0: run release_e
==========================

``make signoff`` on a clean clone of commit e9bccc1, with an empty build
folder and an empty home folder, on 6 threads (the default). It started at
13:10:54 and ended at 15:51:14 with exit status 0 (160 min 20 s; 450 min of
processor time). Times below are those of each step's last log, report or
folder, to the minute.

============================== =============== ===========================================
step                           ended           result
============================== =============== ===========================================
partition, synthesis to views  13:50           final DEF and netlist equal byte for byte
                                               to quad_ring_east
partition sign-off (quad_full) 13:54           SIGNOFF PASS, 28 checks
partition scan shift and fault 13:55           665 and 664 flops shifted; the fault runs fail
top synthesis to tree          14:03           floorplan, global placement, repair, detailed
                                               placement and tree databases equal byte for
                                               byte to those of top_route_sides
top global route               14:41           reports equal to those of top_route_sides:
                                               0 overflows, setup -0.38 ns before repair
top detailed route             15:11           0 router violations, 0 antenna nets
top ECO, two rounds, GDS       15:17           final DEF and netlist equal byte for byte to
                                               those of top_eco_two_round
top sign-off (top_full)        15:43           SIGNOFF PASS, 30 checks
top scan shift and fault       15:46           12 chains, 3,498 bits; the fault runs fail
four-state check               15:49           FOUR-STATE PASS
flat timing                    15:51           FLAT TIMING PASS
keep-out on the GDS and fault  15:51           KEEP-OUT PASS; the planted shape fails
============================== =============== ===========================================

The verdicts, as printed::

    SIGNOFF PASS vdsp_quad: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SCAN PASS: 665 and 664 flops, 1995 bits shifted; scan_en changed 2 times, 0 too close to a rising edge; ...
    SIGNOFF PASS vdsp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SCAN PASS: chains 8 to 11 of 1166, 1166, 1166 and 1166 flops, chains 0 to 7 of 665, 3498 bits shifted; ...
    SCAN FAIL: 1188 bits out of place; ...          (the fault run, as it must)
    FOUR-STATE PASS
    FLAT TIMING PASS
    KEEP-OUT PASS: no shape on any of 55 drawn layers and no cell inside
    KEEP-OUT FAIL: 1 shapes on 1 layers and 0 cells inside   (the fault run, as it must)

The lock check is not applicable in a clone outside the project's folder,
which has no lock file beside it; ``signoff lock`` in the project's folder
gave LOCK PASS (0 of 2 locked files missing or changed) on the same commit.

Top sign-off figures (top_full, equal to top_record8)
-----------------------------------------------------

========================== ==================
setup slack at ss          +0.506 ns
hold slack at ff           +0.059 ns (both modes)
clock-pin slew at tt       147.12 ps
port-register skew at ss   0.259 ns
flop skew at ss            0.492 ns
IR drop                    0.350% (6.29 mV)
power at tt                183.41 mW (6 mW for each SRAM assumed, estimate)
cell area                  261,683 um2
synthesised cells          15,298
wire length                2,903,635 um
DRC and LVS                clean
========================== ==================

Flat timing (runs/flat/release_e_summary.rpt)
---------------------------------------------

::

    mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread
    func   ss_100C_1v60      0.486       0.000      0.264      0.000    9996  0.492   0.80   0.944
    func   ff_n40C_1v95      4.743       0.000      0.059      0.000    9996  0.149   0.80   0.318
    shift  ss_100C_1v60     22.142       0.000      0.264      0.000    9996  0.492   0.80   0.944
    shift  ff_n40C_1v95     23.414       0.000      0.059      0.000    9996  0.149   0.80   0.318
    port budgets: 96 rows, 4 over budget; table in build/flat/boundary.rpt

The four rows over their budget split are the ring hop from partition 1
to 2, with +1.797 ns of slack (runs/flat/release_e_boundary.rpt).

Run after make signoff, in the same build folder
------------------------------------------------

- The floorplan checks, which ``make signoff`` of e9bccc1 does not run
  (later commits add them): ``make top-place`` wrote the top's report on its
  placed database (FLOORPLAN PASS, 16 items, among them the keep-out, the
  plain channels at 23.83 um and 12 complete scan chains), and
  flow/check_floorplan.py on the partition's global placement with
  ``--require-scan`` gave FLOORPLAN PASS (8 items).
- ``signoff run --release`` on each level, each with its own output folder:
  quad_release (SIGNOFF PASS, 28 checks) and top_release (see the run
  table).
- ``make flat-views``: the partition's views against flat timing, as in
  flat_record8 (19 of 22 timed groups at ss off by more than 0.1 ns;
  runs/flat/release_e_views.rpt). This stays pending.

Not run: metal density, flat timing at tt, signal integrity (as listed in
doc/integration.rst, Not run or not checked).

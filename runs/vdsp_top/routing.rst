Top: routing
============

The routing stage takes the tree through global route, one repair round on
the routed estimates inside an incremental route, and detailed routing on
met1 to met5. Macro LEF copies give every SRAM and partition input an
``ANTENNAGATEAREA`` of 0.06 um2, so that nets into the macros are held to the
antenna ratio.

Antennas
--------

The first run inserted diodes after global route with a ratio margin of 30%.
Global route had already hopped 1,289 nets up a layer (1,669 jumpers), and
845 nets still broke the margin. Legalising their diodes stopped the run::

    [INFO GRT-0302] Inserted 1669 jumpers for 1289 nets.
    [INFO GRT-0012] Found 845 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [ERROR DPL-0036] Detailed placement failed.

Twelve of the fourteen cells that found no site were diodes, beside macro
pins whose channels hold no rows. We took diode insertion out of the stage
for now, and the routed database is checked for antennas as it stands.

Global route
------------

Global route ended with 74 overflows, all near the top of the east gap
beside the cluster (met3 25, met4 48, met5 1)::

    Total          1773814        463448           26.13%             3 /  2 / 74
    bbox = (1959.6000, 1745.7000) - (1966.5000, 1752.6000)

======================================= ============ ============
figure (global route estimate)          before       after repair
                                        repair
======================================= ============ ============
setup WNS at ss                         -1.36 ns     +0.05 ns
hold WNS at ff                          -1.92 ns     -0.17 ns
setup WNS after the incremental route   n/a          -2.32 ns
hold WNS after the incremental route    n/a          -0.09 ns
worst slew after the incremental route  n/a          7.59 ns
======================================= ============ ============

The repair met setup on its estimate except one broadcast endpoint. Once the
incremental route had placed the new buffers' wires and the legaliser had
moved cells, setup was at -2.32 ns and a few nets had slews of up to 7.6 ns
(``load_slew11092``, ``wire11633``). These go to the ECO round on the extracted
layout.

Detailed routing
----------------

The first detailed route ran the router's default schedule. Its first pass
took about five minutes and left 12,117 markers, and the second pass ran at
the same pace::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 12117 violations.

At that pace thirty passes would not have ended in the time left, so we
stopped the run and routed again with global route held to ten rounds
against overflow (244 overflows left, against 74 after fifty rounds) and the
detailed router to two passes.

The repair in that second run stopped the incremental router after ten
minutes of ``repair_design``::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The routing stage now leaves repair to the ECO round on the extracted
layout. On the global route estimate it hands over setup at -1.67 ns
(TNS -9.58 ns) and hold at -0.06 ns.

The routed database (``build/vdsp_top/route.odb``) came out of the third pass
with 1,477 router markers, and ``check_antennas`` finds 1,158 nets (1,357 pins)
over the ratio::

    [INFO DRT-0199]   Number of violations = 10573.
    [INFO DRT-0199]   Number of violations = 1979.
    [INFO DRT-0199]   Number of violations = 1477.
    [INFO ANT-0002] Found 1158 net violations.

Not checked
-----------

- The ECO round with repair did not run: there was no time for its detailed
  route. The final database was written by the ECO stage with
  ``TOP_ECO_ROUNDS=0``, so it carries every miss above.
- The layout was made with the partition's views of 03:50. The partition
  wrote new views at 04:35 (obstructions moved by 0.77 um, antenna values
  added), and the top must be rerun from the floorplan on them.
- No sign-off run of the top was made.

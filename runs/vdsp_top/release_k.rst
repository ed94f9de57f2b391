Run release_k: both tops with the partition's pins protected
=============================================================

A measurement of the GDS of run release_j, with the metal and gates inside
the partitions and SRAMs, found nets over the technology LEF's antenna
limit that ``check_antennas`` passed: 9 on release 1.2's top and 5 on
release 1.1's, all on met3, for example::

    _12835_/B (net send_data[60]): 2132 on met3, against 400
    _18790_/B (net net7542): 2644 on met3, against 400
    _18647_/A2 (net net7683): 3262 on met3, against 2956
    u_quad1/load_data[21] (net net8230): 452 on met3, against 400

Cause
-----

The partition's abstract gave each pin the gate area of the cells on its
net and the diffusion of its drivers and diodes (flow/vdsp_quad/lef_antenna.py
before commit 6ff733c). ``send_data`` and ``store_data`` are partition
outputs, so the top took their drivers as joined at the pin's layer, while
in the GDS the driver reaches the pin only through met4 and the top's met3
has no discharge path until then (limit 400, not the diffusion limit).
net7542 and net7683 end on partition inputs (``load_data[5]`` and
``load_data[13]``), whose pins claimed the diodes inside. The partition's
own metal on each net was not counted at all.

A two-pin test macro showed that the installed ``check_antennas`` ignores a
``LAYER`` on ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` and ignores
``ANTENNAPARTIALMETALSIDEAREA``, so the abstract cannot say where the
metal joins. It now states 0.06 um2 on every signal input and no diffusion
on any pin (commit 6ff733c).

Runs
----

``make signoff THREADS=6`` on a clean clone of commit 6ff733c, from 12:10.
The partition group passed (SIGNOFF PASS, 28 checks, and the partition's
DEF and netlist are unchanged). The top's global route then found 1,482
violations. Five mixed rounds of ``repair_antennas`` put 1,453 jumpers on
1,060 nets and then diodes only, since the router inserts no jumper on a
net with a diode (GRT-0243): up to 45 diodes on a net, 4,040 in all. The
last incremental route at the centre then took a 26 um network net to
0.795 pF, and setup at global route fell to -28.35 ns::

    1    0.795   22.175   14.983   24.270 ^ _12308_/Y (sky130_fd_sc_hd__a221oi_2)
                                   -28.346   slack (VIOLATED)

The run was stopped in detailed routing. Commit c431bde runs five jumper
rounds alone and then one diode round, with a slew margin of 50% in the
repair after the diodes. ``make signoff`` was started again in the same
clone at c431bde at 14:09, so that the partition and the tops' stages up
to the clock tree were kept by their stamps.

=============================== ================= =================
figure                          vdsp_top          vdsp_top_12
=============================== ================= =================
violations at first check       1,482             1,531
jumpers (round 1, 2, 3 to 5)    1,453, 26, 0      1,409, 26, 0
diodes at global route          2,368             2,425
antenna nets after global route 286               273
setup at global route (estimate) -1.71 ns         -0.73 ns
antenna nets after routing      9                 8
antenna nets at the end         11                1
diodes in the final layout      4,068             4,323 (55 at most on a net)
setup after the ECO rounds      +0.260 ns         +0.596 ns
hold at ff                      +0.071 ns         +0.080 ns
cell area                       268,760 um2       269,980 um2
=============================== ================= =================

Release 1.1's top (top_full, ``signoff run`` in the group)::

    SIGNOFF FAIL vdsp_top (not signed off): 27 passed; failed: antenna, electrical, record
    fail nets: 11 nets break an antenna rule: ring[10] on met3 at u_quad1/ring_in[10] (ratio 699.07, at most 400.00), ring[15] on met3 at u_quad1/ring_in[15] (ratio 895.33, at most 400.00), ring[32] on met3 at u_quad3/ring_in[0] (ratio 698.40, at most 400.00) and 8 more
    fail slew/func/ss_100C_1v60: 17 pins over; worst wire9006/A 2.816 ns (at most 1.5), wire9351/A 2.366 ns (at most 1.5)
    fail cell_area_um2: 2.6876e+05, recorded as 2.6097e+05 (within 5.22e+03)

- All 11 antenna nets are ring hops across the plain channel, from one
  partition's ``ring_out`` to the next one's ``ring_in`` with no top cell
  between them, so the top sees the 0.06 um2 input and no driver, and no
  diode finds a row in the channel.
- wire9006/A ends an 866 um net along the network strip (net8126).
- The group stopped at this failure. Run by hand in the build folder
  after it: scan shift (3,498 bits) and the four-state check pass, and
  their fault runs fail; flat timing passes (setup +0.260 ns at ss, hold
  +0.071 ns at ff, skew 0.578 ns at ss and 0.229 ns at ff); keep-out (its
  fault run fails) and the network's 80 net trees pass. The view
  comparisons and the placed top's check were not run.

Release 1.2's top (top_12, ``signoff run`` in the group)::

    SIGNOFF FAIL vdsp_top_12 (not signed off): 27 passed; failed: frozen, antenna, electrical, record
    fail nets: 1 nets break an antenna rule: ring[46] on met3 at u_quad3/ring_in[14] (ratio 691.60, at most 400.00)
    fail slew/func/ss_100C_1v60: 18 pins over; worst _12260_/C1 2.402 ns (at most 1.5), ANTENNA_2147/DIODE 2.402 ns (at most 1.5)
    fail cell_area_um2: 2.6998e+05, recorded as 2.6379e+05 (within 5.28e+03)
    fail setup_slack_ns: 0.59598, recorded as 0.13666 (within 0.253)
    error run: frozen.start: there is no file build/vdsp_top/final/vdsp_top.odb

- ``ring[46]`` joins two partition pins with no top cell between them, so
  the top sees only the 0.06 um2 input and no driver. The slew misses are
  network cells at the centre and the diodes on their nets.
- The frozen check ran before release 1.1's top was built. Run again once
  it was (``signoff run signoff/vdsp_top_12.toml --only frozen``, out
  top_12_frozen) it passed, 4 of 4 items. flow/signoff.sh now starts
  ``make r12-signoff`` only once release 1.1's top is built.
- Flat timing of release 1.2 (``make r12-checks``, by hand in the same
  build folder) passed: setup +0.486 ns at ss, hold +0.080 ns at ff, skew
  0.592 ns at ss and 0.212 ns at ff. Scan shift (3,501 bits), the
  four-state check, the partition views against flat timing (worst
  0.014 ns, on scan_in and scan_out) and the top's views against its own
  timing, keep-out, the network's 80 net trees and the floorplan checks
  passed, and each fault run failed as it must.

The routed release 1.2 top is runs/vdsp_top/release_k_12.png.

GDS checks
----------

On release 1.2's merged GDS, flow/check_antenna_gds.py found one net over
the limit, with the partitions' own metal and gates counted (107 s, one
of the nine nets of the first measurement)::

    met3: 11661 nets, 1 violations, worst 437.1 against 400.0, ... _20759_/B (net store_data\[121\]) in vdsp_top

flow/check_pin_contact.py found that none of the 1,088 partition pin shapes
(4 x 272) has drawn contact between the top's wire and the partition's own
metal. The SRAMs' 116 pins have it. At ``u_quad3/broadcast_data`` bit 9,
for example, the top's met2 ends 0.21 um into the pin and the partition's
met2 jog starts 0.27 um further in, and only the pin datatype (69/16)
lies between them. The streaming (def2stream with the platform's layer
map) writes pins on datatype 16 only, so this holds for the GDS of every
earlier run as well (by reasoning; the GDS of release_j was not measured
here). The kit's deck pin_label_purposes_overlapping_drawing flags the
same shapes. The antenna check counts pin shapes as metal, as the mask
must have them (commit 49d9882; the check as ``make r12-checks`` ran it at
c431bde did not, and passed, since each partition net was apart from the
top's).

On release 1.1's merged GDS it found three nets over the limit, all on
partition inputs whose cells join the pin only above met3, so that on met3
the top's gate alone carries the top's metal (440 s)::

    met3   ratio    3277.7 limit   2947.8  gate 0.2475 um2  diffusion 0.8694 um2  ...  _18812_/B (net net7636)
    met3   ratio    3254.9 limit   2956.4  gate 0.2475 um2  diffusion 0.8910 um2  ...  _18799_/B2 (net net7588)
    met3   ratio    3246.1 limit   2947.8  gate 0.2475 um2  diffusion 0.8694 um2  ...  _18873_/A2 (net net7679)

``check_antennas`` passes them, with the abstract's 0.06 um2 added to the
gate. It passes none of the 11 ring hops that the GDS check, with the
partitions' own gates, passes. The pin contact check gave the same result
as on release 1.2's top: 0 of 1,088 partition pins, 116 of 116 SRAM pins.

Not run
-------

- Release 1.1's top: both view comparisons and the placed top's
  floorplan check.
- ``signoff run --release`` on any level, and the hand-off views.
- The GDS measurement of release_j's layouts with the new check.

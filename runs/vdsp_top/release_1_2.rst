Release 1.2 layout: runs release_i, r12, eco_3_trial and the late rounds
=========================================================================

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
would not mend since the net already had a diode (GRT-0243). The script
(flow/release_1_2/eco.tcl at commit e22b1a1) became the first part of
round 3 below.

Rounds 3 and 4: trial r12b and runs r12_late_1 to r12_late_3
-------------------------------------------------------------

Each of r12's four misses was traced on its own extraction before any
change:

- slew: the two ring nets are driven by the partition's pins across about
  1.7 mm; the top's rounds cannot size a partition's driver;
- flat skew: every late clock pin (13 registers and the clk1 pins of
  u_sram0 and u_sram1, 5.20 to 5.29 ns at ss against 4.30 for the earliest
  partition register) hangs below one branch of the west tap's tree, where
  ``repair_clock_nets`` had put two long-wire buffers (max_length10448 and
  max_length10447) in series behind a level-2 buffer at the west edge
  (3.797 ns at its output, 5.045 ns at max_length10447's);
- network: the six repair buffers of broadcast_data[13] (wire12511 to
  wire12516) follow the path of an earlier detour, 3,446 um in all, while
  each of their nets is as short as its own pins; the detour of the note
  above lies in the buffers' places, not in any one wire;
- views against flat: the offset is the same on every scan group of all
  four copies (0.105 ns; 0.072 ns in release 1.1), independent of the
  scan nets' lengths and of the clock slew at the partition pins (0.148
  and 0.150 ns). The port budgets of the SDC sit at the registers' mean
  clock arrival, which the view sessions take over the top's registers and
  flat timing over the partitions' registers too, and the two means stood
  0.192 ns apart (top 4.647 ns, partitions 4.455 ns): half of that, by the
  registers' shares, is the 0.1 ns seen.

flow/release_1_2 now holds the two rounds that mend these, run by
``make r12-final`` after the top's two rounds (round 2's database moves to
``eco_2``; round 3 reads its slow extraction, round 4 round 3's slow and
fast extraction and writes ``final``):

- round 3: a buf_8 beside each partition output over the slew limit (at
  the nearest point of the network strip, where it joins the region); the
  leaves more than 0.4 ns after the top registers' median fed again,
  through a clkbuf_16 beside a tree net of their own tap, early by every
  estimate; as many clkbuf_2 ahead of the partitions' clock buffer as
  bring the partitions, measured as cts.tcl measures them, nearest the top
  registers' mean (one); the repair buffers of every network tree over the
  network check's limit removed (the check names them); one incremental
  global and detailed route;
- round 4: each new clock feed delayed by whole clkbuf_2 to the other leaf
  drivers' median input on round 3's extraction; setup, hold and slew
  repair when anything misses; one diode_2 beside each pin that
  check_antennas marks, and a buffer whose pin still fails after its diode
  goes to the strongest size of its kind; fill.

Trial r12b (by hand on a copy of r12's final database) stopped twice in
round 3: global route gave GRT-0703 when the resizer's ``remove_buffers``
hung loads on a routed net, and when a pin left a net whose wire was gone;
the stray tree is now moved to a new net and the emptied nets go after
their cells. Then ``repair_antennas`` stopped with signal 11 in
setDiodeLoc after cells had been removed in the session, as it had on
every database of the former ECO, so round 4 places its own diodes.

Run r12_late_1 (``make r12-final`` with the rounds in one script, on r12's
build folder with eco_2 taken from r12's final database and its slow
extraction from eco_3_trial, 6 threads, 19:04 to 19:22) left one antenna
violation: net10440, 1 mm of clock wire into clkdly_929's clkbuf_2, read a
side-area ratio of 5,589 against 4,199 with one diode and 7,300 against
4,721 with three, each pass routing it otherwise. Its sign-off (stopped
during DRC) passed electrical and failed antenna on that net alone.

Run r12_late_2 split the rounds into late_rounds.tcl, round_3.tcl and
round_4.tcl, so that a change to round 4 leaves round 3's database
standing, and upsized the failing buffer: round 3's database was equal to
r12_late_1's (same DEF checksum) and round 4 left no antenna violation.
Its sign-off gave SIGNOFF PASS (31 checks, setup +0.141 ns at ss, hold
+0.067 ns at ff), and every own check passed but flat timing: flop skew
1.446 ns at ss. The re-fed leaves had their new buffers at the leaves,
drawing long wires from their feeds, and came about 0.4 ns later than
estimated (5.17 to 5.65 ns), and one feed was the south tap's level-1 net,
whose loading put u_port7's address registers and reset_west_n at
5.78 ns.

Run r12_late_3 (the committed scripts, ``make r12-final`` on a copy of the
build folder, 6 threads, 20:07 to 20:20) feeds the late leaves from their
own tap's tree (the west tap's level-1 net for leaf 28 and the split leaf,
a level-2 net for leaves 23, 26 and 27), with the new buffer beside the
feed's driver, and round 4 put two clkbuf_2 ahead of each new buffer (its
leaf drivers measured 4.184 and 4.123 ns against a median of 4.558 ns).
Round 3 also placed the two partition-output buffers, one clkbuf_2 ahead of
clkbuf_cluster, and removed max_length10447 and the six repair buffers of
broadcast_data[13]; round 4 found no setup, hold or slew miss, gave one
diode and upsized clkdly_929 to clkbuf_16, and left no antenna violation.

Sign-off top_12 (``signoff run signoff/vdsp_top_12.toml --record``, 6
threads) on r12_late_3::

    PASS  electrical   0 pins over the slew limit at any corner (worst u_sram5 addr0[6], 1.148 ns at ss)
    PASS  antenna      0 nets break an antenna rule
    PASS  clocks       clock-pin slew 140.4 ps at tt; port skew 0.289 ns at ss
    PASS  slack        setup +0.137 ns at ss, hold +0.067 ns at ff
    PASS  ir           0.348% (6.27 mV) on VDD
    PASS  drc          236 KLayout rules, 0 markers
    PASS  lvs, equiv, bench (15 of 15), gatesim (24 of 24), mutants, frozen (4 of 4)
    SIGNOFF PASS vdsp_top_12: 31 passed; not applicable: rebuilt, faults, record

The project's own checks on r12_late_3, each with the targets of
``make r12-checks``::

    SCAN PASS: chains 8 to 11 of 1166, 1166, 1166 and 1167 flops, chains 0 to 7 of 665, 3501 bits shifted
    (both fault runs fail: 1190 bits out of place; scan_en 30.000 ns before an edge)
    FOUR-STATE PASS (patched RTL)
    mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread
    func   ss_100C_1v60      0.137       0.000      0.284      0.000    9997  0.677   0.80   1.144
    func   ff_n40C_1v95      4.484       0.000      0.067      0.000    9997  0.244   0.80   0.418
    shift  ss_100C_1v60     21.315       0.000      0.284      0.000    9997  0.677   0.80   1.144
    shift  ff_n40C_1v95     23.155       0.000      0.067      0.000    9997  0.244   0.80   0.418
    FLAT TIMING PASS
    func   slow   max    broadcast_data     2.694     2.675      -0.019  yes
    func   slow   max    scan_in            2.305     2.288      -0.017  yes
    func   slow   max    scan_out           2.247     2.260      +0.013  yes
    VIEWS AGAINST FLAT (within 0.1 ns) PASS
    TOP VIEW AGAINST TOP (within 0.1 ns) PASS
    (the moved arc fails the comparison as it must)
    KEEP-OUT PASS: no shape on any of 55 drawn layers and no cell inside
    NETWORK PASS: 80 net trees within 1.25 x spanning tree + 50 um
    FLOORPLAN PASS (placed top and final top; the planted keep-out wire fails)

The top's registers now span 4.333 to 5.010 ns of clock latency at ss and
the partitions' 4.450 to 4.755 ns (mean 4.638 and 4.605 ns).

Global route's ``-start_incremental`` had written its congestion report to
files with unreadable names in the project's root during these runs, so
commit 64fbe33 names the file in both rounds. ``make r12-final`` at 64fbe33
then ran both rounds again on a copy of r12_late_3's build folder (6
threads, 20:48 to 21:01): round 3's database and the final DEF and netlist
are equal to r12_late_3's by checksum, and no such file was written.

============================ ================= ================= =================
figure                       release 1.1       release 1.2, r12  release 1.2
                             (release_i)       (top_12 of r12)   (r12_late_3)
============================ ================= ================= =================
setup at ss, sign-off        +0.063 ns         +0.134 ns         +0.137 ns
hold at ff, sign-off         +0.070 ns         +0.067 ns         +0.067 ns
slew misses at ss            0                 2 pins            0
antenna nets                 0                 0                 0
clock-pin slew at tt         145.40 ps         140.40 ps         140.40 ps
port skew at ss              0.226 ns          0.291 ns          0.289 ns
flat skew at ss, ff          0.619, 0.218 ns   0.993, 0.364 ns   0.677, 0.244 ns
views against flat, worst    0.073 ns          0.105 ns          0.019 ns
network trees over limit     0                 1                 0
IR drop                      0.349%            0.348%            0.348%
power at tt (estimate)       182.90 mW         182.55 mW         182.62 mW
cell area                    260,970 um2       263,787 um2       263,790 um2
============================ ================= ================= =================

From the project's root, so that the lock is compared, ``signoff run
signoff/vdsp_top_12.toml --release`` on the same build folder (run
top_12_release)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS vdsp_top_12: 32 passed; not applicable: rebuilt, faults

runs/vdsp_top/release_1_2.png is the layout picture of r12_late_3's final
database (flow/vdsp_top/layout_image.py).

ECO of release 1.2 on the rebuilt release 1.1 top
=================================================

Run eco_make_12 applied the release 1.2 patch to the top's final database in
the build folder of release_h (``make signoff`` of release 1.1 from a clean
clone; the final database is equal to release_h's by checksum), with
``make eco-final`` at 6 threads in 40 minutes. Run eco_signoff_2 signed it off
with signoff/vdsp_top_eco.toml, and the project's checks of the ECO'd top
ran beside it. The picture eco_signoff_2.png marks in red the cells that the ECO
added.

The stages, from the logs::

    patch: 393 cells added (1 registers), 123 pins moved, 296 cells disconnected
    reused nets isolated by a buffer: 146
    [INFO RSZ-0039] Resized 29 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 10 nets.
    nets routed again: 1110
    antenna pass 1: 17 pins on 17 nets get a diode
    before repair: setup -1.377 ns, hold 0.072 ns
        final |       0 |       6 |        1 |      0 |     0 |    +0.0% |    0.050 | ...
    nets routed again after repair: 205
    antenna pass 1: 4 pins on 3 nets get a diode
    dead cells removed: 296, with 295 empty nets

The new register ``u_stream_out.slot_status[31]`` went into chain 8 ahead
of ``u_sequencer.status_word[8]`` and onto the clock leaf
``clknet_leaf_85_clknet_clkbuf_tap_band_regs`` (slowest sink 0.119 ns at ss
before the ECO).

Sign-off took 21 minutes at 8 threads and gave SIGNOFF FAIL: 30 checks
passed (DRC, LVS, equiv, rtl, gatesim, frozen and goals among them), and
electrical and record failed. Record had no row for the ECO's configuration
yet; the rows are now added from this run. Electrical is listed in
signoff/pending::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/ss_100C_1v60: 10 pins over; worst _17832_/A1 1.599 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_stream_in.config_word[28]$_DFF_P_/Q 206 fF (at most 194.1)
    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed

All eleven pins are on one frozen net, the output of
``u_stream_in.config_word[28]``, which the patch reuses for the request
queue's new data inputs through its isolation buffer ``eco_isolate_74``. The
buffer stands at the driver, so the old net only gained the buffer's pin and
a short stub, but the net was close to its limit before the ECO, and the
repair round leaves every old net alone. Sizing up such a driver in place,
where the wider cell fits, is the fix to try next.

============================ ================= ===========================
figure                       release 1.1       release 1.2 ECO
                             (release_h)       (eco_signoff_2)
============================ ================= ===========================
cells added, removed, moved  none              548, 295 (and a diode), 0;
                                               none resized
nets rerouted                none              1,334
setup at ss, sign-off        +0.063 ns         +0.046 ns
hold at ff, sign-off         +0.070 ns         +0.072 ns
clock-pin slew at tt         145.40 ps         145.37 ps
port skew                    0.226 ns          0.235 ns
IR drop                      0.349%            0.349% (6.29 mV)
power at tt (estimate)       182.90 mW         183.00 mW
cell area                    260,970 um2       262,428 um2
flat setup at ss, hold at ff +0.063, +0.070 ns +0.046, +0.072 ns
flat skew at ss, ff          0.619, 0.218 ns   0.638, 0.224 ns
============================ ================= ===========================

The project's checks of the ECO'd top all passed: the scan shift of every
chain with its fault run failing, the four-state check on the patched RTL,
flat timing (FLAT TIMING PASS, 8 of 96 boundary rows over their budget split
as in release 1.1), the partition views against flat timing and the
ECO'd top's hand-off views against its own timing (both PASS, every group
within 0.1 ns), the keep-out on its GDS with the planted shape failing, the
network's net lengths with the 0.8 limit failing, and the floorplan check
on the routed database, whose planted met2 wire in the keep-out fails it.
``make eco-handoff`` wrote the ECO'd top's views in 5 minutes.

eco_make_12 ran every ECO stage in a fresh build folder. One edit landed
while it ran, in the last stage's script (the legaliser pass before the
fill, which this run used); the stage before it used the script without
that pass, which only the last stage runs.

Not run: the clean ``make signoff`` that rebuilds release 1.1 and runs the
ECO in one go, and ``signoff run --release`` on any configuration of release
1.2.

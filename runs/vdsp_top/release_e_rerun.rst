Run release_e_rerun: release 1.0 on a second machine
====================================================

``make signoff`` of commit 235032d (the design and flow of release 1.0, commit
e9bccc1, with later record commits only) on a clean clone, with an empty build
folder and an empty home folder, on 6 threads, on a machine other than the
one that ran release_e. The clone sat beside the locked limits, so the lock
check applied at both levels. Exit status 0 after 6,655 s (111 min).

Every verdict passed: SIGNOFF PASS for vdsp_quad (29 checks) and vdsp_top (31
checks), scan shift of both levels with its fault runs failing, FOUR-STATE
PASS, FLAT TIMING PASS, KEEP-OUT PASS with its planted shape failing, and
FLOORPLAN PASS at both levels. ``make flat-views``, ``make handoff`` and
``signoff run --release`` were not run on this build.

What repeated
-------------

- The partition: final DEF and netlist have the checksums of release_e
  (c8d8926a..., d3d2b719...), and its sign-off figures are equal (setup
  +0.051 ns at ss, hold +0.032 ns at ff, 161,447 um2).
- The top's floorplan database (acb1e65f..., as top_route_sides and
  release_e), so the committed table of network places was applied.
- The top's global placement database (78cb18d7...). The run's notes say
  that global placement did not repeat, but its checksum is the one that
  release_e's build folder gives for the same file.

What did not
------------

The top's final DEF (25ceabda...) and netlist (67386ec8...) differ from
release_e's (200f8a30..., caa5015d...). No checksum was taken of the stages
between global placement and the final database, so the first stage that
differs (repair, detailed placement, the tree or global route) is not
known. The global route needed 56 of its 60 congestion iterations
(release_e: 37), with setup -0.80 ns on ``m_axis_tlast`` before repair
(release_e: -0.38 ns). The overflows along the way sat at the cluster's
centre beside the network and the partitions' corner pins.

After routing, ``broadcast_data`` from the network's final NAND (``_12317_``)
to u_quad1 and u_quad2 runs through six repeaters (``wire11682`` to
``wire11687``), about 2.5 ns at ss.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release_e
     - release_e_rerun
   * - top setup at ss
     - +0.506 ns
     - +0.290 ns
   * - top hold at ff
     - +0.059 ns
     - +0.054 ns
   * - clock-pin slew at tt
     - 147.12 ps
     - 147.68 ps
   * - port-register skew at ss
     - 0.259 ns
     - 0.231 ns
   * - IR drop
     - 0.350%
     - 0.350%
   * - power at tt
     - 183.41 mW
     - 183.58 mW
   * - top cell area
     - 261,683 um2
     - 262,437 um2
   * - flat setup at ss
     - +0.486 ns
     - +0.113 ns
   * - flat skew at ss and ff
     - 0.492 and 0.149 ns
     - 0.489 and 0.169 ns
   * - boundary rows over their budget split
     - 4 of 96
     - 8 of 96

The worst flat path at ss is ``u_quad3/low_slice_m[0]`` to a register-file
entry of u_quad2, through the network. The eight boundary rows over their
budget split are the broadcast into u_quad1 and u_quad2 (9.412 ns outside
against 7.4 ns), ``move_data`` from u_quad3 (7.661 ns) and the ring hop from
partition 1 to 2.

So the byte-for-byte repeats that release 1.0 quoted hold on one machine
only. The table pins the floorplan, and global placement repeated too; the
later stages, the global router's congestion iterations among them, still
decide the centre, and on this draw
the centre's margin was a few hundred picoseconds. Trials of a new centre
follow in centre_trials.rst.

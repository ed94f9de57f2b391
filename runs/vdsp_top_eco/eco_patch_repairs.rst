ECO of the input-stream repairs (eco_make_13)
=============================================

The release 1.2 patch gained two repairs of the input stream: a delayed
stream write now holds loads and stores at issue, and a sample at a full
window drops while a windowed load that the window can never satisfy waits
at D (doc/design_review.rst, R32 and R33). We ran ``make eco-final`` at
commit 63e2853 on the release 1.1 top that run ``release_i`` rebuilt, with
the patched RTL synthesized with the top's settings (6 threads).

The netlist patcher stopped before the patch round::

    old: 24909 cells, new: 15286 cells (7.0 s)
    round 1: 323 end points changed, 1725 cells added, 1789 removed (8.9 s)
    round 1: reg:u_sequencer.landing_from_6[1]/D differs under a counterexample over 149 inputs
    ...
    round 9: 331 end points changed, 1762 cells added, 1849 removed (40.7 s)
    round 9: reg:u_sequencer.landing_from_6[0]/D differs under a counterexample over 149 inputs
    patch_netlist: a counterexample split no match, so the proof cannot converge

Both repairs change the sequencer's issue condition, and the patcher
rebuilds the cone of every register input that the issue reaches (the
landing registers, loop counters, pending stores and the pipeline). The
patch grew from 123 end points and 393 cells to about 330 end points and
1,760 cells, with about 1,850 dead, which is a new synthesis of the
sequencer's control rather than an ECO. The proof did not converge because
a counterexample split no class of candidate nets. A patch of a few gates at
the issue net itself would need a search for rectification points inside the
old logic, which the patcher does not have.

Release 1.2 is therefore laid out as a top of its own from the patched
sources with the top's flow (``make r12-final``), and the ECO flow in
flow/eco stays in the tree as it ran at commit e06a5d4 (runs eco_make_12 and
eco_signoff_2 of the read-and-clear patch alone), outside make and CI.

============================ ========================= =====================
figure                       read and clear alone      with the repairs
                             (eco_make_12)             (eco_make_13)
============================ ========================= =====================
changed register inputs      123                       about 330
patch cells added, dead      393, 296                  about 1,760, 1,850
proof                        converged                 did not converge
============================ ========================= =====================

Not run: the patch round and everything after it.

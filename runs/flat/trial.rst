Flat timing: first run with an unfinished top
=============================================

Sign-off times each level alone, so the flat run reads the partition's and
the top's netlists and parasitics in one sta session for each mode and
corner, links the top with four hierarchical copies of ``vdsp_quad``, and
applies the top's SDC with propagated clocks. The partition's whole sign-off
run had finished, the top's had not, so the top came from its placed
database. Every figure below that involves the top is an estimate from an
unrouted layout and says nothing about sign-off.

========= ============================================ ============================================
level     netlist                                      parasitics
========= ============================================ ============================================
vdsp_quad sign-off's ``final.v`` (whole run)           sign-off's extraction, ss and ff
vdsp_top  ``placed.odb`` with a quick clock tree of    placement estimate, the partition flow's
          our own, no hold repair                      layer RC scaled per corner, met2 and met3
========= ============================================ ============================================

The top had no clock tree, and with one unbuffered clock net the flop
latencies ran from 19 to 51 ns, so we built a tree on a copy of the placed
database (``make flat-trial-views``). A first tree that balanced the macros'
Liberty insertion delays added 160 delay buffers and 10 ns of skew, so the
trial tree ignores insertion delay. Before the partition's sign-off run
existed, the same run on the partition's routed database and its flow's
extraction gave the same worst slacks within 1 ps.

Sign-off's partition extraction uses the divider ``|``, because its flat
names hold slashes. Read as it is, it gave 607,620 warnings of names not
found, and the session stopped on 67,936 loaded nets without parasitics. The session now
reads a copy with the slashes escaped and the divider ``/``, which annotates
every loaded net.

Results
-------

::

    mode   corner        setup WNS   setup TNS   hold WNS   hold TNS   flops   skew   limit  spread
    func   ss_100C_1v60      0.321       0.000     -0.923   -608.405    9988  2.819   0.80   3.287
    func   ff_n40C_1v95      4.700       0.000     -0.434   -407.081    9988  1.019   0.80   1.192
    shift  ss_100C_1v60     22.959       0.000     -0.923   -608.405    9988  2.819   0.80   3.287
    shift  ff_n40C_1v95     23.734       0.000     -0.434   -407.081    9988  1.019   0.80   1.192

Skew counts each flip-flop at the midpoint of its early and late clock
arrival, as the port budgets do. The spread is the latest late arrival less
the earliest early one, with the 5% derates in it.

Setup is met in both modes. The worst path is inside each copy (operand
register through the multiplier to ``partial_low[23]``, +0.32 ns at ss).
The run fails on hold and on clock skew, and both come from the clock.

==================== ============== ==============
clock arrival (ns)   ss_100C_1v60   ff_n40C_1v95
==================== ============== ==============
top flops, mean      4.45           1.65
top flops, range     3.27 to 5.10   1.22 to 1.90
partition clock cell 3.39 to 3.52   1.27 to 1.33
partition flops      5.58 to 6.09   2.08 to 2.24
skew, both levels    2.82           1.02
==================== ============== ==============

The partition's own tree is tight (0.22 ns at ss, 0.08 ns at ff, as its
sign-off run reports), but it adds about 2.3 ns at ss and 0.85 ns at ff
behind its clock pin, and the trial top tree does not make up for it. Every
path from a top flop into a partition then sees a late capture clock. The
worst hold path is ``u_reset.reset_quad_n[3]`` into ``u_quad3`` (-0.43 ns at
ff, -0.92 ns at ss). The top's own spread of 1.8 ns at ss belongs to the
trial tree, not to the top flow.

Port budgets
------------

Of the 88 rows of the boundary table (``trial_boundary.rpt``), 21 exceed the
budget, all with positive flat slack:

- ``store_data`` takes 3.3 to 4.0 ns outside against 2.0 ns in every copy.
  About 1.9 ns of it is the capture flop's clock arriving ahead of the
  partition's mean (``u_port2.write_data`` at 3.82 ns against 5.71 ns).
- ``operation`` into ``u_quad1`` and ``u_quad2`` takes 4.9 ns against 3.0 ns.
  The placed top drives ``sample_select`` through five placement buffers with
  slews near 1 ns, ahead of the partition's hold buffer at its pin
  (``u_quad1/hold1943``, 1.43 ns).
- ``scan_in`` and ``scan_out`` take 6.0 to 8.2 ns in func against 3.0 ns.
  This is no estimate: the top's SDC gives the test pins 6.0 ns in func, and
  the scan flops' SCD setup is timed with ``scan_en`` at 0. In shift all are
  within 22 ns except ``scan_out`` of ``u_quad3`` (22.2 ns).

``broadcast_data`` (6.5 to 8.0 ns) and ``move_data`` (6.5 to 7.3 ns) hold
their 9.0 ns budgets, and the ring hops take 2.4 to 5.0 ns against 6.4 ns.
``quad_index`` has no timed path because the top ties it.

::

    mode   group           copy     dir  budget  outside  inside  setup slack  held  hold slack
    func   operation       u_quad1  in      3.0    4.936   1.976        5.366  NO         0.018
    func   broadcast_data  u_quad1  in      9.0    7.229   2.867        2.182  yes       -0.131
    func   move_data       u_quad0  out     9.0    6.924   3.749        1.605  yes        1.324
    func   store_data      u_quad1  out     2.0    4.012   1.781        6.485  NO         1.160
    func   scan_in         u_quad1  in      3.0    6.328   2.555        3.395  NO         0.205

Checks of the script
--------------------

- ``make flat-fault`` removes ``u_quad3`` from a copy of the top netlist. All
  four sessions stop with ``u_quad3 is missing or is no linked copy of
  vdsp_quad``, the summary reports four incomplete sessions, and the run exits
  with an error, which the target expects.
- A partition extraction with one broken line stops the session with the
  reader's syntax error, and a top netlist with two cells that no Liberty
  holds stops it with ``2 instances have no Liberty cell``.
- With ``FLAT_SKEW_LIMIT=3.0`` the skew failures drop out and the hold
  failures remain.

Not checked
-----------

- The top's sign-off netlist and extraction, which do not exist yet.
- A run that passes: every run so far fails on hold and skew, so the exit
  status was only seen non-zero.
- Signal integrity and the typical corner, which the flat run leaves out.

vdsp_quad sign-off
==================

Every check runs on the final database and GDS, in modes ``func`` and
``shift`` at ss_100C_1v60 (max RC), tt_025C_1v80 and ff_n40C_1v95 (min RC),
with parasitics that sign-off extracts itself. The final run is OPEN: every
check passes or does not apply, and the one open item is the record of the
figures in ``runs/signoff.csv``, which a run with ``--record`` writes.

Run 1: unread operation bits
----------------------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 6 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": operation[18], operation[19]

``operation[19:18]`` is ``mv_sel[3:2]``, which picks the partition at the
top's network. The operation bus is one for all four partitions, and the
slices use ``mv_sel[1:0]`` only, as the RTL's port comment says. The two
bits are now listed under ``[[allow]]`` with that reason. Setup (+0.061 ns)
and hold (+0.100 ns) agreed with the flow's own extracted report to the
picosecond.

Run 2: the flow and sign-off 60 ps apart
----------------------------------------

The second build failed only ``record``, but the flow's final report read
+0.127 ns of setup where sign-off read +0.068 ns, and a mean clock latency
of 2.176 ns against 2.255 ns. Running the same report script by hand gave
sign-off's numbers. The difference was the environment: the SDC dropped
``set_driving_cell`` whenever ``QUAD_VIEWS`` was set, which was meant for
the view sessions, and the top's make rules export ``QUAD_VIEWS`` to every
recipe. Every stage run through make had timed the inputs, the clock pin
included, with ideal edges.

The switch is now a Tcl variable that only the view sessions set. The SDC
is in every stage's stamp, so the partition was rebuilt from the
floorplan. Global placement then read -0.26 ns where it had read +0.24 ns,
and detailed placement repaired that to +0.21 ns. The same clash would have
dropped the drivers inside sign-off too, had it been started from make.

Final run
---------

.. code-block:: text

   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN vdsp_quad (not signed off): 27 passed; open: record; not applicable: frozen, macros, rebuilt, levels, goals, faults

========================= ============== ============== ==============
slack, ns (setup / hold)  ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
========================= ============== ============== ==============
func                      0.161 / 0.475  1.679 / 0.198  2.271 / 0.115
shift                     25.39 / 0.475  26.52 / 0.198  26.91 / 0.115
========================= ============== ============== ==============

=========================== ======================================
figure                      value
=========================== ======================================
clock latency (mean)        2.219 ns ss, 1.249 ns tt, 0.834 ns ff
clock skew                  0.302 ns (ss)
port registers off the mean 0.134 ns (limit 0.3)
clock slew at the flops     86 ps at tt (limit 150)
power                       17.08 mW at tt on ``test=fir``, clock 3.97 mW
IR drop                     0.010% (0.18 mV) on VDD, fed from the met4 pins
DRC markers                 0 (236 KLayout rules, density not run)
LVS                         0 opens, 0 shorts, 0 port faults
router violations           0
antenna nets                0
cell area                   158,811 um2 in a 296,547 um2 core (55.2%)
die                         408.1 x 756.4 um
wire length                 643,182 um, 152,897 vias
=========================== ======================================

The worst setup path is now an output, ``move_data[14]`` from
``low_slice_m[0]``, with the 9.0 ns budget outside. The worst input path,
``broadcast_data[2]`` into a register file, has 0.271 ns.

Not judged here: metal density (the run leaves it out), glitch power, and
the scan chains, which sign-off does not trace. The chains are shifted in
``tests/scan_shift.sh``: both pass at 665 and 664 flops, and a copy with the
middle scan input of chain 0 tied low fails with 663 bits out of place.

The figures were then recorded (``signoff run signoff/vdsp_quad.toml --record``)
into runs/signoff.csv, and the next whole run on the same build gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vdsp_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

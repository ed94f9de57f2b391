Partition: first synthesis and placement
========================================

The first flow synthesis of ``vdsp_quad`` at ``REGISTER_COUNT`` 8 used ABC's
area script, as the sky130 notes suggest for deep pipelines. It gave 31,757
cells against the estimate of 18,000. The synthesis report showed why: the
adders of the multipliers, accumulators and ALUs were mapped into nand2 and
inverter trees (14,144 nand2 cells, almost no xor cells).

::

    31757 2.16E+05 cells                    (ABC_AREA = 1, REGISTER_COUNT 8)
    19163 1.55E+05 cells                    (ABC_AREA = 0, REGISTER_COUNT 8)
    18119 1.40E+05 cells                    (ABC_AREA = 0, REGISTER_COUNT 4)

The placed partition had 3 ns of register-to-register slack with either
script, so the delay script costs nothing here and gives less area. We moved
to it and then set ``REGISTER_COUNT`` to 4, the size nearest the estimate
(16 gives 21,239 cells).

============================ ================ ================
figure                       area script, R 8 delay script, R 4
============================ ================ ================
synthesised cells            31,757           18,119
placed cells (no taps)       31,610           17,823
core                         435 x 813 um     398 x 745 um
utilization with taps        52%              52%
setup WNS at ss (estimate)   +0.24 ns         +0.23 ns
hold WNS at ff (ideal clock) +0.04 ns         +0.04 ns
============================ ================ ================

The worst setup paths in both runs go from the move-select register
(``low_slice_m``) to ``move_data``, 3.03 ns of the 3.28 ns that the port budget
leaves inside the partition. The clock was ideal and the wires were the
placement estimate, so these figures do not include the tree or routing.

Both figures above were later found to be taken without input drivers: the
partition SDC skipped ``set_driving_cell`` whenever the environment held
``QUAD_VIEWS``, which the top's make rules export. With the drivers restored
the same placement reads +0.21 ns (run ``quad_place_drivers``); the record of
the partition's routing run gives the details.

Top: second routed pass on the final partition views
====================================================

The top was built again from its floorplan on the partition's final views
(those of run ``quad_signoff_pass``), with the flow changes in
clock_balance.rst and these in the later stages:

- The tree is built before global route, so every net is routed once and
  detailed routing follows those routes. Repair on the routed estimates
  works inside incremental routes, where the first pass had routed again in
  full and lost the broadcast's repair.
- Diodes go in at global route after the router's own layer hops, and three
  rounds of diodes and detailed routing follow the first detailed route.
- The detailed router runs to the end, with no cut in its passes.

Global route and repair
-----------------------

======================================= ============ ============
figure (global route estimate, ss)      before       after repair
                                        repair       and diodes
======================================= ============ ============
setup WNS                               -2.22 ns     -0.21 ns
setup TNS                               -30.24 ns    -0.49 ns
hold WNS at ff                          -0.66 ns     +0.01 ns
overflow                                130          n/a
nets over the antenna ratio             1,537        152
======================================= ============ ============

Antenna repair stopped again on legalisation, this time on eight repair
buffers, not diodes::

    [INFO GRT-0302] Inserted 1435 jumpers for 1144 nets.
    [INFO GRT-0012] Found 650 antenna violations.
    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [INFO DPL-0035]  wire13299
    antenna repair stopped: DPL-0036

The stage then legalises with a wider reach, and the diodes already placed
stay. A later legalisation left a buffer that repair had sized up over a
tap, without reporting a failure (``place9065 (sky130_fd_sc_hd__buf_6)
overlaps TAP_TAPCELL_ROW_555_3_38090``), and a second run of the legaliser
left it there. The stage now moves such cells one width aside first.

Detailed route
--------------

The router ended clean after six passes, in about 15 minutes with 8
threads, where the first pass had stopped at 1,477 markers::

    [INFO DRT-0199]   Number of violations = 12105.
    [INFO DRT-0199]   Number of violations = 116.
    [INFO DRT-0199]   Number of violations = 0.

Three rounds of diodes took the antenna nets from 275 to 34 to 2, with 1,135
and 149 diodes.

ECO round and sign-off
----------------------

The ECO round on the extracted layout found setup at -0.713 ns, hold at
+0.023 ns and 35 slew or capacitance misses. It resized 20 cells on the
broadcast, added 3 hold buffers and routed 128 nets again. The whole
sign-off run of that layout (``top_signoff_2``) gives:

=========================== ========================= =========================
check                       top_signoff_1             top_signoff_2
=========================== ========================= =========================
setup, ss                   -2.030 ns                 +0.060 ns
hold, ss and ff             -0.035 ns                 +0.050 ns
routing, DRC                1,377 and 833 markers     clean
LVS                         245 shorts                clean
levels                      earlier partition build   pass
antenna                     1,158 nets                3 nets
slew and capacitance        80 pins                   19 pins (slew, ss)
clock-pin slew at tt        440 ps on 15 pins         pass
port-register skew          pass                      0.84 ns (limit 0.5)
IR drop, power              0.35%, 183.3 mW           pass, 184.1 mW
=========================== ========================= =========================

The slew misses are nets that cross the cluster through its channels,
where no row can hold a repeater (``wire10712/A`` 2.77 ns), the operation
bus into u_quad1 and u_quad2 with two diodes on it, and ring hops that
placement repair had sent out to the cluster's east edge. The two late port
registers sit on leaves at 5.95 ns against a mean of 5.11 ns.

Flat timing of this layout
--------------------------

``make flat-timing`` on both sign-off runs (run ``flat_round1``):

====== ============ ========= ======== =====
mode   corner       setup WNS hold WNS skew
====== ============ ========= ======== =====
func   ss_100C_1v60 -0.441    +0.109   1.387
func   ff_n40C_1v95 +4.257    +0.034   0.498
shift  ss_100C_1v60 +20.818   +0.109   1.387
shift  ff_n40C_1v95 +22.928   +0.034   0.498
====== ============ ========= ======== =====

The worst flat path is a broadcast from u_quad3 back into its own register
file. The top with the partition's views read it at +0.06 ns. Flat, the
partition's move_data output buffer drives 0.21 pF of top wire (its budget
assumes 15 fF), and its broadcast input buffer takes 1.53 ns behind a slow
edge. The partitions' flops arrive at 4.71 to 5.01 ns and the top's at 4.86
to 6.10 ns at ss, so the top's late tail sets the skew. The full tables
are in runs/flat/round1_summary.rpt and round1_boundary.rpt; 56 of the 88
boundary rows use more than their budget outside the partition.

Second ECO round, stopped
-------------------------

A second round on the repaired layout was tried: it took the 15 repeaters
off the ring hops, put a buffer beside each move_data and broadcast_data
pin of every partition, repaired again and added 220 diodes. Its
legalisation first left sized-up buffers over diodes that antenna repair
had made FIRM, and once those were freed and the overlapping cells moved
aside, the detailed router could not reach one pin on nine of the changed
nets and stopped::

    Error: ring\[47\] 1 pin not visited #guides = 100
    Error: pin_u_quad0_move_data_413896 1 pin not visited #guides = 12
    Error: checkConnectivity break, net ring\[11\]
    [ERROR DRT-0206]

There was no time left to find the cause, so that round is not part of the
flow, and the layout above is the one signed off and timed flat.

Not run
-------

- The second ECO round above, and with it any fix of the flat setup miss,
  the slew misses and the skew.
- A scripted move of late port registers' clock pins to leaves near the
  mean was tried and taken out before it ran to the end: the nearest leaf
  with a suitable arrival lay up to 1.9 mm away, and its search for port
  registers found 1,004.

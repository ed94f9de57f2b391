Runs release_l and release_m: drawn pins, measured antenna areas, repeaters
=========================================================================

Run release_k left both tops failing sign-off (antenna on ring hops, slew
at ss, record), three and one nets over the antenna rule on the merged GDS,
and no partition pin with drawn contact: every pin of every level was
streamed on the pin datatype only (69/16, 70/16), which makes no mask
(runs/vdsp_top/release_k.rst).

Changes
-------

- Pins (commit eab5e4b): flow/draw_pins.py draws each pin shape of the
  streamed level on its metal's drawing datatype, in the partition's GDS and
  in the top's. flow/check_pin_contact.py also checks that every pin shape
  of the level lies within drawn metal; on release_k's top GDS it reported
  the top's 99 signal ports undrawn and 1,088 partition pins open, and on a
  copy with both levels' pins drawn it passed.
- Antenna areas of the partition's abstract (eab5e4b):
  ``check_antenna_gds.py --pin-areas`` measures on the partition's GDS,
  at the stage of each pin's own metal, the gate and diffusion that the
  pin's net joins and the perimeter of the partition's metal on it.
  flow/vdsp_quad/lef_antenna.py states the diffusion, and the gate less that
  metal's side area over the layer's limit at that diffusion. On the
  partition of release_k (layout unchanged): 131 pins with a gate area (all
  reduced by their own metal, none to the least), 124 with a diffusion
  area; 11 inputs join no gate and 15 outputs no diffusion on their own
  layer. The ring inputs state 0.2475 um2 less their metal, and the ring
  outputs 0.891 um2 of diffusion, where the former abstract gave 0.06 um2
  and none.
- Repeaters (84bf811): a last stage on the routed top
  (flow/vdsp_top/repeaters.tcl, flow/vdsp_top/repeater_points.py) puts a
  buf_8 at most every 900 um along the routed path of each net that
  reaches a pin over the slew limit on the extracted rounds, and setup
  repair in the ECO rounds skips buffer removal.

Run release_l
-------------

``make signoff THREADS=6`` in a clone at cdf3f79 (eab5e4b with the streamed
GDS written to ``NAME.partial.gds``, since KLayout takes the format from the
extension), from 17:44, with release_k's build folder copied in, so that
only stages whose inputs changed ran again.

- The partition: GDS streamed again with 301 pin shapes drawn; SIGNOFF PASS
  (28 checks, quad_full); GDS antenna check pass (worst 356.5 against 400 on
  met3); pin contact pass (301 pin shapes within drawn metal); scan shift and
  floorplan check pass.
- Both tops were laid out again from the floorplan, since the partition's
  LEF changed. Global route met 1,356 antenna violations on release 1.1's
  top (1,482 in release_k); jumpers in five rounds (1,365, 28, 1, 0, 0) left
  618, and one diode round put in 2,078 diodes; 261 antenna nets were left
  after global route (release 1.2's top: 1,291 and 24 jumpers, 2,189
  diodes, 246 nets).
- Release 1.1's top after its two ECO rounds: sign-off top_full passed
  antenna (the pending row of release_k's 11 ring hops had nothing under
  it), setup -0.007 ns at ss (2 endpoints, broadcast_data[8]), 20 pins over
  the 1.5 ns slew limit at ss, worst wire11739/A 2.828 ns.
- Release 1.2's second ECO round stopped with signal 11 in repair_timing
  (rsz::UnbufferMove), at setup -1.856 ns: after the antenna round of global
  route, an incremental route took ``_08240_`` (``_12308_`` to ``_12312_``,
  37 um apart) round the centre, and repair then strung 13 buffers along it
  (5,047 um of wire, read from the database).

Every slew miss of release 1.1's top was at the end of a detour. Read from
the final database (routed length against the pins' half perimeter):

=========== ============ ============ =====================================
net         routed (um)  HPWL (um)    pins
=========== ============ ============ =====================================
net11560    3,626        778          buf_16 to _12328_/C1 and 11 diodes
net11684    3,604        860          buf_12 to buf_12 along the strip
ring[53]    2,600        111          u_quad3 ring_out to u_quad0 ring_in
ring[49]    2,830        796          u_quad3 ring_out to buf_12
=========== ============ ============ =====================================

120 signal nets of that top have over 500 um of detour and 14 over 1 mm
(release_k's: 122 and 12), so the cause is the centre's routing, not the
diodes. The repeater stage was tried on a copy of the routed database with
sign-off's extraction: 15 repeaters on 6 nets, then the flow's extraction
read setup +0.04 ns, hold +0.08 ns and no slew miss.

``make signoff THREADS=6`` again in the same clone at 84bf811, from 18:59:
the ECO rounds of both tops ran again (the skipped buffer removal changes
eco.tcl), then the repeater stage.

=================================== ===================== =====================
figure                              vdsp_top (top_full)   vdsp_top_12 (top_12)
=================================== ===================== =====================
rounds: setup before repeaters      -0.007 ns             +0.144 ns
rounds: pins over the slew limit    20                    7
repeaters                           15 on 6 nets          14 on 5 nets
diodes in the final layout          3,396 (at most 34)    3,852 (at most 29)
sign-off                            every check passes    every check passes
                                    but the two listed    but the listed rows
                                    below                 below
setup at ss, hold at ff             +0.041, +0.079 ns     +0.132, +0.081 ns
clock-pin slew at tt, port skew     144.80 ps, 0.216 ns   146.20 ps, 0.304 ns
IR drop, power at tt (estimate)     0.350%, 183.19 mW     0.348%, 182.87 mW
cell area                           266,942 um2           268,488 um2
=================================== ===================== =====================

Both sign-off runs failed only on pending rows with nothing left under them
(antenna and slew of both tops; release 1.2's record) and, for release
1.1, on the record (cell area +2.3% against 260,970 um2). DRC and LVS pass
at both tops; LVS takes the partitions and SRAMs as black boxes. The rows
were removed (f82e829), and ``signoff run signoff/vdsp_top.toml --record``
renewed release 1.1's figures.

Release 1.1's own checks, run by hand after its group stopped at sign-off
(4 threads): scan shift of every chain passes and both fault runs fail;
four-state passes; flat timing passes (setup +0.053 ns at ss, hold +0.079
ns at ff, flop skew 0.554 ns at ss and 0.191 ns at ff).

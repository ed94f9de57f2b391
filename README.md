# Kieserite-VDSP

Kieserite-VDSP is a 16-slice SIMD vector DSP array for baseband filtering in a
sub-GHz narrowband radio, built in sky130hd at 79 MHz (12.658 ns). A sequencer
with a 32-instruction program store issues one instruction per cycle to sixteen
slices, each with a register file, a 16 x 16 multiplier, a 40-bit accumulator
and a saturating ALU. Samples and configuration arrive on one AXI4-Stream input,
filtered samples and status words leave on another. The top level `vdsp_top`
holds four copies of the hardened partition `vdsp_quad` (four slices each) and
eight 512 x 32 1RW+1R SRAM macros.

![Routed top level](runs/vdsp_top/routed.png)

The design is **not signed off**. The partition `vdsp_quad` is routed and its
whole sign-off run gives SIGNOFF PASS (run `quad_ring_east`, both modes,
every corner, recorded again as `quad_record2`), with the broadcast and clock pins on its north edge and the
ring pins on its east edge, all at its north-east corner, which is the
cluster's centre in all four placements. The top is routed on that partition
for the first time since the network moved to the centre (run
`top_route_centre`), but its sign-off run (`top_signoff_4`) fails: 351 nets
are open at antenna diodes that the legaliser moved away from their routes,
11 shorts and spacing errors lie where global route sent wires over a
partition's edge, 307 nets break an antenna rule, setup misses by 2.22 ns on
the sample stage's select and hold by 0.006 ns on two scan paths. Flat
timing of both routed levels (run `flat_routed_centre`) keeps skew within
0.8 ns at both corners (0.713 ns at ss, 0.223 ns at ff) but misses setup on
the broadcast and on two ring hops. The picture is the routed top of run
`top_route_centre`. Every miss stands in `signoff/pending`; figures come from
the runs named in runs/runs.csv, with records beside it.

## Targets and results

Figures are from commit `1be151a` and later (partition pins of
`quad_ring_east`).

| target | limit | result | run |
|---|---|---|---|
| FIR throughput, 32 taps | 16 outputs in at most 34 cycles | 34 cycles | `quad_ring_east` (`bench_fir_block_cycles`) |
| load latency, issue to register file | at most 6 cycles | 5 cycles | `quad_ring_east` (`bench_load_latency_cycles`) |
| partition setup at ss, 12.658 ns | no violation | +0.051 ns (func), +25.15 ns (shift) | `quad_ring_east` |
| partition hold at ss and ff | no violation | +0.206 ns at ss, +0.032 ns at ff | `quad_ring_east` |
| partition skew and port-register skew | 0.8 ns; 0.3 ns | 0.303 ns; 0.150 ns | `quad_ring_east` |
| partition DRC, LVS, antennas, IR | clean; 1% | clean; 0.017% | `quad_ring_east` |
| partition outline | rectangle, at most 2:1, 50% start | 408.065 x 756.37 um (1.85:1), 308,648 um2 against the goal of 308,700 | `quad_ring_east` |
| top global route | no overflow | **520 overflows** (from 11,651 to 20,329 in the eight runs before) | `top_route_centre` |
| top detailed route | clean | **50 router violations** left; 351 open nets and 11 shorts or spacing errors in sign-off | `top_route_centre`, `top_signoff_4` |
| top setup and hold | no violation | **-2.221 ns** setup at ss (sample stage), **-0.006 ns** hold at ff | `top_signoff_4` |
| top antennas, slew | clean | **307 nets**; **126 pins** over the slew limit at ss | `top_signoff_4` |
| flat timing, both levels routed | no violation | **-2.221 ns** setup at ss, **-0.006 ns** hold at ff; broadcast -1.43 ns; **20 of 96** boundary rows over budget | `flat_routed_centre` |
| skew, all flops of both levels | at most 0.8 ns | 0.713 ns at ss, 0.223 ns at ff | `flat_routed_centre` |
| partition size | about 18,000 cells | 18,135 synthesised at `REGISTER_COUNT` 4; 19,084 placed with taps and buffers | `quad_ring_east` |
| top's own logic | about 13,000 cells | 15,386 synthesised | `top_signoff_4` |
| top outline | square | 2711.70 um side, 7.353 mm2 | `top_signoff_4` |
| keep-out | NE quarter plus 20 um, nothing inside | 697.93 um square, clean at placement | flow/check_floorplan.py |
| plain channels | at most 25 um | 23.83 um (vertical); the horizontal channel (49.22 um) is the network region | flow/check_floorplan.py |
| power | | partition 17.86 mW at tt on the FIR workload | `quad_ring_east` |
| function | bench against the model | every run passes, at `REGISTER_COUNT` 4, 8 and 16, and on both netlists of each level (gatesim) | CI, `quad_ring_east`, `top_signoff_4` |
| coverage | 90% lines and branches | 100% and 100% (partition), 99.8% and 99.6% (top) | CI |
| mutants | 85% of 30, 70% of 20 control | partition 30/30 and 18/20, top 30/30 and 20/20 | CI |
| scan | full scan, 12 chains at the top | 12 chains shift through the routed top (1164 flops in each top chain, 665 in each partition chain), and the fault runs fail as they must | tests/scan_shift_top.sh on `top_route_centre` |

## RTL freeze

The RTL was frozen at commit `c219f44`. One change followed, at `2a6e7cc`:
the partition got a port of its own for the send (`send_data`, on its west
edge), and `move_data` at the cluster's centre now carries only the broadcast
source. Its reason is the global route of run `top_grt_centre_send`, where
the send's 64 low bits left the centre over the partitions (13,525
overflows), and review finding R10 (doc/design_review.rst). The outline is
fixed: the partition die is 408.065 x 756.37 um and the top die a
2711.70 um square (7.353 mm2), set by the SRAM column under the keep-out
(doc/plan.rst, section Floorplan and clocking). An RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Building and testing

The project needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
sky130A kit under `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

    make test          # the CI checks, with a summary line
    make quad-final    # partition to routed GDS; quad-views writes its views
    make top-place     # top through detailed placement; top-final to GDS
    make flat-timing   # flat timing and skew from both levels' sign-off runs
    make flat-trial-views flat-trial   # the same on flow databases (estimates)
    make signoff       # both levels to GDS, sign-off of each, scan, four-state, flat timing
    make handoff       # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, pin tables
    make help

`make test` runs, in parallel: the case files against their generator, the
bench at `REGISTER_COUNT` 8 and 16, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state check (and the same check on a planted fault),
the partition flow through global placement with its own checks, early
sign-off on the placed partition and on the placed top, and the floorplan
check at both levels. `make signoff` runs for hours and
is the one command that rebuilds every result from the checkout. Only
SIGNOFF PASS from `signoff run` counts as signed off; the project's own
scripts cover the scan shift, the four-state check and flat timing with skew.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | bit-exact reference model, assembler and case generator |
| tests/cases/ | generated case files (with their generator) and CASES.rst |
| tests/ | the project's own checks: four-state, register count, scan shift |
| constraints/ | SDC of each level, modes `func` and `shift` |
| flow/ | ORFS synthesis settings and the project's own Tcl stages of each level |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification (plan.rst), interface.rst, design_review.rst |
| runs/ | run table and records, layout pictures |

## Open items

- The top routes, but not cleanly. The antenna rounds after detailed
  routing could not legalise diodes beside partition pins that face the
  vertical channel, which has no rows (DPL-0036), and the fallback
  legalised them with a reach of 2 mm, away from the routes already planned
  for them: 351 nets are open at those diodes, and the diodes' wire gives
  the worst slews (7.03 ns) and the broadcast miss through the immediate
  register. The next round removes a diode that cannot stand beside its pin
  instead.
- The ECO round on the routed top stopped in legalisation (DPL-0033: buffers
  that repair had sized up stayed over their locked neighbours), so run
  `top_route_centre` wrote its final database with `TOP_ECO_ROUNDS=0`, as
  routed. `make top-final` without that setting stops there.
- Global route still overflows 520 times, at the strip's ends beside the
  gaps (the operation bus runs along the strip from gap to gap) and at the
  centre where the ring hops from partition 1 to 2 and from 3 to 0 run
  along the vertical channel. Those hops miss their budget (-0.591 ns), and
  the 11 shorts and spacing errors lie where routes were sent over the
  partition `u_quad2`'s lower edge.
- The sample stage's select path from the sequencer misses setup by 2.22 ns:
  its 8-to-1 select reaches gates spread along both gaps.
- Release 1.0 waits for a `make signoff` run that gives SIGNOFF PASS at both
  levels. Hand-off views (`make handoff`) build from the databases as they
  stand; the pin tables are of `quad_ring_east` and `top_route_centre`.
- The partition's inputs are driven by a buf_4 (a buf_2 on `ring_in`) in its
  constraints, since sign-off asks for a driving cell and a driving cell sees
  only the partition's own pin load; the top's slower edges are seen in flat
  timing only.
- The two move-register load-enable mutants of the partition survive; the
  argument that no program can observe them is in doc/design_review.rst.
- The top's own logic is 15,386 synthesised cells against the estimate of
  13,000. The program store alone is 32 x 70 flip-flops. The locked cell
  figures (36,000 and 26,000) are the specification's ceiling at twice each
  estimate.
- flow/check_floorplan.py stops on a routed database (the odb Python module
  has no `dbWireShapeItr`), so the keep-out was checked at placement only.

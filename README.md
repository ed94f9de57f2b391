# Kieserite-VDSP

Kieserite-VDSP is a 16-slice SIMD vector DSP array for baseband filtering in a
sub-GHz narrowband radio, built in sky130hd at 79 MHz (12.658 ns). A sequencer
with a 32-instruction program store issues one instruction per cycle to sixteen
slices, each with a register file, a 16 x 16 multiplier, a 40-bit accumulator
and a saturating ALU. Samples and configuration arrive on one AXI4-Stream input,
filtered samples and status words leave on another. The top level `vdsp_top`
holds four copies of the hardened partition `vdsp_quad` (four slices each) and
eight 512 x 32 1RW+1R SRAM macros.

![Placed top level](runs/vdsp_top/placed.png)

The design is **not signed off**. The partition `vdsp_quad` is routed and its
whole sign-off run gives SIGNOFF PASS (run `quad_signoff_3`, both modes, every
corner), with the broadcast, ring and clock pins at its north-east corner,
which is the cluster's centre in all four placements. The top level is placed
and its clock tree built on that partition, and flat timing of both levels at
that stage, with the partition's extraction and the top's placement
estimate, meets setup, hold, skew and every port budget (run
`flat_cts_trial2`). The top has **no routed layout** on this partition:
global route of the new centre floorplan overflowed in every one of eight
runs, so detailed routing was not started. The last routed top (run
`top_signoff_2`, commit `4dd5d55`) was built on the previous partition, whose
pins sat on its west edge. The picture is the placed top of run
`top_grt_centre_compact`. Every miss stands in `signoff/pending`; figures
come from the runs named in runs/runs.csv, with records beside it.

## Targets and results

Figures are from commit `2a6e7cc` and later (RTL with the send port), except
where the run is of the previous partition.

| target | limit | result | run |
|---|---|---|---|
| FIR throughput, 32 taps | 16 outputs in at most 34 cycles | 34 cycles | `quad_signoff_3` (`bench_fir_block_cycles`) |
| load latency, issue to register file | at most 6 cycles | 5 cycles | `quad_signoff_3` (`bench_load_latency_cycles`) |
| partition setup at ss, 12.658 ns | no violation | +0.069 ns (func), +24.96 ns (shift) | `quad_signoff_3` |
| partition hold at ss and ff | no violation | +0.486 ns at ss, +0.080 ns at ff | `quad_signoff_3` |
| partition skew and port-register skew | 0.8 ns; 0.3 ns | 0.301 ns; 0.132 ns | `quad_signoff_3` |
| partition DRC, LVS, antennas, IR | clean; 1% | clean; 0.018% | `quad_signoff_3` |
| partition outline | rectangle, at most 2:1, 50% start | 408.065 x 756.37 um (1.85:1), 308,648 um2 against the goal of 308,700 | `quad_signoff_3` |
| top setup and hold | no violation | **not routed**; +0.18 ns setup and +0.06 ns hold after the tree at the placement estimate | `top_grt_centre_compact` |
| top global route | no overflow | **14,957 overflows** (best 13,093) | `top_grt_centre_compact`, `top_grt_centre_rows` |
| flat timing, both levels | no violation | setup +0.187 ns at ss, hold +0.044 ns at ff, broadcast +2.23 ns, 0 of 96 boundary rows over budget, at the placement estimate | `flat_cts_trial2` |
| flat timing, routed | no violation | **not run** this round; -0.441 ns on the previous partition | `flat_round1` |
| skew, all flops of both levels | at most 0.8 ns | 0.333 ns at ss, 0.164 ns at ff at the placement estimate; 1.387 ns routed on the previous partition | `flat_cts_trial2`, `flat_round1` |
| partition size | about 18,000 cells | 18,135 synthesised at `REGISTER_COUNT` 4; 19,181 placed with taps and buffers | `quad_signoff_3` |
| top's own logic | about 13,000 cells | 15,386 synthesised | `top_signoff_2` |
| top outline | square | 2711.70 um side, 7.353 mm2 | floorplan of `top_grt_centre_compact` |
| keep-out | NE quarter plus 20 um, nothing inside | 697.93 um square, clean | flow/check_floorplan.py |
| plain channels | at most 25 um | 24.06 um (vertical), 24.84 um (horizontal, with rows only in the 560 um network box) | flow/check_floorplan.py |
| power | | partition 17.80 mW at tt on the FIR workload | `quad_signoff_3` |
| function | bench against the model | every run passes, at `REGISTER_COUNT` 4, 8 and 16, and on both netlists of the partition (gatesim) | CI, `quad_signoff_3` |
| coverage | 90% lines and branches | 100% and 100% (partition), 99.8% and 99.6% (top) | CI |
| mutants | 85% of 30, 70% of 20 control | partition 30/30 and 18/20, top 30/30 and 20/20 | CI |
| scan | full scan, 12 chains at the top | partition 2 chains (665, 664) pass shift simulation and its fault runs on the final netlist; the top's chains were last simulated on `top_signoff_2` | tests/scan_shift.sh, tests/scan_shift_top.sh |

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

- The top does not route on the centre floorplan. In eight global routes the
  overflow stayed between 11,651 and 20,329, almost all of it over the
  partitions within about 200 um of the strip between them, where the
  partitions' 65 centre pins each, the network and the clock meet. The
  causes found and removed on the way were the send's low half at the
  centre (now `send_data` on the west edge), repair buffers of the operation
  bus in a strip with rows along its length, the output buffer's slots in
  the east gap, and a network box too small or too widely spread
  (runs/vdsp_top/centre_network.rst). The top's sign-off rows and the flat
  rows stand in signoff/pending until a routed top exists.
- Hand-off views (`make handoff`) and the pin table of the top come from the
  last routed top, `top_signoff_2`, on the previous partition; the
  partition's pin table is of `quad_signoff_3`. Release 1.0 waits for a
  `make signoff` run that gives SIGNOFF PASS at both levels.
- The partition's inputs are driven by a buf_4 (a buf_2 on `ring_in`) in its
  constraints, since sign-off asks for a driving cell and a driving cell sees
  only the partition's own pin load; the top's slower edges are seen in flat
  timing only.
- The top's clock tree uses about 2,000 delay cells, most of them in the
  leaf balance that lifts every leaf to the 99th-percentile arrival.
- The two move-register load-enable mutants of the partition survive; the
  argument that no program can observe them is in doc/design_review.rst.
- The top's own logic is 15,386 synthesised cells against the estimate of
  13,000. The program store alone is 32 x 70 flip-flops. The locked cell
  figures (36,000 and 26,000) are the specification's ceiling at twice each
  estimate.

# Kieserite-VDSP

Kieserite-VDSP is a 16-slice SIMD vector DSP array for baseband filtering in a
sub-GHz narrowband radio, built in sky130hd at 79 MHz (12.658 ns). A sequencer
with a 32-instruction program store issues one instruction per cycle to sixteen
slices, each with a register file, a 16 x 16 multiplier, a 40-bit accumulator
and a saturating ALU. Samples and configuration arrive on one AXI4-Stream input,
filtered samples and status words leave on another. The top level `vdsp_top`
holds four copies of the hardened partition `vdsp_quad` (four slices each) and
eight 512 x 32 1RW+1R SRAM macros.

<img src="runs/vdsp_top/routed.png" width="480" alt="Routed top level">

## Release 1.0

Release 1.0 is commit `e9bccc1`. One `make signoff` from a clean clone of
that commit (run `release_e`, 6 threads, 160 min) rebuilt both levels
from the RTL and gave **SIGNOFF PASS** at both: the partition `vdsp_quad`
(sign-off run `quad_full`, 28 checks) and the top `vdsp_top` (sign-off run
`top_full`, 30 checks). In the same run, flat timing of
both levels had no setup or hold violation at ss or ff in either mode, with
flop skew of 0.492 ns at ss and 0.149 ns at ff; the scan chains shifted
through the routed top and the planted fault failed as it must; the
four-state check passed; and the keep-out was clean on the routed GDS, with
its planted fault failing. The floorplan checks of both levels, which
`make signoff` at that commit does not run, passed on the run's build
folder afterwards, and so did `signoff run --release` on each level
(`quad_release`, `top_release`). The partition's final DEF and netlist are equal
byte for byte to those of run `quad_ring_east`, and the top's to those of
`top_eco_two_round`, which earlier sign-off runs recorded (`quad_record3`,
`top_record8`). Later commits on main change records, documents and the
checks that `make signoff` runs, not the design or its flow.
The record of the run is runs/vdsp_top/release_1_0.rst.

Both levels are signed off. What stays open is listed under Open items and
in signoff/pending: the partition's Liberty views differ from flat timing by
more than 0.1 ns on most boundary groups, and the cluster's centre has
routed cleanly only with the network's cells in the committed places (three
changes meant to widen its margin did not).

## Targets and results

Figures are from run `release_e` (`make signoff` on a clean clone of commit
`e9bccc1`), whose layouts equal those of the runs named in the last column:
the partition of `quad_ring_east` and the top of `top_route_sides` with the
ECO of `top_eco_two_round`. A run named there was read from its own build
folder before release 1.0; `release_e` gave the same figures where it
reports them.

| target | limit | result | run |
|---|---|---|---|
| FIR throughput, 32 taps | 16 outputs in at most 34 cycles | 34 cycles | `top_record8` (`bench_fir_block_cycles`) |
| load latency, issue to register file | at most 6 cycles | 5 cycles | `top_record8` (`bench_load_latency_cycles`) |
| partition setup at ss, 12.658 ns | no violation | +0.051 ns (func), +25.15 ns (shift) | `quad_ring_east`, `quad_record3` |
| partition hold at ss and ff | no violation | +0.206 ns at ss, +0.032 ns at ff | `quad_ring_east`, `quad_record3` |
| partition skew and port-register skew | 0.8 ns; 0.3 ns | 0.303 ns; 0.150 ns | `quad_ring_east` |
| partition DRC, LVS, antennas, IR | clean; 1% | clean; 0.017% | `quad_ring_east` |
| partition outline | rectangle, at most 2:1, 50% start | 408.065 x 756.37 um (1.85:1), 308,648 um2 against the goal of 308,700 | `quad_ring_east` |
| top global route | no overflow | 0 overflows (520 in `top_route_centre`; 280 to 314 in the trials of the centre, `top_grt_strip20`, `top_grt_strip22`, `top_grt_spread`) | `top_route_sides`, `release_e` |
| top detailed route, DRC, LVS, antennas | clean | clean (0 router violations, 0 antenna nets) | `release_e` (`top_full`), as `top_record8` |
| top setup and hold | no violation | +0.506 ns setup at ss, +0.059 ns hold at ff (both modes) | `release_e` (`top_full`), as `top_record8` |
| top clock-pin slew at tt | at most 150 ps | 147.12 ps (189.0 ps before the clock-leaf ECO, `top_signoff_5`) | `release_e` (`top_full`), as `top_record8` |
| top port-register skew at ss | at most 0.5 ns | 0.259 ns | `release_e` (`top_full`), as `top_record8` |
| top IR drop, power | 2% | 0.350% (6.29 mV) on VDD, 0.337% on VSS; 183.41 mW at tt (6 mW for each SRAM assumed, estimate) | `release_e` (`top_full`), as `top_record8` |
| flat timing, both levels routed | no violation | setup +0.486 ns at ss, hold +0.059 ns at ff; 4 of 96 boundary rows over their budget split (ring hop 1 to 2, +1.797 ns of slack) | `release_e`, as `flat_record8` |
| skew, all flops of both levels | at most 0.8 ns | 0.492 ns at ss, 0.149 ns at ff (0.891 ns at ss with the earlier series split, run `flat_sides`) | `release_e`, as `flat_record8` |
| one `make signoff` from a clean checkout | SIGNOFF PASS at both levels, own checks pass | met: SIGNOFF PASS for both levels (28 and 30 checks), scan shift, four-state, flat timing and keep-out pass, and the floorplan checks pass on its build folder; 160 min on 6 threads (earlier clean runs `release_b` to `release_d` stopped or missed) | `release_e` (commit `e9bccc1`) |
| partition views against flat timing | within 0.1 ns on every boundary group | **not met**: 19 of 22 groups at ss, 7 of 22 at ff (up to 1.203 ns, hold through `send_data`) | `make flat-views` on `release_e`, as on `flat_record8` |
| partition size | about 18,000 cells | 18,135 synthesised at `REGISTER_COUNT` 4; 19,084 placed with taps and buffers | `quad_ring_east` |
| top's own logic | about 13,000 cells | 15,298 synthesised | `top_record8` |
| top outline | square | 2711.70 um side, 7.353 mm2 | `top_record8` |
| keep-out | NE quarter plus 20 um, nothing inside | 697.93 um square, clean at placement and on the routed GDS (no drawn shape on 55 layers) | flow/check_floorplan.py and `make top-keepout` in `release_e` |
| plain channels | at most 25 um | 23.83 um (vertical); the horizontal channel (49.22 um) is the network region | flow/check_floorplan.py |
| function | bench against the model | every run passes, at `REGISTER_COUNT` 4, 8 and 16, and on both netlists of each level (gatesim) | CI, `quad_record3`, `top_record8` |
| coverage | 90% lines and branches | 100% and 100% (partition), 99.8% and 99.6% (top) | CI |
| mutants | 85% of 30, 70% of 20 control | partition 30/30 and 18/20, top 30/30 and 20/20 | CI |
| scan | full scan, 12 chains at the top | 12 chains shift through the routed top (1166 flops in each top chain, 665 in each partition chain), and the fault runs fail as they must | tests/scan_shift_top.sh in `release_e` |

## RTL freeze

The RTL was frozen at commit `c219f44`. One change followed, at `2a6e7cc`:
the partition got a port of its own for the send (`send_data`, on its west
edge), and `move_data` at the cluster's centre now carries only the broadcast
source. Its reason is the global route of run `top_grt_centre_send`, where
the send's 64 low bits left the centre over the partitions (13,525
overflows), and review finding R10 (doc/design_review.rst). Two more changed the network's
sample select (`ca5440e`, `9be4dbe`): one select register per SRAM column,
loaded a cycle early, and the west and east columns gathered apart. Their
reasons are sign-off run `top_signoff_4` (setup -2.221 ns on the select) and
the global route of trial `top_grt_column_select` (the select's path crossed
the strip between the gaps three times); review entry R15. The outline is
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
    make signoff       # both levels to GDS, sign-off of each, scan, four-state, flat timing,
                       # keep-out on the GDS, floorplan checks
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
Every target runs on 6 threads unless `THREADS` is given, because placement
and routing results depend on the thread count.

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
| signoff/ | sign-off configurations and locked limits (pending items, when there are any) |
| doc/ | specification (plan.rst), interface.rst, design_review.rst |
| runs/ | run table and records, layout pictures |

## Open items

- The clock-pin slew passes with 2.9 ps to spare (147.12 ps, on a
  program-store sink that no leaf split reaches), and the flow's ECO limit
  (0.24 ns at ss) is set from the ratio of the slow to the typical corner in
  one run.
- The cluster's centre has little routing margin. Every global route of it
  needed 37 to 60 congestion iterations beside the network. With the
  network's cells packed in name order (run `release_d`), the iterations
  sent `broadcast_data[11]` round the south of the die and the routed top
  missed setup by 0.398 ns (sign-off run `top_cont_d`). The floorplan now
  applies the places of run `top_route_sides` from a committed table
  (flow/vdsp_top/network_cells.txt), which routes without overflow and
  signs off (`release_e`). Three changes meant to widen the margin failed
  at global route: a preference for critical nets (`top_grt_critical`, 267
  overflows at 5%), a strip of 20 or 22 rows (`top_grt_strip20`,
  `top_grt_strip22`, 314 and 285) and the network spread over five columns
  (`top_grt_spread`, 280). A netlist change that moves the network needs a
  new table and a global route without overflow
  (runs/vdsp_top/release_runs.rst).
- The partition's Liberty views do not agree with flat timing within
  0.1 ns on every boundary group (`make flat-views`, runs/flat/record8_views.rpt):
  19 of 22 timed groups at ss and 7 at ff are off. OpenSTA's model writer
  gives each output one clock-to-output arc from its longest path, so the
  views read hold through `send_data` up to 1.203 ns better than flat timing,
  and it sets the SDC's 5% derates aside, so setup through the inputs reads
  0.20 to 0.43 ns better at ss. The top's sign-off times the partitions by
  these views; flat timing, which times every cell, passes.
- Four boundary rows exceed their budget split in flat timing: the ring
  hop from partition 1 to 2 runs along the vertical channel with 7.205 ns
  outside the partitions against 6.4 ns, with +1.797 ns of slack.
- The partition's inputs are driven by a buf_4 (a buf_2 on `ring_in`) in its
  constraints, since sign-off asks for a driving cell and a driving cell sees
  only the partition's own pin load; the top's slower edges are seen in flat
  timing only.
- The two move-register load-enable mutants of the partition survive; the
  argument that no program can observe them is in doc/design_review.rst.
- The top's own logic is 15,298 synthesised cells against the estimate of
  13,000. The program store alone is 32 x 70 flip-flops. The locked cell
  figures (36,000 and 26,000) are the specification's ceiling at twice each
  estimate.
- A synthesis keep on the column select's west and east halves left them
  driven but unread and global route overflowed 607 times (run
  `top_grt_column_keep`), so the split rests on the RTL's order alone.
- OpenROAD's global router stopped with GRT-0183 (heap underflow) after
  diode insertion in trials on the congested floorplan
  (`top_antenna_trials`); the final flow did not meet it.
- flow/check_floorplan.py stops on a routed database (the odb Python module
  has no `dbWireShapeItr`), so the routed keep-out is checked on the GDS by
  flow/vdsp_top/check_keepout.py instead.

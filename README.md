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
whole sign-off run gives SIGNOFF PASS (run `quad_signoff_pass`, both modes, every
corner). The top is routed with no router, DRC or LVS marker and meets setup and
hold with the partition's views (run `top_signoff_2`), but three slew, antenna
and port-skew items stay open, and flat timing of both levels misses setup by
0.44 ns and skew by 0.59 ns (run `flat_round1`). Every miss stands in
`signoff/pending`. Figures come from the runs named in runs/runs.csv, with
records beside it.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| FIR throughput, 32 taps | 16 outputs in at most 34 cycles | 34 cycles | bench run `fir` (`bench_fir_block_cycles`) |
| load latency, issue to register file | at most 6 cycles | 5 cycles | bench run `load` (`bench_load_latency_cycles`) |
| partition setup at ss, 12.658 ns | no violation | +0.161 ns (func), +25.39 ns (shift) | `quad_signoff_pass` |
| partition hold at ss and ff | no violation | +0.475 ns at ss, +0.115 ns at ff | `quad_signoff_pass` |
| top setup at ss, partition views | no violation | +0.060 ns | `top_signoff_2` |
| top hold at ss and ff | no violation | +0.050 ns | `top_signoff_2` |
| flat timing, both levels | no violation | **setup -0.441 ns** at ss (broadcast from u_quad3 back into itself); hold +0.034 ns at ff; 56 of 88 boundary rows over budget | `flat_round1` |
| skew, all flops of both levels | at most 0.8 ns | **1.387 ns** at ss, 0.498 ns at ff (partition alone 0.302 ns) | `flat_round1`, `quad_signoff_pass` |
| port-register skew at the top | 0.5 ns | **0.84 ns** (2 of 114 registers on late leaves) | `top_signoff_2` |
| static IR drop | 1% partition, 2% top | partition 0.010% (fed at its met4 pins); top passes at 184.1 mW, fed at the strap ends on the die edges with 6 mW per SRAM | `quad_signoff_pass`, `top_signoff_2` |
| partition DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna nets | `quad_signoff_pass` |
| top DRC, LVS and routing | clean | clean | `top_signoff_2` |
| top antennas | none over the ratio | **3 nets** | `top_signoff_2` |
| top slew and capacitance | Liberty's and the SDC's | **19 pins over 1.5 ns slew** at ss (worst 2.77 ns), on nets across the cluster's channels | `top_signoff_2` |
| partition size | about 18,000 cells | 18,119 synthesised at `REGISTER_COUNT` 4; 18,902 placed cells with taps and buffers | `quad_signoff_pass` |
| top's own logic | about 13,000 cells | 15,386 synthesised | `top_signoff_2` |
| partition outline | rectangle, at most 2:1, 50% start | 408.1 x 756.4 um die (1.85:1), 50.4% at the floorplan | `quad_place_r4` |
| top outline | square | 2711.7 um side, 7.353 mm2 | `top_signoff_2` |
| keep-out | NE quarter plus 20 um, nothing inside | 697.93 um square, clean | flow/check_floorplan.py |
| plain channels | at most 25 um | 23.83 and 24.06 um | `top_place_first` |
| power | | partition 17.08 mW at tt on the FIR workload; top 184.1 mW | `quad_signoff_pass`, `top_signoff_2` |
| function | bench against the model | 11 of 11 runs pass, at `REGISTER_COUNT` 4, 8 and 16, and on both netlists of each level (gatesim) | CI, sign-off runs |
| coverage | 90% lines and branches | 100% and 100% (partition), 99.8% and 99.6% (top) | CI |
| mutants | 26 of 30, 14 of 20 control | partition 30/30 and 18/20, top 30/30 and 19/20 | CI |
| scan | full scan, 12 chains at the top | partition 2 chains (665, 664), top chains 8 to 11 of 1,164 each; shift simulation of all twelve chains on the routed top passes | tests/scan_shift.sh, tests/scan_shift_top.sh |

## RTL freeze

The RTL is frozen at commit `c219f44`, the last change under rtl/. The
outline is fixed with it: the partition die is 408.1 x 756.4 um, from its
first synthesis at 50% starting utilization, and the top die is a
2711.70 um square (7.353 mm2), set by the SRAM column under the keep-out
(doc/plan.rst, section Floorplan and clocking). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit, and CI runs coverage at both levels.

## Building and testing

The project needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
sky130A kit under `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

    make test          # the CI checks, with a summary line
    make quad-final    # partition to routed GDS; quad-views writes its views
    make top-place     # top through detailed placement; top-final to GDS
    make flat-timing   # flat timing and skew from both levels' sign-off runs
    make signoff       # both levels to GDS, sign-off of each, scan, four-state, flat timing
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

- Flat timing misses setup by 0.441 ns on the broadcast. The top, timed with
  the partition's views, meets it by 0.060 ns. The partition's move_data
  output buffer drives up to 0.21 pF of top wire against a 15 fF budget, and
  its broadcast input buffer sees a slow edge. Buffers beside those pins were
  tried in a second ECO round, which the detailed router stopped
  (runs/vdsp_top/second_route.rst).
- Flat skew is 1.387 ns at ss against 0.8 ns. Every clock leaf of the top is
  delayed to the 99th percentile of the arrivals, but a few leaves in the
  south-west corner and at the cluster's east edge arrive up to 1.1 ns later,
  and two of them hold port registers (port skew 0.84 ns).
- Nineteen pins are over the 1.5 ns slew limit at ss, on nets that cross the
  cluster through its channels, where no row can hold a repeater, and on ring
  hops that placement repair sent out to the cluster's edge. Three nets are
  over the antenna ratio.
- The partition's scan budget in `func` is 3.0 ns while the top's port
  budget is 6.0 ns, so flat timing shows the scan inputs using 7.2 ns
  outside the partition. Both are held by case analysis in `func`.
- The locked cell figures (36,000 and 26,000) are the specification's ceiling
  at twice each estimate, and the size check passes against them; the table
  above compares the counts with the estimates of 18,000 and 13,000.
- The top's own logic is 15,386 synthesised cells against the estimate of
  13,000. The program store alone is 32 x 70 flip-flops.

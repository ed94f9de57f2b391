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

The design is **not signed off**. Both levels are placed at full size; the
partition and the top are being taken through routing, and the open items are
listed in `signoff/pending` and below.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| FIR throughput, 32 taps | 16 outputs in at most 34 cycles | 34 cycles | bench run `fir` (`bench_fir_block_cycles`) |
| load latency, issue to register file | at most 6 cycles | 5 cycles | bench run `load` (`bench_load_latency_cycles`) |
| clock | 12.658 ns at ss, 1.60 V, 100 C | partition placed: setup WNS +0.23 ns; top placed: +2.36 ns (placement estimate, ideal clock) | `quad_place_r4`, `top_place_first` in runs/runs.csv |
| partition size | about 18,000 cells | 18,119 synthesised, 17,823 placed (`REGISTER_COUNT` 4) | `quad_place_r4` |
| top's own logic | about 13,000 cells | 17,401 placed (15,386 synthesised) | `top_place_first` |
| partition outline | rectangle, at most 2:1, 50% start | 398 x 745 um core (1.87:1), 50.4% | `quad_place_r4` |
| top outline | square | 2711.7 um side | `top_place_first` |
| keep-out | NE quarter plus 20 um, nothing inside | 697.93 um square, clean | `top_place_first`, flow/check_floorplan.py |
| plain channels | at most 25 um | 23.83 and 24.06 um | `top_place_first` |
| uncertainty, derates | 380 ps setup, 50 ps hold, 5% OCV | in both levels' SDC; early sign-off passes | CI |
| hold at ff | no violation | not yet measured after the clock tree | open |
| skew | at most 0.8 ns, both levels | not yet measured | open |
| static IR drop | 3% per rail (2% top, 1% partition) | not yet measured | open |
| function | bench against the model | 11 of 11 runs pass at `REGISTER_COUNT` 4, 8 and 16 | CI |
| coverage | 90% lines and branches | 99.8% lines, 99.6% branches (top) | CI |
| mutants | 26 of 30, 14 of 20 control | top 30/30 and 19/20; partition 30/30 and 18/20 | CI |

## Building and testing

The project needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
sky130A kit under `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

    make test          # the CI checks, with a summary line
    make quad-place    # partition through detailed placement
    make top-place     # top through detailed placement (builds the partition views first)
    make help

`make test` runs, in parallel: the case files against their generator, the
bench at `REGISTER_COUNT` 8 and 16, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state check (and the same check on a planted fault),
the partition flow through global placement with its own checks, early
sign-off on the placed partition and on the placed top, and the floorplan
check at both levels.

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

- Routing, GDS, full sign-off and flat timing at both levels are in progress.
- The top's own logic is 17,401 placed cells against the estimate of 13,000.
  The program store alone is 32 x 70 flip-flops.
- `signoff/vdsp_quad.limits.toml` and `signoff/vdsp_top.limits.toml` plan
  36,000 and 26,000 cells, twice the specification's estimates of 18,000 and
  13,000 for the size check; the figures above are held against the
  specification's estimates.

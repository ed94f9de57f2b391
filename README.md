# Kieserite-VDSP

Kieserite-VDSP is a 16-slice SIMD vector DSP array for baseband filtering in a
sub-GHz narrowband radio, built in sky130hd at 79 MHz (12.658 ns). A sequencer
with a 32-instruction program store issues one instruction per cycle to sixteen
slices, each with a register file, a 16 x 16 multiplier, a 40-bit accumulator
and a saturating ALU. Samples and configuration arrive on one AXI4-Stream input,
filtered samples and status words leave on another. The top level `vdsp_top`
holds four copies of the hardened partition `vdsp_quad` (four slices each) and
eight 512 x 32 1RW+1R SRAM macros.

<img src="runs/vdsp_top/release_1_1.png" width="480" alt="Routed top level of release 1.1">

## Present state

The layouts of run `release_j`, on which release 1.2 was signed off, break
the technology LEF's antenna rule in their GDS, and in every GDS before run
`release_l` no partition pin joined the partition's own metal, since the
flow's DEF streaming writes pins on the pin datatype only, which makes no
mask. Since then:

- every pin shape of each streamed level is drawn on its metal's drawing
  datatype (flow/draw_pins.py), and flow/check_pin_contact.py checks that
  each pin shape of the level lies within drawn metal and that every top
  wire on a partition or SRAM pin meets the macro's own drawn metal;
- the partition's abstract states each pin's antenna areas as measured on
  the partition's GDS, stage by stage from the pin's own layer up
  (doc/integration.rst, Hand-off views), and `make signoff` checks each
  level's GDS against the antenna rules with the macros' own metal and
  gates (flow/check_antenna_gds.py);
- the top's flow ends with a repeater stage on the routed database
  (flow/vdsp_top/repeaters.tcl): each pin over the slew limit on the
  extracted layout gets repeaters along its net's routed path, since the
  centre's congestion takes some incremental routes round a partition.

Run `release_l` (`make signoff THREADS=6` in one clone, three times, at
`cdf3f79`, `84bf811` and `af5ad94`, with release_k's build folder copied in
so that stages ran again only where their inputs changed; then the stages
that later commits changed, run by hand; runs/vdsp_top/release_l.rst) gave
these results. The design is not signed off: no `make signoff` has been
run from a clean checkout of the present commit, the GDS breaks
the antenna rule on one net of release 1.1's top and two of release 1.2's
(pending rows `top_gds_antenna` and `top_12_gds_antenna`), and release
1.2's view comparisons were not run. Each of those nets ends on a
partition pin whose cells join it only above the pin's layer (9 inputs and
15 outputs), which no single antenna area in the abstract can describe at
every stage; a diode or buffer on the top's side beside each such pin is
the next step.

From the project's root with that build folder, `signoff run --release`
passes for each level (`quad_release`, 29 checks; `top_release`, 31;
`top_12_release`, 32).

| level | result (`release_l`) |
|---|---|
| partition `vdsp_quad` | SIGNOFF PASS (28 checks, `quad_full`); GDS antenna check passes (worst 356.5 against 400 on met3); all 301 pin shapes within drawn metal; scan shift and floorplan check pass; layout unchanged |
| release 1.1 top `vdsp_top` | SIGNOFF PASS (30 checks, `top_full`): setup +0.240 ns at ss, hold +0.080 ns at ff, 3,595 diodes and 9 repeaters; own checks: scan shift, four-state, flat timing (setup +0.241 ns, hold +0.080 ns, flop skew 0.519 and 0.182 ns), both view comparisons (worst 0.033 and 0.013 ns), keep-out, network (80 of 80 trees) and the floorplan checks pass, every pin shape lies within drawn metal and all 1,204 macro pins have drawn contact; the GDS antenna check finds **1 net** (net7683 at `_18647_/A2` on met3, 3244.3 against 2956.4, a partition input whose cells join only through met4) |
| release 1.2 top `vdsp_top_12` | SIGNOFF PASS (30 checks, `top_12`, run with `--record`): setup +0.676 ns at ss, hold +0.081 ns at ff, 3,849 diodes and 9 repeaters; own checks: scan shift, four-state, flat timing (setup +0.486 ns, hold +0.081 ns, flop skew 0.635 and 0.242 ns), keep-out, network (80 of 80) and the floorplan check pass, every pin shape lies within drawn metal and all 1,204 macro pins have drawn contact; the view comparisons were not run; the GDS antenna check finds **2 nets** (store_data[174] and [234] on met3, 517.3 and 454.9 against 400, partition outputs whose drivers join only through met4) |

## Release 1.2

Release 1.2 adds CTRL 4, a read and clear of the dropped-sample count with a
status word of kind 4 (doc/plan.rst, Read and clear), and mends two ways in
which a legal program could stop the input stream for good: a delayed stream
write now holds loads and stores at issue, so it waits at most six cycles,
and a sample at a full window drops while a windowed load that the window
can never satisfy waits at D (doc/design_review.rst, R32 and R33). The frozen
RTL, bench and sign-off configurations of release 1.1 stay as they are, and
both tops are laid out with one flow. eco/release_1_2.patch changes a copy, and `make r12-final` lays the
copy out with the top's own flow and floorplan in `build/vdsp_top_12`, with
the release 1.1 partition, and then runs two rounds of its own on the routed
top (flow/release_1_2): round 3 buffers partition outputs over the slew
limit, feeds late clock leaves again, delays the partitions' clock to the
top registers' mean and removes the repair buffers of network trees that
stray from their pins; round 4 trims the new clock feeds on round 3's
extraction, repairs timing where anything misses and places antenna
diodes. The repeater stage of both tops follows round 4. The outline, pins, pin order and ports are held to release 1.1's by
the [frozen] table of signoff/vdsp_top_12.toml.

Release 1.2 is commit `27cfe5c`, and it was signed off on run `release_j`
(its GDS breaks the antenna rule and has open partition pins, as above):
one `make signoff` from a clean clone of that commit (6 threads, 3 h 33 min)
gave **SIGNOFF PASS** at every level, the partition `vdsp_quad` (28 checks),
release 1.1's top `vdsp_top` (30) and release 1.2's top `vdsp_top_12` (31),
and every check of the project's own passed at each: scan shift of every
chain with its fault runs failing, the four-state check (on the patched RTL
for release 1.2), flat timing with the release 1.1 partitions (no setup or
hold violation, flop skew 0.677 ns at ss and 0.244 ns at ff for release
1.2), both view comparisons (for release 1.2, every partition boundary group
within 0.019 ns of flat timing and every top port group within 0.034 ns of
the top's own timing; the planted arc failing), keep-out, the network's 80
net trees and the floorplan checks. From the project's root, so that the
lock is compared, `signoff run --release` then gave SIGNOFF PASS for each
level (`quad_release`, 29 checks; `top_release`, 31; `top_12_release`, 32).
The release 1.2 top's final DEF and netlist are those of run `r12_late_3` by
checksum, and the partition's and release 1.1's top's are those of
`release_i`. The record is runs/vdsp_top/release_j.rst; how the release 1.2
rounds came about is in runs/vdsp_top/release_1_2.rst.

<img src="runs/vdsp_top/release_1_2.png" width="480" alt="Routed top level of release 1.2">

| figure | release 1.1 (`release_j`, `top_full`) | release 1.2 (`release_j`, `top_12`) |
|---|---|---|
| sign-off | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |
| setup at ss, hold at ff (estimates for SRAM paths) | +0.063 ns, +0.070 ns | +0.137 ns, +0.067 ns |
| clock-pin slew at tt, port skew at ss | 145.40 ps, 0.226 ns | 140.40 ps, 0.289 ns |
| flat flop skew at ss and ff (limit 0.8 ns) | 0.619, 0.218 ns | 0.677, 0.244 ns |
| partition views against flat timing (limit 0.1 ns) | 0.073 ns | 0.019 ns |
| IR drop, power at tt (estimate) | 0.349%, 182.90 mW | 0.348%, 182.62 mW |
| cell area, synthesized top cells | 260,970 um2, 15,298 | 263,792 um2, 15,274 |

The first layout of release 1.2 was an ECO of the read-and-clear change on
the routed release 1.1 top (flow/eco, signoff/vdsp_top_eco.toml, runs
`eco_make_12` and `eco_signoff_2`); `make eco-final` and `make eco-signoff`
run it at commit e06a5d4. With the two mends, which change the sequencer's
issue condition, its netlist patcher did not converge at about 330 register
inputs and 1,760 cells (run `eco_make_13`), so those files are no longer
part of make or CI.

## Release 1.1

Release 1.1 is commit `86cd7d4`. One `make signoff` from a clean clone of
that commit (run `release_h`, 6 threads, 2 h 10 min) gave **SIGNOFF PASS** for the
partition `vdsp_quad` (28 checks) and the top `vdsp_top` (30 checks), and
every check of the project's own passed: scan shift of both levels with
their fault runs failing, the four-state check, flat timing (no setup or
hold violation at ss or ff in either mode, flop skew 0.619 ns at ss and
0.218 ns at ff), both comparisons of the timing views (every boundary group
of the partition within 0.073 ns of flat timing, every port group of the
top within 0.013 ns of its own timing, and the planted arc failing), the
keep-out on the GDS, the network's net lengths and the floorplan checks of
both levels. `make handoff`, run on the build folder of `release_g`, whose
layouts are equal byte for byte, wrote the new views. The record is
runs/vdsp_top/release_1_1.rst. Run `release_i` rebuilt release 1.1 on
another machine from a clean clone of `83548a2` (which adds only the
measured starting utilization) with every figure equal, and
`signoff run --release` then passed at both levels
(runs/vdsp_top/release_1_2.rst). Run `release_j`, the sign-off run of
release 1.2, rebuilt it again with the same final DEF and netlist at both
levels.

What changed from release 1.0 is the timing views. Both levels' Liberty
views now come from the project's own writer: a setup view with the
longest clock-to-output paths and a hold view with the shortest at each
corner, check arcs with the derates (doc/integration.rst, section Timing
views). The top's flow reads them, so its placement changed, and the top's
setup slack at ss is +0.063 ns (release 1.0: +0.506 ns), on a path inside
the top from a column select register to the network's sample stage.

Release history:

| release | commit | run | result |
|---|---|---|---|
| 1.0 | `e9bccc1` | `release_e`, this machine, 160 min | SIGNOFF PASS at both levels; views off flat timing on 19 of 22 groups |
| (1.0 again) | `235032d` | `release_e_rerun`, a second machine, 111 min | every check passes; flat setup +0.113 ns against +0.486 ns (runs/vdsp_top/release_e_rerun.rst) |
| 1.1 | `86cd7d4` | `release_h`, this machine, 130 min | SIGNOFF PASS at both levels; views agree with flat timing |
| 1.2 (top only) | `27cfe5c` | `release_j`, this machine, 213 min, steps in three groups | SIGNOFF PASS at every level; every own check passes; final layouts equal to `release_i`'s and `r12_late_3`'s |

What repeats across machines and what does not: the partition's final DEF
and netlist were the same in `release_e`, `release_e_rerun` and the runs of
release 1.1, and so were the top's floorplan and global placement databases
in the two runs of release 1.0. The top's later stages differed between the
machines, so the top's timing, its global route's congestion iterations
(37 and 56) and flat setup (+0.486 and +0.113 ns) are figures of one
machine. Two clean runs on this machine (`release_g` of `7580e0d`,
`release_h` of `86cd7d4`, which differ in the sign-off record only) gave
the same top.

Still open for release 1.1 (Open items below, and signoff/pending): the routing margin at
the cluster's centre, where six more trials did not bring the global route
under 10 congestion iterations (runs/vdsp_top/centre_trials.rst), and the
sign-off command's one view a corner for the partition.

## Targets and results

Figures are from run `release_h` (`make signoff` on a clean clone of
`86cd7d4`) unless another run is named; `release_l` is described under
Present state.

| target | limit | result | run |
|---|---|---|---|
| FIR throughput, 32 taps | 16 outputs in at most 34 cycles | 34 cycles | `release_h` (`bench_fir_block_cycles`) |
| load latency, issue to register file | at most 6 cycles | 5 cycles | `release_h` (`bench_load_latency_cycles`) |
| partition setup at ss, 12.658 ns | no violation | +0.051 ns (func), +25.15 ns (shift) | `release_h` (`quad_full`) |
| partition hold at ss and ff | no violation | +0.206 ns at ss, +0.032 ns at ff | `release_h` (`quad_full`) |
| partition skew and port-register skew | 0.8 ns; 0.3 ns | 0.303 ns; 0.150 ns | `release_h` (`quad_full`) |
| partition DRC, LVS, antennas, IR | clean; 1% | clean; 0.017% | `release_h` (`quad_full`) |
| partition outline | rectangle, at most 2:1, 50% start | 408.065 x 756.37 um (1.85:1), 308,648 um2 against the goal of 308,700; 50.13% of the core at the floorplan (cells with scan flops, taps excluded; pass within 1 point) | `release_h`; utilization `release_i` |
| top global route | no overflow | 0 overflows after 47 congestion iterations | `release_h` |
| top global route within 10 congestion iterations, three draws | no overflow | **not met**: 37 to 60 iterations in every route of the centre; six trials in `centre_trials.rst` all used 60 | `release_h`, `r11_A` to `r11_wide` |
| top detailed route, DRC, LVS, antennas | clean | clean at both tops: 0 router violations, 0 antenna nets, DRC and LVS pass (LVS takes partitions and SRAMs as black boxes) | `release_l` (`top_full`, `top_12`) |
| antennas on the merged GDS, macros' own metal and gates | clean | **not met**: the partition clean; release 1.1's top 1 net (net7683, 3244.3 against 2956.4 on met3), release 1.2's top 2 nets (store_data[174] and [234], 517.3 and 454.9 against 400 on met3); in `release_k` 3 and 1 nets, in release_j's layouts 5 and 9 | `release_l` (flow/check_antenna_gds.py) |
| pin shapes within drawn metal; drawn contact at every macro pin | every pin | met at both tops and the partition: every pin shape of each level within drawn metal (301 in the partition, 988 in each top), 1,204 of 1,204 macro pins with drawn contact; the fault run fails | `release_l` (flow/check_pin_contact.py) |
| top setup and hold | no violation | release 1.1: +0.240 ns setup at ss, +0.080 ns hold at ff; release 1.2: +0.676 ns and +0.081 ns (both modes; typical SRAM view with derates, estimate for SRAM paths) | `release_l` (`top_full`, `top_12`) |
| top clock-pin slew at tt | at most 150 ps | release 1.1: 145.57 ps; release 1.2: 138.67 ps | `release_l` |
| top port-register skew at ss | at most 0.5 ns | release 1.1: 0.228 ns; release 1.2: 0.306 ns | `release_l` |
| top IR drop, power | 2% | release 1.1: 0.350%, 183.15 mW at tt; release 1.2: 0.349%, 182.97 mW at tt (6 mW for each SRAM assumed, estimate) | `release_l` |
| flat timing, both levels routed | no violation | release 1.1: setup +0.241 ns at ss, hold +0.080 ns at ff; release 1.2: setup +0.486 ns, hold +0.081 ns (typical SRAM view with derates, estimate for SRAM paths) | `release_l` (`make flat-timing`) |
| skew, all flops of both levels | at most 0.8 ns | release 1.1: 0.519 ns at ss, 0.182 ns at ff; release 1.2: 0.635 ns at ss, 0.242 ns at ff | `release_l` |
| partition views against flat timing | within 0.1 ns on every boundary group | release 1.1: met, 88 timed groups of 96 at ss and ff in both modes, worst -0.033 ns (`scan_out` setup at ss); release 1.2: **not run** in `release_l` (its make target set off a new synthesis of that top, which was stopped) | `release_l` (`make flat-views`) |
| top hand-off views against the top's timing | within 0.1 ns on every port group | release 1.1: met, 56 of 56 groups, worst -0.013 ns (`m_axis_tready` setup at ss); release 1.2: **not run** in `release_l` | `release_l` (`make flat-views`) |
| broadcast and move nets | no longer than their pins' spread needs | 80 of 80 net trees within 1.25 times their pins' spanning tree plus 50 um at both tops | `release_l` (`make top-network`) |
| one `make signoff` from a clean checkout | SIGNOFF PASS at every level, own checks pass | **not met**: not run at the present commit. A clean clone of `af5ad94` (run `release_m`) rebuilt the partition's final DEF and abstract and release 1.1's routed and round-2 databases byte for byte as in `release_l`; release 1.2's clock tree came out one mirrored cell apart, so its later stages are another draw | `release_l`, `release_m` |
| partition size | about 18,000 cells | 18,135 synthesised at `REGISTER_COUNT` 4; 19,084 placed with taps and buffers | `release_h` |
| top's own logic | about 13,000 cells | 15,298 synthesised | `release_h` |
| top outline | square | 2711.70 um side, 7.353 mm2 | `release_h` |
| keep-out | NE quarter plus 20 um, nothing inside | 697.93 um square, clean at placement and on the routed GDS (no drawn shape on 55 layers) | flow/check_floorplan.py and `make top-keepout` in `release_h` |
| plain channels | at most 25 um | 23.83 um (vertical); the horizontal channel (49.22 um) is the network region | flow/check_floorplan.py |
| function | bench against the model | every run passes, at `REGISTER_COUNT` 4, 8 and 16, and on both netlists of each level (gatesim) | CI, `release_h` |
| coverage | 90% lines and branches | 100% and 100% (partition), 99.8% and 99.6% (top) | CI |
| mutants | 85% of 30, 70% of 20 control | partition 30/30 and 18/20, top 30/30 and 20/20 | CI |
| scan | full scan, 12 chains at the top | 12 chains shift through the routed top (1166 flops in each top chain, 665 in each partition chain), and the fault runs fail as they must | tests/scan_shift_top.sh in `release_h` |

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
                       # timing views against flat timing, keep-out on the GDS, network net
                       # lengths, floorplan checks, antenna and pin contact checks on the GDS,
                       # then the release 1.2 top and its checks
    make top-antenna   # antenna rules on the merged GDS with the macros, and pin contact
    make flat-views    # both levels' timing views against flat and top timing (after flat-timing)
    make handoff       # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, pin tables
    make r12-final     # the release 1.2 top from the patched sources (build/vdsp_top_12)
    make r12-signoff   # its sign-off and own checks; r12-handoff writes its views
    make help

`make test` runs, in parallel: the case files against their generator, the
bench at `REGISTER_COUNT` 8 and 16, `signoff run --only lock,design,bench,coverage,mutants`
at both levels and `--only lock,design,bench,mutants` on the release 1.2
configuration (with the planted faults of its read_clear run), the four-state
check (and the same check on a planted fault),
the partition flow through global placement with its own checks, early
sign-off on the placed partition and on the placed top, and the floorplan
check at both levels, with a planted floorplan whose starting utilization
must fail, and the GDS antenna check on five drawn cases against their hand
figures. `make signoff` runs for about three and a half hours on 6
threads (run `release_j`; flow/signoff.sh runs the partition's checks and the two tops side
by side) and
is the one command that rebuilds every result from the checkout. Only
SIGNOFF PASS from `signoff run` counts as signed off; the project's own
scripts cover the scan shift, the four-state check, flat timing with skew,
the timing views against flat timing, the network's net lengths, and the
antenna rules and pin contact on the merged GDS, which `check_antennas`
sees only through the macros' abstracts. The
sign-off command takes one Liberty view a corner for the partition, so its
hold at ss and tt through the partition's outputs reads the setup view;
flat timing and `make flat-views` stand in for those checks (pending row
`views_one_per_corner`).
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

- The cluster's centre has no routing to spare, and the incremental routes
  after each repair take some nets round a partition: in the second draw of
  run `release_l`, 120 signal nets of release 1.1's top ran over 500 um longer than their
  pins' half perimeter, and repair then strung buffers along such detours
  (13 buffers joining two cells 37 um apart in release 1.2's top). Rounds 3
  and 4 take out network trees that stray, and the repeater stage mends the
  slew at the end of a detour; neither removes the detours themselves.
- The partition's abstract states one gate area and one diffusion area a
  pin for every stage, since the installed `check_antennas` reads no
  `LAYER` on them. Its gate area allows for the partition's own metal only
  where the top's net brings at least the diffusion that the partition
  joins above the pin's layer (flow/vdsp_quad/lef_antenna.py); the merged
  GDS check measures every net in full.
- Both tops hold thousands of antenna diodes (release 1.1: 3,595, up to 44
  on one net, `release_l`), placed by the global route's repair and the
  rounds; most guard top nets whose long met3 and met4 wires have only a
  buffer's gate on them.
- Release 1.2's clock tree stage gave one mirrored cell more in a clean
  clone of `af5ad94` (run `release_m`) than in `release_l` from the same
  placed database, so release 1.2's top is not repeated exactly from one
  clone to the next; release 1.1's top and the partition were.
- Rounds 3 and 4 (flow/release_1_2) were written on release 1.2's top of
  run `r12` and now follow round 2 at both tops; only `release_l`'s third
  draw of release 1.1's top has been through them.
- The clock-pin slew passes with 4.4 ps to spare on release 1.1's top (145.57 ps, `release_l`), and the flow's ECO limit
  (0.24 ns at ss) is set from the ratio of the slow to the typical corner in
  one run.
- The cluster's centre has little routing margin. Every global route of it
  needed 37 to 60 congestion iterations, against a target of at most 10 on
  three placement draws, and the floorplan applies the network cells'
  places of run `top_route_sides` from a committed table
  (flow/vdsp_top/network_cells.txt), since the name order sent a broadcast
  bit round the die (`release_d`). Three earlier changes failed at global
  route (`top_grt_critical`, `top_grt_strip20` and `top_grt_strip22`,
  `top_grt_spread`), and six more after release 1.0, aimed at the causes that
  the reports show (bit slots for the network pins, one source register,
  the ring pins in the slots, the operation bus buffered per side, a 42 um
  vertical channel): all used 60 iterations. With the operation bus kept
  out of the strip, the centre's overflow after 10 iterations fell from
  about 300 to about 100, and to none with the wider channel, but overflow
  then rose over the east SRAM column, whose cause was not found
  (runs/vdsp_top/centre_trials.rst; code on the local branch
  `centre-trials`). The top's setup margin depends on the draw: +0.506 ns
  in `release_e`, +0.290 ns in `release_e_rerun`, +0.063 ns in release 1.1.
- The sign-off command takes one Liberty view a corner for the partition,
  so the top's sign-off reads the setup view at ss and tt and the hold view
  at ff; hold at ss and tt through the partition's outputs is judged by flat
  timing and `make flat-views` (pending row `views_one_per_corner`). The
  top's flow also reads the setup views only, at both corners.
- Eight boundary rows exceed their budget split in flat timing: the ring
  hops from partition 1 to 2 and from 3 to 0 run along the vertical channel
  with up to 8.023 ns outside the partitions against 6.4 ns, with +1.088 ns
  of slack. The hop is about 173 um for bit 15, not the 60 um that the
  budget assumed, with about 70 fF of load against the 30 fF in the
  partition's constraints (review finding R21).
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
- Release 1.2 keeps release 1.1's request handling: with one to three
  configuration status words waiting, a program that takes credit in every
  cycle keeps them waiting until it stops or a fourth request arrives, so a
  polling CTRL 4 may get no answer meanwhile (review finding R28). A later
  base release can bound the wait.
- The ECO's netlist patcher (flow/eco, at commit e06a5d4) works at register
  inputs: every changed register gets its new cone. For the read-and-clear
  change alone that was 393 new cells and 296 dead; with the mends of the
  issue condition it did not converge at about 1,760 (`eco_make_13`).
  Rewiring at the issue net inside the old logic would be a few gates, but
  the patcher does not search for such points.
- Release 1.2's mutants are drawn from the changed modules. The draw of
  record passes (30 of 30, 20 of 20). Two other draws on the present patch
  (`signoff run signoff/vdsp_top_12.toml --only mutants --seed 2` and
  `--seed 3`, runs `mut_12_s2` and `mut_12_s3`) catch 26 and 25 of 30, the
  second under the bar of 26. Every survivor lies in release 1.1 logic of
  those modules: a stuck `hazard_request`, bits that only reach the program
  counter field, which the bench does not compare (`decode_pc[3]`,
  `late_chain`), the conflict check between a load at issue and a stream
  write (`load_issue` for every issued instruction, one bit of the window
  match and of the sample offset), the move register's read enable, the
  `AR_NOP`/`AR_RND` operand case and one SRAM read select. No test has been
  added for them yet.
- OpenROAD's `repair_antennas` stopped with signal 11 on every database that
  the ECO patched, and again after release 1.2's round 3 had removed cells
  in its session (trial `r12b`), so the ECO and round 4 place their diodes
  with their own step (runs/vdsp_top_eco/eco_first_runs.rst,
  runs/vdsp_top/release_1_2.rst).
- Release 1.2's rounds 3 and 4 mend what the layout of run `r12` missed
  (two slew pins, flat skew 0.993 ns, the detour of broadcast_data[13] and
  the 5 ps of the scan view groups) on that one routed top. Their clock
  steps rest on estimates that round 4 corrects by measurement: a new clock
  feed is placed early on purpose and delayed in whole clkbuf_2 steps of
  about 0.2 ns, so the re-fed leaves land within about 0.1 ns of the other
  leaves, not on them. A new draw of the top would give other late leaves,
  which the same rounds find by the same rules; only this draw has been
  run through them.
- The views and flat timing place the port budgets at different mean
  clock arrivals (the views' over the top's registers, flat timing's over
  the partitions' too), so port paths into a partition differ between them
  by about half the gap between the two means: 0.105 ns in `r12`, 0.017 ns
  after round 3 delayed the partitions' clock by one clkbuf_2. The view
  comparison's margin on the scan groups therefore follows the tree, not
  the views alone.
- The hand-off rules still depend on their scripts' dates rather than
  their content, so a fresh checkout beside an older build folder writes
  the hand-off views again.
- The reference model differs from the RTL in three cases that no bench
  case reaches, found by reading the two side by side: it takes the window
  as full at a fill of exactly W, not W or more, so the two part when the
  window length is written below the fill; it does not hold a windowed load
  when P + 8 - wp is exactly 512, where the RTL's 10-bit compare holds it;
  and it stops with an error on a PROG halfword 5 to 7, where the RTL
  stages nothing and empties the staging if the word is for another
  instruction.

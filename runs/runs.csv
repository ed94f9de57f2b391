run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,note
quad_place_area_script,vdsp_quad,detailed placement,0.24,0.00,0.04,,,183483,REGISTER_COUNT 8; ABC area script; 31610 cells without taps; ideal clock; placement parasitics
quad_place_r4,vdsp_quad,detailed placement,0.23,0.00,0.04,,,154419,REGISTER_COUNT 4; ABC delay script; 17823 cells; ideal clock; placement parasitics
top_place_first,vdsp_top,detailed placement,2.36,0.00,0.13,,,166905,own logic 17401 cells; ideal clock; placement parasitics; -1.10 ns on broadcast at global route
top_grt_network_band,vdsp_top,global route before repair,-7.13,-116.15,,,,,network in the top band; scan; final partition views; ideal clock
top_grt_repair,vdsp_top,global route after repair and full reroute,-3.76,-43.34,,,,,repair met +0.13 ns on its own routes; full reroute moved the broadcast nets
top_cts,vdsp_top,clock tree and repair,-0.96,-0.96,0.01,,,,placement parasitics at both RC corners; latency 1.21 to 4.71 ns; sample select into u_network.sample_stage
quad_cts_first,vdsp_quad,clock tree and repair,0.12,0.00,0.06,,,162139,clusters of 16 within 40 um; placement parasitics; skew 0.46 ns at ss; eight flops on trunk nets
quad_cts_fixed,vdsp_quad,clock tree and repair,0.15,0.00,0.10,,,160609,own clustering; leaf buffer for lone flops; root buffer at the pin; skew 0.21 ns at ss
quad_grt_ndr,vdsp_quad,global route,,,,,,,GRT-0183 on clknet_0_clk; tree built with -apply_ndr none since
quad_grt_repair_first,vdsp_quad,global route with repair and diodes,-0.64,-5.52,0.08,0,,162651,repair ahead of 533 diodes; 49 slew misses; SDC without input drivers under make
quad_grt_diodes_first,vdsp_quad,global route with repair and diodes,-0.30,-1.45,0.09,0,,163333,diodes ahead of repair; 679 diodes; SDC without input drivers under make
quad_grt_wire_length,vdsp_quad,global route with repair and diodes,,,,,,,max_wire_length 200: 755 buffers on 442 nets; GRT-0232 congestion
quad_route_first,vdsp_quad,detailed route (extracted),-0.51,-1.99,0.10,,0,163355,broadcast_data input buffer 1.12 ns; 4 slew misses
quad_eco_first,vdsp_quad,ECO round (extracted),0.06,0.00,0.10,,0,163373,9 cells resized; 22 nets routed again
quad_signoff_1,vdsp_quad,sign-off,0.061,0.000,0.100,,0,163373,FAIL structure (operation[19:18] unread; now listed) and record
quad_grt_2,vdsp_quad,global route with repair and diodes,0.05,0.00,0.09,0,,163355,setup repair after the second diode pass; SDC without input drivers under make
quad_route_2,vdsp_quad,detailed route (extracted),-0.10,-0.26,0.11,,0,163395,the flow read -0.02 ns without input drivers
quad_eco_2,vdsp_quad,ECO round (extracted),0.07,0.00,0.11,,0,163408,6 cells resized; the flow read +0.127 ns without input drivers
quad_signoff_2,vdsp_quad,sign-off,0.068,0.000,0.107,,0,163408,FAIL record only; flow and sign-off 0.06 ns apart: the SDC's QUAD_VIEWS switch caught the top's export
top_route,vdsp_top,detailed route (two passes),-1.67,-9.58,-0.06,244,1477,,global route estimate before detailed route; no repair after the tree; 1158 antenna nets; partition views of 03:50
top_final_extracted,vdsp_top,routed and extracted (no ECO round),-2.03,-19.73,-0.03,244,1477,,calibre max/min RC extraction; 80 slew or capacitance misses; broadcast_data[12] into u_quad1 and u_quad2
quad_place_drivers,vdsp_quad,detailed placement,0.21,0.00,0.05,,,154965,rebuilt with input drivers in the SDC; global placement read -0.26 ns; 17840 cells; ideal clock
quad_cts_final,vdsp_quad,clock tree and repair,0.21,0.00,0.11,,,161133,placement parasitics; no lone flops; input drivers restored
quad_grt_final,vdsp_quad,global route with repair and diodes,0.06,0.00,0.13,0,,163587,577 diodes; one antenna net left to the router
quad_route_final,vdsp_quad,detailed route (extracted),0.158,0.000,0.117,,0,163644,23 diodes in two router rounds; 5 pins over the slew limit
quad_eco_final,vdsp_quad,ECO round (extracted),0.158,0.000,0.117,,0,163646,2 cells resized; 9 nets routed again
quad_signoff_final,vdsp_quad,sign-off,0.161,0.000,0.115,,0,163646,OPEN on record only; skew 0.302 ns at ss; 17.08 mW; LVS clean
top_signoff_1,vdsp_top,sign-off,-2.030,-19.73,-0.035,,833,243340,"FAIL: structure (s_axis_tlast, now listed), macros (stale pending row), drc, lvs, clocks, record; open: routing, antenna, slack, electrical, levels; IR 0.35%; 183 mW"
quad_signoff_pass,vdsp_quad,sign-off,0.161,0.000,0.115,,0,158811,SIGNOFF PASS: 28 passed in func and shift at ss tt ff; figures recorded in runs/signoff.csv
flat_top_first,flat,flat timing (sign-off extractions),-2.220,-377.66,-0.054,,,,top_signoff_1 with quad_signoff_pass; skew 1.431 ns at ss; partitions 0.76 ns ahead of the top's mean; 36 of 88 boundary rows over budget
top_cts_channels_soft,vdsp_top,global route,-2.89,-29.17,-1.12,24220,,,rows in the cluster channels under soft blockages: 858 repair buffers there; taken out
top_cts_leaves,vdsp_top,clock tree and repair,1.09,0.00,0.04,,,,leaf balance at the 99th percentile; 566 leaves 4.53 to 5.81 ns (4515 of 4672 sinks 4.5 to 4.9 ns); partitions 4.82 ns; 900 delay cells; 162 hold buffers
top_grt_second,vdsp_top,global route with repair and diodes,-0.21,-0.49,0.01,130,,,before repair -2.22 ns; 1435 jumpers; antenna repair stopped on 8 repair buffers (DPL-0036); 152 antenna nets left to the router
top_route_second,vdsp_top,detailed route,,,,,0,,clean after 6 passes in about 15 minutes; three diode rounds: 275 then 34 then 2 antenna nets
top_eco_first,vdsp_top,ECO round (extracted),-0.713,,0.023,,0,,before the round; 20 cells resized; 3 hold buffers; 128 nets routed again; router clean
top_signoff_2,vdsp_top,sign-off,0.060,0.000,0.050,,0,271454,FAIL only on pending rows now met; open: antenna 3 nets; 19 slew pins at ss; port-register skew 0.84 ns; 184.1 mW
flat_round1,flat,flat timing (sign-off extractions),-0.441,-28.14,0.034,,,,top_signoff_2 with quad_signoff_pass; skew 1.387 ns at ss and 0.498 at ff; broadcast from u_quad3 into its own register file
top_eco_second_stopped,vdsp_top,second ECO round (stopped),,,,,,,15 ring repeaters removed; 192 partition pin buffers; 220 diodes; detailed route stopped with DRT-0206 (one pin not visited on 9 nets); not in the flow
quad_centre_pins,vdsp_quad,ECO round (extracted),0.394,0.000,0.045,,0,158330,broadcast and move_data[15:0] pins at the north-east corner; budgets per group; sign-off failed sdc (port entries still at 9.0 ns) and record only
top_place_centre_trial,vdsp_top,detailed placement,1.69,0.00,,,,,placed partition views; network in the strip; broadcast +4.52 ns at the partition pins
flat_cts_trial,flat,flat timing (partition extracted; top at the clock tree),0.383,0.000,0.043,,,,skew 0.299 ns at ss and 0.138 ns at ff; broadcast +1.80 ns; 2029 delay cells in the top's tree
top_grt_centre_send,vdsp_top,global route before repair (stopped),-8.43,-129.38,-0.30,13525,,,send's 64 low bits left the centre over the partitions; fixed by the send_data port
quad_send_port,vdsp_quad,ECO round (extracted),0.058,0.000,0.061,,0,,send_data on the west edge and move_data at the centre; ring_out on the own north edge; worst path low_slice_m to send_data[7]
top_grt_centre_rows,vdsp_top,global route before repair (stopped),-7.21,-62.46,-2.42,13093,,,send_data on the west edge; rows along the whole 18-row strip drew operation-bus and scan repair buffers between the partitions; strip cut to 9 rows with rows only in the network box
quad_signoff_3,vdsp_quad,sign-off,0.069,0.000,0.080,,0,161351,SIGNOFF PASS: 28 passed; outline at the frozen die; send_data on the west edge; network and ring pins at the north-east corner; figures recorded in runs/signoff.csv
top_grt_centre_box,vdsp_top,global route before repair (stopped),-11.95,-330.25,-0.32,18753,,,9-row strip with rows only in a 280 um box: box 83% full at the tree; network gates legalised 400 um out to the gap; output slots in the east gap pulled west send nets across the cluster
flat_cts_trial2,flat,flat timing (partition of quad_signoff_3 extracted; top at the clock tree),0.187,0.000,0.044,,,,broadcast +2.23 ns at ss; skew 0.333 ns at ss and 0.164 ns at ff; 0 of 96 boundary rows over budget; 1990 delay cells
top_grt_centre_spread,vdsp_top,global route before repair (stopped),-14.03,-631.45,0.00,20329,,,560 um network box with the network spread over all of it: broadcast gates up to 280 um from the pins; output slots in the band
top_grt_centre_compact,vdsp_top,global route before repair (stopped),-17.16,,,14957,,,network spread over 240 um in the 560 um box of the 9-row strip; overflow over the partitions beside the strip
top_grt_wide_strip,vdsp_top,global route before repair (stopped),-6.23,,,15206,,,"trial on a copy of the flow: 18-row strip with rows along it, network over 240 um, output slots in the band; overflow again over the partitions beside the strip"
top_grt_real_abstract,vdsp_top,global route before repair (stopped),-20.36,,,11651,,,trial: partition abstract with real shapes instead of blocked layers; 9-row strip; overflow and the broadcast's detour stay
top_grt_region_trial,vdsp_top,global route before repair (stopped),-12.87,-209.54,,1495,,,trial on the partition of quad_signoff_3: exclusive network region in the strip and network cells placed by connection; overflow left at the centre (ring 814 and network 1053 gcell entries); broadcast nets detour round the cluster
quad_ring_east,vdsp_quad,sign-off (not recorded),0.051,0.000,0.032,,0,161450,SIGNOFF PASS: 29 passed; ring pins on the own east edge at the north-east corner; broadcast and move_data interleaved on the north edge; ECO setup repair without buffer removal (resizer crash)
top_grt_ring_east,vdsp_top,global route before repair (stopped),-13.39,-249.54,-0.55,918,,,partition of quad_ring_east; 9-row strip with a 560 um network region; 629 of the overflow on routes over the partitions; vertical ring hops and band wires meet network wires at the centre; a hop of 96 um routed round the cluster
top_grt_wide_region,vdsp_top,global route before repair (stopped),-4.37,-27.64,0.00,666,,,partition of quad_ring_east; 18-row strip whose rows along its length form the network region; broadcast +2.73 ns; worst path the sample stage in the band; overflow left at the strip's ends beside the gaps (operation bus and repair nets) and at the centre
top_route_centre,vdsp_top,detailed route and antenna rounds (no ECO round),-2.22,-29.65,-0.01,520,50,,first route with the network at the centre; global route 520 overflows with 60 iterations; repair on routed estimates about 50 minutes; first detailed route 20 violations; diodes legalised 2 mm away in the antenna rounds left opens
top_signoff_4,vdsp_top,sign-off,-2.221,-29.65,-0.006,,11,,"FAIL: 351 open nets at diodes; 11 shorts and spacing on met4 and met5 over u_quad2's lower edge; 307 antenna nets; 126 slew pins at ss; setup on the sample stage's select; bench, gatesim, equiv, IR and power pass"
flat_routed_centre,flat,flat timing (quad_ring_east with its flow extraction; top_route_centre),-2.221,-116.38,-0.006,,,,skew 0.713 ns at ss and 0.223 ns at ff; broadcast -1.430 ns through the immediate register and a network input with 7 ns slew; 20 of 96 boundary rows over budget (broadcast 4 and along-channel ring hops 4 and store 2 in each mode)
top_route_diode_removal,vdsp_top,detailed route (stopped),,,,520,16,,"trial in a scratch folder from the global route of top_route_centre: 54 diodes more than 30 um from their nets removed before routing; first detailed route 16 violations and 308 antenna nets; repair_antennas then crashed (signal 11 in RepairAntennas::setDiodeLoc), so the change was not taken into the flow"
quad_record2,vdsp_quad,sign-off (recorded),0.051,0.000,0.032,,0,161447,SIGNOFF PASS: 28 passed; the partition of quad_ring_east with signoff run --record; figures written to runs/signoff.csv
top_grt_column_select,vdsp_top,global route (stopped),-3.14,-27.44,0.01,319,,,first column select (one register per SRAM column) from synthesis: 319 overflows before repair (520 in top_route_centre); repair on routed estimates reached -0.011 ns; the worst path crossed the strip between the gaps three times because synthesis mixed the sides; the antenna repair stopped on 69 diodes (DPL-0036) and the run ended
top_antenna_trials,vdsp_top,global route antenna repair (trials),,,,,,,"from the global route of top_grt_column_select before repair: with the network region inclusive the diodes' legalisation failed on 157 cells; with the region removed it placed all 2114 diodes, and the incremental route then stopped with GRT-0183 (heap underflow) on one net at the strip's west mouth, also with -diode_only and without -allow_congestion"
top_grt_column_sides,vdsp_top,global route (stopped),0.16,0.00,0.04,0,,,west and east halves of the column select gathered apart in the RTL (the synthesis keep on the two halves matched no module in this run): 0 overflows and setup +0.16 ns at ss before repair; no setup repair needed; the antenna repair then stopped as in top_grt_column_select (script from before the region change)
top_grt_column_keep,vdsp_top,global route (stopped),-0.50,-0.50,-0.07,607,,,as top_grt_column_sides with a synthesis keep on the column select's west_word and east_word (and ring buffers kept out of the network region): the kept nets were left driven but unread and global route overflowed 607 times; an earlier try with the keep and ring buffers in the region overflowed 303 times; the keep was dropped
top_route_sides,vdsp_top,detailed route and ECO,0.504,0.000,0.059,0,0,261460,"from synthesis with the column select split by side and the antenna repair without the region (6 threads): global route 0 overflows (its netlist was synthesised again after the keep was dropped and its global route differs from top_grt_column_sides: 1773102 against 1772993 resources and -0.38 against +0.16 ns before repair, so commit 6d4e8c2's 'the netlist is that of top_grt_column_sides' was not borne out); 3384 diodes in global route and 612 in three route rounds; first detailed route and every round after 0 violations and 0 antenna nets; figures from the flow's extraction of the routed database; cell area from top_signoff_5"
top_signoff_5,vdsp_top,sign-off,0.5042,0.000,0.0590,,0,261460,"FAIL on clocks alone apart from stale pending rows and levels: 15 of 4664 register clock pins over 150 ps at tt (worst 189.03 ps on u_port0.write_data[24], a 1.2 mm south leaf, and a gated program-store leaf); routing, antenna, DRC, LVS, parasitics, slack, electrical, IR, power (183.35 mW) pass; levels failed because the partition's record predates the top's RTL changes"
quad_record3,vdsp_quad,sign-off,0.051,0.000,0.032,,0,161450,SIGNOFF PASS (29 checks) on the partition of quad_ring_east after the top's RTL changes; the same figures as quad_record2
top_eco_clock_first,vdsp_top,ECO (replaced),,,,,0,,first clock-leaf split on the routed database of top_route_sides: buffers placed at the far sinks and no sink moved (get_pins read the names' brackets as patterns); sign-off read the same 189.03 ps and was stopped
top_eco_clock,vdsp_top,ECO,,,,,0,,clock-leaf split made in the database: 5 leaves over 0.24 ns at ss split by a clkbuf_16 half way to their far sinks; 86 nets rerouted; router 0 violations and 0 antenna nets after one antenna round
top_signoff_6,vdsp_top,sign-off (stopped),,,,,,,on top_eco_clock: clocks pass (10 of 10) and every check run before it was stopped passes apart from the stale pending rows; stopped to rerun with the rows removed and --record
top_record6,vdsp_top,sign-off (recorded),0.495,0.000,0.039,,0,261966,"SIGNOFF PASS: 30 checks, --record; on top_route_sides with top_eco_clock; clock-pin slew 147.1 ps at tt; IR 0.350%; 183.39 mW; port skew 0.409 ns"
flat_r5,flat,flat timing (quad_ring_east with its flow extraction; top of top_signoff_5),0.486,0.000,0.059,,,,PASS: skew 0.575 ns at ss and 0.151 ns at ff; 4 of 96 boundary rows over their budget split (ring hop 1 to 2) with +1.797 ns of slack
flat_sides,flat,flat timing (quad_ring_east with its flow extraction; top of top_record6),0.486,0.000,0.039,,,,FAIL on skew alone: 0.891 ns at ss (0.274 ns at ff) against 0.8; the latest flops are program-store sinks behind the series clock split of top_eco_clock; no setup or hold violation; 4 of 96 boundary rows over their budget split with +1.797 ns of slack
top_eco_clock_copy,vdsp_top,ECO trial (not taken),0.495,0.000,-0.101,,0,,"trial of the clock-leaf split with a copy of the leaf driver beside the far sinks, fed from the driver's input: sign-off run top_record7 (stopped after timing) passed clocks, but one scan path missed hold by 0.101 ns at ss (u_port2.write_data[29] to write_data[28]/SCD), which the ECO's own hold repair did not see; flat run flat_clone read skew 0.784 ns at ss (limit 0.8) with the same hold miss; the flow keeps the series split of top_eco_clock"
top_eco_two_round,vdsp_top,ECO (two rounds),0.506,0.000,0.059,,0,,"on the routed database of top_route_sides: round 1 copies the driver of each of the 5 slow clock leaves to its far sinks, fed from the driver's input, and sizes the 5 clkbuf_2 feeds to clkbuf_16; 20 nets routed again, 0 router violations, 0 antenna nets; round 2 on its extraction: nothing to repair (0 leaves over 0.24 ns at ss); make top-final at 36d22a4 gave the same DEF and netlist byte for byte"
flat_two_round_flow,flat,flat timing (quad_ring_east with its flow extraction; top of top_eco_two_round with its flow extraction),0.486,0.000,0.059,,,,PASS: skew 0.492 ns at ss and 0.149 ns at ff; estimate ahead of sign-off's extraction
top_record8,vdsp_top,sign-off (recorded),0.506,0.000,0.059,,0,261683,"SIGNOFF PASS: 30 checks, --record, 17 min on 6 cores; on top_eco_two_round; clock-pin slew 147.12 ps at tt; port skew 0.259 ns at ss; IR 0.350% VDD, 0.337% VSS; 183.41 mW"
flat_record8,flat,flat timing (quad_record3 and top_record8),0.486,0.000,0.059,,,,PASS: skew 0.492 ns at ss and 0.149 ns at ff (limit 0.8); hold +0.264 ns at ss; 4 of 96 boundary rows over their budget split (ring hop 1 to 2) with +1.797 ns of slack
release_b,both,make signoff from a clean checkout of 36d22a4 (stopped),,,,,,,"the partition rebuilt byte for byte equal to quad_ring_east (final DEF and netlist) and signed off (SIGNOFF PASS, 28 checks); the top stopped at its floorplan on vdsp_quad_slow.lib, since the top make passed on the role names of views that did not exist when it read its rules; fixed in 02dfd1c"
release_c,both,make signoff from a clean checkout of 02dfd1c (stopped at the ECO),0.17,,0.06,0,,,"partition again equal byte for byte to quad_ring_east; the top's floorplan placed 58 cells apart from top_route_sides (network cells sorted by handle; fixed in a034b7e), global route 0 overflows, setup +0.19 ns before repair and +0.17 after; the ECO's round 1 wrote the final database in place of eco_1.odb after two antenna passes (the loop reused the round number; fixed in eda6dfc); the ECO of eda6dfc run by hand on its routed database: round 1 split 2 clock leaves and repaired 1 antenna net, round 2 on its extraction inserted 14 hold buffers, 0 router violations and 0 antenna nets"
release_d,both,make signoff from a clean checkout of a034b7e (stopped in detailed route),-3.03,,0.04,0,,,"partition equal byte for byte to quad_ring_east again; the top's floorplan equal to a second run of the same script (name order); global route 0 overflows but broadcast_data[11] into u_quad1 and u_quad2 went round the south of the die (about 3.5 mm for a hop of 60 um, six repair buffers along it): setup -3.15 ns before repair and -3.03 ns after; stopped, and the global route gives the worst 5% of nets preference from 16600e1"
top_grt_critical,vdsp_top,global route trials (stopped),-2.56,-2.78,0.02,267,,,"on the tree of release_d with global_route -critical_nets_percentage: 5% met the broadcast (+3.22 ns into u_quad0) but left 267 overflows (229 on met4) and sent m_axis_tdata[17] round (-2.56 ns before repair, and repair_timing reported no setup violation); 1% sent broadcast_data[3] round (-4.24 ns); 2% ended with congestion and -0.32 ns on m_axis_tdata[10]; release_f, begun with 5%, was stopped and the setting reverted"
top_cont_d,vdsp_top,detailed route and ECO by hand on release_d; sign-off,-0.398,-1.828,0.079,,0,260750,"route 0 violations, 0 antenna nets; ECO round 1 split 5 clock leaves (setup -2.005 ns on the extraction), round 2 resized 38 cells on the broadcast path (-0.441 ns left, RSZ-0062); sign-off SIGNOFF FAIL on slack (-0.398 ns at ss on u_quad3/move_data[11] to u_quad2/broadcast_data[11], 8 endpoints) and on record (the same setup figure against the recorded +0.506 ns); the other 28 checks pass, DRC and LVS among them; hold +0.079 ns"
top_grt_strip20,vdsp_top,global route trial (stopped in repair),-4.20,-71.39,0.03,314,,,"commit 6794dae with the strip 20 rows (54.40 um) high, from release_d's synthesis and partition, 6 threads: all 60 congestion iterations, 314 overflows (278 on met4) at the strip's centre and the east die edge; setup before repair -4.20 ns on u_port5.write_address"
top_grt_strip22,vdsp_top,global route trial (stopped in repair),-4.51,-12.09,-0.06,285,,,"as top_grt_strip20 with 22 rows (59.84 um): 285 overflows (241 on met4), setup before repair -4.51 ns on u_port5.write_address"
top_grt_spread,vdsp_top,global route trial (stopped in repair),-2.05,-2.83,-0.07,280,,,"commit 6794dae with the network packed at 30% of its rows' area (5 columns from x 1330.85, against 3 at 50%), from release_d's synthesis and partition, 6 threads: all 60 congestion iterations, 280 overflows (249 on met4), 33 of 44 congested edges at x 1300-1400 um and y 1000-1100 um (26 of them capacity 0 over the upper partitions beside their corner pins); setup before repair -2.05 ns on u_network.sample_stage[7]"
release_e,both,make signoff from a clean checkout of e9bccc1 (release 1.0),0.506,0.000,0.059,0,0,261683,"160 min on 6 threads, exit 0; partition final DEF and netlist equal byte for byte to quad_ring_east; top floorplan to tree databases equal byte for byte to top_route_sides (network cells from the committed table), global route reports equal (0 overflows), detailed route 0 violations and 0 antenna nets, final DEF and netlist equal byte for byte to top_eco_two_round; record in runs/vdsp_top/release_1_0.rst"
release_e/quad_full,vdsp_quad,sign-off (in release_e),0.051,0.000,0.032,,0,161447,SIGNOFF PASS: 28 checks; figures equal to quad_record3
release_e/top_full,vdsp_top,sign-off (in release_e),0.506,0.000,0.059,,0,261683,SIGNOFF PASS: 30 checks (record check against runs/signoff.csv passed); clock-pin slew 147.12 ps at tt; port skew 0.259 ns at ss; flop skew 0.492 ns; IR 0.350% (6.29 mV); 183.41 mW
release_e/flat,flat,flat timing (in release_e),0.486,0.000,0.059,,,,"FLAT TIMING PASS: skew 0.492 ns at ss and 0.149 ns at ff; 4 of 96 boundary rows over their budget split (ring hop 1 to 2, +1.797 ns); runs/flat/release_e_summary.rpt and release_e_boundary.rpt; make flat-views afterwards: 19 of 22 groups at ss off by more than 0.1 ns (runs/flat/release_e_views.rpt)"
release_e/quad_release,vdsp_quad,sign-off --release (after release_e),0.051,0.000,0.032,,0,161447,"SIGNOFF PASS: 28 checks, on the build folder of release_e"
release_e/top_release,vdsp_top,sign-off --release (after release_e),0.506,0.000,0.059,,0,261683,"SIGNOFF PASS: 30 checks, on the build folder of release_e"
release_e_rerun,both,make signoff from a clean checkout of 235032d on a second machine,0.290,0.000,0.054,0,0,262437,"111 min on 6 threads, exit 0; SIGNOFF PASS with 29 and 31 checks (lock applied); partition and top floorplan repeated release_e, global placement did not; global route used 56 of 60 congestion iterations; broadcast into u_quad1 and u_quad2 through six repeaters; flat setup +0.113 ns at ss, 8 of 96 boundary rows over their split; runs/vdsp_top/release_e_rerun.rst"
r11_A,vdsp_top,global route trial (stopped in repair),-0.85,-1.22,-0.15,305,,,"network bit slots on the partition's north edge, ring on the east edge, network per bit placed by name; 4 threads; all 60 congestion iterations; overflow left at the vertical channel's upper mouth; runs/vdsp_top/centre_trials.rst"
r11_A2,vdsp_top,global route trial (stopped in repair),-0.43,-1.55,,269,,,as r11_A with one source register for immediate and sample; 6 threads; all 60 congestion iterations
r11_B,vdsp_top,global route trial (stopped in repair),-0.50,-3.82,,118,,,"as r11_A2 with the ring pins in the bit slots; 4 threads; all 60 congestion iterations; 957 overflows after 10, about 600 at the centre"
r11_B_op,vdsp_top,global route trial (stopped in repair),-1.81,-10.42,,173,,,"as r11_B with the operation bus buffered per side at the tops of the gaps; 4 threads; all 60 congestion iterations; 982 overflows after 10, about 95 at the centre and 580 over the east SRAM column"
r11_A2_op,vdsp_top,global route trial (stopped in repair),-1.76,-8.89,,377,,,as r11_A2 with the operation bus buffered per side; 6 threads; all 60 congestion iterations
views_release_e,both,"make flat-views with the project's view writer, on release_e's layouts",,,,,,,"partition views against flat timing: 22 of 22 groups within 0.1 ns at ss and ff in func and shift (worst -0.040 ns, scan_in setup at ss); top hand-off views against the top's port timing: 14 of 14 groups within (worst -0.022 ns, m_axis_tready setup at ss); planted fault (reset_n setup arc +0.3 ns) fails on that group alone; runs/flat/views_writer_release_e.rpt"
r11_wide,vdsp_top,global route trial (stopped in repair),-0.76,-7.61,,294,,,"as r11_A2_op with the vertical channel widened to 42 um (gaps 221.6 um), no rows in it; 6 threads; all 60 congestion iterations; after 10: 1067 overflows, none at the centre, all east of x = 2000 um over and beside the east SRAM column"
release_g,both,make signoff from a clean checkout of 7580e0d,0.063,0.000,0.070,0,0,260970,"6 threads, 20:16 to 22:00, stopped at top_full: SIGNOFF PASS vdsp_quad (28, final DEF and netlist equal to release_e's), vdsp_top 29 checks passed and record failed (setup_slack_ns 0.0626 against 0.506 recorded); top global place changed with the new views, global route 47 of 60 iterations; the later steps run by hand in its folder all passed (flat setup +0.063 ns, skew 0.619/0.218 ns, views within 0.073 and 0.013 ns); make handoff 244 s; runs/vdsp_top/release_1_1.rst"
release_h,both,make signoff from a clean checkout of 86cd7d4 (release 1.1),0.063,0.000,0.070,0,0,260970,"6 threads, 22:00 to 00:10, exit 0; SIGNOFF PASS vdsp_quad (28) and vdsp_top (30); scan, four-state, flat timing (skew 0.619/0.218 ns), both view comparisons (worst 0.073 and 0.013 ns) with planted fault, keep-out, network and floorplan checks pass; every top database equal to release_g's; runs/vdsp_top/release_1_1.rst"
eco_trial1,vdsp_top_eco,ECO patch round (stopped in antenna repair),,,,,0,,"release 1.2 patch (first, unproven) on release_h's final top; 661 nets rerouted, detailed route 0 violations in 17 min; signal 11 in repair_antennas; runs/vdsp_top_eco/eco_first_runs.rst"
eco_make_1,vdsp_top_eco,ECO antenna stage (stopped),,,,,0,,"proven patch; signal 11 in repair_antennas again in a fresh session, then DRT-0106 on a diode that took a removed cell's number"
eco_make_2,vdsp_top_eco,ECO repair round (stopped),-6.390,,0.070,,0,,"dead cells kept until the end; 24 diodes; setup before repair -6.390 ns (an o21ai_0 on 40 loads); Tcl error in the dont_touch list"
eco_make_5,vdsp_top_eco,ECO repair round (stopped),-0.241,,0.070,,0,,"after repair s_axis_tready -0.241 ns through an old inverter with nine new loads; DPL-0033 on two repair buffers"
eco_make_11,vdsp_top_eco,ECO to GDS,-0.032,,0.071,0,,262060,"72 reused nets isolated at their loads' median; 6 threads, 26 min from the patch round; eco_signoff_1: 27 checks pass, electrical (87 slew pins), slack, drc (nwell at removed cells' sites), frozen (diode in except) and record fail"
eco_make_12,vdsp_top_eco,ECO to GDS,0.046,0.000,0.072,0,0,262428,"146 reused nets isolated at their drivers; 6 threads, 40 min in a fresh folder; eco_signoff_2 (21 min, 8 threads): 30 checks pass, electrical (11 pins of config_word[28]'s frozen net at ss) and record fail; 548 cells added, 295 removed, 0 moved, 1334 nets rerouted; flat +0.046/+0.072 ns, skew 0.638/0.224 ns; runs/vdsp_top_eco/eco_signoff.rst"
eco_make_13,vdsp_top_eco,ECO netlist patch (stopped),,,,,,,"patch with the input-stream repairs on release_i's top; patcher did not converge: about 330 register inputs, 1760 cells added, 1850 dead; runs/vdsp_top_eco/eco_patch_repairs.rst"
release_i,both,release 1.1 part of make signoff on a clean clone of 83548a2,0.063,0.000,0.070,0,0,260970,"6 threads, new machine, 12:47 to 15:25; SIGNOFF PASS vdsp_quad (28) and vdsp_top (30); scan, four-state, flat timing (skew 0.619/0.218 ns), both view comparisons with planted fault, keep-out, network and floorplan checks pass (starting utilization 50.13%); top's final database differs from release_h's by checksum, every figure equal; runs/vdsp_top/release_1_2.rst"
r12,vdsp_top_12,make r12-final on a clean clone of 941b528 (release 1.2 top),0.134,0.000,0.067,0,0,263787,"6 threads, 15:08 to 16:46, release 1.1 partition of release_i; 43 congestion iterations; network net _08211_ routed 2773 um in detailed route (-5.98 ns), mended by the top's ECO round 1; top_12 (26 min): 30 checks pass, electrical fails (2 slew pins at ss on ring[22], ring[30]); flat skew 0.993 ns at ss against 0.8; runs/vdsp_top/release_1_2.rst"
eco_3_trial,vdsp_top_12,partition-output buffers on r12's final database (by hand),0.69,,,,0,,"flow/release_1_2/eco.tcl on a copy with its own slow extraction; 0 slew misses after, 1 antenna violation left on net11991 (GRT-0243); not in the flow"
r12b,vdsp_top_12,rounds 3 and 4 by hand on a copy of r12's final database (trial),,,,,,,"stopped twice in global route (GRT-0703: remove_buffers hung loads on a routed net; a pin taken off a net whose wire was gone), then repair_antennas stopped with signal 11 in setDiodeLoc; runs/vdsp_top/release_1_2.rst"
r12_late_1,vdsp_top_12,make r12-final with rounds 3 and 4 in one script,,,,,,,"r12's build folder with eco_2 from r12's final database; 6 threads, 19:04 to 19:22; one antenna violation left (net10440, 7300 against 4721 with three diodes); its sign-off, stopped before DRC, passed electrical and failed antenna"
r12_late_2,vdsp_top_12,make r12-final with the rounds split into three scripts,0.141,0.000,0.067,,0,263890,"round 3's database equal to r12_late_1's; failing buffer upsized, 0 antenna nets; top_12 SIGNOFF PASS (31 checks); flat skew 1.446 ns at ss: re-fed leaves 0.4 ns later than estimated and the south tap's branch slowed by one feed"
r12_late_3,vdsp_top_12,make r12-final with the committed rounds 3 and 4 (copy of the build folder),0.137,0.000,0.067,,0,263790,"6 threads, 20:07 to 20:20; feeds from the leaves' own tap trimmed by two clkbuf_2 each in round 4; top_12 SIGNOFF PASS (31 checks, --record); flat skew 0.677/0.244 ns, views within 0.019 ns of flat (broadcast_data, move_data), network 80 of 80 trees, scan, four-state, keep-out and floorplan pass; signoff run --release (top_12_release): SIGNOFF PASS (32 checks)"
release_j,all,make signoff on a clean clone of 27cfe5c (release 1.2),0.137,0.000,0.067,0,0,263792,"6 threads, 22:08 to 01:41, exit 0, steps in three groups (flow/signoff.sh); SIGNOFF PASS vdsp_quad (28), vdsp_top (30), vdsp_top_12 (31); every own check passes at each level (release 1.2: flat skew 0.677/0.244 ns, views within 0.019 ns of flat, top views within 0.034 ns); final DEF and netlist equal to release_i (partition, release 1.1 top) and r12_late_3 (release 1.2 top); signoff run --release passes for each level (quad_release, top_release, top_12_release); runs/vdsp_top/release_j.rst"
release_k,all,make signoff at 6ff733c (stopped in detailed route) and again at c431bde in the same clone,0.596,0.000,0.080,0,0,269980,"6 threads, 12:10 and 14:09; partition SIGNOFF PASS (28), GDS antenna pass; first draw: 4,040 diodes, setup -28.35 ns at global route (broadcast_data[6]), stopped; second draw, release 1.2 top: 1,409 jumpers and 2,425 diodes at global route, 1 antenna net left (ring[46]), 18 slew pins at ss, setup +0.596 ns, hold +0.080 ns, top_12 SIGNOFF FAIL (antenna, electrical, record, frozen; frozen passes when run again); flat timing pass (skew 0.592/0.212 ns); GDS antenna 1 net; 0 of 1,088 partition pins with drawn contact; release 1.1 top: setup +0.260 ns, hold +0.071 ns, 11 antenna nets (ring hops), 17 slew pins at ss, top_full SIGNOFF FAIL (antenna, electrical, record), GDS antenna 3 nets; runs/vdsp_top/release_k.rst"
release_l,all,make signoff in one clone (release_k build copied) at cdf3f79 / 84bf811 / af5ad94; rounds 3-4 and repeaters by hand at b1f567e / eaeee6f,0.240,0.000,0.080,0,0,267114,"6 threads; partition SIGNOFF PASS (28), pins drawn, GDS antenna and pin contact pass; release 1.1 top (third draw, rounds 3 and 4, 9 repeaters, 3,595 diodes): top_full SIGNOFF PASS (30), setup +0.240 ns, hold +0.080 ns, flat timing setup +0.241 ns hold +0.080 ns skew 0.519/0.182 ns, views worst 0.033 ns, top views 0.013 ns, network 80/80, scan, four-state, keep-out pass; release 1.2 top (9 repeaters, 2 open diode nets routed again, 3,849 diodes): top_12 SIGNOFF PASS (30, with --record), setup +0.676 ns, hold +0.081 ns; runs/vdsp_top/release_l.rst"

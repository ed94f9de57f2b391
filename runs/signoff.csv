name,figure,value
vdsp_quad,bench_fir_block_cycles,34
vdsp_quad,bench_load_latency_cycles,5
vdsp_quad,cell_area_um2,161447
vdsp_quad,core_area_um2,296547
vdsp_quad,die_area_um2,308648
vdsp_quad,excepted_endpoints,0
vdsp_quad,exceptions,1
vdsp_quad,hold_slack_ns,0.032268
vdsp_quad,period_ns,12.658
vdsp_quad,power_mw,17.8588
vdsp_quad,setup_slack_ns,0.050947
vdsp_quad,synth_cells,18135
vdsp_quad,timed_endpoints,5608
vdsp_quad,wire_length_um,664631
vdsp_top,bench_fir_block_cycles,34
vdsp_top,bench_load_latency_cycles,5
vdsp_top,cell_area_um2,266942
vdsp_top,core_area_um2,7.28703e+06
vdsp_top,die_area_um2,7.35332e+06
vdsp_top,excepted_endpoints,0
vdsp_top,exceptions,1
vdsp_top,hold_slack_ns,0.079393
vdsp_top,period_ns,12.658
vdsp_top,power_mw,183.188
vdsp_top,setup_slack_ns,0.04138
vdsp_top,synth_cells,15298
vdsp_top,timed_endpoints,20832
vdsp_top,wire_length_um,2.91585e+06
vdsp_top_12,bench_fir_block_cycles,34
vdsp_top_12,bench_load_latency_cycles,5
vdsp_top_12,cell_area_um2,268437
vdsp_top_12,core_area_um2,7.28703e+06
vdsp_top_12,die_area_um2,7.35332e+06
vdsp_top_12,excepted_endpoints,0
vdsp_top_12,exceptions,1
vdsp_top_12,hold_slack_ns,0.081028
vdsp_top_12,period_ns,12.658
vdsp_top_12,power_mw,182.97
vdsp_top_12,setup_slack_ns,0.675678
vdsp_top_12,synth_cells,15274
vdsp_top_12,timed_endpoints,20836
vdsp_top_12,wire_length_um,2.86253e+06
vdsp_top_eco,bench_fir_block_cycles,34
vdsp_top_eco,bench_load_latency_cycles,5
vdsp_top_eco,cell_area_um2,262428
vdsp_top_eco,core_area_um2,7.28703e+06
vdsp_top_eco,die_area_um2,7.35332e+06
vdsp_top_eco,excepted_endpoints,0
vdsp_top_eco,exceptions,1
vdsp_top_eco,hold_slack_ns,0.071559
vdsp_top_eco,period_ns,12.658
vdsp_top_eco,power_mw,183.002
vdsp_top_eco,setup_slack_ns,0.046375
vdsp_top_eco,synth_cells,15221
vdsp_top_eco,timed_endpoints,20836
vdsp_top_eco,wire_length_um,2.96918e+06

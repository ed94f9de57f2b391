name,figure,value
vdsp_quad,bench_fir_block_cycles,34
vdsp_quad,bench_load_latency_cycles,5
vdsp_quad,cell_area_um2,158811
vdsp_quad,core_area_um2,296547
vdsp_quad,die_area_um2,308648
vdsp_quad,excepted_endpoints,0
vdsp_quad,exceptions,1
vdsp_quad,hold_slack_ns,0.115064
vdsp_quad,period_ns,12.658
vdsp_quad,power_mw,17.0832
vdsp_quad,setup_slack_ns,0.160556
vdsp_quad,synth_cells,18119
vdsp_quad,timed_endpoints,5576
vdsp_quad,wire_length_um,643182

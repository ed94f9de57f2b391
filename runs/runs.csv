run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,note
quad_place_area_script,vdsp_quad,detailed placement,0.24,0.00,0.04,,,183483,REGISTER_COUNT 8; ABC area script; 31610 cells without taps; ideal clock; placement parasitics
quad_place_r4,vdsp_quad,detailed placement,0.23,0.00,0.04,,,154419,REGISTER_COUNT 4; ABC delay script; 17823 cells; ideal clock; placement parasitics
top_place_first,vdsp_top,detailed placement,2.36,0.00,0.13,,,166905,own logic 17401 cells; ideal clock; placement parasitics; -1.10 ns on broadcast at global route

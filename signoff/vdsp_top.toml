include = "signoff/vdsp_top.limits.toml"
design = "design.json"

[files]
synth = "build/vdsp_top/synth/vdsp_top.v"
odb = "build/vdsp_top/final/vdsp_top.odb"
gds = "build/vdsp_top/final/vdsp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_top.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "vdsp_quad"
lef = "build/vdsp_quad/views/vdsp_quad.lef"
gds = "build/vdsp_quad/final/vdsp_quad.gds"
lib = { slow = "build/vdsp_quad/views/vdsp_quad_ss_100C_1v60.lib", typical = "build/vdsp_quad/views/vdsp_quad_tt_025C_1v80.lib", fast = "build/vdsp_quad/views/vdsp_quad_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

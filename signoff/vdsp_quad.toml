include = "signoff/vdsp_quad.limits.toml"
design = "designs/vdsp_quad.json"

[files]
synth = "build/vdsp_quad/synth/vdsp_quad.v"
odb = "build/vdsp_quad/final/vdsp_quad.odb"
gds = "build/vdsp_quad/final/vdsp_quad.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_quad.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# the top's SRAMs, which the bench instantiates around the partition
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

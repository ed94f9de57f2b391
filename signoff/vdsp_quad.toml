include = "signoff/vdsp_quad.limits.toml"
design = "designs/vdsp_quad.json"

[files]
synth = "build/vdsp_quad/1_synth.v"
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

# The operation bus is one for all partitions; mv_sel[3:2] picks the
# partition at the top's network and is not needed inside.
[[allow]]
what = "unread_input"
names = ["operation[18]", "operation[19]"]
reason = "mv_sel[3:2] of the operation bus selects the partition in the top network; slices use mv_sel[1:0] only"

# the top's SRAMs, which the bench instantiates around the partition
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# PORT BUDGETS
# One set for all four placements, from the worst one (specification, port
# budgets of the partition). Times count outside the partition.
[[timing.port]]
name = "broadcast_data*"
input_ns = [0.0, 7.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "move_data*"
output_ns = [0.0, 7.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "send_data*"
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"  # the ring driver's size
load_ff = 15

[[timing.port]]
name = "operation*"
input_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "reset_n"
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "quad_index*"
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

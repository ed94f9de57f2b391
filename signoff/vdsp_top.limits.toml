kind = "block"
kit = "sky130hd"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.658
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[goal]]
figure = "bench_fir_block_cycles"
max = 34

[[goal]]
figure = "bench_load_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 7353400

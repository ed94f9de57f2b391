# Sign-off names the mode. The flow leaves it unset and times func with
# scan_en free, so that the shift paths get hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 50.0 [get_ports clk]
} else {
  create_clock -name clk -period 12.658 [get_ports clk]
}
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Scan enable selects the mode: 0 gives the functional paths, 1 the shift
# paths through every scan flop and clock gate.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
# The partition views are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc. Only the view sessions set
# this Tcl variable; an environment switch caught the top's exported QUAD_VIEWS.
# Each output group gets the top's wire and pins as its load, the worst of
# the four placements. A driving cell sees only the partition's own load, so
# the top's slower input edges are left to flat timing.
if {![info exists ::quad_timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {ring_in[*]}]
}
set_load 0.040 [get_ports {move_data[*]}]
set_load 0.220 [get_ports {send_data[*]}]
set_load 0.030 [get_ports {ring_out[*]}]
set_load 0.040 [get_ports {store_data[*]}]
set_load 0.220 [get_ports {scan_out[*]}]

# PORT BUDGETS
# Each budget is the worst of the four placements. They are times, not
# shares of the cycle, so shift keeps them and only the test pins differ.
# Every group sets its own minimum, so that a port left out is unconstrained.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast: move register to the network at the cluster's centre and back
# to an operand register, with 2.5 ns for the network and its wires
set_input_delay {*}$outside -max 7.4 [get_ports {broadcast_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {broadcast_data[*]}]
set_output_delay {*}$outside -max 7.4 [get_ports {move_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {move_data[*]}]

# send pair, from the west edge up the gap to the output buffer
set_output_delay {*}$outside -max 8.0 [get_ports {send_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {send_data[*]}]

# ring: a hop of 60 to 120 um at the cluster's centre, cycle split in half
set_input_delay {*}$outside -max 6.4 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 6.4 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out[*]}]

# sequencer in the top band, about 1 mm from the west pins
set_input_delay {*}$outside -max 7.5 [get_ports {operation[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {operation[*]}]

# reset and strap registers
set_input_delay {*}$outside -max 3.0 [get_ports {reset_n quad_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reset_n quad_index[*]}]

# memory ports beside the SRAM columns
set_input_delay {*}$outside -max 3.5 [get_ports {load_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {load_data[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports {store_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {store_data[*]}]

# test pins: the top's own port budget (6 ns in func, 20 ns in shift) and
# 2 ns of top wire from the south pins to the west edge
set test_budget 8.0
if {$mode eq "shift"} {
  set test_budget 22.0
}
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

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

# TEST MODE
# Scan enable selects the mode: 0 gives the functional paths, 1 the shift
# paths through every scan flop and clock gate.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
  # Scan enable only changes in shift, at a 50 ns period, so the flow gives
  # its setup paths three func cycles and keeps their hold check at zero.
  # The scan_enable_timing check in tests/scan_shift_tb.sv fails any change
  # that the shift benches make too close to the next rising edge.
  set_multicycle_path -setup 3 -from [get_ports scan_en]
  set_multicycle_path -hold 2 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# The hand-off timing view is written without drivers, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::top_timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# The SRAM view stops at 0.04 ns of input slew, which no driver across a
# channel meets. The flow reads a copy without that limit, so the design
# limit below is the one that holds at the macro pins.
set_max_transition 1.5 [current_design]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own arcs get 10%.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 20.0 [all_outputs]
} else {
  # input stream, west edge
  set_input_delay {*}$outside -max 5.7 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
  set_output_delay {*}$outside -max 5.7 [get_ports s_axis_tready]

  # output stream, east edge
  set_input_delay {*}$outside -max 5.1 [get_ports m_axis_tready]
  set_output_delay {*}$outside -max 5.1 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

  # reset and test pins, south edge
  set_input_delay {*}$outside -max 6.0 [get_ports {rst_n scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
}
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0.0 [all_outputs]

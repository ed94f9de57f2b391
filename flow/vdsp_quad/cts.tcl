source flow/vdsp_quad/setup.tcl

read_db $build/3_place.odb
source flow/vdsp_quad/layer_rc.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
read_sdc constraints/vdsp_quad.sdc
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREE
# The tree builder's own clustering gave 0.19 ns of spread at the slow
# corner, against 0.29 with clusters of 16 within 40 um. The root nets get
# no double spacing: global route stopped on them with GRT-0183.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# A flop that forms a cluster alone hangs on a trunk net, a leaf buffer's
# delay ahead of the rest. Such flops get a leaf buffer of their own.
set block [ord::get_db_block]
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *__clkbuf_* [$master getName]]} {
      # Dummy loads are buffers that drive nothing.
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        set trunk 1
      }
    } elseif {[string match *__sdfxtp_* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {!$trunk} continue
  foreach iterm $flops {
    set flop [$iterm getInst]
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins [$flop getName]/CLK] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_alone_$leaves -net_name clknet_alone_$leaves
    incr leaves
  }
}
puts "leaf buffers added for lone flops: $leaves"

# The tree's root stands at the core's centre, 550 um from the pin. A root
# buffer at the pin keeps that wire off the top's clock driver.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets clk] \
  -location [list [expr {min([$pin_box xMin], [$core xMax] - 10000) / 1000.0}] [expr {([$core yMax] - 10000) / 1000.0}]] \
  -buffer_name clkbuf_pin -net_name clknet_pin
detailed_placement

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/vdsp_quad.sdc
estimate_parasitics -placement

utl::teeFileBegin $build/reports/4_cts_tree.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::teeFileEnd

# REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in the same pass. The hold margin covers the step from
# placement estimates to extracted wires.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
utl::teeFileBegin $build/reports/4_cts.rpt
report_design_area
foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
utl::teeFileEnd

write_db $build/4_cts.odb

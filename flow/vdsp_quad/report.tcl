source flow/vdsp_quad/setup.tcl

read_db $build/final/vdsp_quad.odb
foreach corner $corners {
  read_spef -corner $corner $build/final/vdsp_quad_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/vdsp_quad.sdc
set block [ord::get_db_block]

# CLOCK TREE
# Latency of each flop's clock pin, midway between early and late, as the
# port budgets take it.
set latencies [dict get [::clock_arrival::latencies] clk]
set tree_lines {}
foreach corner $corners {
  set values {}
  dict for {pin by_corner} $latencies {
    lappend values [expr {[dict get $by_corner $corner] * 1e9}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend tree_lines [format "clock tree at %s: %d flops, latency mean %.3f ns, min %.3f, max %.3f, skew %.3f ns" \
    $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

file mkdir $build/reports
utl::teeFileBegin $build/reports/6_final.rpt
report_design_area
puts [join $tree_lines \n]
foreach corner $corners {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
utl::teeFileEnd

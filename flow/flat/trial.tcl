set_thread_count 4
set corner $::env(FLAT_CORNER)
set conditions [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
set corners [list $corner]
define_corners $corner
read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$conditions.lib
read_liberty -corner $corner $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
if {$::env(FLAT_LEVEL) eq "top"} {
  read_liberty -corner $corner $::env(FLAT_QUAD_VIEWS)/vdsp_quad_$conditions.lib
}
read_db $::env(FLAT_DB)

# WIRE ESTIMATE
# The partition's per-layer values, scaled to the corner's RC rules. Top
# level nets are long and take met2 and met3.
source flow/vdsp_quad/layer_rc.tcl
if {$::env(FLAT_LEVEL) eq "top"} {
  set_wire_rc -corner $corner -signal -layers {met2 met3}
}
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# NETLIST
# Cells without signal pins stay out, as in sign-off's netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}
        || [string match *__decap_* [$master getName]] || [string match *__fill* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_VERILOG)

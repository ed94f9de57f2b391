set_thread_count 4
read_db $::env(QUAD_DB)

# Cuts as the kit's nominal LEF gives them, in ohms, as sign-off takes them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# slow takes the max rules, fast the min rules and typical the nominal ones.
set rules [dict get {slow max typical nom fast min} $::env(QUAD_CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(QUAD_SPEF)

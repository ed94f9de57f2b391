# WIRE RC BY CORNER
# The platform's per-layer values are nominal. Sign-off extracts the slow
# corner with the kit's max calibre rules and the fast one with its min rules,
# so each corner scales resistance and capacitance by the ratio of those rules
# to the nominal ones (capacitance at twice the minimum spacing).
set layer_rc {
  li1  {7.176e-02 1.499e-04}
  met1 {8.929e-04 1.72375e-04}
  met2 {8.929e-04 1.36233e-04}
  met3 {1.567e-04 2.14962e-04}
  met4 {1.567e-04 1.48128e-04}
  met5 {1.781e-05 1.54087e-04}
}
set layer_rc_scale {
  slow {
    li1 {1.33 1.07} met1 {1.35 1.09} met2 {1.35 1.11}
    met3 {1.36 1.04} met4 {1.36 1.06} met5 {1.28 1.10}
  }
  typical {
    li1 {1 1} met1 {1 1} met2 {1 1} met3 {1 1} met4 {1 1} met5 {1 1}
  }
  fast {
    li1 {0.75 0.91} met1 {0.76 0.89} met2 {0.76 0.90}
    met3 {0.74 0.91} met4 {0.74 0.94} met5 {0.76 0.95}
  }
}

foreach corner $corners {
  dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    lassign [dict get $layer_rc_scale $corner $layer] resistance_scale capacitance_scale
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$resistance * $resistance_scale}] \
      -capacitance [expr {$capacitance * $capacitance_scale}]
  }

  # Cuts as the kit's nominal LEF gives them, in kilohms.
  foreach {via resistance} {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  set_wire_rc -corner $corner -signal -layers {met1 met2}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}

# Wire parasitics for estimates

# Per-layer values fitted to the kit's extraction rules on the routed layout of run 006
# (scripts/fit_rc.py). The platform's own table gives Metal5 less than half of the
# extracted capacitance, which hid 2.7 ns of setup on long detoured nets, and five times
# the layer resistance. The slow and fast corners take the extraction's 1.12 and 0.88
# capacitance factors.
set wire_layers {
  Metal2 4.38e-4 1.41e-4
  Metal3 4.40e-4 1.61e-4
  Metal4 4.38e-4 1.63e-4
  Metal5 4.40e-4 1.88e-4
}

# Placement loads the slow views alone, with no named corner
if {[info exists corner_names]} {
  set rc_corners $corner_names
} else {
  set rc_corners {slow}
}
foreach corner $rc_corners {
  set scale [expr {$corner eq "fast" ? 0.88 : 1.12}]
  set target [expr {[info exists corner_names] ? [list -corner $corner] : {}}]
  set_layer_rc {*}$target -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc {*}$target -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$target -via $via -resistance 20.0E-3
  }
  set_layer_rc {*}$target -via TopVia1 -resistance 4.0E-3
  set_layer_rc {*}$target -via TopVia2 -resistance 2.2E-3

  # Placement estimates use the mean of the signal layers
  set_wire_rc {*}$target -signal -resistance 4.4e-4 -capacitance [expr {1.55e-4 * $scale}]
  set_wire_rc {*}$target -clock -resistance 4.4e-4 -capacitance [expr {1.55e-4 * $scale}]
}

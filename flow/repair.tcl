# Design repair around the scan-out buffers

# Repair slew, capacitance and fanout with the scan-out buffers free
# The buffers are dont_touch to keep them through timing repair, but a dont_touch load
# stops repair_design from buffering the net that drives it (RSZ-3006).
proc repair_design_free_scan_outs {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_scan_out* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  repair_design {*}$args
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

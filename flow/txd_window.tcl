# Transmit data window at one corner

read_db $::env(WINDOW_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
  read_spef $::env(WINDOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the worst setup and hold slack of each port's transmit data
# A positive pair means the forwarded edge sits inside the data eye; half their
# difference is how far it sits from the middle.
foreach port {a b} {
  set outputs [get_ports "${port}0_txd* ${port}1_txd*"]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $outputs] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack]
  puts [format "txd_window port %s corner %s setup %.3f hold %.3f" $port $corner_names $setup $hold]
}

# Transmit drive registers short of the shift output budget

# Run by flow/final_eco.tcl in a session of its own, with the slow corner alone loaded,
# because the shift mode's clocks and budgets replace the flow's.
read_db $::env(SHIFT_DB)
set ::env(CORNERS) slow
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints dulnain_shift.sdc]
read_spef -corner slow $::env(SHIFT_SPEF)

# List the registers that launch an output path with less than the margin
set margin $::env(SHIFT_OUTPUT_MARGIN)
set registers {}
foreach path_end [find_timing_paths -path_delay max -to [get_ports *_txd*] -slack_max $margin \
                    -group_path_count 100 -endpoint_path_count 10 -unique_paths_to_endpoint] {
  set start [get_property [get_property $path_end startpoint] full_name]
  set register [file dirname $start]
  puts [format "shift_outputs: %s to %s, slack %.3f ns" $register \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  if {[lsearch -exact $registers $register] < 0} {
    lappend registers $register
  }
}
set channel [open $::env(SHIFT_LIST) w]
puts $channel [join $registers \n]
close $channel
puts "shift_outputs: [llength $registers] registers under [format %.2f $margin] ns"

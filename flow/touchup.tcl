# Repair on the final wires

# The repair stage reads the first route's wires, and its full routes and the diodes of
# its antenna rounds change some loads again. In run 008 the final wires left 29 pins
# over their slew limit, 10 over their capacitance limit and 9 clock pins over the
# clock slew limit. This stage repairs those on the final extraction. Its first trial
# routed only the changed nets and opened core_clk_trunk_4 (caught by the routing
# check), so, as in the repair stage, every signal wire is removed and the whole design
# is routed again in detail from the guides.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
read_db $build/8_2_eco.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Read the final wires' extraction of the repair stage
foreach corner $corner_names {
  read_spef -corner $corner $build/8_eco_after_$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_3_before.rpt

# Note each net's pins and each cell's master
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and fanout, then hold
# repair_design does not read the extraction (EST-0027: it fell back to wire loads and
# left every long net as it was), so it works on placement estimates with the fitted
# wire model. Hold is repaired on the extraction read again, with the SRAM read data
# nets held as in the repair stage.
global_route -start_incremental

# Margins for the full route that follows
# Every wire is routed again after this repair, and the new wires move slack and slew.
# A trial of this stage on run 008's database with margins of 0.05 ns came out at
# -0.077 ns setup (slow) and -0.082 ns hold (fast), and the clock pins it had repaired
# to 0.17 ns read up to 0.318 ns on the new wires, so the margins are 0.15 ns.
set timing_margin 0.15

# Repair the clock pins over their slew limit on the final extraction
# The typical corner's 150 ps is about 196 ps at the slow corner (run 007's extracted
# clock pins read 1.31 times their typical slew at the slow corner).
source [file join [file dirname [info script]] clock_slew.tcl]
repair_clock_slew 0.15

set_false_path -to [get_ports *_txd*]
repair_timing -setup -setup_margin $timing_margin -repair_tns 100
estimate_parasitics -placement
repair_design_free_scan_outs -slew_margin 20 -cap_margin 20
foreach corner $corner_names {
  read_spef -corner $corner $build/8_eco_after_$corner.spef
}

set read_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[string match ?_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend read_nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
foreach net $read_nets {
  set_dont_touch $net
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $timing_margin
set_case_analysis 0 [get_ports scan_en]
foreach net $read_nets {
  unset_dont_touch $net
}

# Size up the drivers that the extraction still shows over their limits
set sized_count [size_up_over_limits $reports/8_3_limits.rpt touchup]
puts "touchup: $sized_count drivers over their limits on the extraction sized up or buffered"
protect_macro_pins touchup

# Legalize the new and resized cells around the fixed old ones
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take out the slew buffers that legalization moved off their branch
# Run 028 showed the detour only at the last-fix stage, after the balance and timing stages
# had tuned the branches on it.
remove_clock_slew_detours touchup

# Unroute the changed nets and route them again
set held [dict create]
foreach inst $unchanged {
  dict set held [$inst getName] 1
}
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $held [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] ||
      [dict exists $free_nets $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "touchup: $touched nets changed by the repair"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_3_congestion.rpt

# Remove every signal wire and route the whole design in detail from the guides
proc route_all_again {report} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "touchup: wires of $removed nets removed"
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
route_all_again $reports/8_3_route_drc.rpt
set violations [check_antennas -report_file $reports/8_3_antenna.rpt]
puts "touchup: $violations nets break the antenna rules after the full route"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose
  route_all_again $reports/8_3_route_drc_2.rpt
  set violations [check_antennas -report_file $reports/8_3_antenna_2.rpt]
  puts "touchup: $violations nets break the antenna rules after the second full route"
}

# Route the last few antenna nets incrementally
# The routing check that follows this stage stops the flow if this opened a net.
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $reports/8_3_route_drc_3.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $reports/8_3_antenna_3.rpt]
  puts "touchup: $violations nets break the antenna rules after the incremental route"
}
write_db $build/8_3_touchup.odb

# Report timing and electrical limits on the extracted final wires
set ::env(EXTRACT_DB) $build/8_3_touchup.odb
set ::env(EXTRACT_SPEF) $build/8_touchup_nominal.spef
exec openroad -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] extract.tcl] >@stdout 2>@stderr
foreach corner $corner_names {
  set scale [expr {$corner eq "fast" ? 0.88 : 1.12}]
  exec python3 [file join [file dirname [info script]] scale_spef.py] $build/8_touchup_nominal.spef \
    $scale $build/8_touchup_$corner.spef
  read_spef -corner $corner $build/8_touchup_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_3_after.rpt

# Report the clock pin slew and the transmit window on the final wires
repair_clock_slew 10.0
source [file join [file dirname [info script]] fwd_chain.tcl]
txd_window $build/8_3_touchup.odb $build/8_touchup

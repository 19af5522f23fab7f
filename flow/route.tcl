# Global and detailed routing

set step $::env(ROUTE_STEP)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
if {$step eq "global"} {
  read_db $build/6_cts.odb
} elseif {$step eq "detail"} {
  read_db $build/7_route_global.odb
} else {
  read_db $build/8_1_route_detail.odb
}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$step eq "global"} {

  # Reserve routing for pin escapes
  # Metal2 carries the cell and macro pins, so it keeps the most in reserve.
  set_global_routing_layer_adjustment Metal2 0.55
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  # Protect the SRAM pins with antenna diodes
  protect_macro_pins route_global
  global_connect
  detailed_placement
  check_placement -verbose

  # Route globally and stop on any overflow
  # Without -allow_congestion the router fails where overflow remains.
  global_route -congestion_report_file $reports/7_congestion.rpt -verbose

  # Repair antennas on the global routes
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
  check_placement -verbose

  # Hold the transmit outputs out of repair
  # Their window is balanced by hand at one corner at a time; timed with both corners
  # in one session, their generated clocks pair slow data with a fast strobe.
  set_false_path -to [get_ports *_txd*]

  # Keep hold buffers off the SRAM read data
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

  # Repair slew, setup and hold on the global routes
  # The SRAM inputs need 0.9 ns of hold at the slow corner, and the routed clock
  # wires to the SRAM pins add up to 0.4 ns, so hold is repaired again here.
  # Diodes and jumpers load some weak gates, so slew is repaired first. The read data nets
  # are held only for hold repair. Data nets keep the kit's limits here: with 1.0 ns the
  # repair's incremental global route stopped on congestion (GRT-0232) in run 027.
  estimate_parasitics -global_routing
  repair_design_free_scan_outs
  repair_timing -setup -repair_tns 100
  foreach net $read_nets {
    set_dont_touch $net
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  foreach net $read_nets {
    unset_dont_touch $net
  }
  protect_macro_pins route_global_repair

  # Legalize and route the repaired nets
  # The incremental router cannot rip up the nets around the repaired ones, and in the
  # first full run it ended with congestion and kept no routes for the estimate
  # (EST-0005). Once the repaired nets are placed, the whole design is routed globally
  # again, which must end with no overflow.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_congestion_repair.rpt
  global_route -congestion_report_file $reports/7_congestion_final.rpt -verbose

  # Check the rerouted nets for antennas
  repair_antennas sg13g2_antennanp -iterations 2 -ratio_margin 50
  check_placement -verbose


  # Report timing on the global routes
  estimate_parasitics -global_routing
  set summary $reports/7_route_global_timing.rpt
  set channel [open $summary w]
  puts $channel [format "%-10s %-6s %9s %9s" clock corner setup hold]
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row [list $name $corner]
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group $name] 0]
        lappend row [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
      }
      puts $channel [format "%-10s %-6s %9s %9s" {*}$row]
    }
  }
  close $channel
  puts [exec cat $summary]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format end > $reports/7_route_global_paths.rpt

  write_db $build/7_route_global.odb

} elseif {$step eq "detail"} {

  # Route in detail
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $reports/8_1_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $reports/8_1_antenna.rpt]
  puts "route: $violations nets break the antenna rules after the first detailed route"
  write_db $build/8_1_route_detail.odb

} elseif {$step eq "eco"} {

  # Repair on the extracted wires, then route the whole design once more
  # Incremental detailed routing after diodes were added (runs 006 and 007) ripped up
  # wide-rule clock nets beside the changed nets and left them open. So no detailed
  # route here is incremental: the repair changes the netlist and the global routes,
  # every signal wire is then removed, and one detailed route from the guides makes
  # the final wires.
  set_thread_count $::env(NUM_CORES)
  set block [ord::get_db_block]

  # Extract the first detailed route with the kit's rules
  # The slow and fast corners scale the nominal capacitance by 1.12 and 0.88, as
  # the kit's rules give only the nominal one. Extraction runs in a session of its own.
  proc read_extracted {db name} {
    global build corner_names
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $build/${name}_nominal.spef
    exec openroad -no_init -threads $::env(NUM_CORES) -exit \
      [file join [file dirname [info script]] extract.tcl] >@stdout 2>@stderr
    foreach corner $corner_names {
      set scale [expr {$corner eq "fast" ? 0.88 : 1.12}]
      exec python3 [file join [file dirname [info script]] scale_spef.py] $build/${name}_nominal.spef \
        $scale $build/${name}_$corner.spef
      read_spef -corner $corner $build/${name}_$corner.spef
    }
  }
  read_extracted $build/8_1_route_detail.odb 8_eco_before
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_before.rpt

  # Add diodes on the nets that the first detailed route left over the antenna rule
  # The checker reads the detailed wires here; the nets with new diodes are routed
  # again globally, and in detail with the rest below.
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose

  # Note each net's pins and their places before the repair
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

  # Repair slew, capacitance, fanout, setup and hold on the extracted wires
  # The transmit outputs stay out of repair, as at global routing, and the SRAM read
  # data nets are held for hold repair.
  global_route -start_incremental

  # Centre the forwarded clocks in the data eye on the extracted wires
  source [file join [file dirname [info script]] fwd_chain.tcl]
  tune_fwd_chains $build/8_2_window.odb $build/8_eco_before

  # Repair the clock pins over their slew limit
  # The typical corner's 150 ps is about 196 ps at the slow corner (run 007's extracted
  # clock pins read 1.31 times their typical slew), so 170 ps leaves room for the
  # final wires.
  source [file join [file dirname [info script]] clock_slew.tcl]
  repair_clock_slew 0.17

  set_false_path -to [get_ports *_txd*]
  repair_design_free_scan_outs -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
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
  repair_timing -hold -hold_margin 0.08
  set_case_analysis 0 [get_ports scan_en]
  foreach net $read_nets {
    unset_dont_touch $net
  }
  protect_macro_pins route_eco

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
  remove_clock_slew_detours eco

  # Route the changed nets globally
  # Every net whose pins changed or moved, and every net of a cell that was free to
  # move, loses its wires so that the incremental global route takes it up again.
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
  puts "route: $touched nets changed by the repair"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_eco_congestion.rpt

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
    puts "route: wires of $removed nets removed"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  route_all_again $reports/8_2_route_drc.rpt

  # A second round only where the new wires still break the antenna rules
  set violations [check_antennas -report_file $reports/8_2_antenna.rpt]
  puts "route: $violations nets break the antenna rules after the final detailed route"
  if {$violations > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    check_placement -verbose
    route_all_again $reports/8_2_route_drc_2.rpt
    set violations [check_antennas -report_file $reports/8_2_antenna_2.rpt]
    puts "route: $violations nets break the antenna rules after the second final route"
  }

  # Route the last few antenna nets incrementally
  # Each full route moves the wires of other nets, and a few new nets can break the
  # rule. The last round routes only the nets with new diodes; the routing check that
  # follows this stage stops the flow if it opened a net.
  if {$violations > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $reports/8_2_route_drc_3.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $reports/8_2_antenna_3.rpt]
    puts "route: $violations nets break the antenna rules after the incremental route"
  }
  write_db $build/8_2_eco.odb

  # Report timing on the extracted final wires
  read_extracted $build/8_2_eco.odb 8_eco_after
  set summary $reports/8_route_timing.rpt
  set channel [open $summary w]
  puts $channel [format "%-10s %-6s %9s %9s" clock corner setup hold]
  foreach corner $corner_names {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row [list $name $corner]
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group $name] 0]
        lappend row [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
      }
      puts $channel [format "%-10s %-6s %9s %9s" {*}$row]
    }
  }
  close $channel
  puts [exec cat $summary]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_after.rpt
  report_checks -path_delay max -group_path_count 5 -format end > $reports/8_route_paths.rpt

  # Report the clock pin slew and the transmit window on the final wires
  repair_clock_slew 10.0
  txd_window $build/8_2_eco.odb $build/8_eco_after
}

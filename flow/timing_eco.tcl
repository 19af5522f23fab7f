# Setup and hold repair on the final wires, routed incrementally

# The final-wire repair (flow/touchup.tcl) routes the whole design again after its
# repair, and the new wires move slack again: in its trials hold at the fast corner by up
# to 0.25 ns, more than its 0.15 ns margin (its clock slew buffers split clock nets whose
# extraction the hold repair then no longer had), and in run 009 one crossing path by
# 1 ns, where a fanout buffer of the repair (sg13g2_buf_1 on 231 fF) and an
# sg13g2_a221oi_1 drive long new wires. This stage reads the extraction of the final
# wires themselves, repairs setup and then hold only where they miss, and routes only
# the nets that changed. The routing check after it stops the flow on any open.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set source_db [expr {[info exists ::env(HOLD_ECO_FROM)] ? $::env(HOLD_ECO_FROM) : "8_3_touchup"}]
set source_spef [expr {[info exists ::env(HOLD_ECO_SPEF)] ? $::env(HOLD_ECO_SPEF) : "8_touchup"}]
read_db $build/$source_db.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
foreach corner $corner_names {
  read_spef -corner $corner $build/${source_spef}_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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

# Repair setup, then hold, on the final extraction, with the SRAM read data nets held for hold
# The transmit outputs stay out, as in the other repairs: with two corners loaded their
# forwarded clock mixes the corners' latencies, and the forwarded chains set them.
global_route -start_incremental
set_false_path -to [get_ports *_txd*]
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
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Size up the drivers that the final extraction shows over their slew or capacitance
# limits, and buffer SRAM inputs over theirs at the pin
# Run 009 left one SRAM data input over its slew limit at each corner after the full
# route of the previous stage.
set sized_count [size_up_over_limits $reports/8_4_limits.rpt timing_eco]
puts "timing_eco: $sized_count drivers and SRAM pins over their limits on the extraction sized up or buffered"

foreach net $read_nets {
  set_dont_touch $net
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.04
set_case_analysis 0 [get_ports scan_en]
foreach net $read_nets {
  unset_dont_touch $net
}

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

# Route the changed nets
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "timing_eco: $touched nets changed by the repair"

# Route the wide-rule clock trunk again with them
# An incremental detailed route rips up wide-rule nets beside the changed ones and can
# leave them open: a trial of this stage on run 009 opened core_clk_trunk_2 and
# core_clk_trunk_4, which it had not touched. Their wires are removed too, so that the
# route lays them again whole from their guides.
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk
  }
}
puts "timing_eco: wires of $trunk wide-rule nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_4_congestion.rpt
detailed_route -output_drc $reports/8_4_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $reports/8_4_antenna.rpt]
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $reports/8_4_route_drc_2.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $reports/8_4_antenna_2.rpt]
}
puts "timing_eco: $violations nets break the antenna rules"
write_db $build/8_4_timing.odb

# Report timing on the extracted final wires
set ::env(EXTRACT_DB) $build/8_4_timing.odb
set ::env(EXTRACT_SPEF) $build/8_timing_nominal.spef
exec openroad -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] extract.tcl] >@stdout 2>@stderr
foreach corner $corner_names {
  set scale [expr {$corner eq "fast" ? 0.88 : 1.12}]
  exec python3 [file join [file dirname [info script]] scale_spef.py] $build/8_timing_nominal.spef \
    $scale $build/8_timing_$corner.spef
  read_spef -corner $corner $build/8_timing_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_4_after.rpt

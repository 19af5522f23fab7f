# Setup and hold repair on the final wires, routed incrementally

# The final-wire repair (flow/touchup.tcl) routes the whole design again after its
# repair, and the new wires move slack again: in its trials hold at the fast corner by up
# to 0.25 ns, more than its 0.15 ns margin (its clock slew buffers split clock nets whose
# extraction the hold repair then no longer had), and in run 009 one crossing path by
# 1 ns, where a fanout buffer of the repair (sg13g2_buf_1 on 231 fF) and an
# sg13g2_a221oi_1 drive long new wires. This stage reads the extraction of the final
# wires themselves, repairs setup and then hold only where they miss, and routes only
# the nets that changed. The routing check after it stops the flow on any open.
#
# The incremental route moves nets beside the changed ones too: a trial on run 009's
# database with a setup margin of 0.05 ns came out at -0.030 ns, where the same
# sg13g2_a221oi_1 net took 6 fF more and 0.1 ns longer. The setup margin is 0.15 ns, as
# in the repair on the final wires before, and a second round repairs and routes again
# on the new extraction while setup or hold still misses.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set source_db [expr {[info exists ::env(HOLD_ECO_FROM)] ? $::env(HOLD_ECO_FROM) : "8_3_balance"}]
set source_spef [expr {[info exists ::env(HOLD_ECO_SPEF)] ? $::env(HOLD_ECO_SPEF) : "8_balance"}]
read_db $build/$source_db.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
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
set core_target [expr {[info exists ::env(CORE_SKEW_TARGET)] ? $::env(CORE_SKEW_TARGET) : 0.56}]

# Repair setup, then hold, on the final extraction, with the SRAM read data nets held for hold
# The transmit outputs stay out, as in the other repairs: with two corners loaded their
# forwarded clock mixes the corners' latencies, and the forwarded chains set them.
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
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set snapshot [eco_snapshot]
  # The resizer can stop on a net whose global route does not reach every pin (run 011:
  # RSZ-0074 on net _18926_ of the balanced database, in its rebuffering and again
  # without buffering, which left clock gate enable paths at -0.310 ns). Such a net is
  # held with its driver (dont_touch) and the repair runs again, up to five times; each
  # stop and each held net is logged, and the extraction after the route judges the
  # result.
  set held_nets {}
  set held_cells {}
  # Buffer removal is left out, because its slew estimate crashed OpenROAD 26Q2 here
  # (signal 11 in Resizer::stitchTrees on run 024's balanced database).
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal} message]
    set repair_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    puts "timing_eco: round $round, setup repair stopped: $message"
    if {$attempt == 6 || ![regexp {RSZ-0074\][^\n]*pin '([^']+)/[^/']+' and net '([^']+)'} $repair_log -> bad_cell bad_net]} {
      puts "timing_eco: round $round, setup repair left unfinished"
      break
    }
    set_dont_touch [get_nets $bad_net]
    set_dont_touch [get_cells $bad_cell]
    lappend held_nets $bad_net
    lappend held_cells $bad_cell
    puts "timing_eco: round $round, net $bad_net and its driver $bad_cell held, its global route misses a pin; repair again"
  }

  # Size up the drivers that the final extraction shows over their slew or capacitance
  # limits, and buffer SRAM inputs over theirs at the pin
  # Run 009 left one SRAM data input over its slew limit at each corner after the full
  # route of the previous stage.
  set sized_count [size_up_over_limits $reports/8_4_limits_$round.rpt timing_eco]
  puts "timing_eco: round $round, $sized_count drivers and SRAM pins over their limits on the extraction sized up or buffered"

  # Delay the early core clock leaves where the setup repair has made room
  # The balance stage left three leaves early in run 026 (need 0.147 ns, room 0.073 ns),
  # and this repair made the room that the last-fix stage then used.
  delay_early_core_leaves "timing_eco: round $round" $core_target

  foreach net $read_nets {
    set_dont_touch $net
  }
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin 0.04} message]} {
    puts "timing_eco: round $round, hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach net $read_nets {
    unset_dont_touch $net
  }

  # Place each new cell that drives an SRAM input alone beside the pin
  # Hold repair put a delay cell 230 um from a queue SRAM's data input in run 024, and
  # the pin ended over its slew limit on the new wire, which only the next extraction
  # shows.
  set at_pins 0
  set masters [lindex $snapshot 1]
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || [$inst getFirstOutput] eq "NULL" ||
        [[$inst getFirstOutput] getNet] eq "NULL"} {
      continue
    }
    set loads [[[$inst getFirstOutput] getNet] getITerms]
    if {[llength $loads] != 2} {
      continue
    }
    foreach load $loads {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
        set box [$load getBBox]
        $inst setLocation [$box xCenter] [$box yCenter]
        incr at_pins
        break
      }
    }
  }
  puts "timing_eco: round $round, $at_pins new cells moved beside the SRAM inputs they drive"
  protect_macro_pins timing_eco_$round
  foreach net $held_nets {
    unset_dont_touch [get_nets $net]
  }
  foreach cell $held_cells {
    unset_dont_touch [get_cells $cell]
  }

  # Legalize and route the changed nets, then extract the final wires again
  eco_route $snapshot 8_4_$round "timing_eco: round $round"
  write_db $build/8_4_timing.odb
  eco_extract $build/8_4_timing.odb $build/8_timing
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set over [limit_violators $reports/8_4_limits_after_$round.rpt]
  puts [format "timing_eco: round %d, worst setup slack %.3f ns, hold %.3f ns, %d pins over their limits on the extraction" \
    $round $setup $hold $over]
  if {$setup >= 0.0 && $hold >= 0.0 && $over == 0} {
    break
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_4_after.rpt

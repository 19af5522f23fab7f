# Placement

set step $::env(PLACE_STEP)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
if {$step eq "global"} {
  read_db $build/3_pdn.odb
} else {
  read_db $build/4_place_global.odb
}
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
read_sdc $::env(SDC_FILE)

# Route signals on Metal2 to Metal5
# Metal2 carries the macro pins and the cell pin escapes, so it keeps the most
# reserve; the placer reads the same figures for its congestion estimate. With 0.65 and
# 0.50 on Metal2 and Metal3, the strips between the replay buffer SRAMs overflowed
# vertically once the repaired RTL added 600 cells there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Keep pads and kit-restricted cells out of repair
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "global"} {

  # Drop the forwarded clocks while placing
  # Timing-driven placement aborts in the timer's required-time search while a
  # generated clock sits on an output port. The transmit outputs are timed against
  # those clocks once the tree is built.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[llength [get_ports -quiet [get_full_name $source]]] && [get_property $source direction] eq "output"} {
        puts "place: forwarded clock [get_name $clock] left out of placement"
        delete_generated_clock $clock
      }
    }
  }

  # Place the cells
  set mode -routability_driven
  if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend mode -timing_driven
  }
  global_placement -density $::env(PLACE_DENSITY) {*}$mode

  # Draw each lane 0 receive clock's registers toward its pad
  # Lane 0's receive clock pads stand at the south of the west and east sides, but global
  # placement spreads the lane's registers up to the virtual channel queue SRAMs, so
  # the latest sinks of rx_clk_a0 sat about 940 um from the pad and its tree missed its
  # 2.0 ns limit (record of run 016). The registers and clock gates of each such clock,
  # found by walking its tree from the clock multiplexer, keep their order but are pressed
  # into the box that RX_SQUEEZE_BOXES gives (lane, then x and y of the lower left and
  # upper right corners in um): the port's side of the core, below its lane 1 replay buffer
  # SRAM. They are locked there while the rest is placed again around them, then released,
  # so that detailed placement legalizes them like any other cell.
  proc clock_registers {block mux_name} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
      error "receive clock multiplexer $mux_name not found"
    }
    set nets [list [[$mux findITerm X] getNet]]
    set registers {}
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match *lgcp* $master] && $pin eq "CLK")} {
          # A buffer, inverter or clock gate passes the clock on
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
          if {[string match *lgcp* $master]} {
            lappend registers $inst
          }
        } elseif {$pin in {CLK GATE GATE_N}} {
          lappend registers $inst
        }
      }
    }
    return $registers
  }
  set locked {}
  foreach {lane box_x0 box_y0 box_x1 box_y1} $::env(RX_SQUEEZE_BOXES) {
    set registers [clock_registers $block u_core.u_clock_ctrl.u_rx_clk_${lane}_mux.u_mux]
    if {[llength $registers] < 100} {
      error "rx_clk_$lane reaches [llength $registers] registers and clock gates, expected about 188"
    }
    set x0 [expr {round($box_x0 * $dbu)}]
    set y0 [expr {round($box_y0 * $dbu)}]
    set x1 [expr {round($box_x1 * $dbu)}]
    set y1 [expr {round($box_y1 * $dbu)}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    set min_y [tcl::mathfunc::min {*}$ys]
    set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $min_y)}]
    set moved 0
    foreach inst $registers y $ys {
      # x is clamped into the box; y is scaled from the lane's span into the box, never up
      set x [lindex [$inst getLocation] 0]
      set new_x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
      set new_y [expr {round($y0 + double($y - $min_y) / $span_y * ($y1 - $y0 - [[$inst getMaster] getHeight]))}]
      if {$new_y > $y} {
        set new_y $y
      }
      if {$new_x != $x || $new_y != $y} {
        incr moved
      }
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    puts [format "place: rx_clk_%s, %d of %d registers and clock gates drawn into x %s to %s um, y %s to %s um, from y up to %.1f um" \
      $lane $moved [llength $registers] $box_x0 $box_x1 $box_y0 $box_y1 [expr {($min_y + $span_y) / double($dbu)}]]
  }
  if {[llength $locked]} {
    global_placement -skip_initial_place -density $::env(PLACE_DENSITY) {*}$mode
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # Pull the receive capture flops to their pads
  # Each flop whose D input hangs on a lane's receive data pad, directly or through the
  # one gate that holds the input low while scan_en is high, goes to the nearest point
  # beside that pad outside the macro halos, and so does that gate; detailed placement
  # legalizes them.
  set core [$block getCoreArea]
  set halos {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
      lappend halos [$blockage getBBox]
    }
  }
  set lanes {a0 u_port_a*u_lane0*u_rx a1 u_port_a*u_lane1*u_rx b0 u_port_b*u_lane0*u_rx b1 u_port_b*u_lane1*u_rx}
  foreach {lane path} $lanes {
    set moved 0
    for {set bit 0} {$bit < 5} {incr bit} {
      foreach iterm [[[$block findBTerm "${lane}_rxd\[$bit\]"] getNet] getITerms] {
        if {[string match u_pad_* [[$iterm getInst] getName]]} {
          set pin [[$iterm getInst] findITerm p2c]
        }
      }
      set flops {}
      set gates {}
      foreach iterm [[$pin getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match *$path* [$inst getName]]} {
          lappend flops $inst
          continue
        }
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE" ||
            [string match u_pad_* [$inst getName]]} {
          continue
        }
        set gate_flops {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              set flop [$load getInst]
              if {[[$load getMTerm] getName] eq "D" && [string match *$path* [$flop getName]]} {
                lappend gate_flops $flop
              }
            }
          }
        }
        if {[llength $gate_flops]} {
          lappend gates $inst
          lappend flops {*}$gate_flops
        }
      }
      foreach inst [concat $gates $flops] {
        set half_x [expr {[[$inst getMaster] getWidth] / 2}]
        set half_y [expr {[[$inst getMaster] getHeight] / 2}]
        set x [expr {min(max([[$pin getBBox] xCenter], [$core xMin] + $half_x), [$core xMax] - $half_x)}]
        set y [expr {min(max([[$pin getBBox] yCenter], [$core yMin] + $half_y), [$core yMax] - $half_y)}]
        foreach halo $halos {
          set x0 [expr {[$halo xMin] - $half_x}]
          set y0 [expr {[$halo yMin] - $half_y}]
          set x1 [expr {[$halo xMax] + $half_x}]
          set y1 [expr {[$halo yMax] + $half_y}]
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            # Step out of the halo by the shortest way that stays in the core
            set ways {}
            foreach {distance new_x new_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                                 [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
              if {$new_x >= [$core xMin] + $half_x && $new_x <= [$core xMax] - $half_x &&
                  $new_y >= [$core yMin] + $half_y && $new_y <= [$core yMax] - $half_y} {
                lappend ways [list $distance $new_x $new_y]
              }
            }
            if {![llength $ways]} {
              error "[$inst getName] finds no way out of a macro halo inside the core"
            }
            lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
          }
        }
        $inst setLocation [expr {$x - $half_x}] [expr {$y - $half_y}]
        $inst setPlacementStatus PLACED
      }
      incr moved [llength $flops]
    }
    puts "place: $lane, $moved receive capture flops moved to their pads"
    if {$moved != 10} {
      error "lane $lane has $moved receive capture flops, expected 10"
    }
  }

  # Regroup the flops' tie cells by location
  # The floorplan shares a tie cell between bits of one register, but the bits of a
  # bus can be placed hundreds of microns apart. Each tie now takes up to 8 tied flop
  # pins within 50 um of the first, nearest first, and stands at their centre until
  # legalization. Ties on SRAM pins or on other cells stay as they are.
  set tie_reach [expr {round(50.0 * $dbu)}]
  foreach {level output} {lo L_LO hi L_HI} {
    set master [[ord::get_db] findMaster sg13g2_tie$level]
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_tie$level"} {
        continue
      }
      set net [[$inst findITerm $output] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $output]]
      set load_masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
      if {[llength [lsearch -all -not $load_masters sg13g2_sdf*]]} {
        continue
      }
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
    set pins [lsort -integer -index 0 $pins]
    set ties 0
    while {[llength $pins]} {
      lassign [lindex $pins 0] seed_x seed_y
      set near {}
      for {set index 1} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins $index] x y
        if {$x - $seed_x > $tie_reach} {
          break
        }
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if {$distance <= $tie_reach} {
          lappend near [list $distance $index]
        }
      }
      set taken [concat 0 [lmap entry [lrange [lsort -integer -index 0 $near] 0 6] {lindex $entry 1}]]
      set tie [odb::dbInst_create $block $master tie${level}_placed_$ties]
      set net [odb::dbNet_create $block tie${level}_placed_net_$ties]
      [$tie findITerm $output] connect $net
      set sum_x 0
      set sum_y 0
      foreach index $taken {
        lassign [lindex $pins $index] x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $taken]}] [expr {$sum_y / [llength $taken]}]
      $tie setPlacementStatus PLACED
      foreach index [lsort -integer -decreasing $taken] {
        set pins [lreplace $pins $index $index]
      }
      incr ties
    }
    puts "place: $ties tie$level cells on flop pins, each within [expr {$tie_reach / $dbu}] um of its first pin"
  }

  # Stitch the scan chains by location
  source $::env(SCAN_SCRIPT)
  stitch_scan_chains
  report_scan_chains $reports/scan_chains.rpt
  source [file join [file dirname [info script]] spares.tcl]

  # Legalize the moved flops, the lockup latches and the placer's own buffers
  detailed_placement
  check_placement

  # Tie the new buffers and scan cells to the rails
  global_connect
  write_db $build/4_place_global.odb

} else {

  # Repair slew, capacitance and fanout
  estimate_parasitics -placement
  repair_design_free_scan_outs

  # Legalize, then repair setup at the slow corner
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement
  check_placement -verbose

  # Report setup at the slow corner
  estimate_parasitics -placement
  set summary $reports/5_place_timing.rpt
  report_worst_slack -max -digits 3 > $summary
  report_tns -digits 3 >> $summary
  report_checks -path_delay max -group_path_count 1 -format end >> $summary
  puts "place: [exec grep -E {^(worst|tns)} $summary]"

  # Write the ten worst paths, and the ten worst on the core clock
  # The transmit outputs top the first list until the tree gives the forwarded
  # clocks their pad delay, so the core clock gets a list of its own.
  sta::redirect_file_begin $reports/5_place_paths.rpt
  sta::report_path_ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
  sta::redirect_file_end
  report_checks -path_delay max -path_group core_clk -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/5_place_core_clk.rpt
  report_design_area

  # Tie the repair buffers to the rails
  global_connect
  write_db $build/5_place.odb

  # Draw the placed chip
  save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/placed.png

  # Estimate congestion with a global route that is not kept
  # The router writes the report file only where it finds overflow; its usage
  # table per layer goes to the log.
  # The estimate is a report only, and global route decides later, so a router failure
  # here (GRT-0228 in extra iterations) is reported and the stage goes on.
  if {[catch {global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt} message]} {
    puts "place: congestion estimate stopped: $message"
  }
}

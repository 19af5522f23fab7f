# Scan chains

# Entry points: swap_scan_flops (after the floorplan, before the power grid),
# stitch_scan_chains (after global placement), report_scan_chains FILE (after stitching).

set ::scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set ::scan_in_ports {a0_rxd[0] a1_rxd[0] b0_rxd[0] b1_rxd[0]}
set ::scan_out_buffers {
  u_core.u_clock_ctrl.u_scan_out0
  u_core.u_clock_ctrl.u_scan_out1
  u_core.u_clock_ctrl.u_scan_out2
  u_core.u_clock_ctrl.u_scan_out3
}
set ::scan_lockup_cell sg13g2_dllrq_1

# Trees that no scan hop may join
# core_clk (8.47 ns) and ref_clk (10 ns) share no period, so in functional mode a hop
# between their trees would be timed between the two closest edges, picoseconds apart.
set ::scan_apart_trees {
  {u_pad_core_clk u_core.u_clock_ctrl.u_ref_clk_mux.u_mux}
}

proc scan_block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "scan: no design loaded"
  }
  return $block
}

set ::scan_flop_cells [dict values $::scan_twins]

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in $::scan_flop_cells}]
}

# Core-side net of the input pad on a top port
# A pad whose core side reads nothing yet (scan_en before the swap) gets a new net.
proc pad_core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      set iterm [$inst findITerm p2c]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_pad_core"]
        if {$net eq "NULL"} {
          error "scan: can't create a core net for $port"
        }
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan: port $port has no input pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock tree and edge of a register
# The tree is the first clock mux above the clock pin, or the clock's source when
# there is none. The walk goes on through the mux's test input (A1) only to count
# inversions, so a flop behind an inverter anywhere above it counts as falling edge.
proc clock_of {inst clock_pin} {
  set net [[$inst findITerm $clock_pin] getNet]
  if {$net ne "NULL" && [dict exists $::scan_clock_cache [$net getName]]} {
    return [dict get $::scan_clock_cache [$net getName]]
  }
  set clock_net $net
  set tree ""
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_1 $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      if {$tree eq ""} {
        set tree [$source getName]
      }
      set net [[$source findITerm A1] getNet]
    } else {
      if {$tree eq ""} {
        set tree [$source getName]
      }
      break
    }
  }
  if {$tree eq ""} {
    set tree [expr {$net eq "NULL" ? "unclocked" : [$net getName]}]
  }
  set clock [list $tree [expr {$inverted ? "fall" : "rise"}]]
  if {$clock_net ne "NULL"} {
    dict set ::scan_clock_cache [$clock_net getName] $clock
  }
  return $clock
}

proc trees_apart {first second} {
  foreach pair $::scan_apart_trees {
    if {[lsort [list $first $second]] eq [lsort $pair]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net that belong to the function, scan connections aside
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match scan_lockup_* [$inst getName]] \
        || [$inst getName] in $::scan_out_buffers} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Second stage of a synchronizer whose first stage is inst, or NULL
# A first stage takes its D from another clock tree, a pad or a tie cell, and
# feeds one flop of its own tree and edge and nothing else.
proc synchronizer_second_stage {inst clocks} {
  set q [[$inst findITerm Q] getNet]
  set d [[$inst findITerm D] getNet]
  if {$q eq "NULL" || $d eq "NULL"} {
    return NULL
  }
  set loads [functional_loads $q]
  if {[llength $loads] != 1} {
    return NULL
  }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D"
      || ![dict exists $clocks [$next getName]]
      || [dict get $clocks [$next getName]] ne [dict get $clocks [$inst getName]]} {
    return NULL
  }
  set driver [net_driver $d]
  if {$driver eq "NULL"} {
    return NULL
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master] || [string match sg13g2_IOPad* $master]} {
    return $next
  }
  if {[dict exists $clocks [$source getName]]
      && [lindex [dict get $clocks [$source getName]] 0] ne [lindex [dict get $clocks [$inst getName]] 0]} {
    return $next
  }
  return NULL
}

proc scan_flop_clocks {block} {
  set ::scan_clock_cache [dict create]
  set clocks [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set clocks [$inst getName] [clock_of $inst CLK]
    }
  }
  return $clocks
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Q net of a flop, created if only Q_N was in use
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove tie cells left without loads
proc remove_idle_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

proc swap_scan_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set scan_enable [pad_core_net $block scan_en]

  # Replace every flop by its scan twin, and open every clock gate on scan_en
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master_name]} {
      set twin [$db findMaster [dict get $::scan_twins $master_name]]
      set name [$inst getName]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $twin $name]
      foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
      }
      [$flop findITerm SCE] connect $scan_enable
      incr swapped
    } elseif {$master_name in {sg13g2_slgcp_1}} {
      connect_pin $inst SCE $scan_enable
      incr gates
    }
  }

  # Drop the tie cells that only held SCE low
  set ties [remove_idle_ties $block]
  puts "scan: $swapped flops swapped for scan flops, $gates clock gates on [$scan_enable getName], $ties idle tie cells removed"

  # Refuse a flop without a scan twin
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_*df* [$master getName]] && ![is_scan_flop $inst]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
}

# Order units by nearest neighbour, starting from a point
proc nearest_order {units start centers} {
  set order {}
  set here $start
  while {[llength $units]} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach unit $units {
      lassign [dict get $centers $unit] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set unit [lindex $units $best_index]
    lappend order $unit
    set here [dict get $centers $unit]
    set units [lreplace $units $best_index $best_index]
  }
  return $order
}

proc split_by {units centers axis count} {
  set sorted [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [dict get $centers $unit] $axis]}]]
  set first {}
  set second {}
  set taken 0
  foreach entry $sorted {
    set unit [lindex $entry 0]
    if {$taken < $count} {
      lappend first $unit
      incr taken [llength $unit]
    } else {
      lappend second $unit
    }
  }
  return [list $first $second]
}

proc stitch_scan_chains {} {
  set block [scan_block]
  set db [ord::get_db]
  set clocks [scan_flop_clocks $block]
  set total [dict size $clocks]
  if {$total == 0} {
    error "scan: no scan flops; run swap_scan_flops first"
  }

  # Keep each synchronizer's first stage ahead of its second
  # A chain then never ends on a first stage, and its Q still feeds one flop only.
  set paired [dict create]
  dict for {name clock} $clocks {
    if {[dict exists $paired $name]} {
      continue
    }
    set second [synchronizer_second_stage [$block findInst $name] $clocks]
    if {$second ne "NULL" && ![dict exists $paired [$second getName]]} {
      dict set paired $name [list $name [$second getName]]
      dict set paired [$second getName] {}
    }
  }
  set units {}
  dict for {name clock} $clocks {
    if {![dict exists $paired $name]} {
      lappend units [list $name]
    } elseif {[dict get $paired $name] ne ""} {
      lappend units [dict get $paired $name]
    }
  }

  # Place each unit at its first flop
  set centers [dict create]
  foreach unit $units {
    dict set centers $unit [inst_center [$block findInst [lindex $unit 0]]]
  }

  # Split by location into four balanced chains
  # West and east halves first, then south and north, to match the scan-in pads.
  lassign [split_by $units $centers 0 [expr {($total + 1) / 2}]] west east
  set west_count [llength [concat {*}$west]]
  set east_count [expr {$total - $west_count}]
  lassign [split_by $west $centers 1 [expr {($west_count + 1) / 2}]] chain(0) chain(1)
  lassign [split_by $east $centers 1 [expr {($east_count + 1) / 2}]] chain(2) chain(3)

  set lockups 0
  foreach index {0 1 2 3} {
    # Find the chain's ends
    set scan_in [pad_core_net $block [lindex $::scan_in_ports $index]]
    set scan_out [$block findInst [lindex $::scan_out_buffers $index]]
    if {$scan_out eq "NULL"} {
      error "scan: no scan-out buffer [lindex $::scan_out_buffers $index]"
    }

    # Falling-edge flops first, then by clock tree, each from the nearest point
    set here [inst_center [[net_driver $scan_in] getInst]]
    set ordered {}
    set previous_tree ""
    foreach edge {fall rise} {
      set groups [dict create]
      foreach unit $chain($index) {
        lassign [dict get $clocks [lindex $unit 0]] tree unit_edge
        if {$unit_edge eq $edge} {
          dict lappend groups $tree $unit
        }
      }
      while {[dict size $groups]} {
        set best ""
        set best_distance -1
        foreach allowed {1 0} {
          dict for {tree members} $groups {
            if {$allowed && [trees_apart $previous_tree $tree]} {
              continue
            }
            foreach unit $members {
              lassign [dict get $centers $unit] x y
              set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
              if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best $tree
              }
            }
          }
          if {$best ne ""} {
            break
          }
        }
        if {[trees_apart $previous_tree $best]} {
          error "scan: chain $index can only go on from $previous_tree to $best"
        }
        set run [nearest_order [dict get $groups $best] $here $centers]
        lappend ordered {*}$run
        set here [dict get $centers [lindex $run end]]
        set previous_tree $best
        dict unset groups $best
      }
    }

    # Connect scan data, with a lockup latch between trees of one edge
    # The latch opens while the launching flop's clock is low, so the next tree
    # captures the value half a cycle after it was launched.
    set previous_net $scan_in
    set previous_flop ""
    set latch_count 0
    foreach unit $ordered {
      foreach name $unit {
        set flop [$block findInst $name]
        if {$previous_flop ne ""} {
          lassign [dict get $clocks $previous_flop] from_tree from_edge
          lassign [dict get $clocks $name] to_tree to_edge
          if {$from_tree ne $to_tree && $from_edge eq $to_edge} {
            incr latch_count
            set latch_name "scan_lockup_${index}_$latch_count"
            set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup_cell] $latch_name]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${latch_name}_tie"]
            set tie_net [odb::dbNet_create $block "${latch_name}_reset_n"]
            set latch_net [odb::dbNet_create $block "${latch_name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[[$block findInst $previous_flop] findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            # Beside the launching flop, so that its clock stays inside the launching tree
            lassign [inst_center [$block findInst $previous_flop]] x y
            foreach cell [list $latch $tie] {
              $cell setLocation $x $y
              $cell setPlacementStatus PLACED
            }
            set previous_net $latch_net
          }
        }
        connect_pin $flop SCD $previous_net
        set previous_net [output_net $block $flop]
        set previous_flop $name
      }
    }
    # Drive the chain's scan-out buffer and keep it through timing repair
    connect_pin $scan_out A $previous_net
    $scan_out setDoNotTouch 1
    incr lockups $latch_count

    set length [llength [concat {*}$ordered]]
    puts "scan: chain $index from [lindex $::scan_in_ports $index] to [$scan_out getName], $length flops, $latch_count lockup latches"
  }

  # Drop the tie cells that held the scan-out buffers low
  set ties [remove_idle_ties $block]
  puts "scan: $total flops in four chains, $lockups lockup latches, $ties idle tie cells removed"
}

# Instance name as the netlist writes it, without the database's escapes
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Trace every chain from its scan-in net and check it
proc report_scan_chains {file} {
  set block [scan_block]
  set clocks [scan_flop_clocks $block]
  set out [open $file w]
  puts $out "# chain index scan_in scan_out length lockups first last"
  puts $out "# lockup chain latch after before"
  puts $out "# cell chain position instance kind edge tree"
  puts $out "# Names are written as in the netlist, without escapes. Position 0 is next to scan-in."
  set scan_enable [pad_core_net $block scan_en]
  set seen [dict create]
  set problems {}
  set lengths {}

  foreach index {0 1 2 3} {
    # Follow scan data from the pad to the scan-out buffer
    set port [lindex $::scan_in_ports $index]
    set end_name [lindex $::scan_out_buffers $index]
    set net [pad_core_net $block $port]
    set cells {}
    set latches {}
    set previous ""
    while 1 {
      set next {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SCD" && [is_scan_flop $inst]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || ($pin eq "A" && [$inst getName] eq $end_name)} {
          lappend next $inst
        }
      }
      if {[llength $next] != 1} {
        lappend problems "chain $index: [llength $next] scan loads on [$net getName] after '$previous'"
        break
      }
      set inst [lindex $next 0]
      set name [$inst getName]
      if {$name eq $end_name} {
        break
      }
      if {[dict exists $seen $name]} {
        lappend problems "chain $index: $name is reached twice"
        break
      }
      dict set seen $name $index
      if {[string match scan_lockup_* $name]} {
        lappend latches $name
        lappend cells [list $name lockup - -]
      } else {
        lappend cells [concat [list $name flop] [lreverse [dict get $clocks $name]]]
        set sce [[$inst findITerm SCE] getNet]
        if {$sce eq "NULL" || [$sce getName] ne [$scan_enable getName]} {
          lappend problems "chain $index: $name has SCE off scan_en"
        }
      }
      set previous $name
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $index: $name drives nothing"
        break
      }
    }

    # Check edges, lockups and the end
    set flops {}
    set latch_before 0
    foreach cell $cells {
      lassign $cell name kind edge tree
      if {$kind eq "lockup"} {
        set latch_before 1
        continue
      }
      if {[llength $flops]} {
        lassign [lindex $flops end] from_name from_kind from_edge from_tree
        if {$from_edge eq "rise" && $edge eq "fall"} {
          lappend problems "chain $index: rising-edge $from_name feeds falling-edge $name"
        }
        if {$from_tree ne $tree && $from_edge eq $edge && !$latch_before} {
          lappend problems "chain $index: $from_name to $name changes clock tree without a lockup latch"
        }
        if {[trees_apart $from_tree $tree]} {
          lappend problems "chain $index: $from_name to $name joins trees that must stay apart"
        }
      }
      lappend flops $cell
      set latch_before 0
    }
    if {[llength $flops]} {
      set last [$block findInst [lindex $flops end 0]]
      if {[synchronizer_second_stage $last $clocks] ne "NULL"} {
        lappend problems "chain $index ends on synchronizer first stage [$last getName]"
      }
    }

    # Write the chain
    lappend lengths [llength $flops]
    puts $out [format "chain %d %s %s %d %d %s %s" $index $port $end_name [llength $flops] [llength $latches] \
      [plain_name [lindex $flops 0 0]] [plain_name [lindex $flops end 0]]]
    for {set position 0} {$position < [llength $cells]} {incr position} {
      lassign [lindex $cells $position] name kind edge tree
      if {$kind eq "lockup"} {
        puts $out [format "lockup %d %s %s %s" $index $name [plain_name [lindex $cells [expr {$position - 1}] 0]] \
          [plain_name [lindex $cells [expr {$position + 1}] 0]]]
      }
    }
    for {set position 0} {$position < [llength $cells]} {incr position} {
      lassign [lindex $cells $position] name kind edge tree
      puts $out [format "cell %d %d %s %s %s %s" $index $position [plain_name $name] $kind $edge [plain_name $tree]]
    }
    puts "scan: chain $index: [llength $flops] flops, [llength $latches] lockup latches, first [lindex $flops 0 0], last [lindex $flops end 0]"
  }
  close $out

  # Check that clock gates open in shift
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set sce [[$inst findITerm SCE] getNet]
      if {$sce eq "NULL" || [$sce getName] ne [$scan_enable getName]} {
        lappend problems "clock gate [$inst getName] has SCE off scan_en"
      }
    }
  }

  # Check every flop is on one chain and the chains are balanced
  dict for {name clock} $clocks {
    if {![dict exists $seen $name]} {
      lappend problems "$name is on no chain"
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      lappend problems "[$inst getName] is no scan flop"
    }
  }
  # Allow 1% of the longest chain, since synchronizer pairs are stitched as one unit
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$longest - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > max(2, $longest / 100)} {
    lappend problems "chain lengths $lengths differ by $spread"
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "scan: $problem"
    }
    error "scan: [llength $problems] problems in the chains"
  }
  puts "scan: chains of $lengths flops written to $file"
}

# Clock trees

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
read_db $build/5_place.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the core-side pin of a port's pad
proc pad_pin {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPad]} {
      foreach name {p2c c2p} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          return $pin
        }
      }
    }
  }
  error "no pad on port $port"
}

# Collect the macro halos
set halos {}
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend halos [$blockage getBBox]
  }
}

# Move a point out of the halos to the nearest halo edge inside the core
proc clear_of_halos {x y halos core} {
  foreach halo $halos {
    if {$x > [$halo xMin] && $x < [$halo xMax] && $y > [$halo yMin] && $y < [$halo yMax]} {
      set moves {}
      if {[$halo xMin] > [$core xMin]} {
        lappend moves [expr {$x - [$halo xMin]}] [list [$halo xMin] $y]
      }
      if {[$halo xMax] < [$core xMax]} {
        lappend moves [expr {[$halo xMax] - $x}] [list [$halo xMax] $y]
      }
      if {[$halo yMin] > [$core yMin]} {
        lappend moves [expr {$y - [$halo yMin]}] [list $x [$halo yMin]]
      }
      if {[$halo yMax] < [$core yMax]} {
        lappend moves [expr {[$halo yMax] - $y}] [list $x [$halo yMax]]
      }
      set best {}
      foreach {distance point} $moves {
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $point]
        }
      }
      lassign [lindex $best 1] x y
    }
  }
  return [list $x $y]
}

# Clone clock inverters next to their flops
repair_clock_inverters

# Split each clock gate into one copy per group of nearby registers
# Synthesis gives one gate to each enable, and some gates drive registers up to
# 1 mm apart, whose branch then arrived 0.5 ns after the rest of the tree. Groups
# are found by halving along the longer side until each spans 150 um or less.
proc split_sinks {points limit} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit || [llength $points] < 4} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_span [expr {150 * $dbu}]
set gates_split 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend points [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set groups [split_sinks $points $gate_span]
  if {[llength $groups] < 2} {
    continue
  }
  incr gates_split
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {round($x / double([llength $group]))}]
    set y [expr {round($y / double([llength $group]))}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set name [$inst getName]_copy_$index
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK GATE SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
    incr index
  }
}
puts "cts: $gates_split clock gates split, $gate_copies copies added"

# Move each port's dividers and clock muxes beside its transmit pads
# The placer pulled both ports' dividers towards the reference clock pad, which
# left port B's forwarded clock crossing the chip. Both trees now start within a
# few rows of the port's forwarded clock pad.
foreach port {a b} {
  set pin [pad_pin $block ${port}_txclk]
  set box [$pin getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [$box yCenter]
  lassign [clear_of_halos $x $y $halos $core] x y
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_core.u_clock_ctrl.*divider_${port}*" $name] ||
        [string match "u_core.u_clock_ctrl.u_*_clk_${port}_buf" $name] ||
        [string match "u_core.u_clock_ctrl.u_*_clk_${port}_mux.u_mux" $name]} {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "cts: port %s, %d divider and clock mux cells moved to (%.1f %.1f)" \
    $port $moved [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$moved < 4} {
    error "port $port has $moved divider and clock mux cells, expected 4 or more"
  }
}

# Move the clock inverters beside their flops
# The clones of repair_clock_inverters stay where the shared inverter was placed,
# which left the forwarded clock dividers on either side of the die behind one
# inverter in the middle (829 ps of slew). Each inverter that drives flops alone is
# moved beside them, so that the tree reaches it instead of a long wire.
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set clocks_only 1
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      if {[[$load getMTerm] getName] ne "CLK"} {
        set clocks_only 0
      }
      set box [$load getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {!$clocks_only || ![llength $xs] || [llength $xs] > 8} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 50 * $dbu} {
    $inst setLocation $x $y
    puts [format "cts: %s moved %.0f um to its flops" [$inst getName] \
      [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]]
  }
}

# Buffer the scan links off the divider outputs
# A divider's output is the source of a generated clock, which repair leaves alone,
# so its scan link across the die (435 fF in run 006) gets a buffer beside the flop.
foreach inst [$block getInsts] {
  if {![string match u_core.u_clock_ctrl.*_divider_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set links {}
  set held {}
  foreach load [$output getITerms] {
    set pin [[$load getMTerm] getName]
    set cell [$load getInst]
    if {[$load isInputSignal] && ($pin eq "SCD" || [string match *u_scan_out* [$cell getName]])} {
      lappend links [sta::find_pin [$cell getName]/$pin]
      if {[$cell isDoNotTouch]} {
        $cell setDoNotTouch 0
        lappend held $cell
      }
    }
  }
  if {[llength $links]} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$output getName]] -load_pins $links \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name [string map {. _ $ _} [$inst getName]]_scan
    foreach cell $held {
      $cell setDoNotTouch 1
    }
    puts "cts: [llength $links] scan links of [$inst getName] buffered"
  }
}


# Find the core clock's sinks
set clock_pin [pad_pin $block core_clk]
set tap_net [$clock_pin getNet]
set sink_ys {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sink_ys [[$iterm getBBox] yCenter]
  }
}
set sink_ys [lsort -integer $sink_ys]
set median_y [lindex $sink_ys [expr {[llength $sink_ys] / 2}]]

# Lay out the trunk from the pad to the spine
# The trunk runs east along the south band and then north up the spine, and it
# branches at the spine's centre line level with the median core clock sink.
set spine_x [expr {($west_edge + $east_edge) / 2}]
set start_x [expr {[[$clock_pin getBBox] xCenter] + 10 * $dbu}]
set start_y [expr {[$core yMin] + 10 * $dbu}]
set branch_y [expr {max($median_y, $start_y)}]
puts [format "cts: core clock trunk from (%.1f %.1f) east to x = %.1f, north to y = %.1f" \
  [expr {$start_x / $dbu}] [expr {$start_y / $dbu}] [expr {$spine_x / $dbu}] [expr {$branch_y / $dbu}]]

# Space the trunk buffers evenly along the path
set trunk_step [expr {400 * $dbu}]
set east_run [expr {$spine_x - $start_x}]
set north_run [expr {$branch_y - $start_y}]
set stages [expr {int(ceil(($east_run + $north_run) / double($trunk_step)))}]
set step [expr {($east_run + $north_run) / double($stages)}]
set points {}
for {set i 0} {$i <= $stages} {incr i} {
  set along [expr {$i * $step}]
  if {$along <= $east_run} {
    lappend points [list [expr {round($start_x + $along)}] $start_y]
  } else {
    lappend points [list $spine_x [expr {round($start_y + $along - $east_run)}]]
  }
}

# Insert the trunk buffers between the pad and the tap net
# The last buffer drives the original net, which keeps every sink and becomes the
# root of the tree below the spine.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_nets {}
set input_net [odb::dbNet_create $block core_clk_trunk_0]
$input_net setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $input_net
lappend trunk_nets $input_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_buf_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  incr index
  if {$index <= $stages} {
    set input_net [odb::dbNet_create $block core_clk_trunk_$index]
    $input_net setSigType CLOCK
    [$buffer findITerm X] connect $input_net
    lappend trunk_nets $input_net
  } else {
    [$buffer findITerm X] connect $tap_net
  }
}
lappend trunk_nets $tap_net
puts "cts: [expr {$stages + 1}] trunk buffers, sg13g2_buf_16 every [format %.0f [expr {$step / $dbu}]] um"

# Give the trunk twice the width and spacing on Metal2 to Metal5
# The short net from the pad keeps the default rule. With the wide rule, the antenna
# reroute of run 006 left it open between the pad pin and the first buffer.
set widths {}
set spacings {}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {2.0 * [$tech_layer getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the trunk and the moved clock cells
detailed_placement

# Take the SRAM clock pins and the scan clock inputs off the trees
# The tree builder gives macros a tree of their own that arrives early, and it
# would follow the scan clock inputs of the clock muxes into every other domain.
# Each pin is hung back on its own tree after synthesis.
set held_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      lappend held_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
foreach iterm [$tap_net getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend held_pins [list $iterm $tap_net]
  }
}
foreach held $held_pins {
  [lindex $held 0] disconnect
}
puts "cts: [llength $held_pins] SRAM clock pins and scan clock inputs held off the trees"

# Take the transmit drive registers off their trees
# The tree builder delays a transmit clock's ungated registers to match those behind its
# clock gates and clock inverters (10 delay buffers on tx_clk_b in run 021), and the
# drive registers then missed the shift output budget. Their clock pins, or for the
# falling-edge registers their inverters' inputs, get a branch of their own below.
set drive_sinks {}
set drive_flops {}
foreach port {a b} {
  set mux_net [[[$block findInst u_core.u_clock_ctrl.u_tx_clk_${port}_mux.u_mux] findITerm X] getNet]
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_core\\.u_port_${port}\\.u_lane(\\d)\\.u_tx\\.u_drive\\.(rise|fall)_state" \
            [$inst getName] -> lane edge]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$edge eq "fall"} {
      set inverter [[[$pin getNet] getFirstOutput] getInst]
      if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        error "[$inst getName] has no clock inverter of its own"
      }
      foreach load [[[$inverter findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ![string match *u_drive.fall_state* [[$load getInst] getName]]} {
          error "[$inverter getName] also clocks [[$load getInst] getName]"
        }
      }
      set pin [$inverter findITerm A]
    }
    lappend drive_flops [list $port $edge [$inst getName]]
    incr flops
    if {[$pin getNet] eq "NULL"} {
      continue
    }
    if {[$pin getNet] ne $mux_net} {
      error "[[$pin getInst] getName] is not clocked from the port $port transmit clock mux"
    }
    dict lappend drive_sinks $port [list $pin $lane $edge]
    $pin disconnect
  }
  if {$flops != 20} {
    error "port $port has $flops transmit drive registers, expected 20"
  }
  puts "cts: port $port, [llength [dict get $drive_sinks $port]] clock pins of its 20 transmit drive registers held off the tree"
}

# Build the trees
# Each trunk net has a single load, so the tree builder passes over the trunk and
# starts at the tap net. The forwarded clock muxes drive pads and get no tree.
# The kit's fanout limit of 8 binds clock nets too, so clusters hold 8 sinks at most.
# The latency balancing stays on. Without it (-no_insertion_delay) the builder leaves
# the gated subtrees out of its clustering, and a trial on the spare-cell placement put
# the core clock's latest sink at 3.73 ns on placement estimates, over the 3.5 ns cap.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 120 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -apply_ndr none

# Hold the spare flops now that the trees are built
# A dont_touch flop stops the tree builder (ODB-0370), so they stay free until here.
set_dont_touch [get_cells spare_*_sdf*]

# Hang a held pin on its tree
# The pin joins the nearest leaf net with spare fanout, so that it arrives with the
# flops of that leaf. With upper set, it joins the nearest net of the tree's top
# levels instead: a scan clock mux input hung on a leaf put the other domains 2.4 ns
# behind the core in shift mode.
proc hang_on_tree {block iterm root_net {upper 0}} {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set leaves {}
  set nets [list $root_net]
  set depth 0
  while {[llength $nets] && ($upper == 0 || $depth < $upper)} {
    incr depth
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm X] getNet]
        set drives_flops 0
        foreach sink [$output getITerms] {
          set pin [[$sink getMTerm] getName]
          set master [[$sink getInst] getMaster]
          if {($pin eq "CLK" || $pin eq "GATE_N") && ![string match *lgcp* [$master getName]]} {
            set drives_flops 1
          }
        }
        if {($drives_flops || $upper > 0) && [llength [$output getITerms]] - 1 < 8} {
          set location [[$inst findITerm X] getBBox]
          set distance [expr {abs([$location xCenter] - $x) + abs([$location yCenter] - $y)}]
          lappend leaves [list $distance $output]
        }
        lappend next $output
      }
    }
    set nets $next
  }
  if {![llength $leaves]} {
    error "no leaf buffer with spare fanout on [$root_net getName]"
  }
  lassign [lindex [lsort -integer -index 0 $leaves] 0] distance leaf_net
  $iterm connect $leaf_net
  return [format "%.0f" [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Hang a reorder buffer read clock ahead of its capture flops
# The read leaves about 1 ns at the slow corner, so the pin gets a buffer of its own,
# fed from the net above the leaf of its capture flops. Lightly loaded, it switches
# a little before that leaf.
proc hang_read_clock {block iterm} {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set leaf ""
  foreach data [$inst getITerms] {
    if {![string match ${port}_DOUT* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} {
      continue
    }
    foreach load [[$data getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set leaf [[[[[$load getInst] findITerm CLK] getNet] getFirstOutput] getInst]
        break
      }
    }
    if {$leaf ne ""} {
      break
    }
  }
  if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "no leaf buffer found for the capture flops of [$inst getName] port $port"
  }
  set name [string map {. _} "clock_read_[$inst getName]_$port"]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set box [$iterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  return [$leaf getName]
}

# Hang the held pins back on their trees
foreach held $held_pins {
  lassign $held iterm net
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set read [$inst findITerm ${port}_DOUT\[0\]]
  if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]] &&
      $read ne "NULL" && [$read getNet] ne "NULL" && [llength [[$read getNet] getITerms]] > 1} {
    set leaf [hang_read_clock $block $iterm]
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] hung beside leaf $leaf of its capture flops"
  } elseif {[$inst getMaster] ne "NULL" && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    # Hang the transmit muxes at the top of the tree and the receive muxes lower down
    # In shift mode the transmit trees are deeper than the receive trees, and in run 007
    # 16 of the 85 port registers were more than 1.2 ns from their mean scan clock.
    set levels 3
    if {[string match *u_tx_clk_* [$inst getName]]} {
      set levels 1
    } elseif {[string match *u_rx_clk_* [$inst getName]]} {
      set levels 5
    }
    set where [hang_on_tree $block $iterm $net $levels]
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] hung on [$net getName], level $levels or above, $where um away"
  } else {
    set where [hang_on_tree $block $iterm $net]
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] hung on [$net getName], leaf $where um away"
  }
}

# Move the receive inverters to the root of their trees
# The falling-edge capture flops hang on an inverter that the tree builder treats
# like a clock gate, so they came 0.6 ns after the rest of the lane. Fed from the
# root, they arrive with the other flops. The mux cannot drive the inverters and
# the tree together (0.85 ns with a 0.84 ns slew), so a strong buffer beside it does.
foreach inst [$block getInsts] {
  if {![string match u_core.u_clock_ctrl.u_rx_clk_*_mux.u_mux [$inst getName]]} {
    continue
  }
  set root [[$inst findITerm X] getNet]
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [[$cell findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master] && $net ne $root} {
          $load disconnect
          $load connect $root
          puts "cts: [$cell getName] moved to the root of [$root getName]"
        }
      }
    }
    set nets $next
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$root getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name [string map {. _} [$inst getName]]_root
}

# Build a branch of its own for each port's transmit drive registers
# An sg13g2_buf_8 beside the port's transmit clock mux feeds one sg13g2_buf_4 for each
# lane's rising-edge registers and one for its falling-edge clock inverters, each at the
# centre of its pins, so that no latency balancing reaches the drive registers.
set db [ord::get_db]
foreach port {a b} {
  set mux [$block findInst u_core.u_clock_ctrl.u_tx_clk_${port}_mux.u_mux]
  lassign [$mux getLocation] mux_x mux_y
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] tx_drive_${port}_root]
  [$root findITerm A] connect [[$mux findITerm X] getNet]
  set branch_net [odb::dbNet_create $block tx_drive_${port}]
  $branch_net setSigType CLOCK
  [$root findITerm X] connect $branch_net
  $root setLocation $mux_x $mux_y
  $root setPlacementStatus PLACED
  set groups {}
  foreach sink [dict get $drive_sinks $port] {
    lassign $sink pin lane edge
    dict lappend groups "lane${lane}_$edge" $pin
  }
  dict for {group pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      lappend xs [[$pin getBBox] xCenter]
      lappend ys [[$pin getBBox] yCenter]
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] tx_drive_${port}_$group]
    [$leaf findITerm A] connect $branch_net
    set leaf_net [odb::dbNet_create $block tx_drive_${port}_${group}_clk]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach pin $pins {
      $pin connect $leaf_net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts [format "cts: %s drives %d transmit drive clock pins at (%.1f %.1f)" [$leaf getName] [llength $pins] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Hold each drive branch in its insertion window
# The window is derived in the plan's transmit window budget, at the slow corner on
# placement estimates, from the clock mux output to the drive registers' clock pins.
# Under 0.45 ns port B's forwarded clock would need fewer than no delay cells to sit in
# the middle of its data eye, and over 1.10 ns the shift output paths lose their margin
# once routed. The lower end also rises to the clock's mean register latency less
# DRIVE_SKEW_BUDGET, so that the func port-register skew (0.6 ns) keeps its margin once
# routed. A branch under the window takes delay cells ahead of its root buffer.
set drive_window {0.45 1.10}
set drive_skew_budget [expr {[info exists ::env(DRIVE_SKEW_BUDGET)] ? $::env(DRIVE_SKEW_BUDGET) : 0.30}]
proc tx_mean_latency {port} {
  set mux_pin [get_pins u_core.u_clock_ctrl.u_tx_clk_${port}_mux.u_mux/X]
  set total 0.0
  set count 0
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    set source [get_property $mux_pin arrival_max_$edge]
    foreach pin [all_registers $option [get_clocks tx_clk_$port] -edge_triggered -clock_pins] {
      set total [expr {$total + [get_property $pin arrival_max_rise] - $source}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers on tx_clk_$port"
  }
  return [list [expr {$total / $count}] $count]
}
proc drive_latencies {port flops} {
  set mux_pin [get_pins u_core.u_clock_ctrl.u_tx_clk_${port}_mux.u_mux/X]
  set latencies {}
  foreach entry $flops {
    lassign $entry flop_port edge name
    if {$flop_port ne $port} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set source [get_property $mux_pin [expr {$edge eq "rise" ? "arrival_max_rise" : "arrival_max_fall"}]]
    lappend latencies [expr {[get_property $clock_pin arrival_max_rise] - $source}]
  }
  return [lsort -real $latencies]
}
foreach port {a b} {
  lassign [tx_mean_latency $port] mean registers
  set window [list [expr {max([lindex $drive_window 0], $mean - $drive_skew_budget)}] [lindex $drive_window 1]]
  set latencies [drive_latencies $port $drive_flops]
  set earliest [lindex $latencies 0]
  set latest [lindex $latencies end]
  puts [format "cts: port %s, tx_clk_%s mean latency %.3f ns over %d registers" $port $port $mean $registers]
  puts [format "cts: port %s transmit drive branch %.3f to %.3f ns, window %.2f to %.2f ns" \
    $port $earliest $latest {*}$window]
  set delayed 0
  while {$earliest < [lindex $window 0]} {
    if {$delayed >= 6} {
      error [format "port %s transmit drive branch still at %.3f ns after %d delay cells" $port $earliest $delayed]
    }
    # Take the shortest cell that covers the need within the room above the branch, or
    # else the longest that fits, with its delay on placement estimates
    set need [expr {[lindex $window 0] - $earliest}]
    set room [expr {[lindex $window 1] - $latest - 0.02}]
    set cell ""
    foreach {master delay} {sg13g2_buf_1 0.09 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32 \
                            sg13g2_dlygate4sd3_1 0.60} {
      if {$delay <= $room && ($cell eq "" || [lindex $cell 1] < $need)} {
        set cell [list $master $delay]
      }
    }
    # Leave the branch early where no cell fits, since the upper end guards the shift
    # budget and the lower end only the skew margin that the sign-off check judges
    if {$cell eq ""} {
      if {$earliest < [lindex $drive_window 0]} {
        error [format "port %s transmit drive branch %.3f to %.3f ns, no delay cell fits its window" $port $earliest $latest]
      }
      puts [format "cts: port %s transmit drive branch %.3f to %.3f ns, %.3f ns under its window, no delay cell fits" \
        $port $earliest $latest [expr {[lindex $window 0] - $earliest}]]
      break
    }
    set cell [lindex $cell 0]
    set root [$block findInst tx_drive_${port}_root]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $cell -net [[[$root findITerm A] getNet] getName] \
      -load_pins [get_pins tx_drive_${port}_root/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name tx_drive_${port}_delay_$delayed -net_name tx_drive_${port}_delay_${delayed}_net
    incr delayed
    estimate_parasitics -placement
    set latencies [drive_latencies $port $drive_flops]
    set earliest [lindex $latencies 0]
    set latest [lindex $latencies end]
    puts [format "cts: port %s, %d delay cells ahead of the drive branch, %.3f to %.3f ns" \
      $port $delayed $earliest $latest]
  }
  lassign [tx_mean_latency $port] mean registers
  puts [format "cts: port %s drive branch from %.3f ns, %.3f ns ahead of the tx_clk_%s mean" \
    $port $earliest [expr {$mean - $earliest}] $port]
  # Stop only past the shift budget's own 0.2 ns margin above the window, since a lower
  # end raised over the upper one leaves no branch inside both margins
  if {$latest > [lindex $window 1] + 0.20} {
    error [format "port %s transmit drive branch reaches %.3f ns, past its window and margin" $port $latest]
  } elseif {$latest > [lindex $window 1]} {
    puts [format "cts: port %s transmit drive branch reaches %.3f ns, %.3f ns into the shift margin" \
      $port $latest [expr {$latest - [lindex $window 1]}]]
  }
}

# Collect the sinks of a clock net with their arrival at the slow corner
# The walk passes buffers, inverters and clock gates, and takes each clock mux's
# functional input only.
proc clock_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      if {$pin in {A_CLK B_CLK}} {
        lappend sinks $load
      }
    } elseif {[string match *lgcp* $master]} {
      if {$pin eq "CLK"} {
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_mux2* $master]} {
      if {$pin eq "A0"} {
        lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
      }
    } elseif {$pin in {CLK GATE_N}} {
      lappend sinks $load
    }
  }
  return $sinks
}

proc sink_arrivals {net} {
  set arrivals {}
  foreach iterm [clock_sinks $net] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend arrivals [list $iterm [get_property [get_pins $name] arrival_max_rise]]
  }
  return [lsort -real -index 1 $arrivals]
}

# Balance the core clock tree
# The tree builder leaves a few gated branches 0.5 ns after the median sink and a
# few sinks near the root 0.25 ns before it, which together break the 0.6 ns skew
# cap. A gate on a late branch moves one level up its tree, and early sinks get a
# small buffer ahead of them, in up to three rounds. The reorder buffer read clocks
# stay early on purpose. Each small buffer starts at the first pin of its group: at
# the cell's origin, run 031's buffer for port A's queue SRAM landed on the far side
# of the macro and drove 0.33 pF to its clock pin (1.9 ns, 2.1 ns slew).
set arrivals [sink_arrivals $tap_net]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 1]
set late [expr {$median + 0.42}]
set early [expr {$median - 0.14}]
puts [format "cts: core clock sinks %d, earliest %.3f, median %.3f, latest %.3f ns" [llength $arrivals] \
  [lindex $arrivals 0 1] $median [lindex $arrivals end 1]]
set hoisted 0
set moved_gates {}
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals $tap_net]
  }
  foreach entry $arrivals {
    lassign $entry iterm arrival
    if {$arrival <= $late} {
      continue
    }
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL" && $gate eq ""} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match *lgcp* $master]} {
        set gate $driver
      } elseif {[string match sg13g2_buf_* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        set net NULL
      }
    }
    if {$gate eq ""} {
      continue
    }
    set clock [$gate findITerm CLK]
    set feeder [[[$clock getNet] getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$feeder getMaster] getName]]} {
      continue
    }
    set parent [[$feeder findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 >= 8} {
      continue
    }
    if {[$gate getName] in $moved_gates} {
      continue
    }
    lappend moved_gates [$gate getName]
    $clock disconnect
    $clock connect $parent
    incr hoisted
  }
}
puts "cts: $hoisted late clock gates moved one level up"

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals $tap_net]
  set groups {}
  foreach entry $arrivals {
    lassign $entry iterm arrival
    if {$arrival >= $early} {
      break
    }
    if {[string match clock_read_* [[$iterm getNet] getName]]} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict size $groups]} {
    break
  }
  set index 0
  dict for {net pins} $groups {
    set first [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]
    set box [[$first findITerm [file tail [lindex $pins 0]]] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set loads {}
    foreach pin $pins {
      lappend loads [get_pins $pin]
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance_${round}_$index -net_name clock_balance_${round}_${index}_net
    incr index
  }
  puts "cts: round $round, $index early sink groups delayed by one buffer"
  detailed_placement
}
estimate_parasitics -placement
set arrivals [sink_arrivals $tap_net]
puts [format "cts: core clock after balancing, earliest %.3f, latest %.3f ns, skew %.3f ns" \
  [lindex $arrivals 0 1] [lindex $arrivals end 1] [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]]

# Bring each reorder buffer read clock ahead of its capture flops
# The buffer of a read clock moves to the net above the leaf of the earliest capture
# flop, and one level further up while it arrives less than 0.1 ns ahead of that flop.
# A 0.02 ns lead at the slow corner's estimate left one read clock 0.015 ns late at
# the fast corner in run 007.
foreach buffer [$block getInsts] {
  if {![string match clock_read_* [$buffer getName]]} {
    continue
  }
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  set sram [$pin getInst]
  set port [string index [[$pin getMTerm] getName] 0]
  set earliest ""
  foreach data [$sram getITerms] {
    if {![string match ${port}_DOUT* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} {
      continue
    }
    foreach load [[$data getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set clock [[$load getInst] findITerm CLK]
        set arrival [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
          set earliest [list $clock $arrival]
        }
      }
    }
  }
  lassign $earliest clock capture
  set net [[[[$clock getNet] getFirstOutput] getInst] findITerm A]
  set net [$net getNet]
  for {set level 0} {$level < 3} {incr level} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$sram getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    if {$arrival < $capture - 0.10} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  puts [format "cts: %s read clock %.3f ns, earliest capture flop %.3f ns" [$sram getName] $arrival $capture]
}

report_clock_skew -digits 3

# Keep each transmit divider's output short
# The divider's feedback inverter stayed at the centre of the die, 1 mm away, and its
# kit buffer drove the tree's mux 500 um off, so in run 007 the divider output carried
# 351 fF with a 2.2 ns slew and the buffer took 1.3 ns. The inverter moves beside the
# divider, and the buffer is sized up to drive the wire to the mux.
foreach port {a b} {
  set divider ""
  foreach inst [$block getInsts] {
    if {[string match "u_core.u_clock_ctrl.tx_divider_${port}*" [$inst getName]]} {
      set divider $inst
    }
  }
  if {$divider eq ""} {
    error "no transmit divider for port $port"
  }
  set feedback [[[$divider findITerm D] getNet] getFirstOutput]
  set inverter [$feedback getInst]
  lassign [$divider getLocation] x y
  $inverter setLocation $x $y
  set buffer u_core.u_clock_ctrl.u_tx_clk_${port}_buf
  replace_cell [get_cells -of_objects [get_pins $buffer/X]] sg13g2_buf_16
  puts "cts: [$inverter getName] moved beside [$divider getName], $buffer sized to sg13g2_buf_16"
}
detailed_placement
estimate_parasitics -placement
write_db $build/6_1_cts_tree.odb

# Buffer the transmit data outputs
# Each pad is driven from its ddr_out XOR, or from the scan mux behind it for bit 0,
# over up to 500 um. The repair buffers on some bits go, and every bit gets one
# sg13g2_buf_8 at its driver, so that all ten bits of a port see the same stage.
set removed {}
set txd_drivers {}
foreach port [get_ports *_txd*] {
  set net [[pad_pin $block [get_name $port]] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      break
    }
    lappend removed [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
  lappend txd_drivers $driver
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
foreach driver $txd_drivers {
  set cell [$driver getInst]
  lassign [$cell getLocation] x y
  set name txd_buffer_[string map {. _} [$cell getName]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$driver getNet] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
}
puts "cts: [llength $removed] repair buffers on the transmit outputs replaced by [llength $txd_drivers] sg13g2_buf_8"
detailed_placement
write_db $build/6_1_cts_tree.odb

# Centre the forwarded clocks in the transmit data eye
source [file join [file dirname [info script]] fwd_chain.tcl]
tune_fwd_chains $build/6_1_cts_tree.odb

# Time the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair the clock pins over their slew limit
# Sign-off holds clock pins to 150 ps at the typical corner, about 190 ps at the slow
# corner (run 026: 147.6 ps against 184 ps). The tree is built to 160 ps at the slow
# corner, which leaves room for the routed wires.
source [file join [file dirname [info script]] clock_slew.tcl]
repair_clock_slew 0.16 {detailed_placement}
estimate_parasitics -placement

# Hold the transmit outputs and forwarded clocks out of repair
# They are balanced by hand above. Timed with both corners in one session, their
# generated clocks would pair slow data with a fast strobe.
set_false_path -to [get_ports *_txd*]

# Keep hold buffers off the SRAM read data
# The reorder buffer read leaves about 1 ns at the slow corner, and its capture
# flops sit at the pins with early SRAM clocks, so hold there holds anyway.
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

# Repair slew and capacitance, setup, then hold with the scan enable free
# Leaving scan_en free lets hold repair see the shift paths too. The read data nets
# are held only for hold repair, so that their load is still repaired. Data nets are
# repaired to 1.0 ns here, since run 026's weak drivers of far loads read up to 1.45 ns
# once routed.
set ::data_slew_limit 1.0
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
detailed_placement
check_placement -verbose

# Report the worst slack of each clock at both corners
estimate_parasitics -placement
set summary $reports/6_cts_timing.rpt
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
report_design_area
write_db $build/6_cts.odb

# Report the transmit window on the repaired design
txd_window $build/6_cts.odb

# Floorplan, pad ring and SRAM strips

# Read the netlist
foreach lef [list \
    $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
    $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $::env(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef] {
  read_lef $lef
}
source [file join [file dirname [info script]] libs.tcl]
read_verilog $::env(NETLIST)
link_design dulnain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Share tie cells between neighbouring pins
# Synthesis leaves one tie cell of each kind for the whole chip, most of them on
# SRAM test pins and flop resets; split them before the buffers go. A tie cell drives
# at most 8 pins, the kit's fanout limit: SRAM pins in edge order within 20 um of the
# first, or bits of one register in index order. One tie cell a pin took 4% of the
# cell area. The new ties sit at the origin until global placement, so they are marked
# unplaced.
set tie_fanout 8
set tie_span [expr {round(20.0 * $dbu)}]
set tie_count 0
foreach {level output} {lo L_LO hi L_HI} {
  set tie_master [[ord::get_db] findMaster sg13g2_tie$level]

  # Collect the tied pins
  set macro_pins {}
  set register_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tie$level"} {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [$iterm getMTerm]
        if {[[$load getMaster] getType] eq "BLOCK"} {
          set box [$pin getBBox]
          lappend macro_pins [list [$load getName] [$box xCenter] [$box yCenter] $iterm]
        } else {
          set stem [regsub -all {\\?\[\d+\\?\]} [$load getName] {[]}]
          lappend register_pins [list "$stem/[$pin getName]" [$load getName] $iterm]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  # Group SRAM pins along the edge and register bits by index
  set groups {}
  set group {}
  set first {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $macro_pins]] {
    lassign $entry sram x y iterm
    if {[llength $group] == $tie_fanout || [lindex $first 0] ne $sram ||
        abs($x - [lindex $first 1]) + abs($y - [lindex $first 2]) > $tie_span} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
      set first [list $sram $x $y]
    }
    lappend group $iterm
  }
  foreach entry [lsort -index 0 [lsort -dictionary -index 1 $register_pins]] {
    lassign $entry stem name iterm
    if {[llength $group] == $tie_fanout || [lindex $first 0] ne $stem} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
      set first [list $stem]
    }
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # Give each group its own tie cell
  foreach group $groups {
    set tie [odb::dbInst_create $block $tie_master tie${level}_$tie_count]
    set net [odb::dbNet_create $block tie${level}_net_$tie_count]
    [$tie findITerm $output] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $tie setPlacementStatus NONE
    incr tie_count
  }
}
puts "floorplan: $tie_count tie cells"

# Remove the synthesis buffers
# Only the buffers that ABC added go. The kit buffers that the RTL names carry the
# generated clocks and end the scan chains.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match _* [$inst getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}
puts "floorplan: [llength $synthesis_buffers] synthesis buffers removed"

# Sum macro, cell and flop areas
set sram_area 0.0
set cell_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      incr flops
    }
  }
}
if {[llength $srams] != 8} {
  error "expected 8 SRAM macros, found [llength $srams]"
}

# Size the core from the cell area
# Scan adds about 15 um2 to every flop that is not a scan flop yet.
set scan_area [expr {15.0 * $flops}]
puts [format "floorplan: SRAM area %.0f um2 in %d macros" $sram_area [llength $srams]]
puts [format "floorplan: netlist cell area %.0f um2, %d flops, scan allowance %.0f um2" \
  $cell_area $flops $scan_area]
set logic_area [expr {$cell_area + $scan_area}]
if {$::env(CELL_AREA_UM2) ne ""} {
  set logic_area $::env(CELL_AREA_UM2)
  puts [format "floorplan: cell area set to %.0f um2 by CELL_AREA_UM2 in place of the netlist's" $logic_area]
}
set utilization 0.53
set core_from_area [expr {sqrt(($sram_area + $logic_area) / $utilization)}]
puts [format "floorplan: core side at %.0f%% utilization = sqrt((%.0f + %.0f) / %.2f) = %.1f um" \
  [expr {100 * $utilization}] $sram_area $logic_area $utilization $core_from_area]

# Leave the spine between the strips' halos
set halo 20.0
set strip_width 0.0
foreach inst $srams {
  set strip_width [expr {max($strip_width, [[$inst getMaster] getWidth] / double($dbu))}]
}
set core_side [expr {ceil($core_from_area)}]
set spine [expr {$core_side - 2 * $strip_width - 2 * $halo}]
puts [format "floorplan: spine = %.0f - 2 x %.2f - 2 x %.0f = %.1f um" $core_side $strip_width $halo $spine]
if {$spine < 2 * $halo} {
  error "the core leaves no spine between the SRAM strips"
}

# Add the ring, pad cells, bond pads and seal ring
set core_ring 40.0
set pad_length $::env(IO_LENGTH)
set bondpad $::env(IO_BONDPAD_SIZE)
set sealring $::env(IO_SEALRING_OFFSET)
set margin [expr {$core_ring + $pad_length + $bondpad + $sealring}]
set die_from_core [expr {$core_side + 2 * $margin}]
puts [format "floorplan: die side from the core = %.0f + 2 x (%.0f + %.0f + %.0f + %.0f) = %.0f um" \
  $core_side $core_ring $pad_length $bondpad $sealring $die_from_core]

# Pad order per side, from the lower coordinate up
set pad_order(west) {
  a0_txd[0] a0_txd[1] a0_txd[2] a0_txd[3] a0_txd[4] a_txclk
  a1_txd[0] a1_txd[1] a1_txd[2] a1_txd[3] a1_txd[4] IOVDD IOVSS
  a1_rxd[0] a1_rxd[1] a1_rxd[2] a1_rxclk a1_rxd[3] a1_rxd[4] a1_los
}
set pad_order(south) {
  core_clk a0_rxd[0] a0_rxd[1] a0_rxd[2] a0_rxclk a0_rxd[3] a0_rxd[4] a0_los
  VDD VSS IOVDD IOVSS
  b0_los b0_rxd[4] b0_rxd[3] b0_rxclk b0_rxd[2] b0_rxd[1] b0_rxd[0]
}
set pad_order(east) {
  b0_txd[0] b0_txd[1] b0_txd[2] b0_txd[3] b0_txd[4] b_txclk
  b1_txd[0] b1_txd[1] b1_txd[2] b1_txd[3] b1_txd[4] IOVDD IOVSS
  b1_rxd[0] b1_rxd[1] b1_rxd[2] b1_rxclk b1_rxd[3] b1_rxd[4] b1_los
}
set pad_order(north) {
  VDD VSS ref_clk rst_n test_mode scan_en VDD VSS
  spi_sclk spi_cs_n spi_mosi spi_miso irq VDD VSS IOVDD IOVSS
}

# Size the ring for the longest side
# A pitch of 83 um allows 3 um of filler beside every 80 um pad.
set pad_width $::env(IO_WIDTH)
set pad_pitch [expr {$pad_width + 3.0}]
set most_pads 0
foreach side {west south east north} {
  set most_pads [expr {max($most_pads, [llength $pad_order($side)])}]
}
set die_from_pads [expr {2 * ($sealring + $bondpad + $pad_length) + $most_pads * $pad_pitch}]
puts [format "floorplan: die side from the pads = 2 x (%.0f + %.0f + %.0f) + %d x %.0f = %.0f um" \
  $sealring $bondpad $pad_length $most_pads $pad_pitch $die_from_pads]

set die_side [expr {max($die_from_core, $die_from_pads)}]
if {$die_from_core >= $die_from_pads} {
  puts [format "floorplan: the core sets the die, %.0f x %.0f um" $die_side $die_side]
} else {
  set core_side [expr {$die_side - 2 * $margin}]
  puts [format "floorplan: the pad ring sets the die, %.0f x %.0f um" $die_side $die_side]
}

# Create the die and rows
set core_low $margin
set core_high [expr {$die_side - $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: core (%.2f %.2f) (%.2f %.2f), %.0f um2" $core_x0 $core_y0 $core_x1 $core_y1 \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]

# Route signals on Metal2 to Metal5 on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect the pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad + $sealring}]

# Map pad tokens to pad cells
# Signal pads are found through the port net, supply pads by master in name order.
foreach kind {VDD VSS IOVDD IOVSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  set supply_pads($kind) {}
  foreach inst [$block getInsts] {
    if {[string match u_pad_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend supply_pads($kind) [$inst getName]
    }
  }
  set supply_pads($kind) [lsort -dictionary $supply_pads($kind)]
}
proc pad_of_token {block token} {
  upvar #0 supply_pads supply_pads
  if {[info exists supply_pads($token)]} {
    set name [lindex $supply_pads($token) 0]
    set supply_pads($token) [lrange $supply_pads($token) 1 end]
    if {$name eq ""} {
      error "no pad cell left for $token"
    }
    return [$block findInst $name]
  }
  set bterm [$block findBTerm $token]
  if {$bterm eq "NULL"} {
    error "no port $token"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match u_pad_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad cell on port $token"
}

# Place one side of the ring
# Lane receive pads and the core clock pad pack against their corner, so that the
# capture flops can sit beside them in the bands; the rest spread evenly between.
proc place_side {block row tokens row_start row_end pad_width} {
  set packed_gap 2.0
  set packed {}
  foreach token $tokens {
    lappend packed [regexp {_rx|_los$|^core_clk$} $token]
  }
  set head 0
  while {$head < [llength $tokens] && [lindex $packed $head]} {
    incr head
  }
  set tail [llength $tokens]
  while {$tail > $head && [lindex $packed [expr {$tail - 1}]]} {
    incr tail -1
  }
  set positions {}
  for {set i 0} {$i < $head} {incr i} {
    lappend positions [expr {$row_start + $packed_gap + $i * ($pad_width + $packed_gap)}]
  }
  set free_start [expr {$row_start + $head * ($pad_width + $packed_gap)}]
  set free_end [expr {$row_end - ([llength $tokens] - $tail) * ($pad_width + $packed_gap)}]
  set middle [expr {$tail - $head}]
  set gap [expr {($free_end - $free_start - $middle * $pad_width) / ($middle + 1)}]
  for {set i 0} {$i < $middle} {incr i} {
    lappend positions [expr {round($free_start + $gap + $i * ($pad_width + $gap))}]
  }
  for {set i $tail} {$i < [llength $tokens]} {incr i} {
    set from_end [expr {[llength $tokens] - $i}]
    lappend positions [expr {$row_end - $from_end * ($pad_width + $packed_gap)}]
  }
  foreach token $tokens position $positions {
    set inst [pad_of_token $block $token]
    place_pad -row $row -location $position [$inst getName]
  }
}

set row_start [expr {$sealring + $bondpad + $pad_length}]
set row_end [expr {$die_side - $row_start}]
foreach side {west south east north} row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  place_side $block $row $pad_order($side) $row_start $row_end $pad_width
}

# Close the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-1.0 * $bondpad}]]
remove_io_rows

# Find the lowest lane 1 receive pad
# Its capture flops must lie within reach of its core-side pin, so the north band
# has to start no higher than that. The allowance holds the pad's two scan flops
# side by side.
set rx_reach 100.0
set flop_allowance 34.0
set lowest_rx {}
foreach token [concat [lsearch -all -inline $pad_order(west) a1_rx*] [lsearch -all -inline $pad_order(east) b1_rx*]] {
  set pin [[pad_of_token $block $token] findITerm p2c]
  set box [$pin getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set to_core [expr {min(abs($pin_x - $core_x0), abs($pin_x - $core_x1))}]
  set band_floor [expr {$pin_y + $rx_reach - $to_core - $flop_allowance}]
  if {$lowest_rx eq "" || $band_floor < [lindex $lowest_rx 1]} {
    set lowest_rx [list $token $band_floor]
  }
}
lassign $lowest_rx lowest_token north_floor
puts [format "floorplan: lowest lane 1 receive pad %s, north band from y = %.1f" $lowest_token $north_floor]

# Sort the SRAMs into strips by path
set strip_order {replay0 replay1 vcq rob}
foreach inst $srams {
  set name [$inst getName]
  if {[string match *u_port_a* $name]} {
    set side west
  } elseif {[string match *u_port_b* $name]} {
    set side east
  } else {
    error "SRAM $name belongs to no port"
  }
  if {[string match *u_lane0*u_replay* $name]} {
    set strip replay0
  } elseif {[string match *u_lane1*u_replay* $name]} {
    set strip replay1
  } elseif {[string match *u_vcq* $name]} {
    set strip vcq
  } elseif {[string match *u_rob* $name]} {
    set strip rob
  } else {
    error "SRAM $name belongs to no strip"
  }
  set macro($side,$strip) $inst
  set height($strip) [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Size the bands from the plan's cell budgets per port
# South band: lane 0 receive. Transmit band: dist and two lane_tx. Switch band: reseq,
# the VC queue logic and half the router. The middle band faces only macro backs and
# keeps one channel of rows for the lane 1 transmit outputs.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set middle_rows 20.0
set band_cells(south) 2600
set band_cells(transmit) 5100
set band_cells(switch) 3950
set rob_y [expr {$core_y0 + floor(($north_floor - $halo - $height(rob) - $core_y0) / $row_height) * $row_height}]
set lower_height [expr {$rob_y - $core_y0 - 7 * $halo - $middle_rows \
  - $height(replay0) - $height(replay1) - $height(vcq)}]
set total_cells [expr {$band_cells(south) + $band_cells(transmit) + $band_cells(switch)}]
foreach band {south transmit switch} {
  set band_rows($band) [expr {$lower_height * $band_cells($band) / $total_cells}]
}
set band_rows(middle) $middle_rows

# Stack the strips from the south
proc on_row {y core_y0 row_height} {
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}
set strip_y(replay0) [on_row [expr {$core_y0 + $band_rows(south) + $halo}] $core_y0 $row_height]
set strip_y(replay1) [on_row [expr {$strip_y(replay0) + $height(replay0) + 2 * $halo + $band_rows(transmit)}] \
  $core_y0 $row_height]
set strip_y(vcq) [on_row [expr {$strip_y(replay1) + $height(replay1) + 2 * $halo + $band_rows(middle)}] \
  $core_y0 $row_height]
set strip_y(rob) $rob_y
foreach band {south transmit middle switch} {
  puts [format "floorplan: %-8s band %.1f um of rows" $band $band_rows($band)]
}
puts [format "floorplan: north    band %.1f um of rows" [expr {$core_y1 - $rob_y - $height(rob) - $halo}]]

# Place the strips flush with the outer core edges
# Pins are on the macro's south edge in R0. Port B mirrors port A about the spine.
set pins_north {replay0 1 replay1 0 vcq 1 rob 0}
foreach side {west east} {
  foreach strip $strip_order {
    set inst $macro($side,$strip)
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set north [dict get $pins_north $strip]
    if {$side eq "west"} {
      set x $core_x0
      set orient [expr {$north ? "MX" : "R0"}]
    } else {
      set x [expr {$core_x1 - $width}]
      set orient [expr {$north ? "R180" : "MY"}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($strip_y($strip) * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-7s %-4s %-40s (%.2f %.2f) %s" $strip $side [$inst getName] $x $strip_y($strip) $orient]
  }
}

# Keep cells out of the halos
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $halo)}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $halo)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $halo)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Swap flops for scan flops
# This must happen before the power grid is built.
source $::env(SCAN_SCRIPT)
swap_scan_flops

write_db $::env(BUILD_DIR)/2_floorplan.odb

# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

# Collect the keep-outs
# Hard keep-outs are the macro halos, which the legalizer never fills. Soft keep-outs
# are the pin edge of each macro and the receive pads. A group stays a clearance away
# from these, so that the cells it displaces stay out of them too. The lane 0 receive
# boxes are open to groups, because a group moves only the cells under its outline, by a
# few sites, and the receive registers stay in their box.
set hard {}
set soft {}
set pin_margin [expr {round($::env(SPARE_PIN_MARGIN) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
        [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      set halo [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
  }
  if {$halo eq ""} {
    error "macro [$inst getName] has no halo"
  }
  lappend hard $halo
  lassign $halo x0 y0 x1 y1
  set pin [[$inst findITerm A_CLK] getBBox]
  if {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]} {
    lappend soft [list $x0 $y1 $x1 [expr {$y1 + $pin_margin}]]
  } else {
    lappend soft [list $x0 [expr {$y0 - $pin_margin}] $x1 $y0]
  }
}

# Keep away from each lane's receive pads
set rx_margin [expr {round($::env(SPARE_RX_MARGIN) * $dbu)}]
foreach lane {a0 a1 b0 b1} {
  set xs {}
  set ys {}
  foreach port [list ${lane}_rxd\[0\] ${lane}_rxd\[1\] ${lane}_rxd\[2\] ${lane}_rxd\[3\] ${lane}_rxd\[4\] \
                  ${lane}_rxclk ${lane}_los] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[string match u_pad_* [[$iterm getInst] getName]]} {
        set pin [[[$iterm getInst] findITerm p2c] getBBox]
        lappend xs [$pin xMin] [$pin xMax]
        lappend ys [$pin yMin] [$pin yMax]
      }
    }
  }
  if {[llength $xs] != 14} {
    error "lane $lane has [expr {[llength $xs] / 2}] receive pads, expected 7"
  }
  lappend soft [list [expr {[tcl::mathfunc::min {*}$xs] - $rx_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $rx_margin}] \
                     [expr {[tcl::mathfunc::max {*}$xs] + $rx_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $rx_margin}]]
}

# Make one group's cells
# Every input is tied: the reset and set pins high, so that the flops stay inactive, and
# every other pin low, the flops' clock, data and scan pins included. A tie cell drives
# at most 8 pins, the kit's fanout limit.
set group_cells {
  sdfrbp sg13g2_sdfrbp_1
  sdfbbp sg13g2_sdfbbp_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  a21oi sg13g2_a21oi_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf sg13g2_buf_4
}
proc make_spare_group {block db name group_cells} {
  set cells {}
  set low {}
  set high {}
  foreach {suffix master_name} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name not in the library"
    }
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  foreach {level pins pin_name} [list lo $low L_LO hi $high L_HI] {
    for {set index 0} {$index * 8 < [llength $pins]} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$level] ${name}_tie${level}_$index]
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      [$tie findITerm $pin_name] connect $net
      foreach iterm [lrange $pins [expr {$index * 8}] [expr {$index * 8 + 7}]] {
        $iterm connect $net
      }
      lappend cells $tie
    }
  }
  return $cells
}

# Pack the cells into rows, widest first
# A row holds at most the widest flop and a tie cell, so a group is about 21 um wide.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_limit [expr {round(21 * $dbu)}]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc pack_rows {cells row_limit} {
  set rows {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
      set used [lindex $rows $row 0]
      if {$used + $width <= $row_limit} {
        lset rows $row [list [expr {$used + $width}] {*}[lrange [lindex $rows $row] 1 end] $inst]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend rows [list $width $inst]
    }
  }
  return $rows
}

# Find a group's outline on the rows
# The outline is snapped to the sites and rows around the point; it is empty where a
# row is missing or too short.
proc group_outline {x y width height} {
  global core dbu site_width row_height row_spans
  set x0 [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + round(double($y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
  for {set row_y $y0} {$row_y < $y0 + $height} {incr row_y $row_height} {
    if {![dict exists $row_spans $row_y]} {
      return {}
    }
    lassign [dict get $row_spans $row_y] row_x0 row_x1
    if {$x0 < $row_x0 || $x0 + $width > $row_x1} {
      return {}
    }
  }
  return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# Check that a group fits
# The outline must stay off the halos and the other groups, and a clearance away from
# every soft keep-out.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set groups {}
proc overlaps {box others margin} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $margin && $x1 > $a0 - $margin && $y0 < $b1 + $margin && $y1 > $b0 - $margin} {
      return 1
    }
  }
  return 0
}
proc group_fits {x y width height} {
  global hard soft clearance groups
  set box [group_outline $x $y $width $height]
  if {![llength $box]} {
    return 0
  }
  return [expr {![overlaps $box $hard 0] && ![overlaps $box $soft $clearance] &&
                ![overlaps $box [dict values $groups] $clearance]}]
}

# Place a group centred on the point
# The cells are set on legal sites and fixed there (FIRM), so that detailed placement
# moves the other cells out of their way. Left movable, they drift with every later
# legalization, the tree stage's trunk buffers among them. The point is kept on every
# cell for the floorplan check.
proc place_group {name cells x y} {
  global site_width row_height row_limit row_spans groups
  set rows [pack_rows $cells $row_limit]
  set height [expr {[llength $rows] * $row_height}]
  lassign [group_outline $x $y $row_limit $height] x0 row_y x1 y1
  foreach row $rows {
    set orient [lindex [dict get $row_spans $row_y] 2]
    set cell_x [expr {$x0 + ($row_limit - [lindex $row 0]) / 2 / $site_width * $site_width}]
    foreach inst [lrange $row 1 end] {
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst spare_x $x
      odb::dbIntProperty_create $inst spare_y $y
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
    incr row_y $row_height
  }
  dict set groups $name [list $x0 [expr {$y1 - $height}] $x1 $y1]
}

# Find the free point nearest to a target, searching outward in 5 um rings
proc nearest_fit {x y reach} {
  global dbu outline_width outline_height
  set step [expr {round(5 * $dbu)}]
  for {set radius 0} {$radius <= $reach} {incr radius $step} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      foreach dy [expr {$radius == 0 ? {0} : [list -$radius $radius]}] {
        foreach {px py} [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {$x + $dy}] [expr {$y + $dx}]] {
          if {[group_fits $px $py $outline_width $outline_height]} {
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $px $py]
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

# Find the centre of a set of cells
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Gather the register and decode targets
# The SPI register file is split at its median x into two targets, and each lane's
# start unit is one.
set targets {}
set spi {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_spi_regs.* [$inst getName]]} {
    lappend spi [list [lindex [centre_of [list $inst]] 0] $inst]
  }
}
if {[llength $spi] < 100} {
  error "u_core.u_spi_regs has [llength $spi] cells, expected about 400"
}
set spi [lsort -integer -index 0 $spi]
set half [expr {[llength $spi] / 2}]
lappend targets spi_west [lmap item [lrange $spi 0 [expr {$half - 1}]] {lindex $item 1}]
lappend targets spi_east [lmap item [lrange $spi $half end] {lindex $item 1}]
foreach port {a b} {
  foreach lane {0 1} {
    set start {}
    foreach inst [$block getInsts] {
      if {[string match u_core.u_port_${port}.u_lane${lane}.u_start.* [$inst getName]]} {
        lappend start $inst
      }
    }
    if {[llength $start] < 10} {
      error "lane $port$lane start unit has [llength $start] cells, expected about 37"
    }
    lappend targets lane_$port$lane $start
  }
}

# Size the outline from the first group
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set index 0
set name spare_g00
set cells [make_spare_group $block $db $name $group_cells]
set outline_width $row_limit
set outline_height [expr {[llength [pack_rows $cells $row_limit]] * $row_height}]

# Place the target groups beside their logic
foreach {target insts} $targets {
  if {![llength $cells]} {
    set name [format spare_g%02d $index]
    set cells [make_spare_group $block $db $name $group_cells]
  }
  lassign [centre_of $insts] x y
  set point [nearest_fit $x $y $pitch]
  if {$point eq ""} {
    error "no free point for the $target spares within $::env(SPARE_PITCH) um"
  }
  place_group $name $cells {*}$point
  puts [format "spares: %s beside %s at (%.1f %.1f), %.1f um from its centre" $name $target \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] \
    [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) / $dbu}]]
  set cells {}
  incr index
}

# Place the grid groups
# Each grid point may slide up or down by up to half a pitch, in row steps, to reach
# a band. A point that finds no band is dropped.
set grid 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set point {}
    for {set shift 0} {$shift <= $pitch / 2 && $point eq ""} {incr shift $row_height} {
      foreach py [list [expr {$y + $shift}] [expr {$y - $shift}]] {
        if {[group_fits $x $py $outline_width $outline_height]} {
          set point [list $x $py]
          break
        }
      }
    }
    if {$point eq ""} {
      continue
    }
    set name [format spare_g%02d $index]
    place_group $name [make_spare_group $block $db $name $group_cells] {*}$point
    incr index
    incr grid
  }
}

# Tie the spares to the rails, then hold every cell but the flops, and the tie nets
# A dont_touch cell takes no new connection, the rails included (ODB-0369), and a
# dont_touch flop stops the tree builder (ODB-0370), so the tree stage holds the flops
# once the trees are built.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Report the count
set spare_count 0
set tie_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr tie_count
    } else {
      incr spare_count
    }
  }
}
puts "spares: $index groups ([expr {$index - $grid}] beside registers and lane start units, $grid on the grid), $spare_count spare cells and $tie_count tie cells"
if {$index != $::env(SPARE_GROUPS)} {
  error "$index spare groups placed, SPARE_GROUPS expects $::env(SPARE_GROUPS)"
}

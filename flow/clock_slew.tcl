# Clock slew repair

# Collect the clock network's input pins
# The walk starts at every register and clock gate clock pin and climbs through
# buffers, inverters, clock gates and clock muxes to the pads and dividers, taking
# the clock input of each cell on the way.
proc clock_network_pins {} {
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend pins [get_pins [get_full_name $gate]/CLK]
  }
  set seen [dict create]
  set queue {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![dict exists $seen [$iterm getId]]} {
      dict set seen [$iterm getId] $iterm
      lappend queue $iterm
    }
  }
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* { set inputs {A} }
      sg13g2_*lgcp* { set inputs {CLK} }
      sg13g2_mux2_* { set inputs {A0 A1} }
      default { set inputs {} }
    }
    foreach name $inputs {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && ![dict exists $seen [$input getId]]} {
        dict set seen [$input getId] $input
        lappend queue $input
      }
    }
  }
  return [dict values $seen]
}

# Group pins that lie close together
# Groups are merged, closest first, while the merged group's box has a half perimeter
# of at most span um and holds at most 8 pins (the kit's fanout limit). Each group is
# returned as {place pins}: the point for its buffer in database units, and the pins
# that the buffer drives. The point is the middle of the group's box, or the point half
# way from the driver to it where that middle lies more than reach um from the driver.
proc clock_slew_groups {pins driver {span 200.0} {reach 200.0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    lappend groups [list [list $pin] $x $x $y $y]
  }
  while {1} {
    set best {}
    set best_size 0.0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] pins_i x0_i x1_i y0_i y1_i
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $j] pins_j x0_j x1_j y0_j y1_j
        if {[llength $pins_i] + [llength $pins_j] > 8} {
          continue
        }
        set size [expr {max($x1_i, $x1_j) - min($x0_i, $x0_j) + max($y1_i, $y1_j) - min($y0_i, $y0_j)}]
        if {$size <= $span && ($best eq "" || $size < $best_size)} {
          set best [list $i $j]
          set best_size $size
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best i j
    lassign [lindex $groups $i] pins_i x0_i x1_i y0_i y1_i
    lassign [lindex $groups $j] pins_j x0_j x1_j y0_j y1_j
    set merged [list [concat $pins_i $pins_j] [expr {min($x0_i, $x0_j)}] [expr {max($x1_i, $x1_j)}] \
      [expr {min($y0_i, $y0_j)}] [expr {max($y1_i, $y1_j)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  set box [$driver getBBox]
  set dx [expr {[$box xCenter] / double($dbu)}]
  set dy [expr {[$box yCenter] / double($dbu)}]
  set result {}
  foreach group $groups {
    lassign $group members x0 x1 y0 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    lappend result [list [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] $members]
  }
  return $result
}

# Strengthen the drivers of slow clock pins
# A buffer or inverter driving a pin over the limit is sized up. A clock gate, mux,
# divider or pad gets a sg13g2_buf_16 beside it for all its loads, since its own drive
# is weak. A driver already at the largest size gets one beside the slow pins.
# Slews are read at the corner loaded, or the worst of those loaded. The edits are made
# in the database, since the resizer's commands stopped on stale placement parasitics
# here (EST-0104); refresh is run after them to bring the parasitics up to date.
proc repair_clock_slew {limit {refresh {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set slow [dict create]
  set worst 0.0
  set count 0
  foreach iterm [clock_network_pins] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  set sizes {sg13g2_buf_1 sg13g2_buf_16 sg13g2_buf_2 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_16
             sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8
             sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
  set resized 0
  set inserted 0
  set buffer [$db findMaster sg13g2_buf_16]
  dict for {name loads} $slow {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $sizes $master]} {
      $cell swapMaster [$db findMaster [dict get $sizes $master]]
      incr resized
      continue
    }

    # Put the new buffer beside the driver, or beside the slow pins of a strong one
    # A strong driver's slow pins are split into groups that lie close together, each
    # with a buffer of its own: one buffer at the middle of pins spread over the die
    # lies beside none of them. In run 014, the root buffer of lane a0's receive tree
    # had all 8 loads slow, spread over 542 by 635 um, and the one buffer at their
    # middle lengthened the wire to the clock gates' branch from 389 to 577 um.
    # A group more than 200 um from the driver gets its buffer half way, as a repeater
    # on the wire, since a buffer beside a far pin leaves the same wire to drive.
    if {$master eq "sg13g2_buf_16" || $master eq "sg13g2_inv_16"} {
      set groups [clock_slew_groups $loads $driver]
    } else {
      set moved {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend moved $load
        }
      }
      set box [$driver getBBox]
      set groups [list [list [list [$box xCenter] [$box yCenter]] $moved]]
    }
    foreach group $groups {
      lassign $group place moved
      lassign $place x y
      set index $inserted
      while {[$block findInst clock_slew_buf_$index] ne "NULL" || [$block findNet clock_slew_net_$index] ne "NULL"} {
        incr index
      }
      set new [odb::dbInst_create $block $buffer clock_slew_buf_$index]
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_slew_net_$index]
      $output setSigType CLOCK
      [$new findITerm A] connect $net
      [$new findITerm X] connect $output
      foreach load $moved {
        $load disconnect
        $load connect $output
      }
      incr inserted
    }
  }
  if {$refresh ne ""} {
    {*}$refresh
  }
  puts [format "clock_slew: %d of %d clock network pins on %d nets over %.3f ns (worst %.3f ns); %d drivers sized up, %d buffers added" \
    [llength [concat {*}[dict values $slow]]] $count [dict size $slow] $limit $worst $resized $inserted]
  return [dict size $slow]
}

# Take out clock slew buffers that legalization moved far from their driver and loads
# In run 028 the touchup stage's slew repair put clock_slew_buf_109 beside port A's drive
# branch delay cell, and legalization around the locked cells moved it 200 um south, so
# the delay cell drove 187 fF and the branch lost 1.0 ns. A buffer more than 100 um from
# its driver and from each of its loads, whose loads all lie within 100 um of the driver,
# hands its loads back to its input net.
proc inst_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set dx [expr {([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0}]
  set dy [expr {([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / double($dbu)}]
}

proc remove_clock_slew_detours {stage {detour_limit 100.0}} {
  set detours 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_slew_buf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$input getFirstOutput] getInst]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 || [inst_distance $inst $driver] <= $detour_limit} {
      continue
    }
    set detour 1
    foreach load $loads {
      if {[inst_distance $inst [$load getInst]] <= $detour_limit ||
          [inst_distance $driver [$load getInst]] > $detour_limit} {
        set detour 0
      }
    }
    if {!$detour} {
      continue
    }
    puts [format "%s: %s lies %.1f um from its driver %s, its %d loads go back to %s" $stage [$inst getName] \
      [inst_distance $inst $driver] [$driver getName] [llength $loads] [$input getName]]
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr detours
  }
  puts "$stage: $detours clock slew buffers off their detour"
  return $detours
}

# Design repair around the scan-out buffers and mode pins

# Repair slew, capacitance and fanout with the scan-out buffers and mode pins free
# The buffers are dont_touch to keep them through timing repair, but a dont_touch load
# stops repair_design from buffering the net that drives it (RSZ-3006). The functional
# constraints hold test_mode and scan_en at 0, and repair skips a constant net, so both
# are freed while repairing to give their loads a buffer tree (test_mode's pad drove
# a 3.7 ns slew in run 007).
#
# A stage that sets ::data_slew_limit repairs data nets to it rather than to the kit's
# 2.5 ns, and the limit is lifted again after the repair, so that hold repair and the
# reports see the kit's limits.
proc set_repair_limits {} {
  if {[info exists ::data_slew_limit]} {
    set_max_transition $::data_slew_limit [current_design]
  }
}

proc lift_repair_limits {} {
  set_max_transition 10.0 [current_design]
}

proc repair_design_free_scan_outs {args} {
  set_repair_limits
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_scan_out* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set modes [get_ports {test_mode scan_en}]
  unset_case_analysis $modes
  repair_design {*}$args
  lift_repair_limits
  set_case_analysis 0 $modes
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Size up the drivers that the extraction still shows over their limits
# Weak gates on long wires (sg13g2_xor2_1 at 2.98 ns in run 008) stay over their slew
# limit after repair_design, so each driver of a pin that the extraction reports over
# its slew or capacitance limit takes the next drive strength of its cell, or a
# sg13g2_buf_4 beside it where the kit has no larger size. An SRAM input gets a
# buffer of its own at the pin. Pads are left as they are.
# The report of the limits goes to LIMITS; new buffers and nets are named PREFIX_buf_N and
# PREFIX_net_N. Returns the number of drivers and SRAM pins sized up or buffered.
proc size_up_over_limits {limits prefix} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $limits
  set channel [open $limits]
  set sized [dict create]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] || [string match u_pad_* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [dict exists $sized $name]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$cell getMaster] getName]
    if {[dict exists $sized [$cell getName]]} {
      continue
    }

    # Give an SRAM input over its limit a buffer of its own beside the pin
    # Synthesis shares the write data of both ports' queues, so one driver can reach two
    # SRAMs a millimetre apart (run 009: A_DIN[12] at 0.613 ns against 0.595 on a net
    # from an sg13g2_buf_8 beside port B's SRAM to port A's). A larger driver does not
    # mend the far end; a buffer at the pin takes it off the long net.
    set load [sta::sta_to_db_pin $pin]
    if {[[[$load getInst] getMaster] getType] eq "BLOCK" && [$load isInputSignal]} {
      set index 0
      while {[$block findInst ${prefix}_buf_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_buf_$index]
      set box [$load getBBox]
      $buffer setLocation [$box xCenter] [$box yCenter]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${prefix}_net_$index]
      [$buffer findITerm A] connect [$load getNet]
      [$buffer findITerm X] connect $new_net
      $load disconnect
      $load connect $new_net
      dict set sized $name sg13g2_buf_4
      continue
    }
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> family size]} {
      foreach larger {2 4 8 16} {
        set bigger [[ord::get_db] findMaster ${family}_$larger]
        if {$larger > $size && $bigger ne "NULL"} {
          $cell swapMaster $bigger
          dict set sized [$cell getName] ${family}_$larger
          break
        }
      }
    }

    # Buffer a driver that has no larger size, an SRAM output among them, beside it
    if {![dict exists $sized [$cell getName]]} {
      set output [sta::sta_to_db_pin $driver]
      set net [$output getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set index 0
      while {[$block findInst ${prefix}_buf_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_buf_$index]
      set box [$output getBBox]
      $buffer setLocation [$box xCenter] [$box yCenter]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${prefix}_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach load $loads {
        $load disconnect
        $load connect $new_net
      }
      dict set sized [$cell getName] sg13g2_buf_4
    }
  }
  close $channel
  return [dict size $sized]
}

# Count the pins that the extraction shows over their slew or capacitance limits
# Pads and ports are left out. The report goes to LIMITS.
proc limit_violators {limits} {
  report_check_types -max_slew -max_capacitance -violators > $limits
  set channel [open $limits]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && ![string match u_pad_* $name] &&
        [string first / $name] >= 0} {
      incr count
    }
  }
  close $channel
  return $count
}

# Buffer the far loads of weak drivers on the worst setup paths
# A buffer beside the driver takes every load more than DISTANCE um away, so that the long
# wire is driven by an sg13g2_buf_8 and the near loads see a short one. Every driver of
# drive 1 or 2 whose output lies on a path within MARGIN ns of its bound is taken. A search
# of the 200 worst paths missed the sg13g2_nand2_2 on a path to current_byte3[0] of lane a1
# at -0.058 ns in run 027, because more than 200 paths of that crossing were worse; its
# one load lies 240 um away, over a route of 1.3 mm around an SRAM (274 fF, 1.41 ns), and
# the path ended at -0.024 ns. New buffers are named PREFIX_N. Returns their number.
proc buffer_far_loads {tag prefix margin distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$distance * $dbu}]
  set count 0
  foreach driver [$block getInsts] {
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_.*_[12]$} $master] || [$driver isDoNotTouch]} {
      continue
    }
    set iterm [$driver getFirstOutput]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set box [[$load getInst] getBBox]
      set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
        lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $far]} {
      continue
    }
    set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > $margin} {
      continue
    }
    incr count
    set name ${prefix}_$count

    # Leave a driver whose loads the resizer refuses, as in run 030, where a load was the scan
    # output buffer u_scan_out0 (RSZ-3017)
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $far \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net} message]} {
      puts "$tag: [$driver getName] left as it is: $message"
      incr count -1
      continue
    }
    puts [format "%s: %s (%s) on a path with slack %.3f ns, %d loads over %s um away now on %s" \
      $tag [$driver getName] $master $slack [llength $far] $distance $name]
  }
  puts "$tag: $count far-load buffers"
  return $count
}

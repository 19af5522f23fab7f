# Incremental edits of a routed database: note the design, legalize the edits, route them

# Each net's pins, with their cells' names, masters and places
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

# Note every signal net's pins and every cell's master and place before the edits
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $nets $masters]
}

# Legalize the new, resized and moved cells around the fixed old ones, then route every
# net whose pins changed
# An incremental detailed route rips up wide-rule nets beside the changed ones and can
# leave them open: a trial of the timing repair on run 009 opened core_clk_trunk_2 and
# core_clk_trunk_4, which it had not touched. Their wires are removed too, so that the
# route lays them again whole from their guides. Returns the number of antenna
# violations left.
proc eco_route {snapshot stage tag} {
  set block [ord::get_db_block]
  set reports $::env(REPORT_DIR)
  lassign $snapshot before masters
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "$tag: $touched nets changed"
  set trunk 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunk
    }
  }
  puts "$tag: wires of $trunk wide-rule nets removed"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $reports/${stage}_antenna.rpt]

  # Repair antennas in up to three rounds
  # One round left the new wire of a far-load buffer over the ratio in run 027's last-fix
  # stage (far_load_buf_13_net).
  for {set round 2} {$violations > 0 && $round <= 4} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $reports/${stage}_route_drc_$round.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $reports/${stage}_antenna_$round.rpt]
  }
  puts "$tag: $violations nets break the antenna rules"
  return $violations
}

# Extract the routed database at the nominal corner and scale it to each corner
# The kit's extraction rules give only the nominal corner; the slow and fast corners
# take its capacitances scaled by 1.12 and 0.88.
proc eco_extract {db spef_prefix} {
  global corner_names
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) ${spef_prefix}_nominal.spef
  exec openroad -no_init -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] extract.tcl] >@stdout 2>@stderr
  foreach corner $corner_names {
    set scale [expr {$corner eq "fast" ? 0.88 : 1.12}]
    exec python3 [file join [file dirname [info script]] scale_spef.py] ${spef_prefix}_nominal.spef \
      $scale ${spef_prefix}_$corner.spef
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}

# Delay the earliest core clock leaves into the core skew target
# The balance stage leaves a leaf early where the paths that its registers launch had no
# setup room then. In run 024 that left clkbuf_leaf_212, _195 and _196 at 2.534 to
# 2.560 ns, 0.676 ns before the latest core clock sink at the slow corner, against the
# 0.6 ns core skew of the requirements. A leaf whose registers lie more than TARGET
# before the latest sink gets a buffer, or a delay cell where a buffer is too short,
# ahead of it, where those paths keep 0.05 ns of setup slack. Scan lockup latches are
# left out, as in the clock report, and the hold repair after it mends the paths that
# the delay leaves short. Returns the number of leaves delayed.
proc core_latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc delay_early_core_leaves {tag core_target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk" &&
        [get_property $pin lib_pin_name] in {CLK A_CLK B_CLK}} {
      lappend core_pins $pin
    }
  }
  set latest 0.0
  foreach pin $core_pins {
    set latest [expr {max($latest, [core_latency $pin])}]
  }
  set floor [expr {$latest - $core_target}]
  set leaves [dict create]
  foreach pin $core_pins {
    if {[core_latency $pin] >= $floor} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [[$driver getInst] getName] 1
    }
  }
  set delayed_leaves 0
  foreach leaf_name [dict keys $leaves] {
    set leaf [$block findInst $leaf_name]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      puts "$tag: $leaf_name ([[$leaf getMaster] getName]) kept, not a clock buffer"
      continue
    }
    set sinks {}
    set earliest 1e9
    foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend sinks [get_cells [[$iterm getInst] getName]]
        if {[core_latency $pin] < $earliest} {
          set earliest [core_latency $pin]
          set earliest_pin $pin
        }
      }
    }
    set need [expr {$floor - $earliest}]
    set path [lindex [find_timing_paths -from $sinks -path_delay max] 0]
    set room [expr {$path eq "" ? 1e9 : [get_property $path slack] - 0.05}]
    if {$room < $need} {
      puts [format "%s: %s kept, %d sinks need %.3f ns and have %.3f ns of setup room" $tag $leaf_name \
        [llength $sinks] $need $room]
      continue
    }
    lassign [$leaf getLocation] x y
    set buffer_name ${leaf_name}_skew
    insert_buffer -buffer_cell sg13g2_buf_1 -net [[[$leaf findITerm A] getNet] getName] \
      -load_pins [get_pins $leaf_name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if {[core_latency $earliest_pin] - $earliest < $need} {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
    }
    incr delayed_leaves
    puts [format "%s: %s, %d sinks from %.3f ns, need %.3f ns, room %.3f ns, %s %s ahead of it" \
      $tag $leaf_name [llength $sinks] $earliest $need $room [$buffer getName] [[$buffer getMaster] getName]]
  }
  puts [format "%s: core clock latest sink %.3f ns, %d early leaves delayed" $tag $latest $delayed_leaves]
  return $delayed_leaves
}

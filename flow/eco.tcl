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
  if {$violations > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $reports/${stage}_route_drc_2.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $reports/${stage}_antenna_2.rpt]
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

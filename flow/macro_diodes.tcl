# Antenna diodes beside the SRAM pins
#
# The macros' own wire and gates are not seen by check_antennas: an SRAM input's wire
# inside the macro takes up to 41% of the kit's cumulative ratio (200) before any
# routing, and the gate that an SRAM output drives may be joined to the macro's
# driver only through a higher metal. So every SRAM input that logic drives, and every
# gate that an SRAM output drives, keeps an antenna diode of its own net beside it.
#
# Timing repair splits nets after the diodes are placed: a hold buffer put in front of
# an SRAM input leaves the old diode on the driver's side, and the new net from the
# buffer to the pin has none. So each stage that changes the netlist calls this proc
# after its last repair and before it legalizes and routes, and it adds a diode where
# a pin has none of its own net within `reach` um. Tied pins have a tie cell next to
# them and need none. New diodes are PLACED at the pin; the caller legalizes them.

proc macro_diode_is {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc protect_macro_pins {tag {reach 40.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    error "protect_macro_pins: no sg13g2_antennanp master"
  }
  set added 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set gates {}
      if {[$iterm isInputSignal]} {
        lappend gates $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![macro_diode_is $load]} {
            lappend gates $load
          }
        }
      }
      if {$gates eq {}} {
        continue
      }
      # The diodes of this net, by their centres
      set centres {}
      foreach load [$net getITerms] {
        if {[macro_diode_is $load]} {
          set box [[$load getInst] getBBox]
          lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      foreach gate $gates {
        set box [$gate getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set near 0
        foreach centre $centres {
          lassign $centre cx cy
          if {abs($cx - $x) + abs($cy - $y) <= $limit} {
            set near 1
            break
          }
        }
        if {$near} {
          incr kept
          continue
        }
        set name antenna_${tag}_$added
        while {[$block findInst $name] ne "NULL"} {
          append name _
        }
        set cell [odb::dbInst_create $block $diode $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend centres [list $x $y]
        incr added
      }
    }
  }
  if {$added > 0} {
    global_connect
  }
  puts "$tag: $added antenna diodes added beside SRAM pins and the gates SRAM outputs drive, $kept pins already had one within $reach um"
  return $added
}

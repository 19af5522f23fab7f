# Revision B in the metal layers

# The revision resets the lane enables to 0 and changes the ID register's two low bits.
# Every cell of the release database keeps its master, place and orientation. The lane
# enable flops hold the inverted enable in the release, so they are rewired around
# their inverters, and the ID bits take a spare mux2 each ahead of the read data
# register. Only the changed nets are routed again.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
read_db $::env(ECO_START_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers u_core.u_spi_regs

proc fail {message} {
  puts "eco_b: FAIL $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Every cell's name, master, place, orientation and status, by database id
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getId] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

# Compare the cells with the start database
proc check_cells {start tag} {
  set now [cell_table]
  set added 0
  set removed 0
  set moved 0
  set resized 0
  set other 0
  dict for {id row} $start {
    if {![dict exists $now $id]} {
      puts "eco_b: removed [lindex $row 0]"
      incr removed
      continue
    }
    lassign $row name master location orient status
    lassign [dict get $now $id] new_name new_master new_location new_orient new_status
    if {$new_master ne $master} {
      puts "eco_b: resized $name from $master to $new_master"
      incr resized
    }
    if {$new_location ne $location || $new_orient ne $orient} {
      puts "eco_b: moved $name"
      incr moved
    }
    if {$new_status ne $status} {
      puts "eco_b: placement status of $name changed from $status to $new_status"
      incr other
    }
    if {$new_name ne $name} {
      puts "eco_b: $name is named $new_name"
      incr other
    }
  }
  dict for {id row} $now {
    if {![dict exists $start $id]} {
      puts "eco_b: added [lindex $row 0] ([lindex $row 1])"
      incr added
    }
  }
  puts "eco_b: $tag: [dict size $now] cells against [dict size $start] at the start, $added added,\
    $removed removed, $moved moved, $resized resized"
  if {$added || $removed || $moved || $resized || $other} {
    fail "$tag: the cells differ from the start database"
  }
}

# Each signal net's pins, by cell id, so that a renamed cell changes no net
proc net_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
    }
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}

# Liberty function of an output pin as a Tcl expression on truth tables
# Returns an empty string for a sequential cell or a pin without a function.
proc pin_function {master pin} {
  global functions
  set key $master/$pin
  if {[info exists functions($key)]} {
    return $functions($key)
  }
  set functions($key) ""
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return ""
  }
  set inputs {}
  set text ""
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[get_property $port direction] eq "input"} {
      lappend inputs [get_name $port]
    } elseif {[get_name $port] eq $pin} {
      set text [$port function]
    }
  }
  $iterator finish
  if {$text eq ""} {
    return ""
  }
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text] {
    if {$name ni $inputs} {
      return ""
    }
  }
  set functions($key) [liberty_code $text]
  return $functions($key)
}

proc liberty_code {text} {
  set code [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$value(&)}]
  set code [string map {! ~ * & + |} $code]
  return [regsub -all {\m1\M} $code {$::all_ones}]
}

proc evaluate {code values} {
  array set value $values
  return [expr "($code) & \$::all_ones"]
}

proc is_inverter {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return 0
  }
  return [expr {[pin_function $master [[$output getMTerm] getName]] eq [liberty_code !A]}]
}

# A buffer or delay cell that feeds scan data pins alone, directly or through others
# The hold repair puts delay cells on scan links, and such a cell must stay on the
# flop's true output too, or the chain would invert there.
proc scan_only {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" ||
      [pin_function $master [[$output getMTerm] getName]] ne [liberty_code A]} {
    return 0
  }
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getName] ne "SCD" && ![scan_only [$iterm getInst]]} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

# Lift and restore the hold on a spare and its tie nets
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      lappend ::held_nets $net
    }
  }
}

proc hold {inst} {
  $inst setDoNotTouch 1
}

# A spare is free while its output is open and its inputs are on tie nets
proc free_spares {function} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g* [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      continue
    }
    if {[pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]] ne [liberty_code $function]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_g*_lo_* [[$iterm getNet] getName]] &&
          ![string match spare_g*_hi_* [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend spares $inst
    }
  }
  return $spares
}

proc nearest {cells target} {
  set best ""
  foreach inst $cells {
    if {$best eq "" || [distance $inst $target] < [distance $best $target]} {
      set best $inst
    }
  }
  return $best
}

proc group_name {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  return $group
}

# A spare group's tie net with room for one more pin under the fanout limit of 8
proc group_tie {inst kind} {
  set group [group_name $inst]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${group}_${kind}_* [$net getName]] && [llength [$net getITerms]] < 9} {
      return $net
    }
  }
  fail "no $kind tie net with room in $group"
}

# The nearest spare tie net of a kind with room for one more pin
proc nearest_tie {target kind} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g*_tie${kind}_* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] < 9 &&
        ($best eq "" || [distance $inst $target] < [distance [[$best getFirstOutput] getInst] $target])} {
      set best $net
    }
  }
  if {$best eq ""} {
    fail "no spare tie${kind} net with room"
  }
  return $best
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A routed wire as a list of its operations
# The decoder reads no patch offsets in Tcl, so they come from the wire's own data,
# which holds the four offsets from the patch's index on.
proc wire_operations {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend operations [list path $id [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend operations [list junction $id [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend operations [list short $id [$decoder getJunctionValue] [$decoder getLayer] \
          [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend operations [list vwire $id [$decoder getJunctionValue] [$decoder getLayer] \
          [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend operations [list point $id {*}[$decoder getPoint] [$decoder getProperty]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend operations [list point_ext $id {*}[$decoder getPoint_ext] [$decoder getProperty]]
      } $::odb::dbWireDecoder_VIA {
        lappend operations [list via $id [$decoder getVia]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend operations [list tech_via $id [$decoder getTechVia]]
      } $::odb::dbWireDecoder_RECT {
        set offsets {}
        for {set index $id} {$index < $id + 4} {incr index} {
          lappend offsets [$wire getData $index]
        }
        lappend operations [list rect $id {*}$offsets]
      } $::odb::dbWireDecoder_ITERM {
        lappend operations [list iterm $id [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend operations [list bterm $id [$decoder getBTerm]]
      } $::odb::dbWireDecoder_RULE {
        lappend operations [list rule $id [$decoder getRule]]
      } default {
        fail "net [[$wire getNet] getName]: wire opcode $opcode not read"
      }
  }
  return $operations
}

# Write a wire again from its operations, every path with the given type or its own
# The encoder takes three coordinates as a point with an extension, so a point with a
# property would be written wrong and stops the script.
proc write_wire {wire operations type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $operations]
  for {set i 0} {$i < $count} {incr i} {
    set operation [lindex $operations $i]
    set rule {}
    if {[lindex $operations [expr {$i + 1}] 0] eq "rule"} {
      set rule [list [lindex $operations [expr {$i + 1}] 2]]
    }
    set path_type [expr {$type eq "" ? [lindex $operation end] : $type}]
    switch -- [lindex $operation 0] {
      path {
        $encoder newPath [lindex $operation 2] $path_type {*}$rule
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $operation 2]] $path_type {*}$rule
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $operation 2]] [lindex $operation 3] \
          $path_type {*}$rule
      }
      vwire {
        $encoder newPathVirtualWire [dict get $junctions [lindex $operation 2]] [lindex $operation 3] \
          $path_type {*}$rule
      }
      point {
        lassign $operation - id x y property
        if {$property != 0} {
          fail "net [[$wire getNet] getName]: a point with property $property"
        }
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $operation - id x y extension property
        if {$property != 0} {
          fail "net [[$wire getNet] getName]: a point with property $property"
        }
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      via {
        dict set junctions [lindex $operation 1] [$encoder addVia [lindex $operation 2]]
      }
      tech_via {
        dict set junctions [lindex $operation 1] [$encoder addTechVia [lindex $operation 2]]
      }
      rect {
        $encoder addRect {*}[lrange $operation 2 5]
      }
      iterm {
        $encoder addITerm [lindex $operation 2]
      }
      bterm {
        $encoder addBTerm [lindex $operation 2]
      }
    }
  }
  $encoder end
}

# A wire's raw opcodes and data, to compare two wires exactly
proc raw_wire {wire} {
  set raw {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# Worst setup slack at the slow corner and hold slack at the fast corner through a pin
proc pin_slacks {pin_name side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no pin $pin_name for timing"
  }
  set row {}
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -$side $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      lappend row -
    } else {
      lappend row [format %.3f [get_property $path slack]]
    }
  }
  return $row
}

# Note the start database
set start_cells [cell_table]
set start_nets [net_table]
puts "eco_b: start database $::env(ECO_START_DB), [dict size $start_cells] cells"

# Read or extract the start database's wires
set spef_prefix [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : ""}]
set have_spef [expr {$spef_prefix ne ""}]
foreach corner $corner_names {
  if {![file exists ${spef_prefix}_$corner.spef]} {
    set have_spef 0
  }
}
if {$have_spef} {
  foreach corner $corner_names {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
  puts "eco_b: start parasitics from ${spef_prefix}_*.spef"
} else {
  eco_extract $::env(ECO_START_DB) $build/8_eco_b_before
  puts "eco_b: start parasitics extracted into $build/8_eco_b_before_*.spef"
}

# Compare the registers with the revision's synthesis
# Registers keep the names that synthesis gives them, and the layout adds only scan
# lockup latches and spares, which carry other names. A register whose name the
# revision lacks must pair with a name of the same base there. It keeps its release
# name, so that no cell of the database changes.
set channel [open $::env(ECO_NETLIST)]
set text [read $channel]
close $channel
set synth_registers [dict create]
foreach {match name} [regexp -all -inline {\\(\S+\$_[A-Z0-9_]+_)\s} $text] {
  dict set synth_registers [string map {[ \\[ ] \\]} $name] 1
}
unset text
set layout_registers [dict create]
set old_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\$_[A-Z0-9_]+_$} $name]} {
    dict set layout_registers $name $inst
    if {![dict exists $synth_registers $name]} {
      lappend old_registers $inst
    }
  }
}
set new_names [dict create]
foreach name [dict keys $synth_registers] {
  if {![dict exists $layout_registers $name]} {
    regexp {^(.*)\$_([A-Z0-9_]+)_$} $name -> base kind
    dict set new_names $base [list $name $kind]
  }
}
puts "eco_b: [dict size $synth_registers] registers in the revision's synthesis,\
  [dict size $layout_registers] in the layout, [llength $old_registers] named otherwise"
if {![llength $old_registers]} {
  fail "no register differs from the revision's synthesis"
}

# Pair each old register with its name in the revision
# Only a flipped reset value is handled: $_DFFE_PN1P_ there is $_DFFE_PN0P_.
set eco_registers $::env(ECO_REGISTERS)
set flips {}
foreach inst $old_registers {
  set name [$inst getName]
  regexp {^(.*)\$_([A-Z0-9_]+)_$} $name -> base kind
  if {![string match $eco_registers $name]} {
    fail "$name differs from the revision's synthesis but is not one of $eco_registers"
  }
  if {![dict exists $new_names $base]} {
    fail "$name has no register of the same base in the revision's synthesis"
  }
  lassign [dict get $new_names $base] new_name new_kind
  dict unset new_names $base
  if {![regexp {^(DFFE?_[PN][PN])([01])(.*)$} $kind -> head value tail] ||
      $new_kind ne "$head[expr {1 - $value}]$tail"} {
    fail "$name becomes $new_name, which is not a flipped reset value"
  }
  lappend flips $inst
  puts "eco_b: $name is $new_name in the revision (reset value $value to [expr {1 - $value}])"
}
if {[dict size $new_names]} {
  fail "registers of the revision with no register in the layout: [dict keys $new_names]"
}

# Find a register by its name in the RTL
proc find_register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$_"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  fail "no register $name"
}

# Find the changed ID bits in the RTL
proc rtl_constant {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "$name\\s*=\\s*(\\d+)'h(\[0-9A-Fa-f_\]+)" $text -> width digits]} {
    fail "no $name in $file"
  }
  return [list $width [expr "0x[string map {_ {}} $digits]"]]
}
lassign [rtl_constant $::env(ECO_OLD_RTL) CHIP_ID] id_width old_id
lassign [rtl_constant $::env(ECO_NEW_RTL) CHIP_ID] id_width new_id
lassign [rtl_constant $::env(ECO_NEW_RTL) ADDRESS_ID] address_width id_address
set changed_bits {}
set read_flops [dict create]
for {set bit 0} {$bit < $id_width} {incr bit} {
  if {(($old_id ^ $new_id) >> $bit) & 1} {
    lappend changed_bits $bit
    dict set read_flops $bit [find_register "$registers.read_data\[$bit\]"]
  }
}
puts [format "eco_b: ID 0x%08X becomes 0x%08X at address 0x%02X, bits %s change" $old_id $new_id \
  $id_address [join $changed_bits ", "]]

# Time the changed paths on the start wires
# The flipped registers are timed from their clock pins and to their D pins, and the
# read data registers of the changed ID bits to their D pins.
set points {}
foreach inst $flips {
  lappend points [list $inst CLK from] [list $inst D to]
}
foreach flop [dict values $read_flops] {
  lappend points [list $flop D to]
}
set timing [dict create]
foreach point $points {
  lassign $point inst pin side
  dict set timing [$inst getId]/$pin [pin_slacks "[$inst getName]/$pin" $side]
}

# Find the decoded ID address among the address register's fanout
# Every net that depends on the address register alone gets its truth table over all
# addresses, computed from the Liberty functions of the cells.
set vectors [expr {1 << $address_width}]
set all_ones [expr {(1 << $vectors) - 1}]
set known [dict create]
set queue {}
for {set bit 0} {$bit < $address_width} {incr bit} {
  set net [[[find_register "$registers.address_hold\[$bit\]"] findITerm Q] getNet]
  set table 0
  for {set vector 0} {$vector < $vectors} {incr vector} {
    if {($vector >> $bit) & 1} {
      set table [expr {$table | (1 << $vector)}]
    }
  }
  dict set known [$net getName] $table
  lappend queue $net
}
set evaluated [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[dict exists $evaluated [$inst getId]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set values {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set input [$iterm getNet]
      if {$input eq "NULL"} {
        set ready 0
        break
      }
      if {[dict exists $known [$input getName]]} {
        lappend values [[$iterm getMTerm] getName] [dict get $known [$input getName]]
        continue
      }
      set source [$input getFirstOutput]
      set code [expr {$source eq "NULL" ? "" :
        [pin_function [[[$source getInst] getMaster] getName] [[$source getMTerm] getName]]}]
      if {$code in {0 {$::all_ones}}} {
        lappend values [[$iterm getMTerm] getName] [evaluate $code {}]
        continue
      }
      set ready 0
      break
    }
    if {!$ready} {
      continue
    }
    dict set evaluated [$inst getId] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set code [pin_function $master [[$iterm getMTerm] getName]]
      if {$code ne ""} {
        dict set known [[$iterm getNet] getName] [evaluate $code $values]
        lappend queue [$iterm getNet]
      }
    }
  }
}
set id_table [expr {1 << $id_address}]
set selects {}
dict for {name table} $known {
  if {$table == $id_table} {
    lappend selects [list [$block findNet $name] 1]
  } elseif {$table == ($all_ones ^ $id_table)} {
    lappend selects [list [$block findNet $name] 0]
  }
}
puts "eco_b: [dict size $known] nets decode the address alone, [llength $selects] of them select the ID address"
if {![llength $selects]} {
  fail "no net selects the ID address; its decoder would need spare gates"
}

# Count the antenna violations of the start database
set start_antennas [check_antennas -report_file $reports/8_eco_b_antenna_start.rpt]
puts "eco_b: $start_antennas nets break the antenna rules in the start database"

# Start the incremental global route ahead of the edits
global_route -start_incremental

# Rewire each flipped register to hold the true value
# Its D input moves ahead of the inverter that drives it. The inverter after its Q is
# turned round, so that the flop drives the true net and the inverter the inverted one,
# and every load keeps its polarity. Scan data loads stay on the flop itself, so that
# the chain does not invert.
set held_nets {}
set dead {}
set used_spares {}
foreach inst $flips {
  set name [$inst getName]
  set d_pin [$inst findITerm D]
  set q_pin [$inst findITerm Q]
  set d_net [$d_pin getNet]
  set driver [$d_net getFirstOutput]
  if {$driver eq "NULL" || ![is_inverter [$driver getInst]]} {
    fail "$name: D is not driven by an inverter"
  }
  set d_inverter [$driver getInst]
  set data_net [[$d_inverter getFirstInput] getNet]
  reconnect $d_pin $data_net
  puts "eco_b: $name D moved from [$d_net getName] to [$data_net getName] ahead of [$d_inverter getName]"

  # Tie the input of an inverter that now drives nothing
  set loads 0
  foreach iterm [$d_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    set tie_net [nearest_tie $d_inverter lo]
    $tie_net setDoNotTouch 0
    lappend held_nets $tie_net
    reconnect [$d_inverter getFirstInput] $tie_net
    [$d_inverter getFirstOutput] disconnect
    odb::dbNet_destroy $d_net
    lappend dead [$d_inverter getName]
    puts "eco_b: [$d_inverter getName] drives nothing now, its input is tied to [$tie_net getName]"
  }

  set q_net [$q_pin getNet]
  set q_inverter ""
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
      set q_inverter [$iterm getInst]
      break
    }
  }
  if {$q_inverter ne ""} {
    set true_net [[$q_inverter getFirstOutput] getNet]
    [$q_inverter getFirstOutput] disconnect
    reconnect [$q_inverter getFirstInput] $true_net
    reconnect $q_pin $true_net
    [$q_inverter getFirstOutput] connect $q_net
    puts "eco_b: $name Q now drives [$true_net getName], [$q_inverter getName] turned round to drive [$q_net getName]"
  } else {
    set spare [nearest [free_spares !A] $inst]
    if {$spare eq ""} {
      fail "$name: no inverter after Q and no free spare inverter"
    }
    release $spare
    lappend used_spares [$spare getName]
    set true_net [odb::dbNet_create $block "[$spare getName]_net"]
    reconnect $q_pin $true_net
    reconnect [$spare getFirstInput] $true_net
    [$spare getFirstOutput] connect $q_net
    hold $spare
    puts "eco_b: $name Q now drives [$true_net getName], spare [$spare getName] drives [$q_net getName]"
  }
  foreach iterm [$q_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      reconnect $iterm $true_net
      puts "eco_b: scan data [[$iterm getInst] getName]/SCD stays on $name"
    } elseif {[scan_only [$iterm getInst]]} {
      reconnect $iterm $true_net
      puts "eco_b: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) on the scan path stays on $name"
    }
  }
}

# Put a spare mux2 ahead of each changed bit's read data register
# The mux passes the read value at every other address, and at the ID address the
# revision's bit from a tie cell of the spare's own group.
set read_mux {}
foreach bit $changed_bits {
  set flop [dict get $read_flops $bit]
  set select ""
  foreach entry $selects {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$select eq "" || [distance [$driver getInst] $flop] <
        [distance [[[lindex $select 0] getFirstOutput] getInst] $flop]} {
      set select $entry
    }
  }
  lassign $select select_net polarity
  set mux [nearest [free_spares (!S*A0)+(S*A1)] $flop]
  if {$mux eq ""} {
    fail "no free spare mux2 for ID bit $bit"
  }
  set d_pin [$flop findITerm D]
  set value_net [$d_pin getNet]
  set constant [expr {($new_id >> $bit) & 1}]
  set pass_pin [expr {$polarity ? "A0" : "A1"}]
  set constant_pin [expr {$polarity ? "A1" : "A0"}]
  set kind [expr {$constant ? "hi" : "lo"}]
  set tie_net [[$mux findITerm $constant_pin] getNet]
  release $mux
  lappend used_spares [$mux getName]
  if {![string match [group_name $mux]_${kind}_* [$tie_net getName]]} {
    set tie_net [group_tie $mux $kind]
    $tie_net setDoNotTouch 0
    lappend held_nets $tie_net
  }
  set mux_net [odb::dbNet_create $block "[$mux getName]_net"]
  reconnect [$mux findITerm $pass_pin] $value_net
  reconnect [$mux findITerm $constant_pin] $tie_net
  reconnect [$mux findITerm S] $select_net
  [$mux findITerm X] connect $mux_net
  reconnect $d_pin $mux_net
  hold $mux
  lappend read_mux $mux
  puts "eco_b: ID bit $bit: [$mux getName], [microns [distance $mux $flop]] um from [$flop getName],\
    passes [$value_net getName] on $pass_pin, takes [$tie_net getName] ($constant) on $constant_pin,\
    selected by [$select_net getName] ([expr {$polarity ? "high" : "low"} ] at the ID address)"
}

# Hold the tie nets again
foreach net $held_nets {
  $net setDoNotTouch 1
}

check_cells $start_cells "after the edits"
if {[llength $dead]} {
  puts "eco_b: cells left without loads: [join $dead {, }]"
} else {
  puts "eco_b: no cell is left without loads"
}

# Route the changed nets
set touched {}
set now_nets [net_table]
dict for {name pins} $now_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
set removed {}
foreach name [dict keys $start_nets] {
  if {![dict exists $now_nets $name]} {
    puts "eco_b: net $name removed"
    lappend removed $name
  }
}
puts "eco_b: [llength $touched] nets changed: [join $touched {, }]"

# List the changed and removed nets for the check of the unchanged ones
set channel [open $build/8_eco_b_changed_nets.txt w]
puts $channel [join [concat $touched $removed] \n]
close $channel

global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_eco_b_congestion.rpt

# Hold every other net's wires as FIXED during the detailed route
# With ROUTED wires the incremental route rips up and lays again neighbours of the
# changed nets, the six wide-rule nets of the core clock trunk among them. The router
# neither moves nor writes back a FIXED wire. Each held wire is written again after the
# route with its own types and must then equal the release's, opcode for opcode.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $touched} {
    continue
  }
  set raw [raw_wire $wire]
  set operations [wire_operations $wire]
  write_wire $wire $operations FIXED
  lappend held [list $net $raw $operations [raw_wire $wire]]
}
puts "eco_b: [llength $held] nets held with FIXED wires during the route"

detailed_route -output_drc $reports/8_eco_b_route_drc.rpt -droute_end_iter 64 -verbose 1

# Give the held nets their own wire types again
set moved {}
foreach entry $held {
  lassign $entry net raw operations fixed
  set wire [$net getWire]
  if {$wire eq "NULL" || [raw_wire $wire] ne $fixed} {
    lappend moved [$net getName]
    continue
  }
  write_wire $wire $operations ""
  if {[raw_wire $wire] ne $raw} {
    lappend moved [$net getName]
  }
}
puts "eco_b: [expr {[llength $held] - [llength $moved]}] of [llength $held] held nets keep the release's wires and vias"
if {[llength $moved]} {
  fail "the route changed [llength $moved] held nets: [join [lrange $moved 0 19] {, }]"
}

# Check the antenna rules on the changed nets and on the whole design
# A diode would add a cell, so a violation on a changed net stops the script.
set changed_antennas 0
foreach name $touched {
  incr changed_antennas [check_antennas -net $name]
}
set antennas [check_antennas -report_file $reports/8_eco_b_antenna.rpt]
puts "eco_b: $changed_antennas changed nets break the antenna rules, $antennas nets in all ($start_antennas at the start)"
if {$changed_antennas > 0 || $antennas > $start_antennas} {
  fail "antenna violations after the route"
}
check_cells $start_cells "after the route"
write_db $build/8_eco_b.odb

# List the spares in use for the spare check
set channel [open $build/8_eco_b_spares.txt w]
puts $channel [join $used_spares \n]
close $channel
puts "eco_b: [llength $used_spares] spares used: [join $used_spares {, }]"

# Time the changed paths on the new wires
eco_extract $build/8_eco_b.odb $build/8_eco_b
set channel [open $reports/8_eco_b_paths.rpt w]
set line [format "%-58s %-4s %9s %9s %9s %9s" pin side "setup" "" "hold" ""]
puts $channel $line
puts $line
set line [format "%-58s %-4s %9s %9s %9s %9s" "" "" before after before after]
puts $channel $line
puts $line
foreach point $points {
  lassign $point inst pin side
  set name [$inst getName]
  lassign [pin_slacks "$name/$pin" $side] setup hold
  set before [dict get $timing [$inst getId]/$pin]
  set line [format "%-58s %-4s %9s %9s %9s %9s" $name/$pin $side [lindex $before 0] $setup [lindex $before 1] $hold]
  puts $channel $line
  puts $line
}
close $channel
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "eco_b: done, $build/8_eco_b.odb"

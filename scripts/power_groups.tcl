# Workload power by group

proc log {message} {
  puts "power_groups: $message"
  flush stdout
}

proc fail {message} {
  puts "power_groups: FAIL $message"
  flush stdout
  exit 1
}

# Activity of a pin as the power was measured with: transitions per second and duty
# The workload file gives it in full where the pin took it, and the timer to three
# digits elsewhere.
proc workload_activity {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "user" && [info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  return [list $density $duty]
}

proc milliwatts {watts digits} {
  format %.${digits}f [expr {round($watts * 10.0 ** (3 + $digits)) / 10.0 ** $digits + 0.0}]
}

proc set_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      incr loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    }
  }
  return $loads
}

proc signal_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# Inputs through which the clock walk climbs
proc clock_inputs {master} {
  switch -glob $master {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return {A} }
    sg13g2_*lgcp* { return {CLK} }
    sg13g2_mux2_* { return {A0 A1} }
  }
  return {}
}

if {[catch {

# Check the inputs
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_SDC POWER_REPORT_DIR PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_SDC} {
  if {![file isfile $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
}
set min_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 95.0}]
set report_dir $::env(POWER_REPORT_DIR)
file mkdir $report_dir
set start [clock seconds]

# Read the database and the typical views
log "reading $::env(POWER_DB)"
read_db $::env(POWER_DB)
set ::env(CORNERS) typ
source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
set block [ord::get_db_block]

# Read the parasitics
log "reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unextracted]} {
  fail "no parasitic annotation count in: $annotation"
}
set connected_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr connected_nets
  }
}
set extracted_pct [expr {100.0 * ($connected_nets - $unextracted) / $connected_nets}]
log [format "parasitics on %d of %d connected signal nets (%.2f%%)" \
  [expr {$connected_nets - $unextracted}] $connected_nets $extracted_pct]
if {$extracted_pct < $min_annotated} {
  fail [format "the SPEF covers %.2f%% of the nets, under %.1f%%" $extracted_pct $min_annotated]
}

# Take the port loads and drivers from the mode's SDC
# Its clocks and case analysis are left out, because they would replace the workload's
# activity on clock and test pins.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set port_commands 0
set sdc [open $::env(POWER_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*(set_load|set_driving_cell)\s} $line]} {
    eval $line
    incr port_commands
  }
}
close $sdc
if {$port_commands == 0} {
  fail "no set_load or set_driving_cell in $::env(POWER_SDC)"
}
log "$port_commands port load and driver commands from $::env(POWER_SDC)"

# Load the workload activity
log "reading pin activities from $::env(POWER_ACTIVITY)"
namespace eval ::so {}
if {[catch {source $::env(POWER_ACTIVITY)} message]} {
  fail "cannot load the activity file: $message"
}
if {![array exists ::so::activity] || [array size ::so::activity] < 1000} {
  fail "$::env(POWER_ACTIVITY) holds no table of pin activities"
}
log "[array size ::so::activity] pin and port activities"

# Count the pins and nets that carry the workload's activity
set leaves {}
set clock_pins {}
set pins 0
set annotated_pins 0
set drivers 0
set annotated_drivers 0
array set unannotated {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  lappend leaves [list $inst $db_inst]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin is_clock]} {
      lappend clock_pins [sta::sta_to_db_pin $pin]
    }
    set user [expr {[lindex [get_property $pin activity] 2] eq "user"}]
    incr pins
    incr annotated_pins $user
    if {[get_property $pin direction] eq "output"} {
      incr drivers
      incr annotated_drivers $user
    }
    if {!$user} {
      regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]} port
      incr unannotated([get_property $inst ref_name]/$port)
    }
  }
}
set pin_pct [expr {100.0 * $annotated_pins / $pins}]
set net_pct [expr {100.0 * $annotated_drivers / $drivers}]
log [format "activity on %d of %d pins (%.2f%%), and on %d of %d driver pins (%.2f%%)" \
  $annotated_pins $pins $pin_pct $annotated_drivers $drivers $net_pct]
foreach key [lsort [array names unannotated]] {
  log "  without activity: $unannotated($key) $key"
}
if {$pin_pct < $min_annotated || $net_pct < $min_annotated} {
  fail [format "the activity covers %.2f%% of the pins and %.2f%% of the driver pins, under %.1f%%" \
    $pin_pct $net_pct $min_annotated]
}

# Walk the clock network
# The walk climbs from every Liberty clock pin through buffers, inverters, delay cells,
# clock gates and the data inputs of clock muxes, and stops at pads, tie cells and
# registers, which are then dividers. It also goes down from every clock net into such
# cells, which finds the forwarded clock muxes that feed pads and no register.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}
set clock_cells [dict create]
set clock_sources [dict create]
set clock_nets [dict create]
set climb $clock_pins
set descend {}
set found_below 0
log "walking the clock network from [llength $clock_pins] clock pins"
while {[llength $climb] || [llength $descend]} {
  if {[llength $climb]} {
    set iterm [lindex $climb end]
    set climb [lreplace $climb end end]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[signal_inputs $inst] == 0} continue
    lappend descend $net
    if {[dict exists $clock_cells $name] || [dict exists $clock_sources $name]} continue
    if {[string match PAD* [[$inst getMaster] getType]]} continue
    if {[dict exists $registers $name]} {
      dict set clock_sources $name 1
      continue
    }
    set inputs [clock_inputs $master]
    if {![llength $inputs]} {
      fail "clock net [$net getName] is driven by $name ($master), which the walk does not pass"
    }
    dict set clock_cells $name 1
    foreach input $inputs {
      lappend climb [$inst findITerm $input]
    }
  } else {
    set net [lindex $descend end]
    set descend [lreplace $descend end end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_cells $name] || [dict exists $registers $name]} continue
      if {[lsearch -exact [clock_inputs $master] [[$load getMTerm] getName]] < 0} continue
      dict set clock_cells $name 1
      incr found_below
      foreach input [clock_inputs $master] {
        lappend climb [$inst findITerm $input]
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend descend [$output getNet]
        }
      }
    }
  }
}
log [format "clock network: %d cells (%d found below clock nets), %d dividers, %d nets" \
  [dict size $clock_cells] $found_below [dict size $clock_sources] [dict size $clock_nets]]

# Sort every instance into exactly one group
# Delay cells on clock paths count as delay cells, and dividers as part of the clock trees.
set groups {pads srams clock registers logic delay unused}
array set title {
  pads "Pads"
  srams "SRAMs"
  clock "Clock trees"
  clock_pins "Clock pins of registers and SRAMs"
  registers "Registers"
  logic "Combinational logic"
  delay "Hold and delay cells"
  unused "Spare, tie, filler and antenna cells"
}
set group_of [dict create]
set misfits {}
foreach leaf $leaves {
  lassign $leaf inst db_inst
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  set type [[$db_inst getMaster] getType]
  set liberty [expr {[$inst liberty_cell] ne "NULL"}]
  if {!$liberty && $type ni {PAD_SPACER COVER CORE_SPACER}} {
    fail "$name ($master, $type) has no Liberty cell"
  }
  set spare_unused [expr {[string match spare_* $name] && [output_loads $db_inst] == 0}]
  set unused [expr {$type in {CORE_SPACER CORE_ANTENNACELL} || ($type eq "CORE" && [signal_inputs $db_inst] == 0)
                    || $spare_unused}]
  set delay [expr {[string match hold* $name] || [string match sg13g2_dlygate* $master]
                   || [string match *skew* $name] || [string match *_delay_* $name]}]
  set clock [expr {([dict exists $clock_cells $name] || [dict exists $clock_sources $name]) && !$delay}]
  set register [expr {[dict exists $registers $name] && $type ne "BLOCK" && ![dict exists $clock_sources $name]
                      && !$unused}]
  set member(pads) [expr {[string match PAD* $type] || $type eq "COVER"}]
  set member(srams) [expr {$type eq "BLOCK"}]
  set member(clock) $clock
  set member(registers) $register
  set member(logic) [expr {$liberty && $type eq "CORE" && ![dict exists $registers $name] && !$clock && !$delay
                           && !$unused}]
  set member(delay) $delay
  set member(unused) $unused
  set matches {}
  foreach group $groups {
    if {$member($group)} {
      lappend matches $group
    }
  }
  if {[llength $matches] != 1} {
    lappend misfits "$name ($master) in [expr {[llength $matches] ? [join $matches {, }] : {no group}}]"
    continue
  }
  dict set group_of $name [list [lindex $matches 0] $inst $master]
}
if {[llength $misfits]} {
  foreach misfit [lrange $misfits 0 19] {
    log "  $misfit"
  }
  fail "[llength $misfits] instances are in no group or in more than one"
}
log "[dict size $group_of] instances sorted into [llength $groups] groups"

# Measure every instance with the workload's activity
log "measuring the power of every instance"
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
foreach group [concat $groups clock_pins] {
  set sum($group) {0.0 0.0 0.0}
  set count($group) 0
}
set power [dict create]
dict for {name entry} $group_of {
  lassign $entry group inst
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict set power $name [list $internal $switching $leakage]
  lassign $sum($group) sum_internal sum_switching sum_leakage
  set sum($group) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
  incr count($group)
}

# Measure the clock pins alone
# Every other pin of each register and SRAM is held still at its own duty, so the cell's
# internal power is then that of its clock pins, whose state conditions keep their weights.
# The activities are all read before the first change, since each read after a change
# propagates the whole design's activity again.
log "measuring the clock pins of registers and SRAMs"
set measured [dict create]
set srams {}
dict for {name entry} $group_of {
  lassign $entry group inst
  if {$group ni {registers srams}} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    dict set measured $name [get_property $pin lib_pin_name] \
      [list $pin [get_property $pin is_clock] {*}[workload_activity $pin]]
  }
  if {$group eq "srams"} {
    lappend srams $name
  }
}
dict for {name cell_pins} $measured {
  dict for {port entry} $cell_pins {
    lassign $entry pin is_clock density duty
    if {!$is_clock} {
      set_pin_activity $pin 0.0 $duty
    }
  }
}
set clock_split [dict create]
set moved_pins 0
dict for {name cell_pins} $measured {
  lassign [dict get $group_of $name] group inst
  dict for {port entry} $cell_pins {
    incr moved_pins [lindex $entry 1]
  }
  if {$group eq "registers"} {
    dict set clock_split $name [lindex [sta::instance_power $inst $scene] 0]
  } else {
    dict set clock_split $name 0.0
  }
}

# Take the SRAMs' clock edges without an access
# An SRAM's clock pin carries the energy of its reads and writes under the enable, and that
# stays with the SRAM. The rest is found with the port's enable held low and the other
# clock pins still, then weighted by the time that the enable is low.
set sram_ports {}
foreach name $srams {
  dict for {port entry} [dict get $measured $name] {
    if {[lindex $entry 1]} {
      lappend sram_ports $port
    }
  }
}
foreach port [lsort -unique $sram_ports] {
  set enable_port [string map {CLK MEN} $port]
  foreach name $srams {
    set cell_pins [dict get $measured $name]
    if {![dict exists $cell_pins $enable_port]} {
      fail "$name has no enable $enable_port for its clock pin $port"
    }
    set_pin_activity [lindex [dict get $cell_pins $enable_port] 0] 0.0 0.0
    dict for {other entry} $cell_pins {
      lassign $entry pin is_clock density duty
      if {$is_clock && $other ne $port} {
        set_pin_activity $pin 0.0 $duty
      }
    }
  }
  foreach name $srams {
    set inst [lindex [dict get $group_of $name] 1]
    set enable_duty [lindex [dict get $measured $name $enable_port] 3]
    set idle [expr {[lindex [sta::instance_power $inst $scene] 0] * (1.0 - $enable_duty)}]
    dict set clock_split $name [expr {[dict get $clock_split $name] + $idle}]
  }
  foreach name $srams {
    set cell_pins [dict get $measured $name]
    lassign [dict get $cell_pins $enable_port] pin is_clock density duty
    set_pin_activity $pin 0.0 $duty
    dict for {other entry} $cell_pins {
      lassign $entry pin is_clock density duty
      if {$is_clock && $other ne $port} {
        set_pin_activity $pin $density $duty
      }
    }
  }
}

# Move the clock pins' share to the clock trees
dict for {name share} $clock_split {
  set group [lindex [dict get $group_of $name] 0]
  lassign $sum($group) sum_internal sum_switching sum_leakage
  set sum($group) [list [expr {$sum_internal - $share}] $sum_switching $sum_leakage]
  lassign $sum(clock_pins) sum_internal sum_switching sum_leakage
  set sum(clock_pins) [list [expr {$sum_internal + $share}] $sum_switching $sum_leakage]
}
set count(clock_pins) $moved_pins

# Check the groups against the design's total
set total_internal 0.0
set total_switching 0.0
set total_leakage 0.0
foreach group [concat $groups clock_pins] {
  lassign $sum($group) internal switching leakage
  set total_internal [expr {$total_internal + $internal}]
  set total_switching [expr {$total_switching + $switching}]
  set total_leakage [expr {$total_leakage + $leakage}]
}
set total [expr {$total_internal + $total_switching + $total_leakage}]

# Hold the groups to the timer's design total within 0.01%, since that total runs about
# 1 uW under the sum of its own instances
set design_total [lindex $design 3]
log [format "groups add up to %.4f mW, the timer's design total is %.4f mW" [expr {$total * 1e3}] \
  [expr {$design_total * 1e3}]]
if {abs($total - $design_total) > 1e-4 * abs($design_total)} {
  fail [format "the groups add up to %.4f mW, the design to %.4f mW" [expr {$total * 1e3}] \
    [expr {$design_total * 1e3}]]
}

# Report the table
set lines {}
lappend lines [format "%-38s %9s %10s %10s %10s %10s %7s" Group Count "Internal" "Switching" "Leakage" \
  "Total" "Share"]
lappend lines [format "%-38s %9s %10s %10s %10s %10s %7s" "" "" mW mW mW mW %]
foreach group {pads srams clock clock_pins registers logic delay unused} {
  lassign $sum($group) internal switching leakage
  set group_total [expr {$internal + $switching + $leakage}]
  lappend lines [format "%-38s %9d %10s %10s %10s %10s %7.2f" $title($group) $count($group) \
    [milliwatts $internal 3] [milliwatts $switching 3] [milliwatts $leakage 4] [milliwatts $group_total 3] \
    [expr {100.0 * $group_total / $total}]]
}
lappend lines [format "%-38s %9d %10s %10s %10s %10s %7.2f" Total [dict size $group_of] \
  [milliwatts $total_internal 3] [milliwatts $total_switching 3] [milliwatts $total_leakage 4] \
  [milliwatts $total 3] 100.0]
set clock_total 0.0
foreach group {clock clock_pins} {
  set clock_total [expr {$clock_total + [tcl::mathop::+ {*}$sum($group)]}]
}
set on_clock_paths 0
set on_clock_power 0.0
dict for {name entry} $group_of {
  if {[lindex $entry 0] eq "delay" && [dict exists $clock_cells $name]} {
    incr on_clock_paths
    set on_clock_power [expr {$on_clock_power + [tcl::mathop::+ {*}[dict get $power $name]]}]
  }
}
lappend lines ""
lappend lines "The clock pin row counts pins, and its power is taken from the registers and SRAMs."
lappend lines [format "Clock trees with their clock pins: %.3f mW (%.2f%%)" [expr {$clock_total * 1e3}] \
  [expr {100.0 * $clock_total / $total}]]
lappend lines [format "Hold and delay cells on clock paths: %d cells, %.3f mW" $on_clock_paths \
  [expr {$on_clock_power * 1e3}]]
lappend lines [format "Activity on %.2f%% of %d pins, parasitics on %.2f%% of %d nets" $pin_pct $pins \
  $extracted_pct $connected_nets]
foreach key [lsort [array names unannotated]] {
  lappend lines "Without activity: $unannotated($key) $key"
}
set table [open $report_dir/power_groups.txt w]
foreach line $lines {
  puts $line
  puts $table $line
}
close $table

# Write each instance
set rows [open $report_dir/power_groups.tsv w]
puts $rows "instance\tcell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"
dict for {name entry} $group_of {
  lassign $entry group inst master
  lassign [dict get $power $name] internal switching leakage
  set share [expr {[dict exists $clock_split $name] ? [dict get $clock_split $name] : 0.0}]
  puts $rows [join [list [string map {\\ {}} [get_full_name $inst]] $master $group [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$share * 1e3}]] \t]
}
close $rows
log "wrote $report_dir/power_groups.txt and power_groups.tsv in [expr {[clock seconds] - $start}] s"

} message]} {
  fail "stopped: $message"
}
log "PASS"

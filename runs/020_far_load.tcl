# Experiment stage, not in the flow: run by hand on run 020's timing-stage database
# (build/pnr/8_4_timing.odb and its 8_timing_*.spef) with FAR_MARGIN=0.05 FAR_DISTANCE=150
# NUM_CORES=4 and the stage variables of flow/pnr.mk, copied to flow/far_load.tcl (it sources its
# neighbours there); record in runs/019_lockup.rst.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
read_db $build/8_4_timing.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corner_names {
  read_spef -corner $corner $build/8_timing_$corner.spef
}
set_false_path -to [get_ports *_txd*]
report_worst_slack -max -digits 3

set margin $::env(FAR_MARGIN)
set reach [expr {$::env(FAR_DISTANCE) * $dbu}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
global_route -start_incremental
set snapshot [eco_snapshot]
set done {}
set count 0
foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_.*_1$} $master] || [dict exists $done [$driver getName]]} {
      continue
    }
    set net [$iterm getNet]
    set bx [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
    set by [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2}]
    set far {}
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set box [[$load getInst] getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($lx - $bx) + abs($ly - $by) > $reach} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    dict set done [$driver getName] 1
    incr count
    set name "far_load_buf_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    foreach load $far {
      $load disconnect
      $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr {$bx}] [expr {$by}]
    $buffer setPlacementStatus PLACED
    puts [format "far_load: %s (%s) on a path with slack %.3f ns: %d of its loads over %s um away go to %s" \
      [$driver getName] $master [get_property $path_end slack] [llength $far] $::env(FAR_DISTANCE) $name]
  }
}
puts "far_load: $count buffers"
eco_route $snapshot 8_5_far "far_load"
write_db $build/8_5_far.odb
eco_extract $build/8_5_far.odb $build/8_far
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

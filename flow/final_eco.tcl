# Last fixes on the final wires

# Run 020 ended the timing stage with two misses that its repairs do not reach. A
# crossing path from rx_clk_b1 to tx_clk_b missed setup by 0.074 ns at the slow corner,
# where an sg13g2_o21ai_1 drives 163 fF across port B's VC queue SRAM, and the resizer
# failed to buffer the net in every round (RSZ-0075). Port B's transmit drive registers
# were clocked 0.39 ns after the mean of their clock's port registers, behind the
# latency balancing of the tree stage, so that four b1_txd outputs missed the shift
# output budget by up to 0.048 ns and the shift port-register skew read 1.224 ns. This
# stage reads the extraction of the timing stage, makes both edits, repairs hold where
# it misses and routes only the changed nets. The routing check after it stops the flow
# on any open.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
read_db $build/8_4_timing.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corner_names {
  read_spef -corner $corner $build/8_timing_$corner.spef
}

# Keep the transmit outputs out of the repairs
# With two corners loaded their forwarded clock mixes the corners' latencies.
set_false_path -to [get_ports *_txd*]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
set snapshot [eco_snapshot]

# Take out clock slew buffers that legalization moved far from their driver and loads
remove_clock_slew_detours final_eco

# Give slow clock sinks a buffer beside them
# The balance and timing stages move sinks and route again. In run 031 a leaf buffer's one
# register lay 225 um away, across lane b1's replay SRAM (194 ps at the slow corner here,
# and 157 ps against the 150 ps limit at the typical corner in the sign-off). The tree
# stages' slew repair puts the buffer of so far a group half way, which here lies on the
# SRAM, so each group of sinks over the limit gets an sg13g2_buf_8 at its own middle.
set sink_slew_limit [expr {[info exists ::env(SINK_SLEW_LIMIT)] ? $::env(SINK_SLEW_LIMIT) : 0.17}]
set sinks [all_registers -clock_pins]
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
  lappend sinks [get_pins [get_full_name $gate]/CLK]
}
set slow_sinks [dict create]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $sink_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
    puts [format "final_eco: %s/%s at %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  }
}
set sink_buffers 0
dict for {name loads} $slow_sinks {
  set net [$block findNet $name]
  foreach group [clock_slew_groups $loads [$net getFirstOutput] 200.0 1e9] {
    lassign $group place moved
    lassign $place x y
    set index 0
    while {[$block findInst clock_sink_buf_$index] ne "NULL" || [$block findNet clock_sink_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_sink_buf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_sink_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $moved {
      $load disconnect
      $load connect $output
    }
    incr sink_buffers
  }
}
puts "final_eco: $sink_buffers clock sink buffers for [dict size $slow_sinks] nets with sinks over $sink_slew_limit ns"

# Find the transmit drive registers short of the shift output budget
set shift_list $reports/8_5_shift_outputs.txt
set ::env(SHIFT_DB) $build/8_4_timing.odb
set ::env(SHIFT_SPEF) $build/8_timing_slow.spef
set ::env(SHIFT_LIST) $shift_list
set ::env(SHIFT_OUTPUT_MARGIN) [expr {[info exists ::env(SHIFT_OUTPUT_MARGIN)] ? $::env(SHIFT_OUTPUT_MARGIN) : 0.15}]
exec openroad -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] shift_outputs.tcl] >@stdout 2>@stderr
set channel [open $shift_list]
set short [string map {\\ {}} [split [string trim [read $channel]] \n]]
close $channel

# Hang those registers one tree level up
# Each register's clock pin, or the inverter that clocks it alone, moves from its leaf
# buffer's net to the net that feeds the leaf, which takes one buffer delay (0.17 ns in
# run 020) off those registers alone. A leaf left without loads is removed. Port B's
# registers sat behind that clock's latency balancing, so they also set the shift
# port-register skew.
set moved 0
foreach register $short {
  set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  if {$inst eq "NULL"} {
    puts "final_eco: register $register not found"
    exit 1
  }
  set pin [$inst findITerm CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [[$driver getNet] getITerms]] != 2} {
      puts "final_eco: $register kept, its clock inverter is shared"
      continue
    }
    set pin [[$driver getInst] findITerm A]
    set driver [[$pin getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    puts "final_eco: $register kept, no leaf buffer ahead of it"
    continue
  }
  set leaf [$driver getInst]
  set leaf_net [$pin getNet]
  set parent_net [[$leaf findITerm A] getNet]
  if {[llength [$parent_net getITerms]] > 8} {
    puts "final_eco: $register kept, [$parent_net getName] is at its fanout limit"
    continue
  }
  $pin disconnect
  $pin connect $parent_net
  incr moved
  puts "final_eco: $register moved from [$leaf_net getName] to [$parent_net getName]"
  if {[llength [$leaf_net getITerms]] == 1} {
    puts "final_eco: leaf [$leaf getName] removed, no loads left"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
puts "final_eco: $moved registers moved up"

# Bring each port's transmit drive registers within the port-register skew of their clock
# The tree stage builds their branch for the transmit window and the shift output
# budget, and in run 024 that left port B's 0.760 ns ahead of tx_clk_b's mean arrival at
# the slow corner, over the 0.6 ns that the port-register skew allows in func. A port
# more than DRIVE_SKEW_TARGET ahead gets the smallest delay cell that brings it within the
# target ahead of its branch root (0.21, 0.28 or 0.54 ns at the slow corner, from the kit's
# slow Liberty tables at the root buffer's load and scaled as the tree stage's 0.54 ns).
# In run 028 the 0.54 ns cell, where 0.16 ns was needed, put port B's branch past the shift
# output budget (-0.160 ns at b1_txd[4]).
set skew_target [expr {[info exists ::env(DRIVE_SKEW_TARGET)] ? $::env(DRIVE_SKEW_TARGET) : 0.4}]
set skew_list $reports/8_5_drive_skew.txt
set ::env(SKEW_DB) $build/8_4_timing.odb
set ::env(SKEW_SPEF) $build/8_timing_slow.spef
set ::env(SKEW_LIST) $skew_list
exec openroad -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] drive_skew.tcl] >@stdout 2>@stderr
set channel [open $skew_list]
set skew_rows [split [string trim [read $channel]] \n]
close $channel
foreach row $skew_rows {
  lassign $row port ahead
  set delayed 0
  while {$ahead > $skew_target && $delayed < 2} {
    set need [expr {$ahead - $skew_target}]
    foreach {cell delay} {sg13g2_dlygate4sd1_1 0.207 sg13g2_dlygate4sd2_1 0.280 sg13g2_dlygate4sd3_1 0.544} {
      if {$delay >= $need} {
        break
      }
    }
    set root [$block findInst tx_drive_${port}_root]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $cell -net [[[$root findITerm A] getNet] getName] \
      -load_pins [get_pins tx_drive_${port}_root/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name tx_drive_${port}_skew_$delayed -net_name tx_drive_${port}_skew_${delayed}_net
    puts [format "final_eco: port %s %.3f ns ahead of its clock's mean, %s (%.3f ns) ahead of the branch" \
      $port $ahead $cell $delay]
    set ahead [expr {$ahead - $delay}]
    incr delayed
  }
  puts "final_eco: port $port, $delayed delay cells ahead of the transmit drive branch"
}

# Give an SRAM input over its slew limit a buffer beside the pin
# In run 024 two of port A's queue SRAM data inputs ended the timing stage over their
# limit, one on a hold delay cell 230 um away and one on a buffer 1.5 mm away.
set sized_count [size_up_over_limits $reports/8_5_limits.rpt final_eco]
puts "final_eco: $sized_count drivers and SRAM pins over their limits on the extraction sized up or buffered"

# Buffer the far loads of weak drivers on the worst setup paths
# Paths up to 0.25 ns over their bound are taken too, because the incremental route moves
# their neighbours: with 0.05 ns, another path of an rx_clk_a1 to tx_clk_a crossing fell to
# -0.039 ns in run 024, where an sg13g2_xnor2_1 drives a repair buffer 470 um away.
set far_margin [expr {[info exists ::env(FAR_MARGIN)] ? $::env(FAR_MARGIN) : 0.25}]
set far_distance [expr {[info exists ::env(FAR_DISTANCE)] ? $::env(FAR_DISTANCE) : 150}]
# The scan-out buffers are freed for this step, as for repair_design. A chain's last
# register may also drive logic: in run 031 link_slot0[9] of lane a1 drove its crossing
# loads beside it and u_scan_out0 920 um away (233 fF, 0.84 ns), every path of the
# rx_clk_a1 to tx_clk_a crossing that missed (down to -0.368 ns) started there, and the
# resizer refused the buffer while u_scan_out0 was dont_touch (RSZ-3006).
set held {}
foreach inst [$block getInsts] {
  if {[string match *u_scan_out* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
buffer_far_loads final_eco far_load_buf $far_margin $far_distance

# Buffer the far loads on the transmit output paths
# The far-load rule above sees no transmit output path, since those are false in this
# stage. In run 031 the sign-off found two: a0_txd[3] in shift mode, whose drive register
# also fed the scan input of lane a1's drive register 760 um away (389 fF, -0.619 ns), and
# a0_txd[0] in func mode, whose sg13g2_xnor2_1 drove the scan-out multiplexer 390 um away
# (119 fF, -0.202 ns). The walk goes back from each transmit pad through four cells or to a
# register, and every drive-1 or drive-2 cell on the way gets a buffer beside it for its
# loads more than far_distance um away.
set txd_drivers [dict create]
set reach [expr {$far_distance * $dbu}]
foreach pad [$block getInsts] {
  if {![string match u_pad_*_txd* [$pad getName]]} {
    continue
  }
  set queue [list [list [[$pad findITerm c2p] getNet] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getType] ne "CORE"} {
      continue
    }
    dict set txd_drivers [$cell getName] $driver
    if {$depth >= 4 || [regexp {^sg13g2_(s?df|dl)} [[$cell getMaster] getName]]} {
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
}
set txd_count 0
dict for {name iterm} $txd_drivers {
  set driver [$iterm getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_.*_[12]$} $master] || [$driver isDoNotTouch]} {
    continue
  }
  set net [$iterm getNet]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach load [$net getITerms] {
    if {$load eq $iterm || ![$load isInputSignal]} {
      continue
    }
    set load_box [[$load getInst] getBBox]
    set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
      lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  if {![llength $far]} {
    continue
  }
  incr txd_count
  set buffer_name txd_far_buf_$txd_count
  if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $far \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net} message]} {
    puts "final_eco: [$driver getName] left as it is: $message"
    incr txd_count -1
    continue
  }
  puts "final_eco: [$driver getName] ($master) on a transmit output path, [llength $far] loads over $far_distance um away now on $buffer_name"
}
puts "final_eco: $txd_count far-load buffers on the transmit output paths"
foreach inst $held {
  $inst setDoNotTouch 1
}

# Delay the earliest core clock leaves into the core skew target
# The timing stage does this after its setup repair; any leaf still early here is
# logged with its cause.
set core_target [expr {[info exists ::env(CORE_SKEW_TARGET)] ? $::env(CORE_SKEW_TARGET) : 0.56}]
delay_early_core_leaves final_eco $core_target

# Repair hold where the edits left it short, on the shift paths too
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 0.04} message]} {
  puts "final_eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# Diodes beside the SRAM pins whose nets the edits split
protect_macro_pins final_eco

# Legalize and route the changed nets, then extract the final wires again
eco_route $snapshot 8_5_final "final_eco"
write_db $build/8_5_final.odb
eco_extract $build/8_5_final.odb $build/8_final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_5_after.rpt

# Report the drive registers against their clocks' mean on the new wires
set ::env(SKEW_DB) $build/8_5_final.odb
set ::env(SKEW_SPEF) $build/8_final_slow.spef
set ::env(SKEW_LIST) $reports/8_5_drive_skew_after.txt
exec openroad -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] drive_skew.tcl] >@stdout 2>@stderr

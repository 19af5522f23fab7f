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

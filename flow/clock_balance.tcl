# Clock skew balancing on the final wires, routed incrementally

# The tree builder balances on placement estimates, and the stages after it (the slew
# repairs of the tree and the full routes) move each branch again, and leave chains of
# slew buffers, which this stage removes first. Run 009's final
# wires left the core clock with 0.805 ns of skew against the 0.6 ns cap, and receive
# lanes a0 and b1 with 0.802 and 0.683 ns against 0.5 ns: the leaves spread evenly
# between their earliest and latest, and each leaf's own sinks lie within 0.01 ns. This
# stage reads the extraction of the final wires, and delays each leaf that arrives
# before the window ending at its clock's latest sink, by a delay cell ahead of the
# leaf's driver, placed beside it. The latest sinks are left as they are, so insertion
# does not grow. The reorder buffer read clocks stay at least a lead ahead of their
# capture flops: where the window would take a read clock past that lead, its capture
# flops are delayed with it. Only the changed nets and the wide-rule trunk are routed
# again; the routing check after the stage stops the flow on any open.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set source_db [expr {[info exists ::env(BALANCE_FROM)] ? $::env(BALANCE_FROM) : "8_3_touchup"}]
set source_spef [expr {[info exists ::env(BALANCE_SPEF)] ? $::env(BALANCE_SPEF) : "8_touchup"}]
read_db $build/$source_db.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
foreach corner $corner_names {
  read_spef -corner $corner $build/${source_spef}_$corner.spef
}

# Skew caps of the clock report, and the margin kept below them for the route
# The window is the cap less the margin, ending at the clock's latest sink. A leaf
# whose sinks lie before the window takes the longest delay that keeps its latest sink
# at least 0.02 ns ahead of the clock's latest.
set caps {core_clk 0.6 rx_clk_a0 0.5 rx_clk_a1 0.5 rx_clk_b0 0.5 rx_clk_b1 0.5}
set margin 0.07
set read_lead 0.12

# Delay cells with their delay at the slow corner into a leaf driver beside them
# From the slow Liberty tables at 0.05 ns input slew and 5 fF load.
# A sg13g2_buf_4 that takes the early sinks off a shared leaf gives about 0.14 ns into
# up to eight clock pins.
set delays {sg13g2_buf_1 0.12 sg13g2_dlygate4sd1_1 0.23 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd3_1 0.60}
set split_cell {sg13g2_buf_4 0.14}

# Latency of every sink of a clock at the slow corner
# A sink is a flop, clock gate or SRAM clock pin that the clock reaches; lockup latches
# pass only scan data and are left out, as in the clock report. The latency is the late
# arrival of the sink's active edge less the time of the clock edge that makes it.
proc balance_sinks {name} {
  set clock [get_clocks $name]
  set half [expr {[get_property $clock period] / 2.0}]
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -clock_pins] {
      set reached 0
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $name} {
          set reached 1
        }
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {!$reached || $iterm eq "NULL"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_dllr* $master] || [string match sg13g2_dlh* $master]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        error "balance: no arrival at [get_full_name $pin]"
      }
      set latency [expr {$edge eq "rise" ? $arrival : $arrival - $half}]
      lappend sinks [list $iterm $latency]
    }
  }
  if {![llength $sinks]} {
    error "balance: no sinks of $name"
  }
  return [lsort -real -index 1 $sinks]
}

proc balance_report {tag} {
  global caps
  set lines {}
  foreach {name cap} $caps {
    set sinks [balance_sinks $name]
    set early [lindex $sinks 0 1]
    set late [lindex $sinks end 1]
    lappend lines [format "balance: %s %s, %d sinks, %.3f to %.3f ns, skew %.3f ns (cap %.1f)" \
      $tag $name [llength $sinks] $early $late [expr {$late - $early}] $cap]
  }
  puts [join $lines "\n"]
}

# The reorder buffer read clock pins, each with the clock pins of the flops that take
# its read data straight from the macro
proc read_clocks {} {
  set block [ord::get_db_block]
  set reads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match *512x32* [[$inst getMaster] getName]]} {
      continue
    }
    set captures {}
    foreach data [$inst getITerms] {
      if {![string match B_DOUT* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} {
        continue
      }
      foreach load [[$data getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend captures [[$load getInst] findITerm CLK]
        }
      }
    }
    lappend reads [list [$inst findITerm B_CLK] $captures]
  }
  return $reads
}

# Input pin of a leaf driver that a delay cell may go ahead of
proc leaf_input {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return [$inst findITerm A] }
    sg13g2_*lgcp* { return [$inst findITerm CLK] }
    default { return "NULL" }
  }
}

# Delay the early sinks of one leaf net to their least latency, within the most
# The delay goes ahead of the leaf driver only where every load of the leaf is a sink
# that may move, so that nothing else moves.
proc balance_leaf {name net_name early least most latency_of} {
  global delays split_cell inserted delayed_sinks skipped
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set input [expr {$inst eq "NULL" ? "NULL" : [leaf_input $inst]}]
  set need 0.0
  set room 1e9
  set pure [expr {$input ne "NULL"}]
  foreach load [$net getITerms] {
    if {!$pure} {
      break
    }
    if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![dict exists $latency_of [$load getId]] || ![dict exists $most [$load getId]]} {
      set pure 0
      break
    }
    set latency [dict get $latency_of [$load getId]]
    set need [expr {max($need, [dict get $least [$load getId]] - $latency)}]
    set room [expr {min($room, [dict get $most [$load getId]] - $latency)}]
  }
  # A leaf that also drives other loads gives its early sinks a buffer of their own
  # beside them, and the delay cells go ahead of that buffer
  set split ""
  if {!$pure} {
    if {$inst eq "NULL" || [llength $early] > 8} {
      lappend skipped "$name $net_name (its driver takes no delay cell)"
      return
    }
    set need 0.0
    set room 1e9
    set xs {}
    set ys {}
    foreach entry $early {
      lassign $entry iterm latency
      set need [expr {max($need, [dict get $least [$iterm getId]] - $latency)}]
      set room [expr {min($room, [dict get $most [$iterm getId]] - $latency)}]
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set split_delay [lindex $split_cell 1]
    if {$room < $split_delay} {
      lappend skipped [format "%s %s (shared leaf, room %.3f ns)" $name $net_name $room]
      return
    }
    set index $inserted
    while {[$block findInst clock_skew_buf_$index] ne "NULL" || [$block findNet clock_skew_net_$index] ne "NULL"} {
      incr index
    }
    set split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_skew_buf_$index]
    $split setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $split setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clock_skew_net_$index]
    $new_net setSigType CLOCK
    [$split findITerm A] connect $net
    [$split findITerm X] connect $new_net
    foreach entry $early {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    incr inserted
    set inst $split
    set input [$split findITerm A]
    set need [expr {$need - $split_delay}]
    set room [expr {$room - $split_delay}]
  }

  # The shortest delay cell that meets the need within the room, or else the longest
  # that fits, chained while the need is not met
  set chain {}
  set total 0.0
  while {$total < $need} {
    set best ""
    foreach {cell delay} $delays {
      if {$total + $delay > $room} {
        continue
      }
      if {$best eq ""} {
        set best $cell
        continue
      }
      set best_delay [dict get $delays $best]
      set meets [expr {$total + $delay >= $need}]
      set best_meets [expr {$total + $best_delay >= $need}]
      if {($meets && (!$best_meets || $delay < $best_delay)) || (!$meets && !$best_meets && $delay > $best_delay)} {
        set best $cell
      }
    }
    if {$best eq ""} {
      break
    }
    lappend chain $best
    set total [expr {$total + [dict get $delays $best]}]
  }
  if {![llength $chain] && $split eq ""} {
    lappend skipped [format "%s %s (needs %.3f ns, room %.3f ns)" $name $net_name $need $room]
    return
  }

  # Insert the chain ahead of the driver's input, beside the driver
  lassign [$inst getLocation] x y
  foreach cell $chain {
    set index $inserted
    while {[$block findInst clock_skew_buf_$index] ne "NULL" || [$block findNet clock_skew_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_skew_buf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clock_skew_net_$index]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $new_net
    $input disconnect
    $input connect $new_net
    incr inserted
  }
  incr delayed_sinks [llength $early]
  if {$split ne ""} {
    set chain [linsert $chain end "sg13g2_buf_4 beside the sinks"]
  }
  puts [format "balance: %s %s: %d early sinks, need %.3f ns, room %.3f ns, %s" $name $net_name \
    [llength $early] $need $room [join $chain " + "]]
}

# Delay every leaf with sinks below their least latency
proc balance_leaves {name sinks least most} {
  set latency_of [dict create]
  set groups [dict create]
  foreach entry $sinks {
    lassign $entry iterm latency
    dict set latency_of [$iterm getId] $latency
    if {[dict exists $most [$iterm getId]] && $latency < [dict get $least [$iterm getId]]} {
      dict lappend groups [[$iterm getNet] getName] $entry
    }
  }
  dict for {net_name early} $groups {
    balance_leaf $name $net_name $early $least $most $latency_of
  }
}

balance_report before
global_route -start_incremental
set snapshot [eco_snapshot]

# Remove the clock slew buffers that only drive another buffer beside them
# The clock slew repair puts a buffer beside the slow pins of a strong driver, and each
# later round can put another beside that one: run 009's final wires had chains of two
# and three sg13g2_buf_16 within 60 um of each other, each adding about 0.11 ns, on the
# latest core branch and at the head of receive tree a0 (2.090 ns after its pad against
# 2.0). Such a buffer's input wire already reaches the next one, which takes its place.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set removed 0
foreach inst [$block getInsts] {
  if {![string match clock_slew_buf_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [$input_net getNonDefaultRule] ne "NULL" ||
      [$output_net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set loads {}
  set diodes {}
  foreach load [$output_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $load
    } else {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  lassign [$inst getLocation] x y
  lassign [$next getLocation] next_x next_y
  if {abs($x - $next_x) + abs($y - $next_y) > 60 * $dbu} {
    continue
  }
  foreach load [concat $loads $diodes] {
    $load disconnect
    $load connect $input_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  puts "balance: [$inst getName] removed, [$next getName] takes its place"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "balance: $removed clock slew buffers in chains removed"

# Route and extract the removals before the window is set
# The timer's estimate after a removal is not the wire's: on run 009's database it put
# receive tree b1's latest sink 0.086 ns earlier than the extraction after the route did.
if {$removed > 0} {
  eco_route $snapshot 8_3_balance_removals "balance: removals"
  write_db $build/8_3_balance.odb
  eco_extract $build/8_3_balance.odb $build/8_balance
  balance_report "extracted after the removals"
  global_route -start_incremental
  set snapshot [eco_snapshot]
}
set inserted 0
set delayed_sinks 0

# The window of each clock ends at its latest sink before the edits
set windows [dict create]
foreach {name cap} $caps {
  set sinks [balance_sinks $name]
  set latest [lindex $sinks end 1]
  dict set windows $name [list [expr {$latest - ($cap - $margin)}] [expr {$latest - 0.02}]]
  puts [format "balance: %s window %.3f to %.3f ns" $name [expr {$latest - ($cap - $margin)}] $latest]
}

# Up to three rounds, each on the timer's latencies after the edits before it
# The new nets have no extraction, and the timer takes their pins' load alone: on run
# 009's database the estimate after the edits came within 0.02 ns of the extraction
# after the route.
for {set round 1} {$round <= 3} {incr round} {
  set before_round $inserted
  set skipped {}
  foreach {name cap} $caps {
    lassign [dict get $windows $name] floor ceiling
    set sinks [balance_sinks $name]

    # Each sink's least latency, and the most it may take
    set least [dict create]
    set most [dict create]
    foreach entry $sinks {
      lassign $entry iterm latency
      dict set least [$iterm getId] $floor
      dict set most [$iterm getId] $ceiling
    }

    # The reorder buffer read clocks wait for their capture flops
    # A capture flop's floor rises to the read clock's floor plus the lead and 0.15 ns
    # for the steps of the delay cells, where its leaf has the room. The read clocks are
    # then delayed in a second pass against the capture flops' new latencies.
    set reads {}
    if {$name eq "core_clk"} {
      set reads [read_clocks]
      foreach read $reads {
        lassign $read clock captures
        dict unset most [$clock getId]
        set clock_latency [get_property [get_pins [[$clock getInst] getName]/B_CLK] arrival_max_rise]
        set capture_floor [expr {max($clock_latency, $floor) + 0.15 + $read_lead}]
        if {$capture_floor <= $ceiling} {
          foreach capture $captures {
            dict set least [$capture getId] [expr {max($floor, $capture_floor)}]
          }
        }
      }
    }
    balance_leaves $name $sinks $least $most

    foreach read $reads {
      lassign $read clock captures
      set first ""
      foreach capture $captures {
        set latency [get_property [get_pins [[$capture getInst] getName]/CLK] arrival_max_rise]
        if {$first eq "" || $latency < $first} {
          set first $latency
        }
      }
      set clock_latency [get_property [get_pins [[$clock getInst] getName]/B_CLK] arrival_max_rise]
      if {$clock_latency >= $floor} {
        continue
      }
      set least [dict create [$clock getId] $floor]
      set most [dict create [$clock getId] [expr {min($ceiling, $first - $read_lead)}]]
      puts [format "balance: %s read clock %.3f ns, capture flops from %.3f ns, window %.3f to %.3f ns" \
        [[$clock getInst] getName] $clock_latency $first $floor [dict get $most [$clock getId]]]
      balance_leaves $name [list [list $clock $clock_latency]] $least $most
    }
  }
  puts "balance: round $round, [expr {$inserted - $before_round}] cells inserted"
  balance_report "estimate after round $round"
  if {$inserted == $before_round} {
    break
  }
}
puts "balance: $inserted cells inserted, $delayed_sinks early sinks delayed"
foreach item $skipped {
  puts "balance: left as it is: $item"
}

# Legalize and route the changed nets, then extract the final wires again
set violations [eco_route $snapshot 8_3_balance balance]
write_db $build/8_3_balance.odb
eco_extract $build/8_3_balance.odb $build/8_balance
balance_report "extracted after the route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

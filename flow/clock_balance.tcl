# Clock tree clean-up and skew balancing on the final wires, routed incrementally

# The tree builder balances on placement estimates, and the stages after it (the slew
# repairs of the tree and the full routes) move each branch again. Run 010's final wires
# (before this stage) had the core clock's latest sinks 1.1 ns after the median, on
# branches that zigzag: level-2 tree buffers and slew buffers sit 300 to 425 um off the
# line from their driver to their loads (clkbuf_2_0_1 at y 998 um between a parent at y
# 1315 and loads at y 1263), and chains of slew buffers beside each other. Run 011 then
# delayed every early leaf below its leaf driver: 1,120 delay cells on 4,130 of 4,296
# sinks, and the flops behind each clock gate moved but not the gate's own clock pin,
# so five gate enable paths lost up to 0.63 ns of setup.
#
# This stage works in two steps, each routed incrementally and extracted:
# 1. Clean-up on the extraction of the previous stage: clock pins over the slew limit get
#    a buffer per group of nearby pins (run 011's two slow pins were 600 um apart behind
#    one buffer placed between them); tree buffers off the line from their driver to
#    their loads move onto it; slew buffers that only drive another buffer beside them go.
# 2. Balancing on the new extraction: each clock's sinks must lie in a window below its
#    latest sink. A delay cell goes ahead of the highest tree node (buffer, inverter or
#    clock gate) whose whole subtree is early, so that a gate moves with its flops and
#    the cells are few. The latest sinks are left as they are, so insertion does not
#    grow. A sink takes no more delay than the setup slack of the paths it launches,
#    less the timing repair's margin. The reorder buffer read clocks stay at least a
#    lead ahead of their capture flops. Further passes on the extraction after each
#    route take what the estimates missed.
# Only the changed nets and the wide-rule trunk are routed again; the routing check after
# the stage stops the flow on any open.
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set source_db [expr {[info exists ::env(BALANCE_FROM)] ? $::env(BALANCE_FROM) : "8_3_touchup"}]
set source_spef [expr {[info exists ::env(BALANCE_SPEF)] ? $::env(BALANCE_SPEF) : "8_touchup"}]
read_db $build/$source_db.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach corner $corner_names {
  read_spef -corner $corner $build/${source_spef}_$corner.spef
}

# Skew caps of the clock report, and the margins kept below them for the route
# The window is the cap less the margin, ending 0.05 ns below the clock's latest sink:
# in run 011 the extraction after the route put the latest delayed sinks up to 0.075 ns
# later than the timer's estimate before it.
set caps {core_clk 0.6 rx_clk_a0 0.5 rx_clk_a1 0.5 rx_clk_b0 0.5 rx_clk_b1 0.5}
set margin 0.07
set top_margin 0.05
set read_lead 0.12
set slack_margin 0.15

# Delay cells with their delay at the slow corner
# The medians of the cells that run 011's stage inserted, measured on its final
# extraction: sg13g2_dlygate4sd3_1 0.627 ns over 565 cells, sd2 0.322, sd1 0.244 and
# sg13g2_buf_1 0.132 ns. A sg13g2_buf_4 that takes the early sinks off a shared leaf
# gives about 0.15 ns into up to eight clock pins.
set delays {sg13g2_buf_1 0.13 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd3_1 0.63}
set split_cell {sg13g2_buf_4 0.15}

# Clock pin slew limit at the slow corner, and the reach of one new buffer
# The clock check holds clock pins to 150 ps at the typical corner; run 011's and run
# 012's slow pins read 1.30 to 1.38 times their typical slew at the slow corner (0.232
# against 0.179 ns, 0.220 against 0.159 ns), run 026's worst 1.25 times (0.184 against
# 0.148 ns). The tree stage's target of 0.16 ns holds here too.
set slew_limit 0.16
set slew_reach 120

# Least detour, in um, that moves a tree buffer
set min_detour 80

# The input pin of a tree node: a buffer, inverter, delay cell or clock gate
proc node_input {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return [$inst findITerm A] }
    sg13g2_*lgcp* { return [$inst findITerm CLK] }
    default { return "NULL" }
  }
}

proc node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Latency of every sink of a clock at the slow corner
# A sink is a flop or SRAM clock pin that the clock reaches. Clock gates belong to the
# tree, and lockup latches pass only scan data; both are left out, as in the clock
# report. The latency is the late arrival of the sink's active edge less the time of the
# clock edge that makes it.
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
      if {[string match sg13g2_dllr* $master] || [string match sg13g2_dlh* $master] ||
          [string match sg13g2_*lgcp* $master]} {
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
    set median [lindex $sinks [expr {[llength $sinks] / 2}] 1]
    lappend lines [format "balance: %s %s, %d sinks, %.3f to %.3f ns (median %.3f), skew %.3f ns (cap %.1f)" \
      $tag $name [llength $sinks] $early $late $median [expr {$late - $early}] $cap]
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

# A new cell and its output net, named PREFIX_N
proc new_cell {master prefix x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_buf_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buf_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Step 1a: a buffer for each group of nearby clock pins over the slew limit
# The pins of one net within the reach of the group's first pin share a new buffer at
# their centre, with the net's other loads beside them. A new sg13g2_buf_8 below the
# driver made run 010's two slow pins the latest of the core clock by 0.2 ns in a trial,
# so where the driver is a buffer fed by a buffer the new ones are its siblings instead.
# The other loads keep the transmit divider and the forwarded-clock divider beside it on
# one buffer, so that the transmit window does not move between them.
proc split_slow_leaves {limit reach} {
  global dbu
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend slow [[$iterm getNet] getName] [list $iterm $slew]
  }
  set added 0
  dict for {net_name pins} $slow {
    set net [[ord::get_db_block] findNet $net_name]
    set groups {}
    foreach entry $pins {
      set box [[lindex $entry 0] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($gx - $x) + abs($gy - $y) <= $reach * $dbu} {
          lset groups $i [list $gx $gy [concat $members [list $entry]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $entry]]
      }
    }

    # Take the other loads beside a group along with it
    set grouped [dict create]
    foreach group $groups {
      foreach entry [lindex $group 2] {
        dict set grouped [[lindex $entry 0] getId] 1
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [is_diode $load] || [dict exists $grouped [$load getId]]} {
        continue
      }
      set box [$load getBBox]
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($gx - [$box xCenter]) + abs($gy - [$box yCenter]) <= $reach * $dbu} {
          lset groups $i [list $gx $gy [concat $members [list [list $load 0.0]]]]
          break
        }
      }
    }

    # A buffer driving the slow pins gets siblings of its own size, fed from its input,
    # so that the pins keep their depth in the tree; a clock gate, inverter or mux gets
    # a sg13g2_buf_8 below it.
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set feed $net
    set cell sg13g2_buf_8
    set upstream [expr {[[$driver findITerm A] getNet] eq "NULL" ? "NULL" : [[[$driver findITerm A] getNet] getFirstOutput]}]
    if {[string match sg13g2_buf_* $master] && $upstream ne "NULL" &&
        [string match sg13g2_buf_* [[[$upstream getInst] getMaster] getName]] &&
        [[[$driver findITerm A] getNet] getNonDefaultRule] eq "NULL"} {
      set feed [[$driver findITerm A] getNet]
      set cell $master
    }
    foreach group $groups {
      set members [lindex $group 2]
      set xs {}
      set ys {}
      set names {}
      foreach entry $members {
        set box [[lindex $entry 0] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        lappend names [format "%s/%s %.3f" [[[lindex $entry 0] getInst] getName] \
          [[[lindex $entry 0] getMTerm] getName] [lindex $entry 1]]
      }
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set buffer [new_cell $cell clock_split $x $y]
      [$buffer findITerm A] connect $feed
      set output [[$buffer findITerm X] getNet]
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      puts "balance: [$buffer getName] ($cell) from [$feed getName] for [join $names {, }] ns"
      incr added
    }

    # A buffer left with no load goes, its diodes to its input net
    if {$feed ne $net} {
      set loads {}
      set diodes {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          if {[is_diode $load]} {
            lappend diodes $load
          } else {
            lappend loads $load
          }
        }
      }
      if {![llength $loads]} {
        foreach diode $diodes {
          $diode disconnect
          $diode connect $feed
        }
        [$driver findITerm A] disconnect
        [$driver findITerm X] disconnect
        puts "balance: [$driver getName] removed, its loads on new buffers"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  puts "balance: $added buffers for clock pins over $limit ns at the slow corner"
  return $added
}

# Step 1b: move tree buffers that lie off the line from their driver to their loads
# A buffer's detour is the length from its driver to it and on to the centre of its
# loads, less the direct length. A buffer whose detour is over the least moves to the
# nearest point of the box between its driver and the centre of its loads, or, where
# that point lies on a macro, as near to it as the macros allow.
proc relocate_detours {least} {
  global dbu
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set halo [expr {10 * $dbu}]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach pass {1 2} {
    set buffers {}
    foreach node [balanced_nodes] {
      set inst [$block findInst $node]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend buffers $inst
      }
    }
    foreach inst $buffers {
      set input_net [[$inst findITerm A] getNet]
      set output [node_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || $input_net eq "NULL"} {
        continue
      }
      set output_net [$output getNet]
      if {[$input_net getNonDefaultRule] ne "NULL" || [$output_net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set driver [$input_net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set box [$driver getBBox]
      set px [$box xCenter]
      set py [$box yCenter]
      set xs {}
      set ys {}
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal] && ![is_diode $load]} {
          set box [$load getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
      }
      if {![llength $xs]} {
        continue
      }
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set box [$inst getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      set direct [expr {abs($px - $cx) + abs($py - $cy)}]
      set detour [expr {abs($px - $bx) + abs($py - $by) + abs($bx - $cx) + abs($by - $cy) - $direct}]
      if {$detour < $least * $dbu} {
        continue
      }
      set tx [expr {min(max($bx, min($px, $cx)), max($px, $cx))}]
      set ty [expr {min(max($by, min($py, $cy)), max($py, $cy))}]
      set tx [expr {min(max($tx, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
      set ty [expr {min(max($ty, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]
      set found 0
      for {set step 0} {$step < 10} {incr step} {
        set x [expr {round($tx + ($bx - $tx) * $step / 10.0)}]
        set y [expr {round($ty + ($by - $ty) * $step / 10.0)}]
        set inside 0
        foreach macro $macros {
          lassign $macro xl yl xh yh
          if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
      set left [expr {abs($px - $x) + abs($py - $y) + abs($x - $cx) + abs($y - $cy) - $direct}]
      if {$detour - $left < $least * $dbu} {
        continue
      }
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "balance: %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, detour %.0f to %.0f um" \
        [$inst getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$detour / double($dbu)}] [expr {$left / double($dbu)}]]
      incr moved
    }
  }
  puts "balance: $moved tree buffers moved onto the line from their driver to their loads"
  return $moved
}

# Step 1c: remove the clock slew buffers that only drive another buffer beside them
# The clock slew repair puts a buffer beside the slow pins of a strong driver, and each
# later round can put another beside that one: run 009's final wires had chains of two
# and three sg13g2_buf_16 within 60 um of each other, each adding about 0.11 ns. Such a
# buffer's input wire already reaches the next one, which takes its place.
proc remove_slew_chains {} {
  global dbu
  set block [ord::get_db_block]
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
      if {[is_diode $load]} {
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
  return $removed
}

# The tree of one clock above its sinks
# Each sink hangs from the driver of its net where that is a tree node, and each node
# from the driver of its input net, up to a node whose driver is not one (a clock
# multiplexer, a pad or a divider). A node takes a delay cell ahead of its input only
# where every load below it is a sink of the clock or a node (a lockup latch or another
# clock's pin below it leaves it as it is), and where its input net has no wide rule.
proc build_tree {sinks} {
  global tree_parent tree_kids tree_direct tree_pure tree_roots
  set tree_parent [dict create]
  set tree_kids [dict create]
  set tree_direct [dict create]
  set tree_pure [dict create]
  set tree_roots {}
  set sink_ids [dict create]
  foreach entry $sinks {
    dict set sink_ids [[lindex $entry 0] getId] 1
  }
  foreach entry $sinks {
    set iterm [lindex $entry 0]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [node_input [$driver getInst]] eq "NULL"} {
      continue
    }
    set node [[$driver getInst] getName]
    dict lappend tree_direct $node [$iterm getId]
    while {![dict exists $tree_parent $node]} {
      set inst [[ord::get_db_block] findInst $node]
      set input [node_input $inst]
      set net [$input getNet]
      set up [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$up eq "NULL" || [node_input [$up getInst]] eq "NULL"} {
        dict set tree_parent $node ""
        lappend tree_roots $node
        break
      }
      set parent [[$up getInst] getName]
      dict set tree_parent $node $parent
      dict lappend tree_kids $parent $node
      set node $parent
    }
  }
  foreach node [dict keys $tree_parent] {
    set inst [[ord::get_db_block] findInst $node]
    set pure [expr {[[[node_input $inst] getNet] getNonDefaultRule] eq "NULL"}]
    set kids [expr {[dict exists $tree_kids $node] ? [dict get $tree_kids $node] : {}}]
    set output [node_output $inst]
    if {$pure && $output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal] || [is_diode $load]} {
          continue
        }
        if {![dict exists $sink_ids [$load getId]] && [[$load getInst] getName] ni $kids} {
          set pure 0
          break
        }
      }
    }
    dict set tree_pure $node $pure
  }
  # A node is pure only where every node below it is
  foreach root $tree_roots {
    tree_purity $root
  }
}

proc tree_purity {node} {
  global tree_kids tree_pure
  set pure [dict get $tree_pure $node]
  if {[dict exists $tree_kids $node]} {
    foreach kid [dict get $tree_kids $node] {
      if {![tree_purity $kid]} {
        set pure 0
      }
    }
  }
  dict set tree_pure $node $pure
  return $pure
}

proc tree_sinks {node} {
  global tree_kids tree_direct
  set result [expr {[dict exists $tree_direct $node] ? [dict get $tree_direct $node] : {}}]
  if {[dict exists $tree_kids $node]} {
    foreach kid [dict get $tree_kids $node] {
      set result [concat $result [tree_sinks $kid]]
    }
  }
  return $result
}

# The tree nodes of every balanced clock
proc balanced_nodes {} {
  global caps tree_parent
  set nodes [dict create]
  foreach {name cap} $caps {
    build_tree [balance_sinks $name]
    foreach node [dict keys $tree_parent] {
      dict set nodes $node $name
    }
  }
  return [dict keys $nodes]
}

# The shortest delay cell that meets the need within the room, or else the longest
# that fits, chained while the need is not met
proc delay_chain {need room} {
  global delays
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
  return [list $chain $total]
}

# Insert a chain of delay cells ahead of an input pin, beside the pin
# The pin, not the cell's origin, because an SRAM's origin can lie across the macro
# from its clock pin.
proc insert_chain {input chain} {
  global inserted
  set box [$input getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  foreach cell $chain {
    set buffer [new_cell $cell clock_skew $x $y]
    [$buffer findITerm A] connect [$input getNet]
    set output [[$buffer findITerm X] getNet]
    $input disconnect
    $input connect $output
    incr inserted
  }
}

# Delay the subtree of a node where it is early, from the top down
proc balance_node {name node} {
  global tree_kids tree_direct tree_pure latency_of least most split_cell delayed_sinks skipped
  set block [ord::get_db_block]
  set need 0.0
  set room 1e9
  foreach id [tree_sinks $node] {
    set latency [dict get $latency_of $id]
    set need [expr {max($need, [dict get $least $id] - $latency)}]
    set room [expr {min($room, ([dict exists $most $id] ? [dict get $most $id] : $latency) - $latency)}]
  }
  if {$need <= 0.02} {
    return
  }
  set inst [$block findInst $node]
  if {[dict get $tree_pure $node] && $room >= 0.12} {
    lassign [delay_chain $need $room] chain total
    if {[llength $chain]} {
      insert_chain [node_input $inst] $chain
      set count 0
      foreach id [tree_sinks $node] {
        dict set latency_of $id [expr {[dict get $latency_of $id] + $total}]
        incr count
      }
      incr delayed_sinks $count
      puts [format "balance: %s %s (%s): %d sinks, need %.3f ns, room %.3f ns, %s" $name $node \
        [[$inst getMaster] getName] $count $need $room [join $chain " + "]]
      set need [expr {$need - $total}]
      if {$need <= 0.02} {
        return
      }
    }
  }
  if {[dict exists $tree_kids $node]} {
    foreach kid [dict get $tree_kids $node] {
      balance_node $name $kid
    }
  }

  # The early sinks hanging from a node that cannot take a delay cell get a buffer of
  # their own beside them, with the delay cells ahead of it
  if {![dict exists $tree_direct $node]} {
    return
  }
  set early {}
  set need 0.0
  set room 1e9
  foreach id [dict get $tree_direct $node] {
    set latency [dict get $latency_of $id]
    if {[dict get $least $id] - $latency > 0.02} {
      lappend early $id
      set need [expr {max($need, [dict get $least $id] - $latency)}]
      set room [expr {min($room, ([dict exists $most $id] ? [dict get $most $id] : $latency) - $latency)}]
    }
  }
  if {![llength $early]} {
    return
  }
  lassign $split_cell split_master split_delay
  if {[llength $early] > 8 || $room < $split_delay} {
    lappend skipped [format "%s %s: %d early sinks, need %.3f ns, room %.3f ns" $name $node [llength $early] $need $room]
    return
  }
  set xs {}
  set ys {}
  set iterms {}
  foreach id $early {
    set iterm [odb::dbITerm_getITerm $block $id]
    lappend iterms $iterm
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set split [new_cell $split_master clock_skew [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
  [$split findITerm A] connect [[lindex $iterms 0] getNet]
  set output [[$split findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [delay_chain [expr {$need - $split_delay}] [expr {$room - $split_delay}]] chain total
  insert_chain [$split findITerm A] $chain
  foreach id $early {
    dict set latency_of $id [expr {[dict get $latency_of $id] + $split_delay + $total}]
  }
  incr delayed_sinks [llength $early]
  puts [format "balance: %s %s: %d early sinks on a shared leaf, need %.3f ns, room %.3f ns, %s" $name $node \
    [llength $early] $need $room [join [concat [list "$split_master beside them"] $chain] " + "]]
}

# The worst setup slack of the paths that a sink's cell launches
# Delaying a sink's clock takes the same time from every path that its cell launches:
# in run 011 the stage delayed the flops that drive five clock gate enables by up to
# 0.63 ns, and those paths missed by 0.310 ns. A sink may take delay only up to this
# slack less the timing repair's setup margin.
proc launch_slack {iterm} {
  set worst ""
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One balancing round over every clock, on the timer's latencies
proc balance_round {windows} {
  global caps read_lead slack_margin latency_of least most tree_roots inserted
  set before $inserted
  foreach {name cap} $caps {
    lassign [dict get $windows $name] floor ceiling
    set sinks [balance_sinks $name]
    set latency_of [dict create]
    set least [dict create]
    set most [dict create]
    set held 0
    foreach entry $sinks {
      lassign $entry iterm latency
      dict set latency_of [$iterm getId] $latency
      dict set least [$iterm getId] $floor
      set top $ceiling
      set slack [launch_slack $iterm]
      if {$slack ne "" && $latency + $slack - $slack_margin < $top} {
        set top [expr {max($latency, $latency + $slack - $slack_margin)}]
        incr held
      }
      dict set most [$iterm getId] $top
    }
    puts "balance: $name, $held sinks held below the window's top by the setup slack of the paths they launch"

    # The reorder buffer read clocks stay a lead ahead of their capture flops
    # A capture flop's floor rises to the read clock's latency plus the lead and 0.15 ns
    # for the steps of the delay cells, where that lies in the window; a read clock may
    # take delay up to the lead below its earliest capture flop.
    if {$name eq "core_clk"} {
      foreach read [read_clocks] {
        lassign $read clock captures
        if {![dict exists $latency_of [$clock getId]]} {
          continue
        }
        set clock_latency [dict get $latency_of [$clock getId]]
        set first 1e9
        foreach capture $captures {
          if {[dict exists $latency_of [$capture getId]]} {
            set first [expr {min($first, [dict get $latency_of [$capture getId]])}]
          }
        }
        dict set most [$clock getId] [expr {max($clock_latency, min($ceiling, $first - $read_lead))}]
        set capture_floor [expr {max($clock_latency, $floor) + 0.15 + $read_lead}]
        if {$capture_floor <= $ceiling} {
          foreach capture $captures {
            if {[dict exists $least [$capture getId]]} {
              dict set least [$capture getId] [expr {max($floor, $capture_floor)}]
            }
          }
        }
        puts [format "balance: %s read clock %.3f ns, capture flops from %.3f ns, read clock up to %.3f ns" \
          [[$clock getInst] getName] $clock_latency $first [dict get $most [$clock getId]]]
      }
    }
    build_tree $sinks
    foreach root $tree_roots {
      balance_node $name $root
    }
  }
  return [expr {$inserted - $before}]
}

# Step 1: clean-up on the extraction of the previous stage
balance_report before
repair_clock_slew 10.0
global_route -start_incremental
set snapshot [eco_snapshot]
set split_count [split_slow_leaves $slew_limit $slew_reach]
set removed [remove_slew_chains]
set moved [relocate_detours $min_detour]
incr removed [remove_slew_chains]
set written 0
if {$split_count + $moved + $removed > 0} {
  protect_macro_pins balance_cleanup
  eco_route $snapshot 8_3_balance_cleanup "balance: clean-up"
  set written 1
  write_db $build/8_3_balance.odb
  eco_extract $build/8_3_balance.odb $build/8_balance
  balance_report "extracted after the clean-up"
  repair_clock_slew 10.0
}

# Step 2: the window of each clock ends below its latest sink after the clean-up
set windows [dict create]
foreach {name cap} $caps {
  set sinks [balance_sinks $name]
  set latest [lindex $sinks end 1]
  set floor [expr {$latest - ($cap - $margin)}]
  set ceiling [expr {$latest - $top_margin}]
  dict set windows $name [list $floor $ceiling]
  puts [format "balance: %s window %.3f to %.3f ns" $name $floor $ceiling]
}
set inserted 0
set delayed_sinks 0

# Up to three rounds on the timer's estimates, then up to two on the extraction after
# each route
# The new nets have no extraction, and the timer takes their pins' load alone.
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental
  set snapshot [eco_snapshot]
  set pass_inserted 0
  set rounds [expr {$pass == 1 ? 3 : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set skipped {}
    set count [balance_round $windows]
    incr pass_inserted $count
    puts "balance: pass $pass, round $round, $count cells inserted"
    balance_report "estimate after pass $pass, round $round"
    if {$count == 0} {
      break
    }
  }
  foreach item $skipped {
    puts "balance: left as it is: $item"
  }
  if {$pass_inserted == 0} {
    break
  }
  protect_macro_pins balance_$pass
  eco_route $snapshot 8_3_balance_$pass "balance: pass $pass"
  set written 1
  write_db $build/8_3_balance.odb
  eco_extract $build/8_3_balance.odb $build/8_balance
  balance_report "extracted after pass $pass"
}
puts "balance: $inserted cells inserted, $delayed_sinks sink delays"

# A stage that changed nothing still leaves its outputs
if {!$written} {
  write_db $build/8_3_balance.odb
  foreach corner $corner_names {
    file copy -force $build/${source_spef}_$corner.spef $build/8_balance_$corner.spef
  }
}
repair_clock_slew 10.0
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

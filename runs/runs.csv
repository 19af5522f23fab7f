run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,1fdc1ce,synthesis,,,,,,,"RESEQ_WINDOW 16/32/48/64 gives 25,589/27,082/29,287/29,745 logic cells; 64 chosen"
002,07000c7,placement,-4.79,-76.8,,0,,,"window 32 netlist; core_clk +0.93; txd outputs against ideal forwarded clocks"
003,157bc36,placement,-4.965,-71.38,,0,,1554777,"window 64; core_clk +0.97, TNS 0; every other internal group met; txd outputs against ideal forwarded clocks; 54% utilization"
004,80f2171,clock tree,+0.701,0,+0.065,,,1618108,"first tree; core insertion 3.488 ns, skew 0.849 ns; rob read clock 0.178 ns after its capture flops; rx_clk_a1 2.268 ns after its pad"
005,7e4a7cf,clock tree,+0.295,0,+0.053,,,1637838,"split clock gates, buffered rx roots, balancing; core insertion 3.333 ns, skew 0.590 ns; rx 1.719 ns, skew 0.375 ns; transmit window +1.06 ns"
006,7e4a7cf,GDS,+0.086,0,+0.039,0,0,,"global route 15.6% use, 0 overflow; set_max_delay crossings -0.20 ns at global route; detailed route 0 violations; antennas 0 after two rounds; seal ring and metal fill"
007,29bf704,GDS and whole sign-off,-0.160,-0.160,-0.040,0,6,778717,"frozen RTL; fitted wire model; global route 15.9% use, 0 overflow; detailed route 0 violations; antennas 0; own Activ, GatPoly and metal fill; txd outputs -1.66 ns; two clock nets left open by the antenna reroute"
008,11072ea,GDS and whole sign-off,+0.100,0,-3.374,0,0,788535,"repair on extracted wires in the chain with full reroutes; no open; LVS clean; txd window +0.66 ns; func hold +0.012 ns; shift hold -3.37 ns from lane data inputs; 29 slew and 10 capacitance misses; core skew 0.888 ns (extracted)"
009,7023d29,GDS and whole sign-off,+0.092,0,-2.253,0,0,798184,"RTL holds lane data inputs low in shift; final-wire repair and timing repair on the final wires in the chain; no open; LVS and DRC clean; func setup +0.092 and hold +0.041 ns; clock slew 139 ps; 1 slew and 0 capacitance misses; shift hold -2.25 ns from los and spi_mosi; unbounded scan link into the port A dividers; core skew 0.805 ns"
010,c722838,GDS and whole sign-off,+0.097,0,-0.022,0,0,796814,"first single make signoff from a clean clone; RTL holds los and spi_mosi low in shift: shift hold +0.047 ns; no slew or capacitance miss; func hold -0.022 ns at one SRAM input; clock slew 180 ps at 5 pins; one unlisted los synchronizer; core skew 1.284 ns, insertion 3.893 ns"
011,172a2b1,GDS and whole sign-off,-0.310,-0.853,+0.008,0,0,812396,"run 010's database from the final-wire repair on; clock balancing stage (19 slew buffers removed, 1,120 delay cells); timing repair stopped by RSZ-0074; func setup -0.310 ns on five clock gate enable paths; hold met; core skew 0.610 ns, insertion 3.601 ns; lane skew 0.426 ns; clock slew 179 ps at 2 pins"
012,8dde0e6,GDS and whole sign-off,+0.181,0,+0.043,0,0,796329,"run 010's database from the final-wire repair on; balance stage cleans the tree up (2 slow pins split, 74 tree buffers moved, 23 chained slew buffers removed) and delays the highest early node (169 cells); func setup +0.181 ns, hold +0.043 ns; core skew 0.538 ns, insertion 3.485 ns; lane skew 0.405 ns; a0 tree 2.360 ns; clock slew 159 ps at one reference-clock pin"
013,79b3f3c,GDS and whole sign-off,+0.181,0,+0.040,0,0,796411,"as run 012, with slow clock pins of every clock split onto sibling buffers with their neighbours (4 buffers); func setup +0.181 ns, hold +0.040 ns; clock slew 144 ps; core skew 0.534 ns, insertion 3.481 ns; lane skew 0.420 ns; a0 tree 2.374 ns (open); every signoff check passes but the top_layer tool row once the two closed pending rows are removed"
014,281954e,GDS and whole sign-off (release 1.0),+0.181,0,+0.040,0,0,796411,"release run: one make signoff from a clean clone, every stage from synthesis; SIGNOFF OPEN, 28 checks passed, routing open under the top_layer tool row; figures equal run 013's; clock report fails lane a0's tree (2.374 ns against 2.0)"
015,281954e,balance stage (stopped; placement change not landed),-0.728,,-0.488,0,,,"lane 0 receive registers locked in the south band and the rest placed again (-skip_initial_place); receive trees closed in the balance stage's measure (a0 1.787 ns, against 2.660 in run 014) but core skew 0.986 ns against 0.6 after its first pass; stopped, change not in the flow; wns and hold are the touchup stage's"
016,e168013,GDS and whole sign-off (from run 014's detailed route),+0.159,0,+0.036,0,0,797182,"clock slew repair by groups of close slow pins, half way on far ones; the clock tree stage's database equals run 014's, so run 014's detailed-route database was taken on from the repair stage; SIGNOFF OPEN, 28 passed, routing open under the top_layer tool row; a0 tree 2.145 ns (run 014: 2.374), core insertion 3.354 ns, skew 0.521 ns; clock report fails a0's tree"
017,e168013,GDS and whole sign-off (release 1.1),+0.159,0,+0.036,0,0,797182,"release run: one make signoff from a clean clone of e168013, every stage from synthesis; the databases after the tree stage and both routes equal run 014's, the final database run 016's; SIGNOFF OPEN, 28 passed, routing open under the top_layer tool row; clock report fails lane a0's tree (2.145 ns against 2.0)"
018,e168013,repair stage (placement experiment; touch-up and later not run; not landed),-0.338,,-0.021,0,,,"at the repair stage a0 tree 1.568 ns (run 016: 2.032), core skew 0.768 ns (0.846), b1 tree 1.845 ns (1.481); global route -0.765 ns setup (run 014: -0.731); lane 0 receive registers and clock gates squeezed below the second SRAM row (y up to 827 um) and locked while the rest was placed again; legalized wirelength +5.4%; after the tree stage (placement estimates) a0 latest 1.791 ns (1.896), b0 1.692 (2.132), core skew 0.823 ns (0.675); patch in runs/018_place_squeeze.patch"
019,ec19b67,global route (stopped),,,,,,,"release-run attempt of the squeeze in the flow (RX_SQUEEZE_BOXES): placement and tree-stage databases equal run 018's; stopped during global routing once run 018's databases showed rx_clk_b1's tree reaching a scan lockup latch at the core's lower edge"
020,6d69ce9,GDS and whole sign-off,-0.074,-0.074,+0.041,0,1,797170,"one make signoff from a clean clone: lane 0 receive registers drawn below the lane 1 replay SRAMs, lockup latches beside their launching flop, capture-flop pull clear of the halos; clock report passes (receive trees 1.366 to 1.575 ns, a0 1.544; core insertion 3.351 ns, skew 0.560 ns); signoff slack fails: func setup -0.074 ns on one rx_clk_b1 to tx_clk_b crossing (set_max_delay 8.0), shift output setup -0.048 ns on b1_txd; SIGNOFF FAIL, 23 passed; also failed: clocks (shift port-register skew 1.224 ns), gatesim (test=lanes and test=resets at seed 3 on the final netlist) and drc (M2Fil.h, one 800 um window under 25% Metal2 coverage); LVS 24 of 24; power 112.3 mW"
021,5ffad3e,GDS and whole sign-off,+0.058,0,+0.041,0,0,797215,"release 1.2: make signoff in a clean clone of 5ffad3e on run 020's databases up to the timing stage (inputs unchanged); new last-fix stage: 8 port B transmit drive registers one clock tree level up, 2 far-load buffers; metal fill passes on narrow gaps (Metal2 window 23.1% -> 29.6% on run 020's layout); bench far end opens ACK timers only for frames still expected; func setup +0.058 ns, shift +0.080 ns, hold +0.041 ns; shift port-register skew 1.103 ns; clock report passes; SIGNOFF OPEN, 27 passed, open: routing (tool row); LVS 24 of 24, DRC 3 of 3, gatesim 20 of 20; every project check passes; power 112.3 mW"
023,dc4e109,route (stopped),,,,0,,,"release 1.3 candidate, make signoff in a clean clone into an empty folder; global route 0 overflow (16.85%), detailed routes and repairs clean up to the final-wire repair; stopped there when the machine it ran on was replaced, with its build folder"
024,370ad89,GDS and whole sign-off (trial),+0.100,0,+0.041,0,0,806058,"release 1.3 candidate from an empty folder on a new machine (OpenROAD 26Q2): the timing stage's repair_timing -setup crashed (signal 11 in Resizer::stitchTrees, buffer removal); continued in its folder with the timing, last-fix and finish stages and the checks of commits 3f9de3d to dca6e58 as the trial of run 026: timing stage -0.155 ns on an rx_clk_a1 to tx_clk_a crossing mended by far-load buffers; first whole signoff run failed clocks (tx_clk_b drive registers 0.760 ns ahead of the mean, 0.6 allowed), electrical (two SRAM data inputs at 0.669 and 0.610 ns against 0.595) and the clock report core skew (0.676 ns); with the last-fix stage of c01a3ca: SIGNOFF OPEN, 27 passed, open: routing (tool row); shift output +0.384 ns, shift port skew 0.923 ns, core skew 0.552 ns, no register moved; revision B made on it: equiv and frozen pass, 29 nets rerouted"
025,7d2c436,detailed route (stopped),,,,0,,,"make signoff of the release and revision B from an empty folder; stopped in the first repair stage once run 024 showed the timing stage crash, which it would have met with the same inputs"
026,18a51b9,GDS and whole sign-off,+0.100,0,+0.041,0,0,806058,"release 1.3 and revision B (release 1.4): make signoff in a clean clone of 18a51b9 into an empty folder, fast-forwarded to 6362fcb and 7c3ed01 in global routing, to c01a3ca in the first repair and to dca6e58 in the final-wire repair, each before the run reached a stage or check that the commit changes; every database, the GDS and revision B equal to the trial of run 024, byte for byte; release: SIGNOFF OPEN, 27 passed, open: routing (tool row), signoff: dulnain PASS every check, figures as the trial; revision B: SIGNOFF OPEN, 28 passed (lock not applicable in the clone), open: routing (tool row), frozen and equiv pass, 29 nets rerouted, signoff: dulnain_b PASS every check; signoff: PASS every check"
027,8eb346f,GDS and whole sign-off (trial),-0.024,-0.024,+0.039,0,0,813982,"trial of release 1.5's stage changes: make signoff in a clean clone of 8de307b with run 026's synthesis and the 42-group spare placement, restarted at the tree stage (38ba493) and at global route (b1f3a51, after a 1.0 ns slew limit there stopped the repair's global route on congestion, GRT-0232), fast-forwarded to 8eb346f before revision B and the checks; tree stage: 11 and 5 delay buffers on tx_clk_b and tx_clk_a, drive branches 0.219 and 0.295 ns ahead of their clocks' means; balance stage alone brought core skew to 0.543 ns, no leaf delayed later; last-fix stage: 1 delay cell on port B (0.435 ns ahead), 0 SRAM inputs, 28 far-load buffers; SIGNOFF FAIL: antenna (far_load_buf_13_net, ratio 202.43), slack (-0.024 ns on an rx_clk_a1 to tx_clk_a crossing, _32340_ sg13g2_nand2_2 on 274 fF); open: routing (tool row); shift output +0.007 ns, shift port skew 1.153 ns; clock-pin slew 127.7 ps typical; core skew 0.546 ns; every project check on the release passed"
027,b41dd9c,last-fix stage again and whole sign-off (trial),+0.228,0,+0.035,0,0,,"run 027's timing database through the last-fix stage of b41dd9c (far loads found by each weak driver's own slack, antennas in up to three rounds) and the finish stage: 29 far-load buffers, _32340_ buffered, 0 antenna nets; whole signoff run: every antenna and slack item passed, FAIL only on the two signoff/pending rows of the first sign-off (since removed); DRC 3 of 3, LVS 24 of 24; revision B and the project checks not run on it"
028,1832cec,GDS and whole sign-off,-0.160,,-0.032,0,0,828333,"release 1.5 from the repaired RTL (e9dd4ad); SIGNOFF FAIL: slack (shift output -0.160 ns, hold -0.032 ns), clocks (150.56 ps typical), constrained (SPI loop cut, passes with 7daa13b); open: routing (tool row); func setup +0.017 ns slow; core insertion 3.629 ns; clock_report and utilization fail"
029,850acd6,stopped in the touchup stage,,,,0,,,"release 1.6 RTL of 1eb640d with the detour rule in the eco and touchup stages (0 detours in both) and port B's tree window not inverted (tx_clk_b mean 1.262 ns, branch 1.063 to 1.134 ns); starting utilization 53.6% on the fixed die; stopped when the chip bench (reseq, errors) and the port unit bench (wrap_hold) found the released-charge range and the recovery watches reopening after the 8-bit wrap in that RTL, repaired in 968497d"
030,0bf76cd,GDS and whole sign-off,+0.220,0,+0.036,0,0,831714,"release 1.6 from synthesis of 968497d; last-fix stage stopped on RSZ-3017 at u_scan_out0 and ran again with 0bf76cd; whole signoff run on final.odb/final.gds: SIGNOFF OPEN, 27 passed, open only routing top_layer (tool row); func setup +0.327/+0.978/+1.115 ns, shift +0.220 ns, hold +0.036 ns fast; DRC 0, LVS 24 of 24, power 114.96 mW, IR 0.40%; project checks pass but utilization (53.6%, FAIL); core insertion 3.458 ns and skew 0.556 ns by the clock report (timing stage's 3.610 ns counted from the port)"
031,6bc3120,GDS and whole sign-off,+0.289,0,+0.009,0,0,798040,"release 1.7 (credit rewind) from synthesis; floorplan 52.4% with shared tie cells; attempts 1 and 2 stopped on the unregistered empty flag, long tie nets and a clock buffer at an SRAM origin; attempt 3 from the tree stage at 7747d43, last-fix stage run again at 7fe5c82 (scan-out wire of link_slot0[9], crossing -0.368 ns) and at 6bc3120 (transmit output far loads: shift -0.619, func -0.202 ns; clock sink 157 ps typical); whole signoff: SIGNOFF OPEN, 27 passed, slack 36 of 36 (func +0.289/+0.812/+0.974 ns, shift +0.285 ns, hold +0.009 ns fast), clocks 28 of 28, DRC 3 of 3, LVS 24 of 24, mutants 28 of 30, power 113.15 mW, IR 0.42%, open routing top_layer (tool row); clock_report core skew 0.627 ns with SRAM pins (miss, 0.6); edge_gatesim passes at 83a6640"
032,eba2b1d,GDS and partial sign-off,-0.547,-3.175,+0.039,0,0,,"trial of the kit-rule mends on release 1.7 RTL from an empty build folder: core ring 13 um lines 5 um apart (TM2.bR), antenna diodes kept beside SRAM pins after every stage; kit_rules TM2.bR pass on the final GDS, strict antenna deck no item; DRC 3 of 3; signoff --only decks,routing,antenna,slack,clocks: LVS 24 of 24, antenna pass, routing open on top_layer (tool row), slack FAIL (func -0.547 ns rx_clk_a1 to tx_clk_a crossing, shift output -0.540 ns a1_txd[1]), clocks FAIL (tx_clk_a port skew 1.036 ns, scan_clk 1.601 ns); not a release"
033,a30c34e,drive stage and GDS from run 032 and partial sign-off,+0.079,0,+0.042,0,,,"run 032 continued from its last-fix database by the new drive stage (port A transmit drive chain cell 245 um from its root put back, 8 drive registers back on their leaves, a detour cell pair moved 210 um back to its drivers and loads, 7 ramp buffers removed, 1 weak gate buffered) and the finish stage; signoff --only slack,clocks,routing,antenna: slack 36 of 36 (func +0.079 ns slow, hold +0.042 ns fast, shift output +0.481 ns), clocks 28 of 28 (tx_clk_a port skew 0.314 ns, scan_clk 0.635 ns), antenna pass, routing open on top_layer (tool row); DRC 3 of 3, LVS 24 of 24, 18 more groups pass (power 113.01 mW, IR 0.42%); kit_rules pass (TM2.bR, strict antenna no item); clock_report pass (core skew 0.524 ns); whole signoff not run; not a release"
034,40e6e83,GDS from an empty build folder and partial sign-off,+0.079,0,+0.042,0,,,"release 1.7 RTL with both kit-rule mends and the drive stage: make synth cts finish NUM_CORES=8 at 40e6e83 into an empty build folder; every stage figure equals runs 032 and 033 and the routed picture is run 033's byte for byte; signoff --only slack,clocks,routing,antenna: slack 36 of 36 (func +0.079/+2.625/+2.698 ns, shift output +0.481 ns, hold +0.042 ns fast), clocks 28 of 28 (tx_clk_a 0.314 ns, scan_clk 0.635 ns), antenna pass, routing open on top_layer (tool row); bench 21 of 21, coverage, mutants 28 of 30 on its synthesized netlist; kit_rules TM2.bR pass; clock_report pass (core skew 0.524 ns); utilization 52.4%, top_layer, spares, capture_table, scan_shift, reset_xsim, views_set pass; in further runs of their own: 18 groups (power 113.01 mW, IR 0.42%), DRC 3 of 3, LVS 24 of 24, gatesim 24 of 24 pass, goals judged only by a whole run; kit_rules strict antenna no item, pad_check, current_density, power_groups, pad_sheet, edge_gatesim pass; whole signoff as one run not run; not a release"

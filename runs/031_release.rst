Run 031: release 1.7 layout
===========================

Run 031 lays out release 1.7 from synthesis: the RTL with the credit rewind (the FCT's empty
bit and the rewind in ``dist``, 68eba7c and d71bbf3) and the floorplan's shared tie cells. It
is ``make synth place cts route_global route finish NUM_CORES=8 RUN_NAME=031`` in a clean clone
into an empty build folder. It was started three times. The first two attempts stopped on the
faults below, and the third runs from the tree stage at 7747d43 on the second attempt's
placement (no input of the synthesis and placement stages differs between 5eee247 and
7747d43).

The third attempt ran to the end of the last-fix stage, which left one crossing at -0.368 ns
(below). The last-fix stage was run again from the timing stage's database with that fix
(7fe5c82), then the finish stage. A whole sign-off on that database found three more misses
(below), so the last-fix stage ran a third time with their fixes (6bc3120), then the finish
stage, and the whole sign-off and the project's checks ran on the result with the tree at
6bc3120. The layout is therefore the one ``make`` builds at 6bc3120 from run 031's timing
stage database, and not one ``make signoff`` from an empty folder.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt, commit
     - What stopped it
     - Cause
     - Fix
   * - 1, 337e29d
     - Global route: ``core_clk`` setup -1.968 ns at the slow corner (run 030: -0.527 ns), at
       the clock gate enable and ``reply_pending`` of port B's lane 1 transmit command
     - The reorder buffer's empty flag was a comparison of both lane FIFOs' pointers, and it
       fed each lane's level comparison and command launch across the port
     - The flag is a register (d71bbf3); it lags the pointers by a cycle, and R never moves
       while both FIFOs are empty
   * - 1, 337e29d
     - Tie nets up to 1.8 mm long at placement, pins of two SRAMs on one tie net, SRAM pins up
       to 1.74 mm from their tie
     - The floorplan split the tie nets in name order across instances
     - SRAM pins in edge order within 20 um, bits of one register together, and the flops'
       ties regrouped by location after global placement (5eee247)
   * - 2, 5eee247
     - Global route: ``core_clk`` hold -0.52 ns at the slow corner on port A's queue SRAM
       address pins after repair (run 030: +0.102 ns); stopped in the first detailed route
     - The tree stage put the delay buffer of the SRAM's early clock pin at the macro's origin
       (360, 998 um). With the macro mirrored, its ``A_CLK`` lies on the far edge (726, 1161
       um); the ``sg13g2_buf_1`` drove 0.329 pF around the macro with a 2.07 ns slew and
       took 1.89 ns
     - Early-sink buffers and the balance stage's delay chains start at the sink pin
       (7747d43); core clock skew after balancing 0.558 ns, against 0.649 ns in attempt 2

Tool lines from attempt 2's global route (``estimate_parasitics -global_routing``, slow
corner)::

    2    0.329    2.066    1.886    4.697 ^ clock_balance_1_11212553/X (sg13g2_buf_1)
                  2.790    0.196    4.893 ^ u_core.u_port_a.u_vcq.u_ram.u_mem/A_CLK
                                    -0.520   slack (VIOLATED)

Utilization
-----------

The floorplan database starts at 52.4% (``make utilization``: 633,904 um2 of cells and
878,900 um2 of SRAMs on the fixed 2,887,990 um2 core), against 53.6% in run 030. 4,621 tied
pins each had a 7.26 um2 tie cell (2,174 resets of flops without reset, 2,032 SRAM test and
mask pins, 395 clock-gate test enables and a few others). A tie cell now drives up to eight
neighbouring pins, the limit that the spare groups keep: the floorplan makes 1,119 tie
cells, and 726 remain once the scan swap has taken out the 393 that held clock-gate test
enables alone. The RTL change takes 62 flops out (6,443 against 6,505). Synthesis settings were
measured as well on release 1.6's RTL (floorplan figure with a tie cell a pin): ABC's area
mapper gave 52.8% but cut the core clock's placement slack to +0.08 ns, and ``map -a`` gave
53.3%; neither is used.

Stages of the third attempt
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 031
     - Run 030
   * - Floorplan
     - 633,904 um2 of cells, 52.4% with the SRAMs
     - 667,650 um2, 53.6%
   * - Placement
     - worst setup -5.669 ns, total -90.685 ns (the transmit outputs against ideal
       forwarded clocks)
     - -6.257 and -91.186 ns
   * - Tree stage
     - core clock skew after balancing 0.558 ns (earliest 2.767, latest 3.324 ns)
     - 0.574 ns
   * - Global route
     - 0 overflow, 15.65%; ``core_clk`` setup -0.413 ns and hold +0.088 ns slow, hold
       +0.016 ns fast; path-delay group -1.533 ns
     - 0 overflow, 15.71%; -0.527, +0.102 and -0.015 ns; -0.13 ns
   * - First detailed route
     - 0 violations, 10 nets over the antenna rules (repaired in the eco stage)
     - not in its record
   * - Eco stage, routed wires
     - worst setup -1.543 ns, hold -0.057 ns
     - -0.106 and -0.070 ns
   * - Touchup stage, final wires
     - worst setup -1.600 ns, hold -0.338 ns; 0 nets over the antenna rules after its last
       route
     - -0.480 and -0.142 ns
   * - Balance stage
     - core clock skew 0.552 ns (2.988 to 3.540 ns) on the extracted wires, 41 min
     - not in its record
   * - Timing stage, two rounds
     - worst setup -1.814 ns, hold +0.041 ns; setup repair stopped in both rounds on
       ``RSZ-0074`` at five drivers of the crossing below, each held and repaired again
     - not in its record
   * - Last-fix stage, first run (7747d43)
     - worst setup -0.368 ns, hold +0.035 ns; 42 far-load buffers, 0 router violations and 0
       antenna nets
     - +0.228 ns (run 027's trial)
   * - Last-fix stage again (7fe5c82)
     - worst setup +0.287 ns, hold +0.036 ns (the flow's two-corner view); 43 far-load
       buffers, 0 router violations, 0 antenna nets, 16 min
     -

The worst setup path from global route on is one crossing: from port A's lane 1 receive
link slot (``rx_clk_a1``) to its transmit CRC and byte registers (``tx_clk_a``), held to
8.0 ns by ``set_max_delay``. Placement put that lane's transmit logic on both sides of port A's
queue SRAM, and two weak cells drive loads across the macro, which the routes pass around
(attempt 3's global route, slow corner)::

    1    0.278    3.592    2.663    7.373 ^ _33214_/Y (sg13g2_xnor2_1)
    1    0.138    2.459    2.078    8.425 v _31883_/Y (sg13g2_nand4_1)
                                    -1.533   slack (VIOLATED)

``_33214_`` stands at (511, 998) um and its load at (612, 1206) um, below and above the SRAM
(y 1024 to 1161 um). The repairs of the eco, touchup and timing stages see these wires as
straight and leave them. The last-fix stage buffers the far loads of drive-1 and drive-2
cells more than 150 um away and took both, with 40 more.

Its first run left every missing path of the crossing at one startpoint, ``link_slot0[9]`` of
lane a1's receiver, down to -0.368 ns. The path to ``check16[13]`` of lane a1's transmitter (slow corner, final extraction)::

    4    0.233    0.752    0.841    0.841 ^ u_core.u_port_a.u_lane1.u_rx.link_slot0[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
                                     7.837   data arrival time
                                    -0.261   slack (VIOLATED)

The register is the last of a scan chain and also drives the crossing's logic beside it. Its
Q net runs 920 um to ``u_scan_out0`` near the pads. The stage's far-load rule chose that net
but the resizer refused the buffer, because ``u_scan_out0`` is dont_touch
(``RSZ-3006: Failed to insert buffer before loads``), as it had in run 030, where it stopped
the stage. The stage now frees the scan-out buffers while it buffers far loads, as the
design repair already did (7fe5c82), and ``far_load_buf_34`` now drives the scan-out wire.
The crossing's worst path is then +0.335 ns.

Sign-off of the first finish
----------------------------

The whole sign-off started on the first finished database (last-fix stage at 7fe5c82) and
was stopped once its timing and clock groups had reported, because they named three misses
that the last-fix stage could mend:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``output_setup``, ``shift``, slow
     - -0.619 ns at ``a0_txd[3]``
     - Lane a0's drive register ``fall_state[3]`` also fed the scan input of lane a1's drive
       register 760 um away: 389 fF on its Q, 1.145 ns. The far-load rule saw no transmit
       output path, since the stage makes them false.
   * - ``output_setup``, ``func``, slow
     - -0.202 ns at ``a0_txd[0]``
     - ``_53831_`` (``sg13g2_xnor2_1``) drove the scan-out multiplexer of ``a0_txd[0]``,
       placed beside ``u_scan_out0`` 390 um away: 119 fF, 0.96 ns.
   * - Clock-pin slew, typical
     - 157.12 ps against 150 ps at ``command[20]`` of port B lane 1's transmitter
     - Its leaf buffer, the only load of that gated branch, stood 225 um away across lane
       b1's replay SRAM (194 ps at the slow corner in the flow's own extraction).

The last-fix stage now buffers, beside the driver, every load more than 150 um away of a
drive-1 or drive-2 cell within four cells of a transmit pad (five buffers here), and puts an
``sg13g2_buf_8`` at the middle of each group of clock sinks over 0.17 ns at the slow corner
(two here: ``command[20]`` and the clock gate ``_60274__copy_4``, whose pin read 0.430 ns)
(6bc3120). It ran again from the timing stage's database, then the finish stage, and the
whole sign-off ran on that result.

Sign-off
--------

The whole ``signoff run --record -j 8`` on the final database (tree at 6bc3120) and the
project's checks gave:

.. list-table::
   :header-rows: 1

   * - Group or check
     - Result
   * - design, size, structure, equiv, antenna, placement, crossings, parasitics, electrical,
       corners, bench, lvs, exceptions, clocks, constrained, sdc, power, ir, coverage, macros,
       gatesim, rtl
     - PASS (LVS 24 of 24, equivalence 7 of 7, gate-level 24 of 24, clocks 28 of 28 with the
       typical clock-pin slew at 115 ps and the port-register skew at 0.826 ns, power 113.15 mW,
       IR drop 0.42%, coverage 99.2% of lines and 98.2% of branches by the chip bench alone)
   * - slack
     - PASS 36 of 36: ``func`` setup +0.289 / +0.812 / +0.974 ns (slow, typical, fast),
       ``shift`` setup +0.285 ns slow, hold +0.009 ns (``func``) and +0.009 ns (``shift``) at
       the fast corner, both at ``current_byte1[2]`` of lane a1's transmitter
   * - routing
     - OPEN, 5 of 6: ``top_layer`` counts the bond-pad ports on TopMetal2 (the 'tool:' row of
       ``signoff/pending``, unchanged with signoff 1.6d)
   * - drc
     - PASS 3 of 3
   * - mutants
     - PASS 2 of 2: 28 of 30 killed, control 100%; the survivors are the two of earlier
       releases, and ``credit_exact`` kills the third of 385f477's run
   * - goals; levels, faults, record, lock
     - PASS; not applicable (``lock`` passed 2 of 2 in the project's checkout)
   * - verdict
     - ``SIGNOFF OPEN dulnain (not signed off): 27 passed; open: routing``
   * - ``scan_shift``, ``reset_xsim``, ``utilization`` (52.4%), ``top_layer``, ``views_set``,
       ``spares``, ``capture_table`` (81.4 um), ``pad_sheet``, ``current_density``,
       ``pad_check``, ``power_groups``
     - PASS
   * - ``edge_gatesim``
     - FAIL in the whole run (the Verilator build took over its 1800 s limit); PASS when run
       again with the build's own limit (83a6640): every edge-case test of the first entry at
       every start on the final netlist
   * - ``clock_report``
     - FAIL: ``core_clk`` skew with SRAM pins 0.627 ns at the slow corner, against 0.6 ns
       (insertion 2.836 to 3.464 ns)

The clock report's miss comes from the last-fix stage's own clock sink buffer. ``command[20]``
of port B lane 1's transmitter, the only sink of its leaf buffer, now sits behind an
``sg13g2_buf_8`` and is the latest core clock sink by 0.076 ns (3.616 ns against 3.540 ns for
the next, in a timing run on the report's slow extraction); without it the registers span
0.552 ns. The slew limit and the skew target both bind on that pin, and moving the leaf
buffer beside its sink, in place of adding a stage, would meet both. That needs another
last-fix and finish run and another whole sign-off, which did not fit.


What went unchecked
-------------------

The hold figure of the touchup stage (-0.338 ns) was not traced to its endpoint; the timing
stage ended at +0.041 ns. The layout was not rebuilt by one ``make signoff`` from an empty
folder at 6bc3120.

Run 031: release 1.7 layout
===========================

Run 031 lays out release 1.7 from synthesis: the RTL with the credit rewind (the FCT's empty
bit and the rewind in ``dist``, 68eba7c and d71bbf3) and the floorplan's shared tie cells. It
is ``make synth place cts route_global route finish NUM_CORES=8 RUN_NAME=031`` in a clean clone
into an empty build folder. It was started three times. The first two attempts stopped on the
faults below, and the third runs from the tree stage at 7747d43 on the second attempt's
placement (no input of the synthesis and placement stages differs between 5eee247 and
7747d43).

The third attempt had reached the balance stage when this record was written, and was stopped
there, so that the machine was left to the repository's own checks. Its databases up to the touchup stage
(``8_3_touchup.odb``) are kept in its build folder outside the repository. No whole sign-off ran on release 1.7's layout.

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

The worst setup path from global route on is one crossing: from port A's lane 1 receive
link slot (``rx_clk_a1``) to its transmit CRC and byte registers (``tx_clk_a``), held to
8.0 ns by ``set_max_delay``. Placement put that lane's transmit logic on both sides of port A's
queue SRAM, and two weak cells drive loads across the macro, which the routes pass around
(attempt 3's global route, slow corner)::

    1    0.278    3.592    2.663    7.373 ^ _33214_/Y (sg13g2_xnor2_1)
    1    0.138    2.459    2.078    8.425 v _31883_/Y (sg13g2_nand4_1)
                                    -1.533   slack (VIOLATED)

``_33214_`` stands at (511, 998) um and its load at (612, 1206) um, below and above the SRAM
(y 1024 to 1161 um). The repairs of the eco and touchup stages see these wires as straight
and leave them; the last-fix stage buffers the far loads of drive-1 and drive-2 cells over
150 um away, which takes both (308 and 226 um), but it was not reached. Run 030 had the same
kind of path at -0.13 ns at global route.

What went unchecked
-------------------

The balance, timing, last-fix and finish stages, the whole sign-off and the project's
layout checks did not run on release 1.7's layout, so none of its timing, DRC, LVS, power or
clock figures exists yet. The hold figure of the touchup stage (-0.338 ns) was not traced to
its endpoint.

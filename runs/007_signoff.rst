Frozen RTL to GDS, and the second whole sign-off
================================================

Run 007 built the frozen RTL (commit 5e435da, with the lane flags of commit 5e435da) from
synthesis to GDS at eight threads, with the flow of commit 29bf704, in its own folder, and
then ran the whole ``signoff run --record`` on it. It is the first run with the wire model
fitted to the extraction, the clock tree fixes found by the first whole sign-off run, and the
project's own Activ, GatPoly and metal gap fill.

Cause of the setup miss of run 006
----------------------------------

In run 006 the flow read +0.26 ns at global routing on a path that sign-off timed at
-2.74 ns. The cells of that path sit 400 um apart across an SRAM strip, and the router took
the net 1,070 um round on Metal4 and Metal5. A fit of the extracted capacitance of 35,241
routed nets against their length per layer (``scripts/fit_rc.py``, on the DEF and the
nominal SPEF of run 006) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform table (fF/um)
     - Fitted to the extraction (fF/um)
   * - Metal2
     - 0.169
     - 0.141
   * - Metal3
     - 0.183
     - 0.161
   * - Metal4
     - 0.166
     - 0.163
   * - Metal5
     - 0.086
     - 0.188

The resistance fits at 0.44 ohm/um on every layer and 20 ohm a via, where the platform
table has 0.63 to 2.5 ohm/um. ``flow/rc.tcl`` now carries the fitted values, scaled by 1.12
and 0.88 at the slow and fast corners. With them the same path reads -3.09 ns at global
routing, so repair sees it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 60
     - 36,064 cells with buffers; 557,496 um\ :sup:`2` and 6,377 flops after 6,762 buffers are removed
   * - floorplan, grid
     - 33
     - die 2,422 um, core 1,702 um, from the frozen cell area
   * - placement
     - 307
     - 54% utilization, global route estimate 13.9% use, no overflow
   * - clock trees
     - 262
     - core skew 0.536 ns after balancing (placement parasitics, estimate); 138 clock gates
       split into 285 copies; 519 hold buffers; 57% utilization
   * - global route
     - 1,043
     - no overflow, 15.9% use; 748 diodes beside SRAM pins
   * - detailed route
     - 990
     - 0 violations
   * - antennas
     - 461
     - 0 nets left after the rounds
   * - finish
     - 453
     - fill cells, seal ring, kit metal fill, own fill (164 s), GDS

Global route usage after repair, from ``logs/7_route_global.log``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          270911         81957           30.25%             0 /  0 /  0
   Metal3          498459        130163           26.11%             0 /  0 /  0
   Metal4          662523         79313           11.97%             0 /  0 /  0
   Metal5          860282         72946            8.48%             0 /  0 /  0

Worst slack at global routing, from ``reports/7_route_global_timing.rpt`` (fitted wire
model, estimate)::

   clock      corner     setup      hold
   core_clk   slow       -0.27     0.043
   ref_clk    slow        -1.9     0.569
   tx_clk_a   slow       6.861     0.192
   rx_clk_a0  slow       1.916     0.359
   spi_clk    slow       8.205     0.236
   core_clk   fast        3.39     0.012

The ``ref_clk`` miss is the scan link from a lockup latch, opened by ``tx_clk_a``, into the
forwarded clock divider's SCD. With ``scan_en`` low it captures nothing, and its setup in
``func`` is now excepted with that reason; shift mode times it.

Repair on the extracted wires
-----------------------------

The new stage ``make eco`` extracts the routed database with the kit's rules. On this run it
found one setup miss (the divider scan link above, -2.6 ns), hold no worse than -0.040 ns
(116 endpoints inside the 0.05 ns margin), 32 slew, 11 capacitance and 3 fanout misses at the
slow corner. Its detailed route then broke the connectivity of ``core_clk_trunk_4``
(DRT-0206), twice, the second time with the trunk's wide rule taken off, so the stage was
taken out of the chain and the GDS comes from the antenna stage's database. The stage is open.

Whole sign-off
--------------

``signoff run signoff/dulnain.toml --record`` on the run 007 GDS and netlists (signoff 1.6d,
both modes, three corners). The pending list it read was still that of run 006, so the checks
whose misses are gone failed only on those stale rows, which are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 006
     - Run 007
   * - crossings
     - 6,709 unlisted
     - every crossing listed and checked
   * - equiv, rtl
     - scan not declared; 6,231 and 5,672 next states differ
     - pass (6,369 registers, 24 outputs, 2,472 macro inputs)
   * - gatesim
     - 0 of 20
     - every run passes on both netlists
   * - structure
     - 18 lockup latches not allowed
     - pass
   * - setup, func, slow
     - -2.744 ns, 110 endpoints
     - -0.160 ns, 1 endpoint
   * - hold, func, fast
     - -0.064 ns, 15 endpoints
     - -0.040 ns, 30 endpoints
   * - shift
     - removal -3.37 ns; hold -4.62 ns; txd -1.46 ns
     - no removal miss; hold -3.06 ns (lane data inputs); txd -1.54 ns
   * - slew, capacitance, slow
     - 275 and 48 pins (SRAM read data 209 fF)
     - 229 and 9 pins (no SRAM pin)
   * - clock slew at typical; port skew in shift
     - 829 ps; 2.38 ns, 1,205 registers
     - 264 ps; 1.44 ns, 16 registers
   * - routing and LVS opens
     - core_clk_trunk_0
     - core_clk_trunk_4 and core_clk_core
   * - IR drop
     - 0.34% VDD, 0.37% VSS
     - 0.36% VDD, 0.37% VSS
   * - DRC
     - Activ, GatPoly and Metal2 to Metal4 density
     - six Metal3 minimum-area errors (M3.d) at the two broken clock nets; no other marker

The worst func path, from ``timing/func/slow_1p08V_125C/setup.rpt``, is a weak gate left on a
long wire (the repair stage on extracted wires found it and would buffer it)::

     4  234.2188    1.4782    1.1193    1.7301 ^ place10992/X (sg13g2_buf_1)
     1  219.8875    2.7745    2.3066    7.0485 ^ _57855_/Y (sg13g2_nor2_1)
                    0.4127    0.0004    7.7503 ^ u_core.u_port_b.u_lane1.u_tx.ignored_toggle$_DFFE_PN0P_/D
                                       -0.1604   slack (VIOLATED)

The two open clock nets lost a Metal3 segment in the antenna stage's incremental detailed
route, the failure that left ``core_clk_trunk_0`` open in run 006. The routing check on the
detailed-route database (``8_1_route_detail.odb``) finds no open, and on the antenna stage's
database both, with Metal3 minimum-area pieces at the ends of the lost segment. That stage
added 10 diodes on six signal nets and routed again. A trial of the antenna stage with the
wide rule taken off every net first (not in the repository) kept ``core_clk_trunk_4`` whole
but still broke ``core_clk_core``, so the incremental reroute itself, not the rule, loses the
segment. The next step is a check of every clock net's connectivity after each reroute, with
the broken ones unrouted and routed again.

The project's own checks on run 007: scan shift, four-state reset, pad list and utilization
pass; the clock report fails on the port B reorder buffer read clock (0.015 ns late at the
fast corner, placement parasitics, estimate), and current density on Via1 to Via4 stacks up
to 3.6 times their limit (estimate).

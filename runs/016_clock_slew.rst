Runs 016 and 017: clock slew repair by groups, and a fifth attempt at lane a0's tree
====================================================================================

Run 014 (release 1.0) left one target of the project's clock report open: lane a0's receive
tree, 2.374 ns after its clock pad at the slow corner against 2.0 ns. This record covers a
fourth attempt, a change to the clock slew repair (commit e168013, run 016), and a fifth, a
placement experiment taken to the repair stage (run 018, not in the flow).

Cause found in run 014's databases
----------------------------------

Lane a0's latest sinks (``word_slot[25]`` at 2.660 ns from the clock edge in the balance
stage's measure) hang below the tree's clock gate branch, whose root buffer
``clkbuf_0_u_core.rx_clk[0]`` stands at (994, 999) um. In run 014's detailed-route database
the mux's root buffer (``sg13g2_buf_16`` at (825, 779) um) drove eight loads: five receive
capture inverters along the south row (x 452 to 863 um, y 364 um), one more inverter, the
register tree's root and that clock gate branch root. On the extraction of the repair stage
(``make eco``) all eight were over the 0.17 ns slew limit, and ``repair_clock_slew`` put one
``sg13g2_buf_16`` at the middle of their box, (738, 678) um, and moved all eight to it:

.. list-table:: Lane a0's receive root, run 014 (read from ``8_1_route_detail.odb`` and ``8_2_eco.odb``)
   :header-rows: 1

   * - Stage
     - Buffers between the root and the clock gate branch
     - Wire to the branch root
   * - after detailed routing
     - none
     - 389 um (Manhattan, from the root buffer)
   * - after ``make eco``
     - ``clock_slew_buf_23`` at (738, 678) um
     - 577 um from that buffer
   * - after ``make touchup``
     - ``clock_slew_buf_23``, then ``clock_slew_buf_59`` beside it
     - about 580 um from the second buffer

In the final database that path read 0.118 + 0.138 ns for the two slew buffers and 0.316 ns
for ``clkbuf_0_u_core.rx_clk[0]`` driving the long wire, at the slow corner. The repair's
rule for a driver already at the largest size is "a buffer beside the slow pins"; with pins
spread over 542 by 635 um, the middle of their box lies beside none of them.

Attempt 4: a buffer for each group of close slow pins (commit e168013)
----------------------------------------------------------------------

``flow/clock_slew.tcl`` now splits a strong driver's slow pins into groups, merged closest
first while a group's box has a half perimeter of at most 200 um and holds at most 8 pins
(the kit's fanout limit), and gives each group its own ``sg13g2_buf_16``. A group whose
middle lies more than 200 um from the driver gets its buffer half way, as a repeater on the
wire, since a buffer beside a far pin leaves the driver the same wire. The weak-driver case
(clock gates, muxes, pads, dividers: a buffer beside the driver for all its loads) is
unchanged.

The clock tree stage calls the same repair. Run again with the change (8 threads), it wrote
a ``6_cts.odb`` with the same SHA-256 as run 014's (f92939a5ab3e858a...): no strong driver
there has slow pins. Global and detailed routing do not read the script (``flow/route.tcl``
sources it in its repair step only). Run 017 (below) confirmed this from synthesis: its clock
tree, global route and detailed route databases have the same SHA-256 as run 014's. So run 016 is the
chain of run 014 from its detailed-route database on: a clone of e168013, run 014's build
folder up to ``8_1_route_detail.odb`` marked up to date (``make -t``), then
``make signoff NUM_CORES=8 RUN_NAME="run 016" SIGNOFF_FLAGS=--record``, which ran the repair
stage, the touch-up, the balance stage, the timing repair on the final wires, the finish and
every check.

In run 016 the repair stage put four buffers where run 014 had one, at the groups' points,
legalized beside the SRAM rows: the west capture inverters, the east capture inverters, the
register tree root with its inverter, and a repeater to the clock gate branch.

.. list-table:: Clock report on each stage's own extraction (``scripts/clock_report.py`` with the stage's SPEF), slow corner
   :header-rows: 1

   * - Figure
     - run 014 after eco
     - run 016 after eco
     - run 014 after touchup
     - run 016 after touchup
     - run 014 final
     - run 016 final
   * - a0 tree after its pad (2.0 ns)
     - 2.197
     - 2.032
     - 2.431
     - 2.297
     - 2.374
     - 2.145
   * - a0 lane skew (0.5 ns)
     - 0.568
     - 0.527
     - 0.742
     - 0.703
     - 0.420
     - 0.400
   * - core insertion (3.5 ns)
     - 3.452
     - 3.347
     - 3.896
     - 3.797
     - 3.481
     - 3.354
   * - core skew (0.6 ns)
     - 0.949
     - 0.846
     - 1.286
     - 1.187
     - 0.534
     - 0.521

Other figures of the stages (run 014 to run 016): buffers added by the slew repair 18 to 32
in ``make eco`` and 57 to 69 in ``make touchup``; the slowest clock network pin at the slow
corner after ``make eco`` 0.379 to 0.338 ns; the closing setup and hold of the eco stage's
own report -0.452 / -0.150 to -0.393 / +0.006 ns, and of the touch-up -0.545 / -0.408 to
-0.432 / -0.022 ns; after the timing repair on the final wires +0.181 / +0.040 to
+0.159 / +0.036 ns.

Result: lane a0's tree fell by 0.229 ns to 2.145 ns, and the core clock, lane skew and the
other lanes' trees improved or stayed, but the target is still missed. What is left is
distance: the clock gate ``_58933__copy_1`` that clocks the latest sinks stands at (813,
1185) um, above port A's virtual channel queue SRAM, and its leaf drives ``word_slot[25]`` at
(769, 996) um below that SRAM; the pad's core side is at (690, 370) um. The path from the pad
still passes eleven cells in the final database: the pad's buffer, the mux, the root buffer,
the new repeater, three levels of the tree, the clock gate, two levels below it and a slew
repeater (``clock_slew_buf_55``, added by the touch-up) to the far register.

Run 017: the same commit from a clean clone
-------------------------------------------

Run 017 is ``make signoff NUM_CORES=8 RUN_NAME="run 017" SIGNOFF_FLAGS=--record`` in a clean
clone of e168013 into an empty build folder, started beside run 016 (and beside run 018 for
part of the time). It is the release run of release 1.1. Every stage from synthesis, the
views and every check ran in that one invocation, in 18,787 s (5 h 13 min); the stages from
floorplan to GDS took 12,914 s of it, and the whole ``signoff run`` 4,170 s, most of it DRC.

Its databases after the clock tree stage, global routing and detailed routing have the same
SHA-256 as run 014's, and its final database the same as run 016's (f0ebf68850582fe0...).
Its GDS equals run 016's record for record but for the dates in the library and cell
headers (10,569,118 records compared). The sign-off record, the clock report and the pad
sheet repeat run 016's to the last digit, apart from the run name and the report time.

Whole ``signoff run``: ``SIGNOFF OPEN dulnain (not signed off): 28 passed; open: routing``,
with LVS 24 of 24 and DRC 3 of 3; routing is open on its ``top_layer`` item only, under the
tool row. The project's checks in the same run: scan shift, the four-state reset simulation,
utilization, ``top_layer``, the views (every view read back), the pad sheet, current density
and the pad check passed; the clock report failed on lane a0's tree only (2.145 ns), so
``make signoff`` ended with an error.

.. list-table:: Release 1.0 (run 014) and release 1.1 (run 017)
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 017
   * - ``func`` setup, extracted, slow / typical / fast
     - +0.181 / +1.309 / +1.501 ns
     - +0.159 / +1.234 / +1.460 ns
   * - ``shift`` setup, slow
     - +0.437 ns
     - +0.421 ns
   * - hold, worst (fast corner), ``func`` / ``shift``
     - +0.040 / +0.040 ns
     - +0.036 / +0.041 ns
   * - clock-pin slew at the typical corner (150 ps)
     - 144 ps
     - 119 ps
   * - core insertion and skew, slow
     - 3.481 and 0.534 ns
     - 3.354 and 0.521 ns
   * - receive tree after the pad, slow: a0, a1, b0, b1
     - 2.374, 1.446, 1.657, 1.558 ns
     - 2.145, 1.447, 1.657, 1.412 ns
   * - receive lane skew, worst
     - 0.420 ns
     - 0.400 ns
   * - receive window at lane a0's pads, worst hold margin, slow
     - 0.87 ns
     - 1.23 ns
   * - transmit window, worst setup and hold margins, slow
     - 1.03 and 0.70 ns
     - 0.89 and 0.72 ns
   * - reorder buffer read-clock lead, worst (fast)
     - 0.106 ns
     - 0.118 ns
   * - hold buffers, share of cell area
     - 3.83%
     - 3.81%
   * - cell area
     - 796,411 um2
     - 797,182 um2
   * - power (workload, typical)
     - 111.2 mW
     - 111.9 mW
   * - IR drop; static drop from the supply pads, worst rail
     - 0.37%; 0.69%
     - 0.40%; 0.97% (VSS, slow corner)
   * - worst DC current density, wire / via stack
     - 0.26 / 0.023 of the limit
     - 0.27 / 0.025 of the limit
   * - ACK latency with pad delays
     - 12.38 lane cycles
     - 12.36 lane cycles

The static drop from the supply pads on VSS rose from 7.48 to 10.51 mV at the slow corner,
still a third of the 3% budget; where on the grid it sits was not read.

Attempt 5: lane 0 receive registers squeezed below the second SRAM row (run 018)
--------------------------------------------------------------------------------

Run 015 (third attempt) locked lane 0's receive registers into the 90 um south band and
broke the core clock (skew 0.986 ns). Run 018 tried a milder form, in a clone of e168013
with an experimental change to ``flow/place.tcl``, from run 014's grid database (whose inputs
are unchanged) on 4 threads: after global placement,
each lane 0 receive clock's registers and clock gates (188 per lane) keep their x (within x
360 to 1,200 um for a0 and 1,220 to 2,061 um for b0) and have their y scaled from the placed
range (up to 1,205 um for a0, 1,184 um for b0) into 362 to 827 um, the rows below port A's
and port B's second SRAM row. They are locked while ``global_placement
-skip_initial_place`` places the rest again, then freed for legalization. Before that, an
inclusive ``dbRegion`` with the same cells was tried: the placement came out identical to
run 014's (legalized wirelength 1,674,331.8 um both), so neither placer read the region.

.. list-table:: Run 018 against run 014 (the slew repair change does not act before the repair stage)
   :header-rows: 1

   * - Figure
     - run 014
     - run 018
   * - legalized wirelength after global placement
     - 1,674,332 um
     - 1,765,096 um (+5.4%)
   * - lane a0 / b0 latest receive register after the clock tree stage, placement estimates, from the clock edge
     - 1.896 / 2.132 ns
     - 1.791 / 1.692 ns
   * - core clock after the clock tree stage's balancing, placement estimates
     - 2.790 to 3.466 ns, skew 0.675 ns
     - 2.763 to 3.586 ns, skew 0.823 ns
   * - setup / hold at global route, slow / fast corner
     - -0.731 / -0.025 ns
     - -0.765 / -0.085 ns
   * - global route wirelength, overflow
     - 3.46 m, none
     - 3.65 m, none (16.8% use)

At global route the squeeze cost 0.034 ns of setup, against 0.97 ns for run 015's band, but
the core clock's skew after the tree stage rose by 0.15 ns, the same sign as run 015's
failure. Run 018 was paused during detailed routing to give the release run's stages the
cores, and taken on once they were done, on 8 threads, through detailed routing (no open,
934 s) and the repair stage (2,518 s). The touch-up, the balance stage and the rest were
not run before this record was written.

.. list-table:: After the repair stage (``make eco``), clock report on the stage's own extraction, slow corner
   :header-rows: 1

   * - Figure
     - run 016
     - run 018
   * - receive tree after the pad: a0, a1, b0, b1 (2.0 ns)
     - 2.032, 1.454, 1.747, 1.481 ns
     - 1.568, 1.491, 1.610, 1.845 ns
   * - a0 lane skew (0.5 ns)
     - 0.527 ns
     - 0.285 ns
   * - core insertion and skew, before the balance stage
     - 3.347 and 0.846 ns
     - 3.244 and 0.768 ns
   * - the stage's closing setup and hold
     - -0.393 / +0.006 ns
     - -0.338 / -0.021 ns

At this stage run 018 leads run 016 on lane a0's tree by 0.46 ns and on the core clock too;
lane b1's tree, which the squeeze does not touch, is 0.36 ns later, still within 2.0 ns. In
run 016 the touch-up added about 0.27 ns to lane a0's tree and the balance stage took 0.15 ns
off, so these figures point to a next run, but they are not the final wires'. The change that
run 018 ran is kept as ``runs/018_place_squeeze.patch`` (against ``flow/place.tcl`` of
e168013; the variables ``X5_BOXES="a0 360 1200 b0 1220 2061"`` and ``X5_TOP=827`` set the
boxes). It is not in the flow.

Other checks made in this session
---------------------------------

- signoff's ``top_layer`` item, tried again with signoff 1.6d (``signoff run --only routing``
  on run 014's final database, 356 s): unchanged, "60 nets above Metal5: a0_los on TopMetal2
  at 936.000 105.000 um ...". The tool row stays.
- The stricter copy of the kit's antenna deck (diodes not counted as protection, as the flow
  guide for this kit describes) on run 014's final GDS: 0 markers in any of its 31 rule
  categories, 1,564 s and 2.6 GB. On run 016's GDS (the same as run 017's but for the
  dates in its library and cell headers): 0 markers, 1,631 s.
- Hand-off timing views: each corner's model is written in a session of its own
  (``flow/views.mk``). Read in run 014's views, ``irq``'s rising output delay at 1 pF is
  6.696 ns in the slow view, 4.046 ns in the typical and 2.721 ns in the fast, so the fast
  view carries fast delays.

Report excerpts (run 017)
-------------------------

From the whole ``signoff run``::

   PASS  slack        36 of 36 items passed, 225 s
   PASS  clocks       28 of 28 items passed, 691 s
   OPEN  routing      5 of 6 items passed, 786 s
           fail top_layer: 60 nets above Metal5: a0_los on TopMetal2 at 936.000 105.000 um, ...
   PASS  lvs          24 of 24 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 4170 s
   SIGNOFF OPEN dulnain (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

From the project's checks in the same invocation::

   timing_eco: round 1, worst setup slack 0.159 ns, hold 0.036 ns on the extraction
   FAIL rx_clk_a0 tree 2.145 ns after its pad, over 2.0 ns at slow
   hold buffers: 1861, 3.81% of cell area
   pad_sheet: ACK latency 12.36 lane cycles with 9.58 ns of layout delay on lane a0, limit 15, margin 2.64
   current_density: VDD worst static drop from the pads 6.64 mV (0.61 % of 1.08 V)
   current_density: VSS worst static drop from the pads 10.51 mV (0.97 % of 1.08 V)
   PASS every supply wire and via within the kit's DC current limits at the slow corner
   PASS the pad ring matches the pad list and the pad sheet

The latest lane a0 register in the final database, slow corner (capture side of the
report_checks path to ``word_slot[25]``, run 016)::

   20.112 ^ a0_rxclk (in)
   20.233 ^ u_pad_a0_rxclk/p2c (sg13g2_IOPadIn)
   20.363 ^ clock_slew_buf_10/X (sg13g2_buf_16)
   20.641 ^ u_core.u_clock_ctrl.u_rx_clk_a0_mux.u_mux/X (sg13g2_mux2_2)
   20.782 ^ u_core_u_clock_ctrl_u_rx_clk_a0_mux_u_mux_root14240/X (sg13g2_buf_16)
   20.916 ^ clock_slew_buf_36/X (sg13g2_buf_16)
   21.105 ^ clkbuf_0_u_core.rx_clk[0]/X (sg13g2_buf_8)
   21.265 ^ clkbuf_1_1__f_u_core.rx_clk[0]/X (sg13g2_buf_16)
   21.467 ^ clkbuf_leaf_5_u_core.rx_clk[0]/X (sg13g2_buf_8)
   21.835 ^ clkbuf_0__58933__copy_1_gclk/X (sg13g2_buf_8)
   21.976 ^ clkbuf_1_0__f__58933__copy_1_gclk/X (sg13g2_buf_16)
   22.129 ^ clock_slew_buf_55/X (sg13g2_buf_16)
   22.171 ^ u_core.u_port_a.u_lane0.u_rx.word_slot[25]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

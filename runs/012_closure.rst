Runs 012 and 013: clock tree clean-up and balancing at the highest early node
=============================================================================

Both runs take run 010's database on from its repair on the final wires (``8_3_touchup``),
as run 011 did, and run the balance stage, the timing repair, the finish stage and every
check in one ``make signoff NUM_CORES=8 RUN_NAME="run 01N" SIGNOFF_FLAGS=--record`` each,
in a clean clone:

- Run 012: commit 8dde0e6.
- Run 013: commit 79b3f3c, which changes only the split of slow clock pins in the balance
  stage (section 4).

``git diff --stat c722838 79b3f3c`` lists no input of the stages up to ``8_3_touchup``:
the balance stage, the timing repair, ``flow/eco.tcl``, the new stage's rules in
``flow/route.mk``, the edge bench, ``signoff/pending``, ``signoff/dulnain.toml`` and
documents. The copied stage databases and their extraction were
touched in stage order so that make took them as up to date. Run 010 made them from a clean
clone at c722838.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 011 (s)
     - Run 012 (s)
     - Run 013 (s)
     - Result (run 012)
   * - clock balancing
     - 1,886
     - 2,562
     - 2,741
     - clean-up: 2 slow pins split, 74 tree buffers moved, 23 chained slew buffers
       removed; 169 delay cells in two passes; three incremental routes; routing check:
       no open
   * - timing repair on the final wires
     - 1,431
     - 468
     - 486
     - one round: 8 setup endpoints within the margin, 19 hold buffers; +0.181 ns setup,
       +0.043 ns hold on the flow's extraction
   * - finish
     - 538
     - 522
     - 723
     - fill, seal ring, GDS

1. Clock tree clean-up
----------------------

Run 010's tree zigzags: on the latest core branch the level-2 buffer
``clkbuf_2_0_1_core_clk_core_regs`` sat at y 998 um between a parent at y 1315 and loads at y
1263, and further down three slew buffers took the clock from y 1202 to y 798 and back to
y 1213 to reach port A's queue SRAM (4.048 ns at the slow corner in the stage's measure,
against a median of 2.967 ns). Run 011 removed the chained slew buffers and then delayed
nearly every other sink up to that branch.

The balance stage now cleans the tree up first, on the extraction of the previous stage:

- clock pins over 0.17 ns at the slow corner (0.18 ns at 79b3f3c) are grouped by place, and
  each group gets a buffer of its own beside it, a sibling of the old driver fed from that
  driver's input, so that the pins keep their depth;
- chained slew buffers within 60 um of the next buffer go, as in run 011;
- a tree buffer whose detour (driver to buffer to the centre of its loads, less the direct
  length) is over 80 um moves to the nearest point of the box between its driver and its
  loads, off the macros, in two passes, and the chains are looked for again;
- the changed and moved cells are legalized around the fixed ones (``eco_route`` now also
  treats a moved cell as changed), routed, and the design is extracted.

.. list-table:: Core clock sinks at the slow corner, stage's measure (ns)
   :header-rows: 1

   * - 
     - Earliest
     - Median
     - Latest
   * - run 010 as routed
     - 2.762
     - 2.967
     - 4.048
   * - run 011 after removing chained slew buffers
     - 2.659
     - 
     - 3.687
   * - run 012 after the clean-up (extracted)
     - 2.481
     - 2.782
     - 3.623

The first trial of the split put a new ``sg13g2_buf_8`` below the old driver of the two slow
pins of runs 010 and 011, and made those two flops the core clock's latest sinks by 0.2 ns;
the split now makes siblings instead.

2. Balancing at the highest early node
--------------------------------------

The window of each clock is the cap less 0.07 ns wide and ends 0.05 ns below the latest
sink after the clean-up (run 011: 0.02 ns; its extraction after the route put the delayed
sinks 0.075 ns later than the estimate). The stage builds each clock's tree from its sinks
up through buffers, inverters, delay cells and clock gates to the clock multiplexer or pad.
From the top down, a node whose whole subtree lies before the window takes a chain of delay
cells ahead of its input, as long as every load below it is a sink of that clock and its
input net has no wide rule. A sink may take no more delay than the setup slack of the paths
its cell launches, less 0.15 ns; 35 core sinks were held by that in the first round. The
delay of each cell comes from run 011's inserted cells, measured on its final extraction
(``sg13g2_dlygate4sd3_1`` 0.627 ns median over 565 cells, ``sd2`` 0.322, ``sd1`` 0.244,
``sg13g2_buf_1`` 0.132 ns). Three rounds run on the timer's estimate, then the changed nets
are routed and extracted, and a further pass runs on the extraction.

Run 012 inserted 167 cells in the first pass and 2 in the second (95 ``sg13g2_buf_1``, 21
``sd1``, 47 ``sd2``, 37 ``sd3``, and 5 ``sg13g2_buf_4`` taking early sinks off shared
leaves), ahead of 101 ``sg13g2_buf_8`` tree nodes, 10 clock gates and a few others. Run 011
inserted 1,120 cells ahead of leaf drivers.

.. list-table:: Stage's measure after its last route, slow corner (ns)
   :header-rows: 1

   * - Clock
     - Run 011 skew
     - Run 012 skew
     - Run 012 latest
   * - ``core_clk`` (cap 0.6)
     - 0.608
     - 0.539
     - 3.637
   * - ``rx_clk_a0`` (0.5)
     - 0.426
     - 0.405
     - 2.646
   * - ``rx_clk_a1``
     - 0.340
     - 0.348
     - 1.730
   * - ``rx_clk_b0``
     - 0.290
     - 0.239
     - 1.970
   * - ``rx_clk_b1``
     - 0.309
     - 0.303
     - 1.841

3. Setup and the timing repair
------------------------------

Run 011's five clock gate enable paths (-0.310 ns) came from delaying the flops that launch
them while the gates' clock pins stayed. With the delay ahead of the highest early node and
the launch-slack limit, run 012's balanced database went into the timing repair with 8
endpoints inside its 0.15 ns margin. The repair finished its first round without a stop
and ended at +0.181 ns setup and +0.043 ns hold on its extraction. The resizer's stop on a
net whose global route misses a pin (RSZ-0074, run 011) did not occur; the repair now holds
such a net with its driver and repairs again instead of dropping buffering, which could not
be seen at work in these runs.

4. Clock-pin slew
-----------------

Run 012 cleared the two slow flops of runs 010 and 011, but signoff's clocks check found one
other pin over its limit at the typical corner::

   fail slew/func/typ_1p20V_25C: 159.46 ps (at most 150),
        u_core.u_clock_ctrl.tx_divider_b$_DFF_PN0_/CLK; 1 of 6394 pins over

The pin is on the reference clock, which the first split left out because the transmit
clock trees set the transmit window with the forwarded-clock chains. Its driver, the slew
buffer ``clock_slew_buf_36``, drove that divider, the forwarded-clock divider's inverter 20
um from it, and the reference reset synchronizer 1.4 mm away, from a place between them
(0.371 pF, 0.220 ns at the pin at the slow corner). Commit 79b3f3c splits slow pins of every
clock, takes a net's other loads within reach of a group onto the group's buffer (so both
dividers stay on one buffer and the transmit window does not move between them), and starts
at 0.18 ns at the slow corner (slow pins read 1.30 to 1.38 times their typical slew). On run
010's database it gives the two dividers one buffer, the synchronizer another, and removes
``clock_slew_buf_36``. Run 013 is the run with that change.

Run 013's balance stage split four pins (the two flops of runs 010 and 011, the transmit
divider of port B with the forwarded-clock inverter beside it, and the reference reset
synchronizer) onto four ``sg13g2_buf_16`` siblings, removed ``clock_slew_buf_36`` and
``clock_slew_buf_39``, and inserted 170 delay cells in three passes. Its clock check has no
pin over the limit in either mode at the typical corner; it failed only on the pending row
that had nothing left under it. The rest of run 013's stages came out within a few ps of
run 012's: core skew 0.535 ns in the stage's measure, +0.181 ns setup and +0.040 ns hold
after the timing repair's one round (18 hold buffers).

5. Receive tree of lane a0
--------------------------

The receive tree of lane a0 stays over its 2.0 ns limit: 2.360 ns after the pad in run 012
(run 011: 2.500 ns). Lane a0's latest sink sits eleven stages after its pad::

   a0_rxclk pad               0.121
   clock_slew_buf_10          0.129   buf_16 beside the pad
   u_rx_clk_a0_mux            0.269   mux2_2, 400 um north of the pad
   ..._mux_root, 2 slew buffers 0.358
   clkbuf_0, 1_1__f, leaf_5   0.678
   clock gate _58933__copy_1  0.241
   2 gated-clock buffers      0.274
   clock_slew_buf_38          0.182   one flop (word_slot[25])

Without the last slew buffer the tree would read about 2.16 ns; the 95th percentile of lane
a0's sinks is 2.157 ns after the pad. Closing it takes a shallower tree from the clock
tree stage (fewer levels above the gated leaves, and the multiplexer next to its pad), which
this session did not try. The receive lane skew (0.405 ns) and the receive window at the
pads are met with this tree.

6. Tests
--------

The edge bench has five new tests (9677eb5): ``tx_reset`` (chip reset of 20 ns in traffic at
six lane-clock phases, every lane restarting with INIT), ``core_release`` (a TIMERS write
after one and after two core clock edges from the end of a chip reset), ``test_reset``
(``rst_n`` pulsed in shift mode), ``alternate_form`` (lane b0 fed an INIT whose last symbol
is in the wrong D.14.7 form, at every bit offset) and ``scan_enable`` (``scan_en`` high with
``test_mode`` low in traffic). Each failed once against a hand-mutated copy of the RTL. With
them the mutants check (draw over all modules) catches 28 of 30 in a run of ``signoff run
--only bench,mutants``; runs 012 and 013 ran the edge bench of their commits (run 012 at 8dde0e6 without the new tests: 26 of 30; run 013: 28 of 30, with 26 by the chip bench alone).

Two survivors still live, and neither changes any behaviour at the pins that the
specification defines:

- ``u_port_b.u_lane0.u_tx.u_link_sync.meta`` without reset: every consumer of the
  synchronizer is gated by the lane's ``run`` state, which is reset and rises microseconds
  after a lane start, and the transmit clock is stopped during a chip reset.
- the test-mode input of lane b0's receive reset multiplexer stuck high: in test mode the
  receive reset still comes from ``rst_n`` through the synchronizer's bypass; the stuck pin
  only stops ``rst_n`` clearing that synchronizer's own flops, whose output is unused while
  ``test_mode`` is high.

``scan_enable`` holds for the RTL only. Scan insertion wires every scan flop's enable to the
``scan_en`` pad, so in the netlist ``scan_en`` high with ``test_mode`` low shifts the chains
on the functional clocks and the chip's state is lost. The edge bench is not run on the
netlist. The interface specification and the integration notes now say that a chip reset
is needed after ``scan_en`` has been high.

Whole sign-off
--------------

Run 012: SIGNOFF FAIL, 26 checks passed (lock, design, size, structure, antenna, placement,
crossings 20 of 20, parasitics, electrical, corners, grid, equiv, constrained, bench,
exceptions, sdc, macros, coverage, power, IR drop, gatesim, mutants, rtl, LVS 24 of 24, DRC
3 of 3 and goals). Slack failed only on its pending row, which had nothing left under it
(``func`` setup met at every corner). Clocks was open under its row with the one pin of
section 4, and routing under its tool row. With the slack row removed and the clocks row
given run 012's figure, ``signoff run --only slack,clocks,routing`` on run 012's layout read
slack PASS, clocks and routing OPEN. Figures::

   figures: bench_payload_mbps=746 bench_ack_latency_max_cycles=11.88 synth_cells=36166
   die_area_um2=5.8661e+06 core_area_um2=2.888e+06 cell_area_um2=7.9633e+05
   wire_length_um=2.6106e+06 power_mw=111.21 period_ns=8.47 setup_slack_ns=0.1812
   hold_slack_ns=0.042999 timed_endpoints=31775 exceptions=28

Run 013: SIGNOFF FAIL, 26 checks passed, the same 26 as run 012 (LVS 24 of 24 and DRC 3 of
3 among them). Slack and clocks failed only on their pending rows, which had nothing left
under them: ``func`` setup is met at every corner and no clock pin is over 150 ps at the
typical corner (144.1 ps at worst). Routing was open under its tool row. Both rows are
removed (``signoff/pending`` holds only the tool row), and ``signoff run --only
slack,clocks,routing`` on run 013's layout then read slack PASS (36 of 36), clocks PASS (28
of 28) and routing OPEN. Figures::

   figures: bench_payload_mbps=746 bench_ack_latency_max_cycles=11.88 synth_cells=36166
   die_area_um2=5.8661e+06 core_area_um2=2.888e+06 cell_area_um2=7.9641e+05
   wire_length_um=2.6107e+06 power_mw=111.24 period_ns=8.47 setup_slack_ns=0.18143
   hold_slack_ns=0.039713 timed_endpoints=31775 exceptions=28

Cell area is 15,985 um2 below run 011's (170 delay cells instead of 1,120) and power 1.2 mW
lower, most of it in the clock (16.2 mW against 17.4). The project's clock report fails
only the receive tree of lane a0 (section 5), so ``make signoff`` ends in an error after
every check has run. The transmit window is met with at least 1.03 ns of setup and 0.70 ns
of hold margin at the slow corner, and the ACK latency with the pad and tree delays of lane
a0 is 12.38 lane cycles (``doc/pads.rst``). The edge-case bench is run within the mutants
check, and its eleven tests pass on the RTL.

.. list-table:: Worst slack, extracted (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, run 011
     - Setup, run 013
     - Hold, run 011
     - Hold, run 013
   * - ``func``, slow
     - -0.310
     - 0.181
     - 0.041
     - 0.115
   * - ``func``, typical
     - 1.318
     - 1.309
     - 0.047
     - 0.065
   * - ``func``, fast
     - 1.511
     - 1.501
     - 0.008
     - 0.040
   * - ``shift``, slow
     - 0.441
     - 0.437
     - 0.041
     - 0.115
   * - ``shift``, typical
     - 3.971
     - 3.993
     - 0.047
     - 0.065
   * - ``shift``, fast
     - 5.790
     - 5.807
     - 0.008
     - 0.040

.. list-table:: Clocks, slow corner unless named (``make clock_report``)
   :header-rows: 1

   * - Item
     - Run 011
     - Run 012
     - Run 013
   * - Core insertion (3.5 ns)
     - 3.601 ns
     - 3.485 ns
     - 3.481 ns
   * - Core skew with SRAM pins (0.6 ns)
     - 0.610 ns
     - 0.538 ns
     - 0.534 ns
   * - Receive lane skew (0.5 ns)
     - 0.426 ns (a0)
     - 0.405 ns (a0)
     - 0.420 ns (a0)
   * - Receive tree after the pad (2.0 ns)
     - 2.500 ns (a0)
     - 2.360 ns (a0)
     - 2.374 ns (a0)
   * - Reorder buffer read clock lead, worst
     - 0.091 ns (fast)
     - 0.106 ns (fast)
     - 0.106 ns (fast)
   * - Clock-pin slew at typical (150 ps, signoff)
     - 179 ps, 2 pins
     - 159 ps, 1 pin
     - 144 ps
   * - Hold buffers, share of cell area (8%)
     - 3.94%
     - 3.83%
     - 3.83%

Not run: a ``make signoff`` from synthesis at 79b3f3c. The stages up to
the repair on the final wires are those of run 010, whose inputs have not changed.

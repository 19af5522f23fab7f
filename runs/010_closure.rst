Runs 010 and 011: shift hold and electrical closed, clock balancing on the final wires
======================================================================================

Run 010 is the first single ``make signoff NUM_CORES=8 RUN_NAME="run 010"
SIGNOFF_FLAGS=--record`` from a clean clone: commit c722838, every stage from synthesis to
the GDS and every check in one invocation, with nothing copied in.

Run 011 is run 010 taken on from the stage that changed. Its clone (commit b22b377, brought
to 245a2fe on the way, see below) took run 010's build folder up to the repair on the final
wires (``8_3_touchup``) with its extraction. Between c722838 and 245a2fe no input of those
stages changed: ``git diff --stat c722838 245a2fe`` lists only the new balance stage
(``flow/clock_balance.tcl``, ``flow/eco.tcl``), the timing repair (``flow/timing_eco.tcl``),
their rules in ``flow/route.mk``, ``signoff/pending``, one crossing entry in
``signoff/dulnain.toml`` and documents. The copied files were touched in stage order so that
make took them as up to date, and ``make signoff NUM_CORES=8 RUN_NAME="run 011"
SIGNOFF_FLAGS=--record`` ran the balance stage, the timing repair, the finish stage and every
check. The timing repair was started three times in it (section 4): at b22b377, where it
stopped 58 s in; at 2050f72 and 172a2b1, with the stop caught. The crossing entry of
245a2fe (section 5) was pulled in before the checks began. So run 011's layout is made by
the scripts of 172a2b1 on run 010's database, and is not a single invocation.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010 (s)
     - Run 011 (s)
     - Result
   * - floorplan, grid, placement
     - 274
     - (run 010's)
     - 40 receive capture flops and their gates beside their pads
   * - clock trees
     - 234
     - (run 010's)
     - core skew 0.675 ns on placement estimates after the stage's balancing, latest
       sink 3.466 ns
   * - global route
     - 1,356
     - (run 010's)
     - 0 overflow; -0.731 ns setup, -0.025 ns hold on global-route estimates
   * - first detailed route
     - 976
     - (run 010's)
     - routing check: no open, no short
   * - repair on the first route's extraction
     - 2,644
     - (run 010's)
     - routing check: no open
   * - repair on the final wires (touchup)
     - 2,403
     - (run 010's)
     - 21 drivers sized up or buffered, two full routes; -0.545 ns setup, -0.408 ns hold
       on its own extraction; routing check: no open
   * - clock balancing (new)
     - not in the chain
     - 1,886
     - 19 chained slew buffers removed, 1,120 cells inserted ahead of early leaves, two
       incremental routes; routing check: no open
   * - timing repair on the final wires
     - 1,397
     - 1,431
     - run 010: one round, margin 0.05 ns, +0.097 ns setup, -0.022 ns hold; run 011: two
       rounds, setup repair stopped by RSZ-0074 in both, 73 hold buffers, -0.310 ns
       setup, +0.008 ns hold (flow's extraction)
   * - finish
     - 665
     - 538
     - fill, seal ring, GDS

1. Hold in ``shift``: closed
----------------------------

Run 009 missed ``shift`` hold by 2.25 ns (slow) on seven endpoints from the loss-of-signal
inputs into their synchronizer and from ``spi_mosi`` into the SPI hold registers. The core now
ANDs the four ``*_los`` inputs and ``spi_mosi`` with ``scan_en`` low, as it did the lane data
inputs for run 009 (``rtl/dulnain_core.sv``, commit c722838). Run 010's whole sign-off:

.. list-table:: ``shift`` hold, extracted (ns)
   :header-rows: 1

   * - Corner
     - Run 009
     - Run 010
   * - slow
     - -2.253
     - +0.295
   * - typical
     - -1.444
     - +0.142
   * - fast
     - -0.995
     - +0.047

The bench passes 10 of 10 runs on the new RTL; coverage (99.3% of lines, 98.2% of branches),
mutants (26 of 30, and 19 of 20 in control logic by the chip bench alone; the same four
survivors as before) and every function check pass in run 010. The shift hold row of
``signoff/pending`` is removed (it had nothing left under it in run 010).

2. Slew and capacitance: closed
-------------------------------

Run 009 left one SRAM data input over its slew limit at each corner (port A queue SRAM
``A_DIN[12]``, 0.613 ns against 0.595 at the slow corner). That net is shared by both ports'
queue SRAMs, a millimetre apart, and was driven by an ``sg13g2_buf_8`` beside port B's. The
driver sizing of the final-wire repair is now a procedure (``size_up_over_limits`` in
``flow/repair.tcl``) that the timing repair calls too, and an SRAM input over its limit gets
an ``sg13g2_buf_4`` of its own at the pin. Run 010's electrical check has no slew or
capacitance miss at any corner; only its now-stale row failed, and the row is removed.

3. Clock balancing on the final wires
-------------------------------------

Run 009's core skew was 0.805 ns and lanes a0 and b1 0.802 and 0.683 ns, against 0.6 and 0.5
ns. Read sink by sink on the extraction, every leaf's own sinks lie within 0.01 ns, and the
leaves spread evenly from the earliest to the latest. The tree's latest branches also carried
chains of ``sg13g2_buf_16`` slew buffers within 60 um of each other: the clock slew repair puts
a new buffer beside the slow pins of a strong driver, and a later round can put another
beside that one, each adding about 0.11 ns.

The new stage ``8_3_balance`` (``flow/clock_balance.tcl``) works on the extraction of the
final wires:

- it removes each slew buffer whose only load is another buffer within 60 um, routes the
  changed nets and extracts again (the timer's estimate after a removal was 0.086 ns off
  the extraction on one lane);
- for the core clock and each receive clock it sets a window ending at the latest sink and
  as wide as the cap less 0.07 ns, and gives each leaf with sinks before the window a chain
  of delay cells (``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, 0.12 to 0.60 ns at
  the slow corner) ahead of its driver, in up to three rounds on the timer's estimate; a
  leaf that also drives other loads gives its early sinks an ``sg13g2_buf_4`` of their own;
- the reorder buffer read clocks stay 0.12 ns ahead of their capture flops, whose window
  rises with them;
- it routes only the changed nets and the six wide-rule trunk nets, and extracts.

.. list-table:: Trials on run 009's final-wire repair database (stage's own report, slow)
   :header-rows: 1

   * - Trial
     - Core skew
     - a0
     - b1
     - Cells
     - Note
   * - run 009 as routed
     - 0.805
     - 0.802
     - 0.684
     - 
     - 
   * - leaf delay, margin 0.1 ns, shared leaves left
     - 0.669
     - 0.730
     - 0.587
     - 732
     - shared leaves kept early sinks; the longest cell that fit was taken
   * - shared leaves split, three rounds, margin 0.07 ns
     - 0.529
     - 0.374
     - 0.359
     - 675
     - then the timing repair: +0.085 ns setup, +0.043 ns hold; signoff's slack,
       electrical and clocks on it: no slew or capacitance miss, clock slew 138.7 ps
   * - chained slew buffers removed first (estimate after the removals)
     - 0.536
     - 0.355
     - 0.515
     - 555
     - the estimate after the removals was 0.086 ns early on b1
   * - removals routed and extracted before the window
     - 0.528
     - 0.350
     - 0.402
     - 
     - latest core sink 3.389 to 3.272 ns; the clock report on the second trial
       failed only the receive tree after its pad (2.09, 2.05, 2.07 ns over 2.0)

Run 010's tree came out much worse than run 009's from the same scripts (the RTL change
moved the placement): core skew 1.284 ns and insertion 3.893 ns (clock report). Its
latest branch zigzags across the port A band: level-2 buffers and slew buffers 300 to
425 um below and above their parents and loads, the latest sink (port A's queue SRAM
``A_CLK``) at 4.048 ns in the stage's measure against a median of 2.967 ns. Removing 19
chained slew buffers took the latest sink to 3.687 ns; the window then ended there, and
4,130 of the 4,296 core sinks took delay cells (1,120 cells). After the route the core
skew read 0.608 ns and the latest sink 3.762 ns, 0.075 ns later than the estimate, from the
route of the many new nets. So the balance brings the skew to the cap, but on a tree like
run 010's it cannot lower the insertion, and delaying almost every leaf behind the clock
gates moves the flops but not the gates' own clock pins (section 4).

4. The timing repair in run 011
-------------------------------

The timing repair (``flow/timing_eco.tcl``) now repairs setup with a 0.15 ns margin (a trial
on run 009's database with 0.05 ns came out at -0.030 ns after its route, one
``sg13g2_a221oi_1`` net taking 6 fF more), and repeats once while setup or hold misses. In
run 011 it stopped 58 s in::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_46937_/Y' and net
   '_18926_' at grid (860400, 1285200): found route to 1 pins, expected 2

Commit 2050f72 catches the stop, and 172a2b1 repairs again without buffering; the second
attempt stopped on the same net. Hold repair ran (70 and 3 hold buffers). The rounds ended
at -0.310 ns setup and +0.008 ns hold on the flow's extraction. The misses are five clock
gate enable paths, for example::

   u_core.u_port_a.u_reseq.queue_count[2]/CLK  3.462 (behind clock_skew_buf_549,
                                                      sg13g2_dlygate4sd3_1, 0.631 ns)
   _58985__copy_1/GATE                         10.369 arrival, required 10.068 (slack -0.301)
   _58985__copy_1/CLK                          10.586 (2.116 ns after its edge, not delayed)

The balance delays the flops behind a clock gate at their leaves but leaves the gate's own
clock pin where it was, so an enable path launched by a delayed flop loses that delay. The
path also carries ``_46937_`` (the inverter whose net stops the resizer) and a weak
``sg13g2_buf_1`` on 162 fF. The next attempt must put the delay ahead of the highest node
whose whole subtree is early (the clock gate's ``CLK`` where all its flops are early), which
also takes far fewer cells, and must mend or avoid the net that stops the resizer.

5. Crossings
------------

With the gate on the ``los`` pins, synthesis no longer merged lane b1's own loss-of-signal
synchronizer into the status register's, and run 010's crossings check failed::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: b1_los (asynchronous) to
        u_core.u_port_b.u_lane1.u_start.u_los_sync.meta (core_clk)

The ``los`` synchroniser entry now names the lane_start synchronizers too (245a2fe); on run
010's layout ``signoff run --only crossings`` then passes 20 of 20.

Whole sign-off
--------------

Run 010: SIGNOFF FAIL, 24 checks passed (among them lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, placement, antenna, parasitics, grid, corners, sdc, constrained,
exceptions, power, IR drop, LVS 24 of 24 and DRC 3 of 3). Failed: crossings (section 5),
slack (``func`` hold -0.022 ns at the fast corner, one endpoint, ``u_router.write_data[2]`` to
port A's queue SRAM ``A_DIN[2]``; and the shift hold row with nothing under it), clocks
(clock-pin slew 180 ps at five pins at the typical corner, against 150), electrical (only
its stale row). Open: routing (the top_layer tool row). Figures::

   figures: bench_payload_mbps=746 bench_ack_latency_max_cycles=11.88 synth_cells=36166
   die_area_um2=5.8661e+06 core_area_um2=2.888e+06 cell_area_um2=7.9681e+05
   wire_length_um=2.6213e+06 power_mw=111.24 period_ns=8.47 setup_slack_ns=0.097275
   hold_slack_ns=-0.022012 timed_endpoints=31775 exceptions=28

Run 011: SIGNOFF FAIL, 26 checks passed: lock, design, size, structure, antenna, placement, crossings
(20 of 20), parasitics, electrical (no slew, capacitance or fanout miss), corners, equiv,
grid, bench, constrained, sdc, exceptions, macros, coverage, power, gatesim, IR drop, rtl,
mutants, LVS (24 of 24), DRC (3 of 3) and goals. Failed: slack (``func`` setup -0.310 ns at the slow
corner on five clock gate enable paths, section 4) and clocks (clock-pin slew 179.43 ps at
two flops of one gated leaf at the typical corner, as in run 010: the two flops lie 600 um
apart, both behind one ``sg13g2_buf_16`` slew buffer between them). Open: routing (the
top_layer tool row). Both misses are now rows of ``signoff/pending`` with these figures;
with them, ``signoff run --only slack,clocks,routing`` on run 011's layout reads all three
as OPEN. Figures::

   figures: bench_payload_mbps=746 bench_ack_latency_max_cycles=11.88 synth_cells=36166
   die_area_um2=5.8661e+06 core_area_um2=2.888e+06 cell_area_um2=8.124e+05
   wire_length_um=2.6344e+06 power_mw=112.44 period_ns=8.47 setup_slack_ns=-0.30953
   hold_slack_ns=0.007734 timed_endpoints=31775 exceptions=28

Cell area grew by 15,582 um2 over run 010 (1,120 delay cells of the balance stage and 73 hold
buffers), and power by 1.2 mW, most of it in the clock (17.4 mW against 16.2).

.. list-table:: Worst slack, extracted (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, run 009
     - Setup, run 010
     - Setup, run 011
     - Hold, run 009
     - Hold, run 010
     - Hold, run 011
   * - ``func``, slow
     - 0.092
     - 0.097
     - -0.310
     - 0.174
     - 0.138
     - 0.041
   * - ``func``, typical
     - 1.661
     - 1.322
     - 1.318
     - 0.134
     - 0.129
     - 0.047
   * - ``func``, fast
     - 1.759
     - 1.509
     - 1.511
     - 0.041
     - -0.022
     - 0.008
   * - ``shift``, slow
     - 0.141
     - 0.297
     - 0.441
     - -2.253
     - 0.295
     - 0.041
   * - ``shift``, typical
     - 3.737
     - 3.894
     - 3.971
     - -1.444
     - 0.142
     - 0.047
   * - ``shift``, fast
     - 5.642
     - 5.735
     - 5.790
     - -0.995
     - 0.047
     - 0.008

.. list-table:: Clocks, slow corner unless named (``make clock_report``)
   :header-rows: 1

   * - Item
     - Run 009
     - Run 010
     - Run 011
   * - Core insertion (3.5 ns)
     - 3.235 ns
     - 3.893 ns
     - 3.601 ns
   * - Core skew with SRAM pins (0.6 ns)
     - 0.805 ns
     - 1.284 ns
     - 0.610 ns
   * - Core skew at the fast corner
     - 0.377 ns
     - 0.700 ns
     - 0.351 ns
   * - Receive lane skew (0.5 ns)
     - 0.802 (a0), 0.683 ns (b1)
     - 0.736 ns (a0)
     - 0.426 (a0), 0.340 ns (a1)
   * - Receive tree after the pad (2.0 ns)
     - 2.112 (a0), 2.048 (b0), 2.126 ns (b1)
     - 2.425 ns (a0)
     - 2.500 ns (a0); b0 1.736, b1 1.605
   * - Reorder buffer read clock lead, worst
     - 0.109 ns (fast)
     - -0.125 ns (slow), -0.104 (fast)
     - 0.091 ns (fast)
   * - Clock-pin slew at typical (150 ps, signoff)
     - 139 ps
     - 180 ps, 5 pins
     - 179 ps, 2 pins
   * - Hold buffers, share of cell area (8%)
     - 3.85%
     - 4.00%
     - 3.94%

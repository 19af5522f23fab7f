Runs 019 and 020: lane 0 receive registers drawn south, lockup latches at their launch
======================================================================================

Release 1.1 (run 017) left lane a0's receive tree at 2.145 ns after its clock pad at the slow
corner against 2.0 ns. Run 018 had squeezed lane 0's receive registers below the second SRAM
row in an experiment and read lane a0's tree at 1.568 ns at the repair stage, but lane b1's
tree, which the squeeze does not touch, had grown from 1.481 to 1.845 ns there. This record
covers that change in the flow (commit ec19b67, run 019), the cause of lane b1's growth and
its fix (commit 6d69ce9), and the release run of both (run 020).

Attempt 5 in the flow (commit ec19b67, run 019)
-----------------------------------------------

``flow/place.tcl`` now does what run 018's patch did, with the boxes as ``RX_SQUEEZE_BOXES``
in ``flow/pnr.mk`` (lane, then lower left and upper right corner in um: ``a0 360 362 1200
827 b0 1220 362 2061 827``, the port's side of the core from its lower edge to the lower edge
of the lane 1 replay buffer SRAM) and a stop if a clock reaches fewer than 100 registers and
clock gates. Run 019, ``make signoff NUM_CORES=8 RUN_NAME="run 019"
SIGNOFF_FLAGS=--record`` in a clean clone of ec19b67, wrote global placement, detailed
placement and clock tree databases with the same SHA-256 as run 018's (a8d0abcfc295f57f...,
4e499f9dd8308f01..., c6e5b2626653417f...), so run 018's figures up to the repair stage stand
for it. It was stopped during global routing, 35 minutes after its start, for the cause below.

Cause of lane b1's growth
-------------------------

Read in run 018's repair-stage database (``8_2_window.odb`` with the stage's slow SPEF, the
late arrival of every clock pin of ``rx_clk_b1`` in OpenSTA): the latest sinks are
``u_port_b.u_lane1.u_rx.link_slot0[9]`` at 2.209 ns from the clock edge and the lockup latch
``scan_lockup_2_4`` at 2.168 ns, both below the clock gate ``_58767_``, which stands at
(1869, 801) um, 970 um south of lane b1's clock pad at (2102, 1774) um. Its subtree has two
sinks only: ``link_slot0[9]`` at (1828, 1273) um and ``scan_lockup_2_4`` at (1896, 370) um,
at the lower edge of the core.

``flow/scan.tcl`` placed each lockup latch at the flop that follows it in the chain, and
clocks it from the flop before it. The chains are stitched by location after placement, so
where a chain passes from one clock tree to another, the launching tree gets a sink wherever
the next tree's first flop stands. After the squeeze, chain 2 passes from a ``rx_clk_b1``
flop to a flop at the core's lower edge (which flop was not read), and the tree stage built a
branch of ``rx_clk_b1`` 900 um south to reach the latch. The same rule made run 016's ``rx_clk_b0``
reach a latch at (524, 1270) um, on port A's side of the core, which was that clock's latest
sink after the tree stage (2.132 ns, placement estimate). The clock report leaves latches
out of its figures, but the tree stage does not.

Lockup latches at their launching flop (commit 6d69ce9)
-------------------------------------------------------

``flow/scan.tcl`` now places each lockup latch beside the flop that launches into it, so
that its clock pin lies inside the launching clock's tree; the latch output, a shift-mode
path only, takes the long wire to the next flop. The same commit mends the capture-flop pull
in ``flow/place.tcl``: it selected macro halos by a maximum density of 100, which no halo
has (they are full blockages, density 0), so its halo test never applied. It now selects
them, and moves a flop out of a halo only in the directions that keep it inside the core
(the west halos start at the core's edge, so the shortest way out of them leads off the
core).

Read after the clock tree stage with placement estimates, slow corner, from the clock edge
at the pad (the same script for each; run 018's databases equal run 019's):

.. list-table:: Latest clock pin after the clock tree stage, placement estimates, slow corner (ns)
   :header-rows: 1

   * - Clock
     - run 016 (release 1.1's layout)
     - run 018 / 019 (squeeze)
     - run 020 (squeeze and latches at launch)
   * - ``rx_clk_a0``
     - 1.896
     - 1.791
     - 1.780
   * - ``rx_clk_a1``
     - 1.740
     - 1.725
     - 1.725
   * - ``rx_clk_b0``
     - 2.132 (a lockup latch)
     - 1.692
     - 1.669
   * - ``rx_clk_b1``
     - 1.795
     - 1.979
     - 1.669
   * - ``core_clk``, earliest to latest
     - 2.700 to 3.711
     - 2.611 to 3.777
     - 2.605 to 3.629

Run 020: the release run of commit 6d69ce9
------------------------------------------

Run 020 is ``make signoff NUM_CORES=8 RUN_NAME="run 020" SIGNOFF_FLAGS=--record`` in a clean
clone of 6d69ce9 into an empty build folder, every stage from synthesis and every check in
one invocation. Its global placement, detailed placement and clock tree databases equal
those of a trial of the same change run to the clock tree stage (SHA-256 c68aff5d418d8b03...,
8f53c084fa1b0bd5..., 0bda93e176c9dd11...), from which the table above was read.

Legalized wirelength after global placement: 1,761,388 um (run 014: 1,674,332 um; run 018:
1,765,096 um). Global route: no overflow, 16.8% use, 3.65 m of wire; setup and hold at the
slow and fast corner -0.807 / -0.090 ns (run 018: -0.765 / -0.085 ns; run 014: -0.731 /
-0.025 ns). Detailed route: no open and no short (``scripts/route_check.py``), and none
after any later detailed route.

.. list-table:: Clock report on each stage's own extraction (``scripts/clock_report.py`` with the stage's SPEF), slow corner (ns)
   :header-rows: 1

   * - Figure
     - run 016 after eco
     - run 020 after eco
     - run 016 after touchup
     - run 020 after touchup
     - run 017 final
     - run 020 final
   * - receive tree after the pad, a0 (2.0 ns)
     - 2.032
     - 1.538
     - 2.297
     - 1.650
     - 2.145
     - 1.544
   * - receive tree after the pad, a1 / b0 / b1
     - 1.454 / 1.747 / 1.481
     - 1.472 / 1.583 / 1.392
     - 1.467 / 1.749 / 1.441
     - 1.482 / 1.590 / 1.391
     - 1.447 / 1.657 / 1.412
     - 1.476 / 1.575 / 1.366
   * - receive lane skew, worst (0.5 ns)
     - 0.527 (a0)
     - 0.340 (a1)
     - 0.703 (a0)
     - 0.353 (b0)
     - 0.400 (a0)
     - 0.361 (b0)
   * - core insertion (3.5 ns)
     - 3.347
     - 3.209
     - 3.797
     - 3.461
     - 3.354
     - 3.351
   * - core skew (0.6 ns; the balance stage comes after the touch-up)
     - 0.846
     - 0.857
     - 1.187
     - 0.906
     - 0.521
     - 0.560
   * - the stage's closing setup / hold
     - -0.393 / +0.006
     - -0.562 / -0.003
     - -0.432 / -0.022
     - -0.105 / -0.042
     - +0.159 / +0.036
     - -0.074 / +0.041

The final column is the project's clock report in run 020 (``make clock_report`` on
``build/pnr/final.odb`` with its own extraction) and the whole ``signoff run``'s timing; the
others come from ``scripts/clock_report.py`` run by hand on the stage databases, with the
stages' SPEF files, after run 020 had written them. After the balance stage (its own
extraction) the core clock read 3.351 ns and 0.564 ns, and the four receive trees the same
as the final figures to 0.001 ns.

Clock report of run 020: every target met
-----------------------------------------

``PASS clock targets met``: core insertion 3.351 ns (3.5), core skew 0.560 ns (0.6),
receive-lane skew 0.361 ns at worst (0.5, lane b0), receive tree after its pad 1.575 ns at
worst (2.0, lane b0; lane a0 1.544 ns), reorder buffer read clock 0.095 ns ahead of its
capture flops at the fast corner, no hold buffer on SRAM read data, hold buffers 3.67% of
cell area. Lane a0's tree is 0.601 ns below release 1.1's.

Setup misses of run 020
-----------------------

The whole ``signoff run`` of run 020 fails its slack item on two entries::

   fail setup/func/slow_1p08V_125C: -0.07402 ns (at least 0),
     u_core.u_port_b.u_lane1.u_rx.link_slot1[9]$_DFFE_PP_/Q to
     u_core.u_port_b.u_lane1.u_tx.current_byte3[5]$_DFFE_PN1P_/D;
     1 of 13777 endpoints miss, by 0.07402 ns in all
   fail output_setup/shift/slow_1p08V_125C: -0.048137 ns (at least 0),
     u_core.u_port_b.u_lane1.u_tx.u_drive.fall_state[4]$_DFF_NN0_/Q to b1_txd[4];
     4 of 24 endpoints miss, by 0.08539 ns in all

Worst slack in each mode and corner (``sta.tsv`` of the run's timing folders; release 1.1 in
brackets): ``func`` setup -0.074 (+0.159) slow, +0.921 typical, +1.195 (+1.460) fast; hold
+0.041 (+0.036) fast, +0.088 typical, +0.144 slow; ``shift`` setup -0.048 (+0.421) slow,
+3.606 typical, +5.537 (+5.813) fast; hold +0.041 (+0.041) fast.

``func`` setup. The path is a receive-to-transmit crossing of lane b1, bounded by
``set_max_delay 8.0 -ignore_clock_latency -from $receive -to $transmit``. Read on the timing
stage's database and extraction (``report_checks -format full_clock_expanded``), 1.950 ns
of its 7.672 ns is one ``sg13g2_o21ai_1`` (``_36073_`` at (1890, 1263) um) driving 163 fF at
a slew of 2.432 ns, just inside the 2.51 ns slew limit, so no slew repair touches it; and
1.291 ns more is the ``sg13g2_a221oi_1`` that it drives (``_36076_``), at (1867, 990) um in
the 20 um row between port B's lane 1 replay buffer halo and its virtual channel queue halo.
That SRAM lies between the two cells. The repairs logged ``RSZ-0075 makeBufferedNet failed
for driver _36073_/Y``, in the repair stage and after, and the two rounds of the timing
repair on the final wires ended at -0.115 and -0.074 ns. The fix is a scripted stage on the
routed database that gives such a driver a strong buffer beside it for its far load; it was
not written in this run.

``shift`` output setup. The four misses are port B transmit outputs timed against
``scan_clk`` under the shift budget of 10 ns at the pad. On the worst, the launching flop's
clock arrives 4.41 ns after the ``core_clk`` pad edge, through the ``tx_clk_b`` mux and
three ``delaybuf_*_tx_clk_b`` cells, which the tree stage's latency balancing inserted: 10
delay buffers on ``tx_clk_b`` in run 020 against 6 in run 017 (``CTS-0036`` in the tree
stage's log). The pad then takes 4.54 ns into its 10 pF. In ``func`` those outputs are timed
against the forwarded clock, which shares the tree, so the added latency cancels there, but
in ``shift`` it does not. Which sinks the extra buffers balance against was not read.

Other misses of run 020's whole sign-off
----------------------------------------

Besides the slack item, the whole ``signoff run`` of run 020 fails two more items, both
passed in release 1.1:

- ``clocks``: ``port_skew/shift/slow_1p08V_125C/scan_clk: 1.2238 ns (at most 1.2),
  u_core.u_port_b.u_lane1.u_tx.u_drive.fall_state[4]$_DFF_NN0_/CLK at 4.188, mean 2.965; 5
  of 42 port registers over``. The same launching flop as the ``shift`` output miss, late by
  the same delay buffers of ``tx_clk_b``.
- ``gatesim``, 18 of 20: the chip bench on the final netlist (Verilator, no cell delays,
  random initial values) fails ``test=lanes`` and ``test=resets`` at seed 3: ``FAIL
  ack_missing: far_b1 frame 1 accepted at 66773.575 ns has no ACK after 40 lane cycles``
  (after lane b1's 20 ns loss of signal) and ``FAIL ack_missing: far_b0 frame 1 accepted at
  172964.403 ns has no ACK after 40 lane cycles`` (after a link reset of port B). Both are
  the first frame after a lane of port B restarts. The same tests pass on the RTL (bench
  19 of 19) and on the synthesized netlist, and passed on release 1.1's final netlist. The
  cause was not read; the netlists differ from release 1.1's only in layout-made cells (clock
  and repair buffers, cloned clock gates, scan order and lockup latches), so an ordering
  race between clock branches of different depth in a simulation without delays, or a
  crossing whose outcome depends on that order, are the first things to read.

  The gate-level bench binaries that the run built were then run by hand with the same
  arguments (``+verilator+rand+reset+2``) at seeds 1 to 24 of each test, 18 s a run:

  .. list-table:: Hand runs of ``test=lanes`` and ``test=resets``, seeds 1 to 24, random initial values
     :header-rows: 1

     * - Netlist
       - ``test=lanes`` fails at seeds
       - ``test=resets`` fails at seeds
     * - run 020, final
       - 3, 11
       - 3
     * - run 017 (release 1.1), final
       - 21
       - none
     * - run 020, synthesized
       - none
       - none

  Every failure is the same kind, and run 017's seed 21 and run 020's seed 11 fail at the
  same moment with the same words (``far_b1 frame 1 accepted at 66133.511 ns has no ACK
  after 40 lane cycles``). So the miss is not made by run 020's changes: release 1.1's
  final netlist has it too, at a seed that sign-off does not draw, and it hangs on the
  random initial values. The synthesized netlist passes all 48 runs, so the cells that layout
  adds are part of the cause. It is listed as a weakness of the design, the layout or the
  bench, with its cause not read. (The RTL bench run the same way fails most seeds, but on other checks,
  first ``reset_outputs_low`` at time 0: random initial values in RTL do not make the
  asynchronous resets act, so those runs say nothing about this miss.)

The whole ``signoff run`` of run 020 ended::

   FAIL  drc          3 of 4 items passed, 4216 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
           ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00) in dulnain
   SIGNOFF FAIL dulnain (not signed off): 23 passed; failed: gatesim, drc, slack, clocks;
   open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_payload_mbps=746 bench_ack_latency_max_cycles=11.88 synth_cells=36166
   die_area_um2=5.8661e+06 core_area_um2=2.888e+06 cell_area_um2=7.9717e+05
   wire_length_um=2.8154e+06 power_mw=112.31 period_ns=8.47 setup_slack_ns=-0.07402
   hold_slack_ns=0.040594 timed_endpoints=31736 exceptions=28 excepted_endpoints=10771
   max_delays_ns=8

So a fifth miss: one 800 um window of Metal2 with its fill under 25% coverage, reported at
(1200, 1600) um, where release 1.1 passed. The placement change moved cells and wires, and
the fill stage (``flow/fill.py``) was not changed; whether (1200, 1600) is the window's
corner or middle, and how far under 25% it is, were not read. Passed: design, size,
placement, structure, antenna, grid, equiv, crossings 20 of 20, parasitics, electrical,
corners, bench 19 of 19, constrained, macros, sdc, exceptions, coverage, power (112.3 mW,
release 1.1: 111.9), IR drop, rtl, mutants, LVS 24 of 24 and goals; routing was open on
``top_layer`` under its tool row. The project's checks beside it: scan shift, the
four-state reset simulation, utilization 52.9%, ``top_layer``, the views (every view read
back) and the clock report passed. The checks that follow the run passed: current density
(every supply wire and via within the kit's limits at both corners; static drop from the
supply pads 0.62% at worst, VSS at the slow corner, release 1.1: 0.97%), the pad sheet
(every pin meets its window at both corners; transmit window worst setup 0.55 ns on
``b0_txd[0]`` and worst hold 1.07 ns, slow corner, release 1.1: 0.89 and 0.72 ns; ACK
latency with lane a0's pad and tree delays 12.32 lane cycles, release 1.1: 12.36) and the
pad check. ``make signoff`` ended with ``signoff: FAIL signoff_run``.

Experiment: a strong buffer for a weak driver's far load
--------------------------------------------------------

``runs/020_far_load.tcl`` (not in the flow) reads run 020's timing-stage database and
extraction, finds every path with setup slack under 0.05 ns with both corners loaded (the
transmit outputs left out, as in the timing repair), and on each gives any weakest-drive
cell (``sg13g2_*_1``) with a load more than 150 um away an ``sg13g2_buf_8`` beside it that
drives those far loads. It then legalizes and routes the changed nets with the flow's own
``eco_route`` and extracts again with ``eco_extract``. Run once, on 4 threads:

::

   far_load: _36073_ (sg13g2_o21ai_1) on a path with slack -0.074 ns: 1 of its loads over 150 um away go to far_load_buf_1
   far_load: _36076_ (sg13g2_a221oi_1) on a path with slack -0.074 ns: 1 of its loads over 150 um away go to far_load_buf_2
   far_load: 4 nets changed
   far_load: 0 nets break the antenna rules
   worst slack max 0.058
   worst slack min 0.041

So on its own extraction the ``func`` setup miss becomes +0.058 ns (worst endpoint now
``u_port_a.u_lane1.u_tx.current_byte3[0]``), hold unchanged. The routing check, the finish
and sign-off were not run on that database, and the ``shift`` misses are untouched by it.

Next
----

- Make the far-load buffer a scripted stage after the timing repair, with the routing check
  after it.
- Bound the tree stage's latency balancing of the transmit clocks by the ``shift`` output
  budget and the port-register skew (or remove the delay buffers that only ``func`` needs),
  and read which sinks the ``tx_clk_b`` delay buffers balance against.
- Read the gate-level failures of ``test=lanes`` and ``test=resets`` at seed 3 on run 020's
  final netlist.
- Fill the Metal2 window that misses 25% coverage.
- Then one ``make signoff`` from a clean checkout.


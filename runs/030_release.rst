Run 030: release 1.6 layout
===========================

Run 030 lays out release 1.6 from synthesis: the RTL of 968497d, with the credit recovery in
place of the 65-word reserve and the replay expiry repair, and the flow changes made for run
028's misses. It is ``make signoff NUM_CORES=8 RUN_NAME=030 SIGNOFF_FLAGS=--record`` in a clean
clone at 968497d into an empty build folder. Its first last-fix stage stopped on ``RSZ-3017`` at the scan
output buffer ``u_scan_out0``, a load of one far-load candidate. The far-load rule now leaves
such a driver as it is (flow/repair.tcl, 0bf76cd), and the last-fix and finish stages
were run again from the timing stage's database with 14 threads. The whole sign-off and the
project's checks then ran on the finished database by ``make signoff_checks NUM_CORES=8
RUN_NAME="run 030" SIGNOFF_FLAGS="--record -j 8"`` in the same clone, brought to 4d9202a
first (documents, the Makefile's edge target, the CI script and the second edge-case entry of
the sign-off configuration; no flow file differs from 0bf76cd).

Run 029, the same flow on the RTL of 1eb640d, was stopped in its touchup stage when the chip
bench found the released-charge range and the recovery watches reopening after the 8-bit wrap
in that RTL (repaired in 968497d).

Flow changes for run 028's misses
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run 028 miss
     - Cause
     - Change
     - Run 030
   * - Hold -0.032 ns at ``scan_lockup_0_2`` and core insertion 3.629 ns
     - The touchup stage's legalization moved ``clock_slew_buf_109`` 226 um off port A's
       drive branch, and the last-fix stage took it out only after the balance and timing
       stages had measured the branches on it
     - The detour rule runs after each legalization that follows a clock slew repair, in the
       eco and touchup stages (850acd6)
     - No detour in the eco, touchup and last-fix stages; no register moved up
   * - ``shift`` output setup -0.160 ns at ``b1_txd[4]``
     - The last-fix stage's port-register skew fix put a 0.54 ns delay cell ahead of port B's
       branch where 0.16 ns was needed
     - The smallest of the kit's three delay cells that is enough (a4aa7fa)
     - Port B 0.424 ns ahead of its clock's mean took ``sg13g2_dlygate4sd1_1`` (0.207 ns)
   * - Starting utilization 53.2%
     - Cells of the repairs on the die fixed at RTL freeze
     - None; the die never grows
     - 53.6% with the recovery's flops

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - 667,650 um2 of cells, 34,941 cells, 53.6% with the SRAMs
   * - Placement estimate
     - 0 overflow, 13.7% usage
   * - Tree stage
     - port A branch 0.912 to 1.056 ns (0.307 ns ahead of the mean), port B 0.902 to
       1.063 ns (0.422 ns ahead), ``core_clk`` setup +0.325 ns and hold +0.169 ns slow
   * - Global route
     - 0 overflow, 15.71%
   * - Eco stage, routed wires
     - worst setup -0.106 ns, hold -0.070 ns (run 028: -1.007 and -0.127 ns)
   * - Timing stage, final wires
     - worst setup -0.039 ns, hold +0.040 ns; core clock latest sink 3.610 ns
   * - Last-fix stage
     - 0 detours, 0 registers moved up, port B ``sg13g2_dlygate4sd1_1``, 4 far-load buffers
       (``link_slot0[9]`` left as it is after ``RSZ-3017``); project estimate +0.327 ns
       setup and +0.036 ns hold

Sign-off items on the last-fix database
---------------------------------------

``signoff run signoff/dulnain.toml -D routed_db=build/pnr/8_5_final.odb --only slack,clocks``
on the last-fix stage's database, while the finish stage (fill, seal ring, GDS) was still
running. Both items passed every timing and clock item; each failed only on the ``signoff/pending``
rows of run 028's misses, which the command asked to remove, and which are removed::

    FAIL  slack        36 of 39 items passed, 89 s
    FAIL  clocks       28 of 30 items passed, 234 s
    figures: period_ns=8.47 setup_slack_ns=0.22021 hold_slack_ns=0.035828

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``func``
     - +0.327 / +0.978 / +1.115
     - +0.139 / +0.088 / +0.036
   * - ``shift``
     - +0.220 / +3.750 / +5.626
     - +0.180 / +0.094 / +0.041

Against run 028: ``func`` setup +0.017 to +0.327 ns slow, ``shift`` setup -0.160 to +0.220
ns, hold -0.032 to +0.036 ns, and the clock-pin slew item, which failed at 150.56 ps, passes.

Whole sign-off
--------------

``signoff run signoff/dulnain.toml --out build/signoff/dulnain --record -j 8`` (signoff 1.6d,
both modes, three corners), 7,011 s, on ``build/pnr/final.odb`` and ``final.gds``::

    OPEN  routing      5 of 6 items passed, 2547 s
            fail top_layer: 60 nets above Metal5: a0_los on TopMetal2 at 936.000 105.000 um, ...
    SIGNOFF OPEN dulnain (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one failing item is the ``top_layer`` row of ``signoff/pending`` that starts with
'tool:'; it was tried again here and still counts the bond-pad ports on TopMetal2.
``make top_layer`` passes on the same database (no signal or clock wire above Metal5).
The clone has no lock folder beside it, so the run shows ``lock`` as not applicable;
``signoff run --only lock`` in the project's own checkout passed 2 of 2 items on the same
limits file.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 030
     - Run 028 (release 1.5)
   * - ``func`` setup slow / typical / fast
     - +0.327 / +0.978 / +1.115 ns
     - +0.017 / +0.548 / +0.847 ns
   * - ``shift`` setup slow (``b1_txd[4]``)
     - +0.220 ns
     - -0.160 ns
   * - Hold fast, ``func`` / ``shift``
     - +0.036 / +0.041 ns
     - -0.032 / -0.032 ns
   * - Clock-pin slew, typical (150 ps)
     - 124.01 ps
     - 150.56 ps
   * - Port-register skew, worst of both modes
     - 0.856 ns (``scan_clk``, limit 1.2 ns); ``func`` 0.348 ns (``tx_clk_b``)
     - 0.982 ns
   * - DRC, LVS, antenna, equivalence
     - 0 violations (863 rules), 24 of 24, pass, 7 of 7
     - 3 of 3, 24 of 24, pass, pass
   * - Power (workload, typical), IR drop
     - 114.96 mW; 0.40% (VSS), 0.38% (VDD)
     - 114.45 mW; pass
   * - Bench, gate-level, mutants, coverage
     - 21 of 21; 24 of 24; 28 of 30; 99.7% lines, 99.6% branches
     - pass
   * - Payload rate, workload
     - 746 Mbit/s
     - 740 Mbit/s

The project's checks
--------------------

Every check of ``make signoff_checks`` ran; the verdict line is ``FAIL utilization``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``
     - pass: core insertion 2.902 to 3.458 ns (3.5 ns), skew 0.556 ns (0.6 ns), clock-pin
       slew 0.164 ns slow (0.17 ns), receive-lane skew 0.398 ns, receive tree 1.740 ns,
       reorder read clock 0.093 ns ahead of its capture flops (fast), hold buffers 3.36% of
       cell area
   * - ``utilization``
     - FAIL: starting utilization 53.6% (2_floorplan.odb, 667,650 um2 of cells), outside 51
       to 53%; 55.0% placed, 59.2% final
   * - ``scan_shift``, ``reset_xsim``
     - pass: four chains of 1,626 flops each shift in order; no output pad pin X or Z in or
       after reset
   * - ``edge_gatesim``
     - pass: the first eleven edge-case runs on the final netlist, from all ones and three
       random starts
   * - ``top_layer``, ``spares``, ``capture_table``
     - pass: no signal or clock wire above Metal5; 42 spare groups of 10; receive capture
       flops at most 81.4 um from their pads
   * - ``views_set``
     - pass: every view reads back; slow-corner setup +0.327 ns and hold +0.139 ns in the
       netlist view
   * - ``pad_sheet``, ``pad_check``
     - written from this database (run 030) and held to the layout and GDS: 76 pads
   * - ``current_density``
     - pass at both corners; worst static drop from the pads 9.95 mV (0.75%, VSS, fast)
   * - ``power_groups``
     - 114.86 mW at the typical corner: pads 80.54 mW, clock trees 17.84 mW, clock pins
       10.08 mW, SRAMs 1.66 mW, registers 2.10 mW, logic 1.93 mW, hold and delay cells
       0.70 mW

Core insertion
--------------

The timing stage's 3.610 ns is the latest core clock arrival counted from the clock's port,
through the board driver that the constraints model. The clock report measures each sink
from the outer pin of the clock's input pad, as its Measurement section defines for the
target "pad to every flop and SRAM clock pin", and gives 3.458 ns. Run 028's 3.629 ns was
the clock report's own figure, so the miss is gone and is not an artefact of the two ways of
counting. The latest sinks (port A's lane 1 transmit flops, port A's resequencer) sit behind
two or three of the balance stage's delay cells (``clock_skew_buf_17``, ``_18`` and ``_86``),
so the balance stage's estimates overshot those branches by up to 0.15 ns; that is left as
it is, since the target is met.

What went unchecked
-------------------

The starting utilization (53.6%) stays over the target: the die is fixed at RTL freeze and
release 1.6's RTL adds about 90 flops; no synthesis change was tried. The ``lock`` item was
judged in a separate ``--only lock`` run, not in the whole run.

Finish stage
------------

The finish stage (fill, seal ring and GDS, 853 s) keeps every metal layer 3.0 points inside
the deck's density limits; the lowest window is Metal2 at 29.30% (deck: 25%).

Before the whole sign-off, while the finish stage ran, the slack and clocks items were judged
on the last-fix database (section Sign-off items on the last-fix database), and the timing stage's 3.610 ns
for the core clock's latest sink was taken as a likely insertion miss. The whole run and the
clock report on the finished database replace both.

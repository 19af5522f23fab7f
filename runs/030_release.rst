Run 030: release 1.6 layout
===========================

Run 030 lays out release 1.6 from synthesis: the RTL of 968497d, with the credit recovery in
place of the 65-word reserve and the replay expiry repair, and the flow changes made for run
028's misses. It is ``make signoff NUM_CORES=8 RUN_NAME=030 SIGNOFF_FLAGS=--record`` in a clean
clone at 968497d into an empty build folder. Its first last-fix stage stopped on ``RSZ-3017`` at the scan
output buffer ``u_scan_out0``, a load of one far-load candidate. The far-load rule now leaves
such a driver as it is (flow/repair.tcl, 0bf76cd), and the last-fix and finish stages
were run again from the timing stage's database with 14 threads. The session ended before the
whole ``signoff run``, so this record holds what was run on the final database.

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

Sign-off items run
------------------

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

What went unchecked
-------------------

The whole ``signoff run`` (DRC, LVS, equivalence, gate-level runs, power, IR, antenna and the
rest) was not run on run 030, and nor were the project's own checks (clock report with the
core insertion, utilization, scan shift, reset simulation, edge-case bench on the netlist,
pad check, views). The slack and clock items were judged on the last-fix database, not on
the finished one, whose fill and seal ring add no cell on a timing path. The core clock's
latest sink read 3.610 ns in the timing stage's estimate, over the clock report's 3.5 ns, so
the insertion miss of run 028 is likely to remain. The starting utilization is 53.6% against
the check's 51 to 53%.

The finish stage then completed (fill, seal ring and GDS, 853 s). Its fill report keeps every
metal layer 3.0 points inside the deck's density limits. No check was run on the finished GDS.

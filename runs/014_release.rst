Run 014: the release run, and a third attempt at lane a0's receive tree
=======================================================================

Run 014 is the release run of release 1.0: one ``make signoff NUM_CORES=8 RUN_NAME="run
014" SIGNOFF_FLAGS=--record`` in a clean clone of commit 281954e, into an empty build
folder. Every stage from synthesis to the GDS, the hand-off views and every check ran in
that one invocation, with nothing copied in. It took 18,111 s (5 h 2 min) on the project's machine
(15 cores, 8 threads pinned), of which the whole ``signoff run`` was 86 min. Run 015 (below)
ran beside it on 6 threads for most of that time.

Its layout is the same as run 013's: its final database ``build/pnr/final.odb`` has the same
SHA-256 as run 013's (19285f46f26b333c...), and every figure of the stages, the sign-off
record and the project's reports repeats to the last digit. The stages repeat exactly at a
fixed thread count, and no input of the stages up to the repair on the final wires has
changed since run 010 (commit c722838), whose database runs 011 to 013 took on from there.
So run 014 is the first single invocation that contains the clock balancing stage and the
timing repair on the final wires, and it confirms runs 012 and 013.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014 (s)
     - Result
   * - floorplan, grid, global and detailed placement
     - 223
     - 40 receive capture flops and their gates beside their pads
   * - clock trees
     - 227
     - core skew 0.675 ns on placement estimates after the stage's balancing
   * - global route
     - 1,343
     - 0 overflow, 15.68% use, 3,458,404 um; -0.731 ns setup, -0.025 ns hold on
       global-route estimates
   * - first detailed route
     - 950
     - routing check: no open, no short
   * - repair on the first route's extraction
     - 2,373
     - routing check: no open
   * - repair on the final wires (touchup)
     - 1,993
     - -0.545 ns setup, -0.408 ns hold on its own extraction; routing check: no open
   * - clock balancing
     - 2,998
     - 170 delay cells; core clock 3.098 to 3.633 ns in the stage's own measure, skew
       0.535 ns; routing check: no open
   * - timing repair on the final wires
     - 575
     - one round: +0.181 ns setup, +0.040 ns hold on the flow's extraction; routing
       check: no open
   * - finish
     - 646
     - fill, seal ring, GDS

Sign-off
--------

The whole ``signoff run`` (``--record``) gave ``SIGNOFF OPEN dulnain (not signed off): 28
passed; open: routing``. Every check passed but routing, which is open under the
``top_layer`` row of ``signoff/pending`` and passes its other five items. LVS passed 24 of 24
items (1,897 s into the run) and DRC 3 of 3 (5,171 s; the 880 markers where a bond pad meets
its I/O cell lie inside the kit's cells and are not counted). The 15 recorded figures in
``runs/signoff.csv`` are unchanged from run 013: setup slack 0.181 ns, hold slack 0.040 ns,
cell area 796,411 um2, wire length 2,610,650 um, power 111.24 mW.

The ``top_layer`` item was tried again with signoff 1.6d in this run, and it still counts the
60 bond-pad ports on TopMetal2 as nets above Metal5 (``a0_los on TopMetal2 at 936.000
105.000 um`` and 59 more). The row in ``signoff/pending`` stays; ``make top_layer``, which
stands in for it, passed (no signal or clock wire or via above Metal5).

``signoff run --release`` was not run: it bars any open item, and the ``top_layer`` item is
open.

The project's own checks in the same invocation: scan shift through all four chains, the
four-state reset simulation, utilization, ``top_layer``, the hand-off views (every view read
back), the pad sheet, current density and the pad check passed. The clock report failed on
one target, the receive tree of lane a0 (2.374 ns after its clock pad at the slow corner,
against 2.0 ns); every other target of the report passed. So ``make signoff`` ended with an
error.

Figures of run 014
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
   * - ``func`` setup, extracted
     - +0.181 ns slow, +1.309 typical, +1.501 fast
   * - ``shift`` setup
     - +0.437 ns slow, +3.993 typical, +5.807 fast
   * - hold, both modes
     - +0.040 ns fast, +0.065 typical, +0.115 slow
   * - core insertion and skew, slow, SRAM pins included
     - 3.481 ns and 0.534 ns
   * - receive lane skew, worst
     - 0.420 ns (a0)
   * - receive tree after the pad, slow
     - a0 2.374 ns (over 2.0), a1 1.446, b0 1.657, b1 1.558
   * - reorder buffer read-clock lead, worst
     - 0.106 ns (fast)
   * - hold buffers, share of cell area
     - 3.83%
   * - cell area
     - 796,411 um2
   * - transmit window, worst margins
     - 1.03 ns setup and 0.70 ns hold (slow)
   * - ACK latency with pad delays
     - 12.38 lane cycles (bench 11.88)
   * - power, IR drop, static drop from the supply pads
     - 111.2 mW, 0.37%, 0.69%

Lane a0's receive tree: the third attempt (run 015)
---------------------------------------------------

Cause, read on run 013's layout: the placer spread lane a0's 179 receive registers from the
pads (y 362 um) up to y 1,205 um, towards the core logic that reads them across the 8.0 ns
crossing bound. The plan puts lane 0 receive logic in the south band beside its pads, with
its clock tree inside the band. Lane b0 was spread the same way (up to y 1,184 um), but its
tree reached only 1.657 ns.

Attempt 3 changes placement. After global placement, every register and latch that a lane 0
receive clock multiplexer drives (found through buffers, inverters and clock gates; the
timer finds only the 20 capture flops before the tree is built) is moved into the south band
(y 362.9 to 452.5 um, below the lowest macro halo) within 150 um of the lane's outer pads,
keeping its order in x and y, and locked while the placer places every other cell again.
The run (run 015) is a clone of 281954e with that change in ``flow/place.tcl``, started from
run 013's grid database (its synthesis, floorplan and grid are unchanged) with 6 threads,
beside run 014.

- First try: ``global_placement -incremental`` found every cell placed and skipped its work
  (GPL-0156), so the registers moved without their logic. Legalized wirelength rose from
  1,674,332 um to 2,185,641 um, and the placement stage's trial global route overflowed
  (5,921 edges, 4.50 m of wire against 3.02 m). Rejected at placement.
- Second try: ``global_placement -skip_initial_place``, which runs the placer again from the
  present locations. Legalized wirelength 1,807,906 um (+8%), no overflow at placement
  (3.28 m of wire), none at global route (17.2% use, 3.72 m against 3.46 m).

.. list-table:: Latest receive register, ns after the clock edge at the pad
   :header-rows: 1

   * - Where measured
     - a0
     - a1
     - b0
     - b1
   * - after the clock tree stage, placement estimates: run 013
     - 1.896
     - 1.740
     - 2.132
     - 1.795
   * - after the clock tree stage, placement estimates: run 015
     - 1.675
     - 1.886
     - 1.584
     - 1.906
   * - before clock balancing, extracted (stage's measure): run 013
     - 2.716
     - 1.744
     - 2.031
     - 1.873
   * - before clock balancing, extracted (stage's measure): run 015
     - 1.812
     - 2.171
     - 1.703
     - 2.047

The receive trees closed with margin in the stage's measure after its clean-up on the
extraction (a0 1.787 ns, a1 2.006, b0 1.691, b1 2.030; in run 014 the same measure read a0
2.660 after balancing, where the clock report gives 2.374 ns after the pad, so the report's
figure sits about 0.29 ns below it). The core clock did not: after the balance stage's first
pass on the extraction its sinks spread from 2.727 to 3.713 ns, a skew of 0.986 ns against the
0.6 ns cap (run 014: 3.098 to 3.633 ns, 0.535 ns). The stage delays no sink beyond the setup
slack of the paths it launches less 0.15 ns, and it left the earliest core sinks where they
were: ``left as it is: core_clk clock_balance_2_517239: 2 early sinks, need 0.473 ns, room
0.000 ns``. Setup after the repair on the final wires was -0.728 ns on the flow's extraction,
against -0.545 ns in run 014. The crossing
paths into port B's lane 1 transmitter read -1.70 ns against their 8.0 ns bound at global
route (run 014: -0.731 ns worst of any path). Moving 358 registers
into the band traded the lane a0 miss for a core skew and insertion miss, so run 015 was
stopped during the balance stage's second pass and the change is not in the flow.

What the run shows for a next attempt: the tree itself closes once lane 0's registers sit in
the band, and the cost comes from the core logic around them. Keeping in the band only the
registers that do not launch crossings into the core, or moving the read side of those
crossings with them, are the two directions that these figures support; neither was run.

Report excerpts (run 014)
-------------------------

From the whole ``signoff run``::

   PASS  slack        36 of 36 items passed, 297 s
   PASS  clocks       28 of 28 items passed, 584 s
   OPEN  routing      5 of 6 items passed, 763 s
           fail top_layer: 60 nets above Metal5: a0_los on TopMetal2 at 936.000 105.000 um, ...
   PASS  lvs          24 of 24 items passed, 1897 s
   PASS  drc          3 of 3 items passed, 5171 s
   SIGNOFF OPEN dulnain (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

From the project's checks in the same invocation::

   timing_eco: round 1, worst setup slack 0.181 ns, hold 0.040 ns on the extraction
   FAIL rx_clk_a0 tree 2.374 ns after its pad, over 2.0 ns at slow
   current_density: VDD worst static drop from the pads 6.61 mV (0.61 % of 1.08 V)
   current_density: VSS worst static drop from the pads 7.48 mV (0.69 % of 1.08 V)
   PASS every supply wire and via within the kit's DC current limits at the slow corner
   PASS the pad ring matches the pad list and the pad sheet

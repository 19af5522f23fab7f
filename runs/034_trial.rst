Run 034: release 1.7's RTL with both kit-rule mends, from an empty build folder
================================================================================

Run 034 is ``make synth cts finish NUM_CORES=8`` at 40e6e83 into an empty build folder:
release 1.7's RTL laid out by the flow with both kit-rule mends (a core ring of two 13 um
TopMetal2 lines 5 um apart, and an antenna diode kept beside every SRAM input and every gate
that an SRAM output drives) and the drive stage (``flow/drive_eco.tcl``). It is the layout
that run 033 made by continuing run 032 from its last-fix database, now made by one build
from committed files.

.. image:: ../doc/images/routed_033.png
   :alt: Run 034, routed (the finish stage's picture, byte for byte run 033's)

Stages
------

Each stage's figure, from its log, equals run 032's (and, from the drive stage on, run
033's), so with 8 threads the flow repeats exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 034
     - Runs 032 and 033
   * - Tree stage, core clock after balancing
     - 2.767 to 3.324 ns, skew 0.558 ns
     - the same
   * - Touchup stage, the flow's two-corner view
     - worst setup -3.052 ns, hold -0.938 ns
     - the same
   * - Timing stage, two rounds
     - worst setup -3.153 ns, hold +0.041 ns (setup repair stopped on ``RSZ-0074`` in both
       rounds)
     - the same
   * - Last-fix stage
     - worst setup -0.547 ns, hold +0.039 ns; 60 far-load buffers, 5 of them on the transmit
       output paths
     - the same (run 032)
   * - Drive stage
     - worst setup +0.079 ns, hold +0.042 ns; port A's drive registers 0.314 ns ahead of to
       0.162 ns behind ``tx_clk_a``'s mean of 4.317 ns, port B's 0.201 ns ahead of to 0.071 ns
       behind 3.999 ns; weak-gate buffers legalized 63.5 and 190.5 um away taken out, one
       kept at 11.8 um
     - the same (run 033)
   * - Finish stage
     - the routed picture above is byte for byte run 033's; final database SHA-256
       b2b209351e88880f..., final GDS 565c1deee9a6e17b...
     - \-

Sign-off
--------

Each group below ran on the final database and GDS in a ``signoff run`` of its own, with
its own folder (signoff 1.6d, tree at 40e6e83 or later, whose commits change only records
and documents).

- ``--only slack,clocks,routing,antenna -j 3``: ``SIGNOFF PARTIAL dulnain (not signed off):
  3 passed; open: routing``.

  - ``slack`` PASS, 36 of 36: ``func`` setup +0.079 ns slow (``link_slot1[9]`` of lane a1's
    receiver to ``fall_pending[1]`` of its transmit drive), +2.625 ns typical, +2.698 ns
    fast; ``func`` output setup +0.682 ns slow (``b0_txd[0]``); ``shift`` output setup
    +0.481 ns slow (``b1_txd[3]``); hold +0.042 ns (``func``) and +0.041 ns (``shift``) at
    the fast corner.
  - ``clocks`` PASS, 28 of 28: port-register skew of ``tx_clk_a`` 0.314 ns slow against
    0.6 ns, ``tx_clk_b`` 0.201 ns, ``scan_clk`` in ``shift`` 0.635 ns against 1.2 ns;
    clock-pin slew 130.83 ps typical against 150 ps.
  - ``antenna`` PASS (``check_antennas``); ``routing`` OPEN, 5 of 6: ``top_layer`` counts
    the 60 bond-pad ports on TopMetal2, as on every padded layout here (the 'tool:' row of
    ``signoff/pending``, tried again and unchanged).

- ``--only bench,coverage,mutants,gatesim,faults,record -j 7``, started while the flow ran
  (so before the final database existed): bench PASS 21 of 21; coverage PASS 3 of 3 (99.2%
  of lines and 98.2% of branches by the chip bench alone); mutants PASS 2 of 2, with the
  two survivors of earlier releases (the transmit link synchronizer's first stage without
  reset, and the test input of lane b0's receive reset multiplexer), control 95.0%; faults
  not applicable; record PASS 3 of 3; gatesim 12 of 13, its final-netlist item an error for
  want of the final database, which did not exist yet (run again below). Payload 746 Mbit/s.
- ``--only equiv,crossings,sdc,constrained,exceptions,electrical,placement,macros,grid,structure,size,corners,parasitics,frozen,rebuilt,levels,power,ir,lock,rtl,design,goals -j 3``:
  18 passed (equiv 7 of 7, crossings 20 of 20, sdc 28 of 28, constrained 19 of 19,
  exceptions 3 of 3, electrical 19 of 19, placement 3 of 3, macros 11 of 11, grid 11 of 11,
  structure 7 of 7, size 2 of 2, corners 12 of 12, parasitics 3 of 3, power 9 of 9 at
  113.01 mW, ir 2 of 2 at 0.42% (5.0 mV), rtl 7 of 7, lock 2 of 2, design 14 of 14); frozen,
  rebuilt and levels not applicable; ``goals`` an error, 1 of 2: its payload goal reads the
  bench group's figure, which that run did not hold (the bench run above measured 746
  Mbit/s against at least 740). Only the whole run judges it.
- ``--only decks -j 4``: ``lvs`` PASS 24 of 24 (1,567 s); ``drc`` PASS 3 of 3 (4,548 s).
- ``--only gatesim -j 2``: PASS 24 of 24 (2,792 s), the chip bench on the synthesized and the
  final netlist.

Project checks
--------------

Each ran on the final database or GDS (``make CHECK CLOCK_DB=build/pnr/final.odb``):

- ``kit_rules`` PASS: TM2.bR (322 TopMetal2 shapes, 291 wider than 5 um, no space under
  5 um beside them) and the strict antenna deck (no item over 220, none from 200 to 220; 3
  threads, about 45 minutes).
- ``clock_report`` PASS (report written to the build folder; ``doc/clocks.rst`` stays
  release 1.7's): core insertion 3.372 ns against 3.5 ns, core skew with SRAM pins
  0.524 ns against 0.6 ns, receive-lane skew 0.428 ns against 0.5 ns, hold buffers 1,570,
  3.21% of cell area.
- ``utilization`` PASS (starting utilization 52.4%, within 51 to 53%); ``top_layer`` PASS
  (no signal or clock wire above Metal5); ``spares`` PASS (84 of 84 spare flops held, 8
  checks); ``capture_table`` PASS.
- ``scan_shift`` PASS (every chain shifts its pattern in order); ``reset_xsim`` PASS (no
  output pad pin X or Z in or after reset); ``views_set`` PASS (every hand-off view reads
  back).
- ``pad_check`` PASS (76 pad cells and 76 bond pads; the ring matches the pad list and
  sheet); ``current_density`` PASS at both corners (worst static VSS drop from the pads
  10.54 mV, 0.98%); ``power_groups`` PASS; ``pad_sheet`` PASS (ACK latency 12.24 lane cycles
  on lane b0 against 15). These read the bench log and the activity of the whole sign-off
  run; here they read those of the runs of their own above (bench log of the function
  groups' run, activity of the power group's run), and wrote their reports to the build
  folder, so ``doc/pads.rst`` stays release 1.7's.
- ``edge_gatesim`` PASS: every edge-case test of the first sign-off entry (eleven) on the
  final netlist, from all ones and three random starts.

What went unchecked
-------------------

Every sign-off group has passed on this layout in a run of its own, except ``goals``, whose
payload goal only the whole run can judge, and ``routing``, open on the tool row alone. The
whole ``signoff run`` has not run on it as one run: the build took five and a half hours with
8 threads, and the function groups' run about two hours (its mutant build alone almost two),
which did not fit in the time left. Until it passes, with every project check, release 1.7 stays
on run 031's layout.

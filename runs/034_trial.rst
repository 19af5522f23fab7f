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
- Still running when this record was written: ``--only decks``, ``--only gatesim`` and
  ``--only equiv,crossings,sdc,constrained,exceptions,electrical,placement,macros,grid,structure,size,corners,parasitics,frozen,rebuilt,levels,power,ir,lock,rtl,design,goals``.

Project checks
--------------

Each ran on the final database or GDS (``make CHECK CLOCK_DB=build/pnr/final.odb``):

- ``kit_rules``: TM2.bR PASS (322 TopMetal2 shapes, 291 wider than 5 um, no space under
  5 um beside them); strict antenna deck still running (below).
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
- Still running when this record was written: the strict antenna deck of ``kit_rules`` and
  ``edge_gatesim``. Not yet run: ``pad_sheet``, ``current_density``, ``pad_check`` and
  ``power_groups``, which read the whole sign-off run's bench log and activity.

What went unchecked
-------------------

The whole ``signoff run`` has not run on this layout as one run: the build took five and a
half hours with 8 threads and the function and gate-level groups alone about two hours, which
did not fit in the time left. Until it passes, with every project check, release 1.7 stays
on run 031's layout.

Run 032: kit-rule trial on release 1.7's RTL
============================================

Run 032 lays out release 1.7's RTL again with two changes for kit rules that the sign-off
command does not check, both found on release 1.7's layout (run 031):

- ``dulnain:drc:rule/TM2.bR``, 2 places, at (1210.80, 343.38) and (1210.80, 2079.60) um: the
  core ring's two TopMetal2 lines, 14 um wide and 3 um apart along the north and south
  sides, against 5 um beside a line wider than 5 um over a run of more than 50 um. The ring
  is now two 13 um lines 5 um apart, with the same outer edge (``flow/pdn.tcl``).
- An antenna fault on the GDS, with the metal and gates inside the macros and a diode or
  driver counted only from the metal that joins it: ``A_ADDR[1]`` of port A lane 0's replay
  SRAM (net ``net13709``) read 238 on Metal3 against 200. Every SRAM input that logic
  drives, and every gate that an SRAM output drives, now keeps an antenna diode of its own
  net within 40 um, placed before the first global route and added again by every later
  stage that changes the netlist (``flow/macro_diodes.tcl``).

It is ``make synth cts finish NUM_CORES=8`` at eba2b1d into an empty build folder (the
stages' inputs are those of eba2b1d; the later commits change only checks and documents). It
is a trial and not a release: its timing misses below keep it from sign-off, and release
1.7 remains run 031's layout.

.. image:: ../doc/images/routed_032.png
   :alt: Run 032, routed

Checks of the two faults
------------------------

The project's ``kit_rules`` check (scripts/kit_rules.py, new here) measures both on the
final GDS. ``make kit_rules_bad`` shows each failing on a small layout that breaks its rule:
two 14 um TopMetal2 lines 3 um apart, and a gate joined to a Metal1 line of 400 times its
area. The TM2.bR check also fails on a GDS of the power grid stage with the old ring (the
same two places as above) and passes with the new one.

.. list-table::
   :header-rows: 1

   * - Check, run 032
     - Result
   * - ``kit_rules`` TM2.bR, final GDS with fill
     - PASS: 322 TopMetal2 shapes, 291 wider than 5 um, no space under 5 um beside them
   * - ``kit_rules`` strict antenna deck, final GDS
     - PASS: no item over 220 and none from 200 to 220 (second run, 07:38 to 08:14 with 8
       threads; the first run failed for want of its report, a path fault of the check
       mended in 4fa36e4)
   * - Strict antenna deck on the first detailed route (before the repair stage)
     - 72 items over their limit at the inputs of 7 logic cells (2 more cells from 200 to 220),
       none at an SRAM pin; ``check_antennas``
       found 9 nets, which the repair stage mends
   * - Strict antenna deck on the repair stage's database
     - no item
   * - ``signoff run --only decks,routing,antenna,slack,clocks`` on the final database
     - ``SIGNOFF FAIL dulnain (not signed off): 3 passed; failed: slack, clocks; open:
       routing``: DRC 3 of 3, LVS 24 of 24 and antenna pass (below)

Diodes beside SRAM pins by stage: 706 before the first global route, 35 after its repair,
25 in the repair stage, 21 in the touchup stage, 12 in each of the balance stage's two
routes, 12 in each of the timing stage's two rounds and 12 in the last-fix stage. The same
twelve or so pins get a new diode in each late stage: their diodes land over 40 um away
once legalized beside the SRAM halos. That costs about 70 cells and is not traced further.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 032
     - Run 031
   * - Tree stage
     - core clock skew after balancing 0.558 ns (2.767 to 3.324 ns)
     - 0.558 ns
   * - Global route
     - 0 overflow, 15.67%; worst setup -1.608 ns (path-delay group), hold -0.102 ns fast
     - 0 overflow, 15.65%
   * - Touchup stage, final wires
     - worst setup -3.052 ns, hold -0.938 ns (the flow's two-corner view)
     - -1.600 and -0.338 ns
   * - Timing stage, two rounds
     - worst setup -3.153 ns, hold +0.041 ns; setup repair stopped in both rounds on
       ``RSZ-0074``, as in run 031
     - -1.814 and +0.041 ns
   * - Last-fix stage
     - worst setup -0.547 ns, hold +0.039 ns; 60 far-load buffers, 5 on the transmit outputs,
       0 antenna nets, 28 min
     - +0.287 and +0.036 ns

The timing stage's worst path is the ``rx_clk_a1`` to ``tx_clk_a`` crossing of run 031,
from ``link_slot0[9]`` of lane a1's receiver to ``check16[13]`` of its transmitter (8 ns
``set_max_delay``), through an ``sg13g2_xor2_1`` driving 148 fF (1.640 ns) and two drive-2
cells driving about 200 fF each. The last-fix stage's far-load buffers mend those, and leave
the crossing's longest logic path, from ``link_slot1[9]`` to ``fall_pending[1]`` of lane
a1's transmit drive, 45 cells deep with no far load, at -0.547 ns.

Timing misses
-------------

From ``signoff run --only decks,routing,antenna,slack,clocks -j 6`` on the final database
(signoff 1.6d, tree at abfc7f9 to dee10d7 for the checks; the layout is eba2b1d's):

- ``slack`` FAIL, 34 of 36: ``func`` setup at the slow corner -0.547 ns, from
  ``link_slot1[9]`` of lane a1's receiver to ``fall_pending[1]`` of its transmit drive (11 of
  13,947 endpoints, -3.175 ns in all); ``shift`` output setup at the slow corner -0.540 ns,
  ``fall_state[1]`` of lane a1's transmit drive to ``a1_txd[1]`` (8 of 24 outputs, -4.025 ns
  in all).
- ``clocks`` FAIL, 25 of 28: port-register skew of ``tx_clk_a`` 1.036 ns at the slow corner
  and 0.617 ns at the typical corner against 0.6 ns (``rise_state[4]`` of lane a1's transmit
  drive at 5.391 ns against a mean of 4.355 ns), and of ``scan_clk`` in ``shift`` 1.601 ns
  against 1.2 ns (``fall_state[2]`` of lane a1). The last-fix stage read port A's drive
  registers up to 0.900 ns behind ``tx_clk_a``'s mean and moved
  the eight latest falling-edge ones one tree level up, which was not enough.
- ``routing`` OPEN, 5 of 6, on the ``top_layer`` tool row only, as in run 031.
- ``antenna`` PASS 1 of 1 (``check_antennas``), ``lvs`` PASS 24 of 24, ``drc`` PASS 3 of 3 (4,314 s).

What went unchecked
-------------------

The whole sign-off was not run on this layout: its function, logic, power and project groups
take about three hours, and its timing misses already keep it from sign-off. The project's
checks other than ``kit_rules`` were not run on it. The causes of the worse touchup and
timing stage figures against run 031 and of the port A transmit drive skew were not traced.

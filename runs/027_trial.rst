Run 027: trial of release 1.5's stage changes
=============================================

Release 1.5 moves each fix of the last-fix stage to the stage that causes it, adds spare
groups where release 1.3 had none, leaves revision B's unchanged nets as the release laid
them, fixes the release bench's first-FCT watch and gives the workload power by group. Run
027 is the trial of those changes, not the release run. It is ``make signoff NUM_CORES=8
RUN_NAME=027`` in a clean clone of 8de307b, seeded with run 026's synthesis and with the
placement of the first trial of the 42 spare groups (the same scripts as 232e9be), restarted
at the tree stage at 38ba493 and at the global-route stage at b1f3a51, and fast-forwarded to
8eb346f before it reached revision B and the checks. Its flow is that of 8eb346f.

Tree stage
----------

The tree stage now raises the lower end of each transmit drive branch's window to the
transmit clock's mean register latency less 0.30 ns (``DRIVE_SKEW_BUDGET``), measured from
the clock mux output on placement estimates, and builds the clock pins to 160 ps at the slow
corner. Three trials of the stage on run 026's placement went before it:

- ``-delay_buffer_derate 0`` left the tree builder's latency balancing on.
- Gate copies for groups of two and three registers (the cause of the worst clock-pin slew
  below) raised the transmit trees' delay buffers from 10 and 5 to 27 and 35, and were
  taken out again.
- ``-no_insertion_delay`` turned the balancing off, but the builder then left the gated
  subtrees out of its clustering for every clock, and the core clock's latest sink rose to
  3.73 ns on placement estimates (cap 3.5 ns). The first ``insert_buffer`` after the tree
  also stopped on ``[ERROR EST-0104] inconsistent parasitics state``.

In run 027 the builder put 11 delay buffers on ``tx_clk_b`` and 5 on ``tx_clk_a`` (10 and 5
in run 026). The plan gives what they balance and why they stay. The stage's own lines::

    cts: port a, tx_clk_a mean latency 1.068 ns over 648 registers
    cts: port a transmit drive branch 0.522 to 0.552 ns, window 0.77 to 1.10 ns
    cts: port a drive branch from 0.851 ns, 0.219 ns ahead of the tx_clk_a mean
    cts: port b, tx_clk_b mean latency 1.231 ns over 648 registers
    cts: port b transmit drive branch 0.431 to 0.528 ns, window 0.93 to 1.10 ns
    cts: port b drive branch from 0.943 ns, 0.295 ns ahead of the tx_clk_b mean

On the timing stage's extraction port A lay 0.245 ns ahead of its clock's mean and port B
0.435 ns, so port B drifted 0.14 ns between the estimate and the final wires, more than the
0.1 ns that the budget keeps. The last-fix stage's check then put an
``sg13g2_dlygate4sd3_1`` ahead of port B's branch (0.4 ns trigger), which left port B -0.128
ns ahead, but also made its falling-edge registers late in ``shift``: ``b1_txd[4]`` kept only
+0.007 ns of ``shift`` output slack at the slow corner, against the 0.2 ns that the plan
keeps. Port B's window is only 0.17 ns wide (0.93 to 1.10 ns) against a branch spread of
0.13 ns, so the ``func`` port-register skew and the ``shift`` output budget cannot both keep
their margins with ``tx_clk_b``'s mean at 1.23 ns. This item stays open.

Global route
------------

With data nets repaired to 1.0 ns at the global-route stage as well, the repair's incremental
global route stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The limit now applies at the tree stage alone (b1f3a51), where it took 299 buffers against
122. The global-route stage then found 71 slew violations against 141 in run 026, and ended
with no overflow (17.06 % use). Its estimate put ``core_clk`` at -0.211 ns (run 026: -0.499)
and an ``rx_clk_a1`` to ``tx_clk_a`` crossing (``set_max_delay 8.0``) at -2.80 ns. On that
path ``_32513_`` (``sg13g2_nand3_1`` at y 1,210 um) drives a repair buffer 215 um away at y
994 um. Once routed, the wire runs around port A's replay buffer SRAM and carries 305 fF (4.1
ns of slew, 3.1 ns of delay), so the first repair stage ended at -2.011 ns.

A trial of the global-route stage with the last-fix stage's far-load rule moved ahead of its
setup repair (117 buffers) brought that crossing to -0.74 ns on the global routes, but left
``core_clk`` at -0.831 ns and hold at -0.175 ns. It was stopped in its first repair stage to
keep the cores for the sign-off run, and is not in the flow.

Routed stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - First repair, extracted
     - -2.011
     - -0.044
     - 691 nets changed (run 026: -0.623, +0.027)
   * - Final-wire repair
     - -0.575
     - -0.257
     - 29 drivers sized up or buffered (run 026: -0.934, -0.008)
   * - Balance
     -
     -
     - core skew 0.851 to 0.543 ns, 4 buffers for clock pins over 0.16 ns, 110 cells
   * - Timing, round 1
     - -0.501
     - +0.031
     - 0 early leaves, 4 new cells moved beside SRAM inputs, 2 pins over their limits
   * - Timing, round 2
     - -0.380
     - +0.040
     - 0 pins over their limits; the setup repair stopped on RSZ-0074 in both rounds
   * - Last fix
     - -0.024
     - +0.039
     - see below

The balance stage brought the core skew within its window on its own, so neither the timing
stage nor the last-fix stage delayed a leaf (``core clock latest sink 3.431 ns, 0 early
leaves delayed``). No SRAM input was over its limit at the last-fix stage.

The last-fix stage
------------------

Each step that it took, with its cause:

- Registers moved up: none (``shift_outputs: 0 registers under 0.15 ns``).
- One delay cell ahead of port B's drive branch: port B lay 0.435 ns ahead of ``tx_clk_b``'s
  mean, over the 0.4 ns trigger, for the drift above.
- SRAM inputs and drivers over their limits: none.
- 28 far-load buffers (run 026: 14), on the ``rx_clk_a1`` to ``tx_clk_a`` crossing and other
  paths within 0.25 ns of their bound. These are weak drivers whose loads lie across an SRAM
  or its halo, whose wires the placement estimates take as straight.
- Early core clock leaves: none.

Its extraction read -0.024 ns of setup, on ``current_byte3[4]`` of lane a1, where
``_32340_`` (``sg13g2_nand2_2``) drives one load 240 um away over a route of about 1.3 mm
(274 fF, 1.41 ns), the same net as in run 026. The stage took only the worst path to each of
the 200 worst endpoints, and at the timing stage's extraction more than 200 paths of that
crossing were worse than this one (-0.058 ns). One net of the new far-load buffers
(``far_load_buf_13_net``) also broke the antenna rule after the stage's one repair round.

The last-fix stage again
------------------------

The stage now takes every driver of drive 1 or 2 whose own output pin has under 0.25 ns of
setup slack and loads over 150 um away, and repairs antennas in up to three rounds (commit
b41dd9c). Run again on run 027's timing database (a first attempt shared its folder with
another run of the stage, and its figures were discarded)::

    final_eco: _32340_ (sg13g2_nand2_2) on a path with slack -0.058 ns, 1 loads over 150 um away now on far_load_buf_10
    final_eco: 29 far-load buffers
    final_eco: 0 nets break the antenna rules
    worst slack max 0.228
    worst slack min 0.035

The finish stage then wrote a new GDS from it, and the release's whole ``signoff run`` ran
on that database (``build/signoff/dulnain_lastfix``)::

    FAIL  antenna      1 of 2 items passed, 33 s
            fail pending/nets: nothing fails under the pending row dulnain:antenna:nets: remove the row
    FAIL  slack        36 of 37 items passed, 82 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row dulnain:slack:setup/func/slow_1p08V_125C: remove the row
    SIGNOFF FAIL dulnain (not signed off): 26 passed; failed: antenna, slack; open: routing

Every antenna and slack item of the layout passed; the two failures are the ``signoff/pending``
rows of the first sign-off, which the run still read and which are now removed. ``func``
setup +0.228 ns (slow), +1.224 (typical), +1.459 (fast); hold +0.035 ns at worst; ``shift``
output +0.006 ns. DRC 3 of 3, LVS 24 of 24, and every other item as before. Revision B and
the project's own checks were not run again on this database.

Sign-off
--------

The release's whole ``signoff run`` on run 027's final database::

    SIGNOFF FAIL dulnain (not signed off): 26 passed; failed: antenna, slack; open: routing

- ``slack``: ``func`` setup at the slow corner -0.024 ns, from ``link_slot1[9]`` to
  ``current_byte3[4]`` of lane a1 (above). Every other corner and mode met: ``func`` +1.223
  (typical) and +1.464 ns (fast), ``shift`` +0.007, +3.681 and +5.615 ns, hold +0.039 ns at
  worst (``func``, fast).
- ``antenna``: ``far_load_buf_13_net on Metal3 at _32424_/A2 (ratio 202.43, at most 200.00)``.
- ``routing``: the ``top_layer`` tool row, as in release 1.3.
- DRC 3 of 3 (0 violations), LVS 24 of 24, clocks 28 of 28, electrical 19 of 19, bench 19
  of 19 (746 Mbit/s, ACK 11.88 cycles), gatesim 20 of 20, power 112.7 mW, IR drop 0.39 %.
- Clocks: clock-pin slew 127.7 ps at the typical corner (release 1.3: 147.6 ps), now at
  ``rx_ready`` of lane b1. Port-register skew ``func`` 0.248 ns (``tx_clk_a``) and 0.389 ns
  (``tx_clk_b``, its drive registers now after the mean), ``shift`` 1.153 ns (limit 1.2,
  plan 1.0).

Every check of the project's own passed on the release: ``scan_shift``, ``reset_xsim``,
``edge_gatesim`` (44 of 44), ``clock_report`` (core insertion 3.282 ns, core skew 0.546 ns,
clock-pin slew 0.170 ns at the slow corner, hold buffers 3.98 % of cell area),
``utilization`` (52.9 %), ``top_layer``, ``views_set``, ``spares`` (42 groups, farthest
logic cell 207.7 um from one), ``capture_table`` (81.4 um), ``pad_sheet``,
``current_density``, ``pad_check`` and ``power_groups`` (112.605 mW, plan section Workload
power by group). The lowest metal fill window is 29.77 % (Metal2).

Revision B
----------

``make eco_b`` made revision B on run 027's final database in 342 s. It used
``spare_g01_mux2`` and ``spare_g27_mux2`` (86.5 and 106.9 um from their registers; with 42
groups the second is a new grid group), changed 24 nets and held every other net::

    eco_b: 43607 nets held with FIXED wires during the route
    eco_b: 43607 of 43607 held nets keep the release's wires and vias

``make unchanged_nets`` compared 43,927 nets outside the list (3,543 clock, 4 power, 40,380
signal) and passed. Revision B's whole ``signoff run``::

    SIGNOFF FAIL dulnain_b (not signed off): 27 passed; failed: antenna, slack; open: routing

``frozen`` 8 of 8 (0 cells added, removed, moved or resized, 24 nets rerouted against the goal
of 30), ``equiv`` 6 of 6, DRC 3 of 3, LVS 24 of 24, gatesim 24 of 24, power 114.2 mW. The
antenna and slack misses are the release's, on nets that the ECO does not touch. Every check
of the project's own on revision B passed, ``unchanged_nets`` and ``power_groups`` (114.129
mW) among them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Release 1.3 (run 026)
     - Run 027
   * - Tree stage: delay buffers on ``tx_clk_b`` and ``tx_clk_a``
     - 10 and 5
     - 11 and 5
   * - Drive branch ahead of its clock's mean, tree stage (ports A, B)
     - not measured (window 0.45 to 1.10 ns)
     - 0.219 and 0.295 ns
   * - Drive registers ahead of the mean, timing stage (ports A, B)
     - 0.517 and 0.760 ns
     - 0.245 and 0.435 ns
   * - Delay cells added to a transmit clock by the last-fix stage
     - 2 (ports A and B)
     - 1 (port B)
   * - ``shift`` output slack (plan: 0.2 ns)
     - +0.384 ns
     - +0.007 ns
   * - ``shift`` port-register skew (plan: 1.0 ns)
     - 0.923 ns
     - 1.153 ns
   * - Early core leaves delayed by the last-fix stage
     - 5 (27 registers)
     - 0
   * - Core insertion and skew, clock report (3.5 and 0.6 ns)
     - 3.209 and 0.552 ns
     - 3.282 and 0.546 ns
   * - SRAM inputs buffered by the last-fix stage
     - 2
     - 0
   * - Far-load buffers of the last-fix stage
     - 14
     - 28
   * - Clock-pin slew, typical (150 ps) and slow
     - 147.6 and 184 ps
     - 127.7 and 170 ps
   * - Spare groups, farthest logic cell from a group
     - 30, 648.2 um
     - 42, 207.7 um
   * - ``func`` setup, slow / typical / fast
     - +0.100 / +0.903 / +1.195 ns
     - -0.024 / +1.223 / +1.464 ns
   * - Hold, fast, ``func`` / ``shift``
     - +0.041 / +0.044 ns
     - +0.039 / +0.041 ns
   * - Hold buffers, share of cell area
     - 3.74 %
     - 3.98 %
   * - Power, workload, typical
     - 112.2 mW
     - 112.7 mW
   * - Revision B, nets rerouted
     - 29 (trunk laid again)
     - 24 (no unchanged net touched)
   * - Whole ``signoff run``
     - OPEN: routing (tool row), 27 passed
     - FAIL: antenna, slack; open: routing, 26 passed

Not run or not checked
----------------------

- Run 027 is a trial: restarted twice and fast-forwarded, so it is not the release run of
  one commit that release 1.5 needs.
- The global-route trial with the far-load rule was not routed to the end.
- The last-fix stage of b41dd9c ran on run 027's timing database and its result was signed
  off, but revision B and the project's own checks were not run on it.
- Port B's ``shift`` output slack (+0.007 ns, plan 0.2) and ``shift`` port-register skew
  (1.153 ns, plan 1.0) stay short of the plan.

Run 021: last fixes on the final wires, the Metal2 fill window and the bench's ACK timer
=======================================================================================

Run 020 (commit 6d69ce9) met every target of the clock report but failed four sign-off
checks: ``slack`` (two setup misses), ``clocks`` (the shift port-register skew), ``drc``
(one Metal2 fill window) and ``gatesim``. This record covers the causes, the fixes in
commits 1e12bba (flow) and dd730a2 (bench) and the run of both (run 021).

Setup across port B's VC queue SRAM
-----------------------------------

Run 020's whole ``signoff run`` read ``func`` setup at -0.074 ns at the slow corner on one
endpoint, ``u_port_b.u_lane1.u_tx.current_byte3[5]``, on a ``rx_clk_b1`` to ``tx_clk_b``
crossing bounded by ``set_max_delay 8.0``. The cell ``_36073_`` (``sg13g2_o21ai_1`` at 1890,
1263 um) drives 163 fF at a 2.432 ns slew to ``_36076_`` (``sg13g2_a221oi_1`` at 1867,
990 um), across port B's VC queue SRAM. Each repair stage tried to buffer that net and
failed::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _36073_/Y

The new stage ``flow/final_eco.tcl`` (``make final_eco``, database ``8_5_final.odb``, between
the timing stage and the finish) puts an ``sg13g2_buf_8`` beside each weakest-drive cell
(``*_1``) on a path with less than 0.05 ns of setup slack, for its loads over 150 um away.
This was tried by hand on run 020's timing database first (the script kept as
``runs/020_far_load.tcl``), with the same two buffers and the same result.

Late port B transmit drive registers
------------------------------------

The shift mode times every output against ``scan_clk`` with 10 ns of external delay. The
falling-edge drive registers of port B launch half a period after the rising edge, and run
020 read four ``b1_txd`` outputs short by up to 0.048 ns. Their clock arrived at 4.41 ns
(slow), behind three delay buffers (``delaybuf_7/8/9_tx_clk_b``) that the tree stage's
latency balancing put ahead of ``tx_clk_b``'s whole register subtree, to match the
registers behind its 62 clock gates. The same registers, 0.39 ns after the mean of
``tx_clk_b``'s port registers in ``func``, set the ``shift`` port-register skew (1.224 ns
against 1.2).

The stage lists the transmit drive registers that launch a transmit output with less than
0.15 ns of shift slack (``flow/shift_outputs.tcl``, slow corner alone, the shift SDC, a
session of its own) and moves each one's clock inverter from its leaf buffer's net to the
net that feeds the leaf, which takes one buffer delay (about 0.17 ns) off those registers
alone. Eight registers moved (``fall_state[1]`` to ``[4]`` of both port B lanes). The
latency balancing itself was not changed, since that needs the tree stage and every later
stage again.

Stage log of run 021::

    final_eco: 8 registers moved up
    final_eco: _36073_ (sg13g2_o21ai_1) on a path with slack -0.074 ns, 1 loads over 150 um away now on far_load_buf_1
    final_eco: _36076_ (sg13g2_a221oi_1) on a path with slack -0.074 ns, 1 loads over 150 um away now on far_load_buf_2
    final_eco: 12 nets changed
    final_eco: 0 nets break the antenna rules
    worst slack max 0.058
    worst slack min 0.041

Shift output slack on the stage's own extraction (``flow/shift_outputs.tcl`` on
``8_5_final.odb``), worst first: ``b1_txd[4]`` +0.080 ns, ``b1_txd[3]`` +0.110,
``b0_txd[2]`` +0.121 (run 020: -0.048, -0.013, -0.011).

Metal2 fill window
------------------

Run 020's DRC failed one rule::

    M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
    at (1200.00, 1600.00)

Read in run 020's checked GDS, the 800 um window centred there held 13.6% drawn Metal2 and
9.6% fill, and 100 um tiles inside it held under 1% fill with a third of their area free for
a 1 um square. ``flow/fill.py`` passes the region left by each fill pattern on to the next,
smaller one, but KLayout's ``fill_region`` returns the polygons that take no pattern at all
apart from the leftovers of those that do, and the script dropped them. Every gap too narrow
for a 4 um square was therefore left empty. Both are now passed on. On run 020's layout the
Metal2 fill arrays went from 28,983 to 55,746, and the window centred at (1,200, 1,600) um
in the flow's GDS from 24.6% to 29.6%.

The margin left is not known. A short KLayout script over 800 um windows at 400 um steps
from (200, 200) um, Metal2 drawing and fill only, reads sign-off's checked GDS (which holds
less Metal2 drawing than the flow's GDS, 16.1% against 22.2% in the window from 800 to 1,600
um) at 19.6% at the lowest in run 020 and 25.0% in run 021. The deck flagged one window in
run 020 and none in run 021, so it does not place or count its windows as the script does.

Gate-level ACK miss
-------------------

Run 020's final netlist failed ``test=lanes`` and ``test=resets`` at seed 3 of the
random-value gate-level runs::

    FAIL ack_missing: far_b1 frame 1 accepted at ... has no ACK after 40 lane cycles

Run by hand at seeds 1 to 24, it also failed ``test=lanes`` at seed 11, and release 1.1's
final netlist at seed 21; run 020's synthesized netlist passed all 48. The cause is in the
bench's far-end model (``tb/sfr_partner_pkg.sv``), not in the netlist. The far end counts a
frame as accepted when it encodes the frame's EDF, and tags the EDF's last bit, and the tag
opens the 40-cycle ACK timer when that bit leaves for the chip about 4.5 lane cycles later. A
NACK or a lane restart clears the open timers and the expected sequence number, but not the
tags still waiting to go out. In lane b1 of the failing run at seed 3, the NACK of frame 0
arrived at 66.740 us, after frame 1's EDF was encoded (66.674 us) and before its tagged bit
went out (66.764 us), so a timer opened for a frame that the chip correctly discards after
the NACK (Replay section of the requirements). The resent frames 0 and 1 were ACKed at 69.22
and 69.54 us. The other failing runs have the same sequence.

The miss follows the seed and not the layout: Verilator draws the random initial values by
variable name, and the two netlists name their flops differently, so a seed gives each
netlist its own power-up values of the transmit pads, which the far end samples at time 0.
A false comma there moves the lane start by one INIT period and lines a short frame 1 up
behind the NACK. With the far end ignoring time-0 samples (a scratch build only), the final
and synthesized netlists gave identical bench logs for ``lanes`` and ``resets`` at seeds 3,
5, 11 and 21.

The fix (commit dd730a2) opens a timer only for a frame that the far end still expects the
chip to accept, the condition that the model already applies when it starts a frame. In
scratch builds with the same condition, the three failing runs and ``lanes`` and ``resets``
at seeds 1 to 24 pass on run 020's final netlist. The RTL bench passes 10 of 10 with it, and
an RTL with the ACK suppressed (``ack_available`` tied low in ``lane_tx``, a scratch copy)
still fails ``test=lanes`` with ten ``ack_missing`` failures, the first at 33.090 us.

Run 021
-------

Run 021 was started as one ``make signoff NUM_CORES=8 RUN_NAME="run 021"
SIGNOFF_FLAGS=--record`` in a clean clone of 1e12bba. Its build folder held run 020's
synthesis results and databases up to the timing stage (``8_4_timing.odb`` and its
extraction), with their dates set in stage order, because that commit changes no input of
those stages and runs repeat exactly at eight threads. The new stage and the finish ran
from there, with the stage log above, the same as the trial on a copy of run 020's database.
Its whole ``signoff run`` was stopped in DRC once the bench fix was ready (the density deck
had passed by then, M2Fil.h included). The same command then ran in a clean clone of
5ffad3e, which adds the bench fix and documents, on the same build folder: ``make`` found
every stage up to the GDS up to date, and the whole ``signoff run`` and the project's checks
ran.

Whole ``signoff run``::

    PASS  slack        36 of 36 items passed, 248 s
    PASS  clocks       28 of 28 items passed, 597 s
    PASS  gatesim      20 of 20 items passed, 984 s
    PASS  lvs          24 of 24 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 4218 s
    SIGNOFF OPEN dulnain (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The open item is ``top_layer`` under its tool row. The project's checks ended with
``signoff: PASS every check``: scan shift, reset, clock report, utilization, top layer,
views, pad sheet, current density and pad check. The final database's SHA-256 starts
ad6877b1ded463fe and the GDS's 8e39befa436ab6c2.

==============================================  ================  ================
Figure, slow corner unless named                Run 020           Run 021
==============================================  ================  ================
``func`` setup, slow / typical / fast (ns)      -0.074 / +0.921   +0.058 / +0.915
                                                / +1.195          / +1.191
``shift`` setup, slow (ns)                      -0.048            +0.080
Hold, fast, ``func`` / ``shift`` (ns)           +0.041 / +0.041   +0.041 / +0.041
``shift`` port-register skew (ns, 1.2)          1.224             1.103
``func`` port-register skew, ``tx_clk_b`` (ns)  0.391             0.392
Gate-level runs                                 18 of 20          20 of 20
DRC items                                       2 of 3            3 of 3
Transmit window, worst setup / hold (ns)        0.55 / 1.07       0.53 / 1.07
Static drop from the supply pads                0.62% (VSS)       0.64% (VSS, fast)
Power (mW)                                      112.3             112.3
Cell area (um2)                                 797,168           797,215
Wire length (um)                                2,815,378         2,815,454
==============================================  ================  ================

Not done: the tree stage's latency balancing on ``tx_clk_b`` is unchanged, so its register
subtree still starts behind three delay buffers, and the moved registers are the only
correction. No whole ``make signoff`` from an empty build folder was made. A rerun of
commit fe2959a from an empty folder (``make timing_eco NUM_CORES=8`` in a clean clone) wrote
every database from the floorplan to ``8_3_touchup.odb`` with the same SHA-256 as run 020's
(``7_route_global`` 17019808c1a5de60..., ``8_2_eco`` d226717430cc0efd..., ``8_3_touchup``
8630781f2a10e6b7...); its balance and timing stages had not finished when this was written. Sign-off's bench item
runs the chip bench only; the edge-case bench, which uses the same far-end model, passed 11
of 11 with the fix by hand (``tests/run_edge_bench.sh`` at 5ffad3e).

Run 021: last fixes on the final wires, and the Metal2 fill window
=================================================================

Run 020 (commit 6d69ce9) met every target of the clock report but failed four sign-off
checks: ``slack`` (two setup misses), ``clocks`` (the shift port-register skew), ``drc``
(one Metal2 fill window) and ``gatesim``. This record covers the first three, their fixes
in commit 1e12bba and the run of that commit (run 021). The gate-level miss is covered
below under its own heading.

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
for a 4 um square was therefore never filled. Both are now passed on. On run 020's layout the
window went from 23.1% to 29.6%, and Metal2 fill arrays from 28,983 to 55,746.

Run 021
-------

Run 021 is one ``make signoff NUM_CORES=8 RUN_NAME="run 021" SIGNOFF_FLAGS=--record`` in a
clean clone of 1e12bba. Its build folder held run 020's databases up to the timing stage
(``8_4_timing.odb`` and its extraction) and run 020's synthesis results, with their dates
set in stage order, because commit 1e12bba changes no input of those stages and runs repeat
exactly at eight threads. The new stage, the finish, the whole ``signoff run`` and the
project's checks ran from there.

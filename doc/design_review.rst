=============
Design review
=============

The plan was reviewed by working concrete cases through it: pad and area counts against the
floorplan, timing budgets across clock boundaries and corners, and the link protocol's own
hazards. Each row below is a case that failed, with the change made to the plan and the test or
run that shows the change works. Rows R1 to R14 come from the review of the architecture plan,
rows S1 to S6 from a second review of the link protocol in the specification, and rows M1 to
M3 from counterexamples found by the Murphi models of the link protocol. Each fix is part of
the Dulnain-SFR specification and the Dulnain-SFR interface specification.

Bench runs are named by their ``+test`` argument and are run with ``make bench``. The bench
runs are ``workload``, ``errors``, ``lanes``, ``resets``, ``spi``, ``reseq``, ``routing``,
``link_reset``, ``abandon`` and ``race``. The Murphi models are run with ``make model``. The
results of these runs are not recorded in this review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A loss of signal or lane disable reset the whole lane, transmitter included. Two chips
       then held each other's transmitters off and never started. A reset at one end restarted
       sequence numbers and credit there only, so the far end NACKed frames that no longer
       existed and ``dist`` never regained credit.
     - Serious
     - Lane start with INIT at both ends. Loss of signal resets the receive side only. Held
       frames are sent again after the start. A link-reset flag after chip reset clears link
       state, and a lane disable drains the replay buffer first.
     - ``+test=lanes`` (loss of signal and disable in mid-traffic on each lane),
       ``+test=resets`` (reset of one end only), ``make model``
   * - R2
     - ACK, NACK and FCT carried no check. One bit error turned ACK(0x40) into a valid
       ACK(0x49) and freed frames the far end never had, and a corrupted FCT let ``dist``
       overrun the far reorder buffer.
     - Serious
     - CRC-8 on each control word, and a control word with any error is dropped. ACK and NACK
       outside the outstanding range and FCT values beyond what was sent are ignored and
       counted.
     - ``+test=errors`` (single-bit errors in ACK, NACK and FCT, no loss, counters read over
       SPI)
   * - R3
     - The ACK latency budget ended at the ACK's first symbol. Its last symbol left about
       17.7 lane cycles after the frame's last symbol, against 15.
     - Serious
     - Latency counted to the last symbol. The receive path and the scheduler were shortened,
       and ACK and NACK go first at each word boundary.
     - ACK latency assertion in all bench runs, clock phases swept in ``+test=lanes``
   * - R4
     - A skipped frame still arrived later from its replay buffer. Written into its lane FIFO,
       it shifted all later frames of that lane by one place, so data was reordered and
       misrouted.
     - Serious
     - ``reseq`` drops a frame behind the release point before writing it, and its words
       return as credit.
     - ``+test=reseq`` (NACK lost past the skip timeout, then the late frame),
       ``make model``
   * - R5
     - The SPI shift logic was released through a synchronizer on SCLK, which stops between
       transfers. The first command after each reset lost two bits.
     - Serious
     - The SPI shift logic is reset by ``rst_n`` low or ``spi_cs_n`` high and released by
       ``spi_cs_n`` falling. Only the core side is synchronized.
     - ``+test=spi`` and ``+test=resets`` (a write and a read as the first transfer after each
       reset)
   * - R6
     - During scan shift a lane enable, a ``reset_sync`` output, ``los`` or ``spi_cs_n`` could
       reset a domain while its flops shifted, so the unload mismatched.
     - Serious
     - In test mode each asynchronous reset comes from the ``rst_n`` pad through bypass
       multiplexers, with the enable, loss-of-signal and chip-select terms masked.
     - Scan shift simulation of all chains on the final netlist, with zeros and ones shifted
       through the enable and synchronizer flops
   * - R7
     - West and east carried 22 pads each, but the package has 20 leads a side.
     - Serious
     - Core supply pairs moved to the north side, giving 20, 19, 20 and 17 pads.
     - Pad list check against the layout, IR drop run with the final supply positions
   * - R8
     - The 10 pF board load exceeds the output pads' own maximum capacitance (2.1 pF for the
       16 mA pad at the slow corner), so the electrical check failed on all lane outputs.
     - Serious
     - The pads' timing tables reach 15 pF, so their pad pins are listed as macro pins with
       that reason and held to the tables. All outputs use the 16 mA pad.
     - Sign-off electrical and slack checks on the lane outputs at 10 pF, both corners
   * - R9
     - The reorder buffer read was budgeted with the 256x32 clock-to-output time (5.32 ns)
       instead of the 512x32 time (6.62 ns), so about 1.0 ns remained, not 2.5 ns.
     - Minor
     - Budgets per macro. The reorder buffer clock pins arrive no later than their ungated
       capture flops at the pins.
     - Routed setup at the slow corner on the reorder buffer read paths, timing run record
   * - R10
     - The input pad passes a falling edge about 0.75 ns slower than a rising one, which left
       about 2.0 ns of receive clock tree for hold, not 2.5 ns.
     - Minor
     - Receive tree budget of 2.0 ns after the pad.
     - Hold at the fast corner and setup at the slow corner on all ``rxd`` ports, receive
       lane skew script
   * - R11
     - A 64-word VC region held exactly one largest frame and had nowhere to keep frame
       lengths.
     - Minor
     - A four-entry length FIFO per VC, and a copy only with room for the whole frame and a
       free length entry.
     - ``+test=routing`` (largest frames back to back on one VC)
   * - R12
     - A duplicate frame after a lost ACK drew NACK(expected), which frees nothing, so the lane
       resent the frame at each timeout.
     - Minor
     - A duplicate is answered with ACK(expected - 1).
     - ``+test=errors`` (ACK of the last frame of a burst dropped)
   * - R13
     - A window of 48 indexed by link number modulo 48 broke at the 8-bit wrap (255 mapped to
       slot 15, 0 to slot 0).
     - Minor
     - Slots are indexed by their offset from the release point, so any window from 16 to 64
       works.
     - ``+test=reseq`` (link number wrap at the chosen window)
   * - R14
     - The cell budget added up to 32,000, the spine was stated as 290 um although the halos
       leave 254 um, and a throughput goal of 720 Mbit/s let a lane lose 4 % of its slots.
     - Minor
     - Budget table corrected to 31,000, spine corrected to 254 um, goal raised to
       740 Mbit/s against 753 Mbit/s available.
     - First synthesis run record, floorplan check, ``+test=workload``
   * - S1
     - After a lane restart, frames still held are sent again under new lane numbers. If the
       far ``reseq`` had already stored one of them (only its ACK was lost), it stored a second
       copy, which was delivered twice.
     - Serious
     - At the SDF a frame is dropped if its window slot is present or it lies outside the
       window. At the EDF the slot and window are checked again, and a failed frame is rolled
       back. M3 refines the SDF check.
     - ``+test=reseq`` (duplicate after a lane restart while its slot is held), ``make model``
   * - S2
     - Per-lane credit was cleared by a lane start, so words still waiting in the far reorder
       buffer were no longer charged and ``dist`` could overrun a lane FIFO.
     - Serious
     - ``dist`` counts credit per frame from the far release point, and a lane start never
       clears it.
     - ``+test=reseq`` (credit across lane restarts with full FIFOs)
   * - S3
     - A link reset after both lanes had dropped cleared link numbers and the window at one end
       while the other end still held frames numbered in the old sequence, so frames were lost
       or misordered.
     - Serious
     - A link reset happens only after a chip reset. Link numbers, window and buffers survive
       a loss of signal.
     - ``+test=reseq`` (both lanes of a port lose signal without a chip reset)
   * - S4
     - A lane that stayed down kept its frames while the release point moved on. After the
       link numbers wrapped, the held frames came back with numbers that looked new.
     - Serious
     - Hold limit: a lane out of RUN longer than TIMERS.hold discards its held frames. The
       default of 20.5 us is well below the 46 us the release point needs to move 192 numbers
       at the shortest frames, and the window check drops a frame behind the release point.
     - ``+test=reseq`` (one lane held down past the hold limit while the other carries
       traffic)
   * - S5
     - The meaning of an INIT received in RUN was undefined, so two ends could restart each
       other endlessly or miss a real restart.
     - Serious
     - Rules for start numbers, ack fields and the running bit, with one reply and no reply to
       a reply.
     - ``+test=lanes`` (INIT cases in RUN), ``make model``
   * - S6
     - With pad delays counted to the end of the last symbol, the ACK path took about 15.2
       lane cycles, against 15.
     - Serious
     - Pipeline cut to 13 lane cycles plus about 0.3 cycle of pads.
     - ACK latency measured in every bench run, with the worst case reported as the figure
       ``ack_latency_max_cycles`` of ``+test=workload``, and pad delays in the gate-level
       timing run record
   * - M1
     - After a chip reset of the far end, one lane started again with link_reset = 1 while the
       other lane was still in RUN, so no link reset took place. The far end restarted its
       link numbers at 0 and this end did not, and new frames were released in place of old
       ones until the next chip reset.
     - Serious
     - The link-reset memory is the bit of the latest good INIT in the current START. A lane
       entering RUN with it set resets the link whatever the other lane does, and a running
       other lane is sent back to START. The port flag is cleared only by a word that the far
       end sends in RUN, ``dist`` sends no frame while it is set, and each request causes one
       link reset. Each lane sends an FCT on entry to RUN.
     - ``+test=link_reset`` (chip reset of the far end while the other lane is in RUN),
       ``make model``
   * - M2
     - A lane that left RUN in the middle of a frame left the frame's words in its reorder
       FIFO. The next frame on that lane was written behind them, and the dead words were
       later released in its place.
     - Serious
     - A lane that leaves RUN closes its open frame towards ``reseq`` as bad. ``reseq`` rolls
       it back and ignores the lane's words up to its next SDF.
     - ``+test=abandon`` (loss of signal, a far restart and a code-error burst in mid-frame
       on each lane), ``make model``
   * - M3
     - A bit error in the link number of an SDF on one lane marked the slot of another frame
       as being written. The good frame of that number on the other lane was dropped at its
       SDF although its lane acknowledged it, and the bad copy was rolled back at its EDF, so
       one bit error lost an acknowledged frame.
     - Serious
     - The open frame is kept per lane, not in the window slot. An SDF is dropped only when it
       lies outside the window or its slot is present, and the first good EDF of a number
       commits it while a later one is rolled back.
     - ``+test=race`` (corrupted SDF on one lane racing the good frame on the other at a
       range of delays), ``make model``
   * - B1
     - With acknowledgements withheld and the last frames taken back to back, 257 words
       were sent into the 256-word replay buffer. A NACK of the oldest frame then caused no
       resend, and the lane carried no more frames, even after it was disabled and enabled.
       The free space that ``distributor`` reads trails the writes by two words, and only one
       word of margin is kept.
     - Serious
     - ``distributor`` counts the words that it writes to a lane in the cycle of its space check
       and in the next one, which the lane's space does not show yet, and takes a frame only if
       the payload, its header and these words fit.
     - Edge-case bench ``+test=replay`` (phases 5 and 6, frames taken back to back into a full
       buffer and into one a word short)
   * - B2
     - A frame that fits the free replay space exactly is held back when ``distributor``
       takes it on its own, although room for its payload and one word is all that is
       required.
     - Minor
     - Fixed by the B1 change. The space check allows for the word that the lane keeps spare,
       so an exact fit is taken.
     - Edge-case bench ``+test=replay`` (phases 3 and 4, frames taken one at a time into a full
       buffer and into one a word short)
   * - B3
     - The replay timer compares for equality, so a timer value lowered below the time
       already counted waits for the 8-bit counter to wrap (about 82 us). The skip timer
       compares with ``>=``.
     - Minor
     - The replay timer expires when its count reaches the value or passes it. The interface
       specification (Timers) states that a lowered value ends the wait within one unit.
     - None yet. No bench run lowers TIMERS.replay while the timer runs.
   * - B4
     - The specification gives no lowest core clock frequency, although the SPI read and the
       receive word crossing rely on one. It leaves open the ACK range with nothing
       outstanding (the RTL treats it as empty) and an IDLE inside a frame (the RTL closes the
       frame as bad).
     - Minor
     - Settled in the interface specification as the RTL behaves. ``core_clk`` runs from 75 MHz
       to 118 MHz (Clocks), because a received word is held for 80 ns and the core takes it
       within five core cycles plus the crossing path. With nothing outstanding the ACK range
       is empty (Replay), and an IDLE inside a frame makes the frame bad (Frames).
     - Edge-case bench ``+test=frames`` (phase 4, NACK(last sent + 1) accepted and
       ACK(last sent + 1) ignored on a drained lane). An ACK of an older number on a drained
       lane, an IDLE inside a frame and a slow core clock are not tested.
   * - B5
     - A second bad copy of a frame that was already answered by NACK draws a second NACK.
       The interface specification (Replay) asks for no further NACK until a good frame of
       that number arrives. ``close_bad`` in ``lane_rx`` requests a NACK without looking at
       ``nacked``.
     - Minor
     - ``close_bad`` requests a NACK only while ``nacked`` is clear, and ``nacked`` is now
       cleared by a good frame instead of by the SDF of the next copy. The bad copy is still
       counted.
     - None in the repository yet
   * - B6
     - A control word cut short by a K symbol is counted as a code error but not as an
       ignored control word (LANE_ERR[23:16] stays 0), against the interface specification
       (Alignment).
     - Minor
     - ``lane_rx`` counts a control word cut short by a K symbol as an ignored control word.
     - None in the repository yet
   * - B7
     - In ``shift`` mode the loss-of-signal inputs reached the reset pins of the receive
       reset synchronizers in timing, with removal missed by 3.37 ns in the first whole
       sign-off run. The test-mode mask was written as logic, and synthesis merged it into
       gates whose constant output case analysis cannot see. The SPI reset had the same form.
     - Minor
     - Each receive reset and the SPI reset pass a ``reset_mux`` cell whose select is
       ``test_mode``, so that the mask is visible to timing in ``shift``.
     - ``tests/unit/run_clock_ctrl.sh`` (function unchanged); the shift-mode removal checks of
       the next whole sign-off run
   * - B8
     - The lane's run and off flags left the core domain as decodes of the two lane state
       bits, into the receive run synchronizer and through the receive reset to its reset
       synchronizer. A decode of two flops can glitch, and nothing kept synthesis from an
       encoding in which it does. The crossings check of the sign-off found 24 such crossings.
     - Minor
     - ``lane_start`` holds ``running`` and ``rx_off`` in flops of their own, loaded from the
       next state, so they follow the state exactly, one flop per crossing.
     - Chip bench (function unchanged); the crossings check of the next whole sign-off run

=================
Integration notes
=================

Dulnain-SFR is delivered as a complete pad-ring chip for an 80-lead ceramic quad flat pack,
with 76 pads on a square die of 2,422 um, fixed at RTL freeze. It needs a core clock, a
lane reference clock, an SPI master and four external serializers, and it runs from a 1.2 V
core supply and a 3.3 V pad ring supply. The pins, registers and board timing are specified in
the Dulnain-SFR interface specification, and the floorplan and budgets in the Dulnain-SFR
specification. The die size is final once the floorplan has been run on the netlist with the
chosen window (see the Dulnain-SFR specification, section Floorplan).


Build
=====

The flow runs from a clean checkout with the installed tools and puts all its output under
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it does
   * - ``make synth``
     - Synthesizes the flat netlist of ``dulnain`` into ``build/synth/``
   * - ``make place``
     - Runs the stages ``floorplan``, ``pdn``, ``place_global`` and ``place`` on that netlist,
       with one database per stage in ``build/pnr/``
   * - ``make ci``
     - Runs the sign-off function checks (lock, design and bench), global placement, the
       floorplan check and the early sign-off checks on the placed database
   * - ``make bench``
     - Runs the top-level testbench, all ten runs
   * - ``make unit``
     - Runs the unit testbenches
   * - ``make model``
     - Runs the Murphi models of the link protocol

The design is not signed off yet. The flow ends at placement, and the routing and finishing
stages are being added. The full sign-off run (``make signoff``) and the hand-off views need
those stages, so neither target exists yet.


Hand-off views
==============

The hand-off views are not built yet. The chip will be delivered with the following views:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Contents
   * - GDS
     - ``dulnain.gds``
     - Full chip with pad ring, bond pads, seal ring and metal fill
   * - LEF
     - ``dulnain.lef``
     - Die outline and bond pad pins, for package and board tools
   * - Liberty
     - ``dulnain_<corner>.lib``
     - Timing model at the pads for each of the three corners
   * - Netlist
     - ``dulnain.v``
     - Gate-level netlist with pad cells, scan chains and clock trees
   * - SPEF
     - ``dulnain_<corner>.spef``
     - Extracted parasitics for each corner
   * - SDC
     - ``dulnain_func.sdc``, ``dulnain_shift.sdc``
     - Constraints for the functional and the shift mode

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Timing
figures that rest on the SRAM macros use the kit's Liberty views of those macros.


Pad ring and package
====================

The pad order, directions and pad cells are listed in the Dulnain-SFR interface
specification, section Pads. The ring holds 20 pads on the west and east sides, 19 on the
south side and 17 on the north side, so one lead on the south side and three on the north side
have no pad and are left unconnected. Each pad carries a 70 um bond pad on its outer edge.
Port A uses the west side and the west end of the south side, port B the mirror positions on
the east, and the core clock pad is the first pad east of the southwest corner, as on the
previous single-link part.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Supply
     - Pads
     - Voltage
     - Notes
   * - VDD, VSS
     - 4 + 4
     - 1.2 V (1.08 V to 1.32 V)
     - Core and SRAMs. Three pairs on the north side and one on the south side.
   * - IOVDD, IOVSS
     - 4 + 4
     - 3.3 V (3.0 V to 3.6 V)
     - Pad ring. One pair on each side.

All supply pads must be bonded. The static IR drop inside the chip is budgeted at 3 % of the
supply from the pads inward, so the package and board must be accounted for separately. The
design adds no power-up sequence of its own beyond holding ``rst_n`` low until both supplies
and the clocks are stable.


Clocks to provide
=================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pad
     - Frequency
     - Notes
   * - ``core_clk``
     - 118 MHz at most
     - 25 MHz in shift mode.
   * - ``ref_clk``
     - 100 MHz
     - Sets the transmit rate of both ports (50 MHz symbol rate). The duty cycle moves the
       forwarded clock edge.
   * - ``a0_rxclk`` to ``b1_rxclk``
     - 50 MHz
     - From each lane's serializer, source-synchronous with its ``rxd``.
   * - ``spi_sclk``
     - 10 MHz at most
     - SPI mode 0.

All clocks may be asynchronous to one another. The duty cycles, the receive and transmit
windows, the 10 pF load limit and the SPI and scan timing make up the board timing sheet in the
Dulnain-SFR interface specification, section Clocks and board timing.


Reset and start-up
==================

A normal start-up goes as follows:

1. Apply both supplies with ``rst_n``, ``test_mode`` and ``scan_en`` low and ``spi_cs_n``
   high.
2. Start ``core_clk`` and ``ref_clk``, and let the serializers start their receive clocks.
3. Release ``rst_n`` after at least 20 ns with all clocks running. The transmitters start
   sending INIT within 160 ns.
4. All lanes are enabled at reset and start on their own once the far end answers. STATUS shows
   the lanes in RUN, and the lane-entered-RUN interrupt bits record each start.
5. Change ROUTE, TIMERS, CONTROL and IRQ_ENABLE over SPI as needed. The reset values route
   each VC of port A to the same VC of port B and back.

You can start an SPI transfer at any time after ``rst_n`` has risen. The first start after a
chip reset performs a link reset on each port, which the link-reset interrupt bits report. A
chip reset loses the frames in flight between the two ends of each link.


Test mode and scan
==================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Use in shift mode
   * - ``test_mode``
     - High. Selects the ``core_clk`` pad for all clock domains, the ``rst_n`` pad for all
       asynchronous resets and the scan outputs on the ``txd[0]`` pads.
   * - ``scan_en``
     - High while shifting.
   * - ``core_clk``
     - Scan clock, 25 MHz.
   * - ``rst_n``
     - Held high during shift.
   * - ``a0_rxd[0]``, ``a1_rxd[0]``, ``b0_rxd[0]``, ``b1_rxd[0]``
     - Scan inputs of chains 0 to 3.
   * - ``a0_txd[0]``, ``a1_txd[0]``, ``b0_txd[0]``, ``b1_txd[0]``
     - Scan outputs of chains 0 to 3.

Both ``test_mode`` and ``scan_en`` must be tied low on a board in functional use. The chain
lengths and the shift vectors come from scan insertion, which has not been run yet.

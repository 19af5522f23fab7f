# Dulnain-SFR

Dulnain-SFR is a two-port, lane-bonded SpaceFibre routing switch on IHP SG13G2. Each port
bonds two lanes, and each lane drives an external serializer through a 5-bit double-data-rate
symbol interface at 50 MHz with a forwarded clock, so 8b/10b coding, comma alignment, CRCs,
lane replay, resequencing and routing are done on chip. The core runs at 118 MHz and holds
about 29,000 logic cells and eight two-port SRAMs in a 76-pad ring for an 80-lead ceramic
quad flat pack. It is built flat as one sign-off level, `dulnain`, with the modes `func` and
`shift`.

![Routed chip, run 017](doc/images/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (units, floorplan, clocks, budgets) and
[doc/interface.rst](doc/interface.rst) (pads, link protocol, registers). Integration notes are
in [doc/integration.rst](doc/integration.rst), the pad list and board timing sheet in
[doc/pads.rst](doc/pads.rst), the clock report in [doc/clocks.rst](doc/clocks.rst), and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.1** is made from run 017 at commit e168013, and the chip is **not signed off**.
Two items are open: signoff's `top_layer` item, which counts the bond-pad ports on
TopMetal2 and stays open under its 'tool:' row in `signoff/pending`, and the project's
clock report, which fails the receive tree of lane a0 (2.145 ns after its clock pad at the
slow corner, against 2.0 ns; release 1.0: 2.374 ns). `signoff run --release` was not run,
since it bars any open item. The die is fixed at 2,422 x 2,422 um (5.87 mm2, core 1,702 um).
The RTL is that of the freeze (commit 5e435da) with one change for `shift` hold: the lane
data, loss-of-signal and `spi_mosi` inputs are held low while `scan_en` is high (commits
6ff4571 and c722838).

Release 1.1 differs from release 1.0 (run 014, commit 281954e) in one flow script: the clock
slew repair (`flow/clock_slew.tcl`) gives each group of close slow pins of a strong driver a
buffer of its own, half way on the wire to a far group, where it put one buffer at the
middle of all of them (record: [runs/016_clock_slew.rst](runs/016_clock_slew.rst)).

Run 017 is the release run: one `make signoff NUM_CORES=8 RUN_NAME="run 017"
SIGNOFF_FLAGS=--record` from a clean clone of e168013 into an empty build folder, every
stage from synthesis and every check in one invocation. Its final database has the same
SHA-256 as that of run 016 (f0ebf68850582fe0...), which took run 014's detailed-route
database on from the repair stage; the stages before that are unchanged by the commit.

Its whole `signoff run` gave `SIGNOFF OPEN dulnain (not signed off): 28 passed; open:
routing`: every check passed, LVS 24 of 24 and DRC 3 of 3 among them, but routing, whose
`top_layer` item is open under its tool row. Every check of the project's own passed but the
clock report, which fails lane a0's receive tree, so `make signoff` ended with an error.

The flow at commit 6d69ce9 differs from release 1.1 in two placement changes, and its
release run (run 020, one `make signoff NUM_CORES=8 RUN_NAME="run 020"
SIGNOFF_FLAGS=--record` from a clean clone of 6d69ce9) closes the clock report but misses
setup by less than 0.1 ns in two places and fails three more sign-off items (below), so it
is not released (record:
[runs/019_lockup.rst](runs/019_lockup.rst)):
- Lane 0's receive registers and clock gates are drawn, after global placement, into the
  rows below the lane 1 replay buffer SRAMs (`RX_SQUEEZE_BOXES` in `flow/pnr.mk`), and the
  rest is placed again around them.
- Each scan lockup latch stands beside the flop that launches into it, not at the next flop
  of its chain, so that no clock tree has to reach across the core for a latch; and the
  receive capture-flop pull now keeps clear of the macro halos.

| Figure, slow corner unless named | Release 1.1 (run 017) | Run 020 (6d69ce9) |
|---|---|---|
| Receive tree after its pad (2.0 ns) | 2.145 ns (a0), fail | 1.575 ns (b0); a0 1.544 ns |
| Receive lane skew (0.5 ns) | 0.400 ns | 0.361 ns |
| Core insertion and skew (3.5 and 0.6 ns) | 3.354 and 0.521 ns | 3.351 and 0.560 ns |
| `func` setup, slow / typical / fast | +0.159 / +1.234 / +1.460 ns | -0.074 / +0.921 / +1.195 ns (one crossing endpoint) |
| `shift` setup, slow | +0.421 ns | -0.048 ns (four port B transmit outputs) |
| Hold, fast, `func` / `shift` | +0.036 / +0.041 ns | +0.041 / +0.041 ns |
| Hold buffers, share of cell area | 3.81% | 3.67% |
| Project clock report | fails lane a0's tree | every target met |
| Whole `signoff run` | OPEN: routing (tool row) only | FAIL, 23 passed: slack (the two misses above), clocks (`shift` port-register skew 1.224 ns against 1.2, the same late `tx_clk_b` flops), gatesim (2 of 20: `test=lanes` and `test=resets` at seed 3 on the final netlist) and DRC (Metal2 fill coverage under 25% in one 800 um window); LVS 24 of 24 |

The figures below come from run 017 (commit e168013) unless a row names another run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Payload rate, lowest port direction | at least 740 Mbit/s | 746 Mbit/s | bench `+test=workload`, run 017 |
| ACK latency, to the end of the last symbol | at most 15 lane cycles | 11.88 cycles in the bench; 12.36 with the worst lane's pad, receive tree and 10 pF output pad delays at the slow corner | bench and `make pad_sheet`, run 017 |
| Bench runs | all pass | 10 of 10, and 11 of 11 in the edge-case bench | whole `signoff run` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 (26 and 19 by the chip bench alone) | whole `signoff run` |
| Line and branch coverage | 90% each | 99.3% and 98.2% by the chip bench alone | whole `signoff run` |
| Logic cells (planned 31,000) | at most 93,000 (1.5 x the locked 62,000) | 29,400 | whole `signoff run` |
| Core utilization at the floorplan | 53% | 52.9% | `make utilization` |
| Die | at most 5,866,084 um2, fixed at RTL freeze | 2,422 x 2,422 um | whole `signoff run`, goals |
| Global route | no overflow | 0, 15.7% use | flow |
| Routing opens and shorts, rules, antennas | none | none after every detailed route, the balance stage's three incremental routes included | `scripts/route_check.py` and whole `signoff run` |
| LVS | clean | 24 of 24 items | whole `signoff run` |
| DRC | clean | pass in runs 016 and 017: density, fill, front end, wells and back end (880 markers where bond pads meet the kit's I/O cells are inside the kit's cells and not counted) | whole `signoff run` |
| Setup, extracted, every corner and mode | slack not negative | met: `func` +0.159 ns (slow), +1.234 (typical), +1.460 (fast) (run 014: +0.181 ns at the slow corner; run 011: -0.310 ns); `shift` +0.421 ns (slow), +4.002 (typical), +5.813 (fast) | whole `signoff run` |
| Hold, extracted, every corner and mode | slack not negative | met: `func` +0.036 ns (fast), +0.096 (typical), +0.189 (slow); `shift` +0.041 ns (fast), +0.105 (typical), +0.189 (slow) (run 014: +0.040 ns) | whole `signoff run` |
| Slew and capacitance | within Liberty's and the SDC's limits | no miss at any corner | whole `signoff run` |
| Clock slew at typical, port-register skew | 150 ps, 1.2 ns | 119 ps at worst (run 014: 144 ps; run 011: 179 ps); port-register skew within limits in both modes | whole `signoff run` |
| Crossings listed and bounded | every crossing | all 20 listed entries pass; every crossing path bounded | whole `signoff run` |
| Core insertion and skew, SRAM pins included | 3.5 ns, 0.6 ns | 3.354 ns and 0.521 ns, slow corner, extracted (run 014: 3.481 and 0.534 ns; run 011: 3.601 and 0.610 ns) | `make clock_report` |
| Receive lane skew and tree after the pad | 0.5 ns, 2.0 ns | skew 0.400 ns at worst (a0); tree 2.145 ns on lane a0 (open; run 014: 2.374 ns), 1.412 to 1.657 ns on a1, b0 and b1, slow corner | `make clock_report` |
| Reorder buffer read clocks, hold buffers | no later than their capture flops; under 8% | 0.118 ns ahead at worst (fast); 3.81% | `make clock_report` |
| Static IR drop, workload, supply pads | at most 3% per rail | 0.40% on each rail; 0.97% at most fed from the supply bond pads, on VSS at the slow corner (run 014: 0.69%) (`make current_density`) | whole `signoff run` |
| DC current density, workload | within the kit's limits | worst 0.27 of a limit (a Metal1 rail); via stacks 0.025 of their per-cut limit; fast and slow corners | `make current_density` |
| Signal and clock wires on Metal5 and below | none above | none (stands in for signoff's `top_layer` item) | `make top_layer` |
| Scan shift through every chain, final netlist | all four chains | pass | `make scan_shift` |
| No unknown output pad after reset, four-state | none | pass on RTL and netlist | `make reset_xsim` |
| Pad ring against the pad list and the pad sheet | 76 pads in order | pass | `make pad_check` |
| Hand-off views read back | every view | pass | `make views` |

## What is closed and what is open

Closed:
- Specification, interface and review table; protocol model checks and a reference model.
- Full-size RTL of every unit with the eight SRAMs, pads and clock control.
- The chip bench, the edge-case bench and the unit benches; mutants and coverage in CI.
- Synthesis, scan, floorplan, pad ring, power grid, placement, clock trees, routing, fill,
  seal ring and GDS. No routing step leaves an open: the repair stages route the whole design
  again, the later ones route the changed nets with the clock trunk, and the routing check
  stops the flow after each detailed route.
- Setup and hold in `func` and `shift` at every corner on the extracted final wires (runs
  013, 014, 016 and 017; run 011 missed `func` setup by 0.310 ns). The balance stage now delays the highest
  early tree node, clock gates included, and no sink more than the setup slack of the
  paths it launches.
- Core insertion 3.354 ns (3.5) and core skew 0.521 ns (0.6) at the slow corner (run 014:
  3.481 and 0.534 ns; run 011: 3.601 and 0.610 ns). The balance stage first cleans the tree up on the final wires: it
  moves tree buffers that detour off the line from their driver to their loads, removes
  chained slew buffers and splits slow clock pins onto buffers of their own.
- Clock-pin slew at the typical corner: 119 ps at worst (run 014: 144 ps; runs 010 and 011:
  179 ps).
- Receive lane skew (0.5 ns): 0.400 ns at worst (lane a0).
- The transmit window with the forwarded edge centred on the extracted wires; slew and
  capacitance; LVS, DRC, parasitics, port-register skew in both modes, the reorder buffer
  read clocks, IR drop and current density at the workload's power.
- Hand-off views (`make views`), the pad list and board timing sheet (`make pad_sheet`), the
  per-domain clock report (`make clock_report`) and the integration notes.

Open, each with its row in `signoff/pending` or listed here:
- Receive tree after its pad on lane a0, release 1.1: 2.145 ns against 2.0 at the slow
  corner (runs 016 and 017; runs 013 and 014: 2.374 ns; run 011: 2.500 ns). Met in run 020
  (commit 6d69ce9): 1.544 ns, and every target of the clock report met, after six attempts:
  balancing on the final wires (run 011), the tree clean-up (runs 012 and 013), lane 0's
  receive registers locked in the south band (run 015, stopped: core skew 0.986 ns), the
  clock slew repair by groups (runs 016 and 017, in release 1.1), lane 0's receive registers
  squeezed below the second SRAM row (runs 018 and 019), and that squeeze with the scan
  lockup latches placed beside their launching flop (run 020). Run 018's and run 019's
  databases showed why the squeeze alone was not enough: a lockup latch clocked by
  `rx_clk_b1` stood at the core's lower edge and lane b1's tree grew to reach it. Records:
  [runs/016_clock_slew.rst](runs/016_clock_slew.rst) and
  [runs/019_lockup.rst](runs/019_lockup.rst). The receive window at the pads is met with
  release 1.1's tree (hold margin 1.23 ns on lane a0 at the slow corner).
- Run 020 misses `func` setup by 0.074 ns at the slow corner on one endpoint, a lane b1
  receive-to-transmit crossing (`set_max_delay 8.0`): an `sg13g2_o21ai_1` drives 163 fF
  across port B's virtual channel queue SRAM at a 2.43 ns slew, which the resizer failed to
  buffer (`RSZ-0075`) in every repair. Next: a scripted stage on the routed database that
  gives such a driver a strong buffer beside it for its far load.
- Run 020 misses DRC on one rule, `M2Fil.h`: Metal2 with its fill under 25% coverage in one
  800 um window (reported at 1,200, 1,600 um), where release 1.1 passed; the fill stage was
  not changed.
- Run 020 misses `shift` output setup by 0.048 ns on four port B transmit outputs (`b1_txd`),
  against the shift budget of 10 ns at the pad: the tree stage's latency balancing put 10
  delay buffers on `tx_clk_b` (6 in run 017), which shift mode does not cancel. Next: bound
  that balancing by the shift output budget, or let the balance stage count shift paths.
- signoff's `top_layer` item counts the bond-pad ports on TopMetal2; the row starts with
  'tool:', and `make top_layer` stands in for it. Tried again with signoff 1.6d on runs 010
  to 020: unchanged.
- The release run (run 017) is one `make signoff` from a clean checkout, but it does not
  pass every check: lane a0's tree and the tool row stay open, so release 1.1 is not signed
  off. Run 020 is one `make signoff` from a clean checkout of the current flow; its two setup
  misses keep it from being a release.
- The capture-flop pull in `flow/place.tcl` (release 1.1) selected macro halos by a maximum
  density of 100, and the halos are full blockages with a maximum density of 0, so its halo
  test never applied and detailed placement alone moved a flop out of a halo (lane a1's first
  data flop started inside port A's reorder buffer halo, by the coordinates). Mended in commit 6d69ce9 (run 020),
  which also keeps a moved flop inside the core.
- Two mutants of the all-module draw survive: the transmit link synchronizer's first stage
  without reset, and the test input of lane b0's receive reset multiplexer. Neither changes
  anything at the pins that the specification defines (reasons in
  [runs/012_closure.rst](runs/012_closure.rst)). By the chip bench alone the draw catches 26
  of 30; the new tests are in the edge-case bench.
- The chip bench on a final netlist with random initial values misses an ACK for the first
  frame after a port B lane restarts at some seeds: run by hand at seeds 1 to 24, release
  1.1's netlist fails `test=lanes` at seed 21, and run 020's fails `test=lanes` at seeds 3
  and 11 and `test=resets` at seed 3 (sign-off draws seeds 1 to 3, so run 020's gatesim
  item fails); run 020's synthesized netlist passes all 48. Found after run 020; cause not read (record:
  [runs/019_lockup.rst](runs/019_lockup.rst)).
- The edge-case bench's `scan_enable` test holds for the RTL only: in the netlist, `scan_en`
  high with `test_mode` low shifts the scan chains, so the chip needs a reset afterwards (as
  the interface specification now says). The edge-case bench is not run on the netlist.

## Building

Tools the project needs, all on the project's machine image: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The
IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and ORFS from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan to global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the chip bench outside signoff |
| `make unit` | the unit benches |
| `make model` | the Murphi protocol models |
| `make synth` | ORFS synthesis into `build/synth` |
| `make place` | floorplan, power grid, global and detailed placement into `build/pnr` |
| `make cts` | clock trees, forwarded clock delays, setup and hold repair |
| `make route` | global routing with diodes, the first detailed route, the repair on its extracted wires (`make eco`) and on the final wires (`make touchup`), each with the whole design routed again, then the clock skew balancing on the final wires (`make balance`) the setup and hold repair on the final wires in up to two rounds (`make timing_eco`) and the last fixes (`make final_eco`: late transmit drive registers one clock tree level up, far loads of weak drivers buffered), each with only the changed nets and the clock trunk routed again; the routing check runs after each detailed route |
| `make finish` | fill cells, seal ring, metal, Activ and GatPoly fill and GDS |
| `make signoff` | rebuilds the chip to GDS, runs the whole `signoff run` in the background and every check of the project's own below beside it (`RUN_NAME`, and `SIGNOFF_FLAGS=--record` for a recorded run) |
| `make clock_report` | insertion, skew, SRAM read clocks and hold-buffer share of every clock at both corners on the extracted wires, into `doc/clocks.rst` |
| `make pad_sheet` | pad list and board timing sheet into `doc/pads.rst` |
| `make views` | hand-off views in `build/pnr/views`, each read back by its tool |
| `make scan_shift`, `reset_xsim`, `pad_check`, `utilization`, `current_density`, `top_layer` | the project's own checks; each has a `_bad` target that shows it failing |

`build/` is scratch space and may be a link to a larger disk. Everything in it is rebuilt by
`make` from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip bench |
| `tests/` | bench script, unit benches, test inputs (`tests/cases`) |
| `model/` | reference model and Murphi protocol models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration with the locked limits |
| `runs/` | run table and records |
| `doc/` | specification and integration notes |

# Dulnain-SFR

Dulnain-SFR is a two-port, lane-bonded SpaceFibre routing switch on IHP SG13G2. Each port
bonds two lanes, and each lane drives an external serializer through a 5-bit double-data-rate
symbol interface at 50 MHz with a forwarded clock, so 8b/10b coding, comma alignment, CRCs,
lane replay, resequencing and routing are done on chip. The core runs at 118 MHz and holds
about 29,000 logic cells and eight two-port SRAMs in a 76-pad ring for an 80-lead ceramic
quad flat pack. It is built flat as one sign-off level, `dulnain`, with the modes `func` and
`shift`.

![Routed chip, run 009](doc/images/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (units, floorplan, clocks, budgets) and
[doc/interface.rst](doc/interface.rst) (pads, link protocol, registers). Integration notes are
in [doc/integration.rst](doc/integration.rst), the pad list and board timing sheet in
[doc/pads.rst](doc/pads.rst), the clock report in [doc/clocks.rst](doc/clocks.rst), and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

The chip is **not signed off**, and release 1.0 is not made: items remain open. The die is
fixed at 2,422 x 2,422 um (5.87 mm2, core 1,702 um). The RTL is that of the freeze (commit
5e435da) with one change for `shift` hold: the lane data inputs are held low while `scan_en`
is high (commit 6ff4571).

Run 009 built that RTL from a clean clone with `make signoff RUN_NAME="run 009"
SIGNOFF_FLAGS=--record NUM_CORES=8`, and every stage of the layout that it signs off was made
by the scripts of commit 7023d29; the figures below come from that run. It was started three
times: the placement stage stopped on the new gate (fixed in c66572f), and the timing repair
on the final wires (`8_4_timing`) was added after the final-wire repair had left a crossing
path at -0.856 ns. That stage ran on the run's own database in a scratch copy of the run's
folder and its result was copied in; the finish stage and every check then ran in the run
(the record is [runs/009_closure.rst](runs/009_closure.rst)). So the single `make signoff`
from a clean checkout that the hand-off asks for has still not been made. The verdict of
run 009's whole `signoff run` was SIGNOFF FAIL: 24 checks passed; routing, slack and electrical were open under their rows; clocks failed only because its clock slew row had nothing left under it, and constrained failed on a scan link with no bound, new in this run. With the pending list brought up to date after the run (the clock slew row
removed, the new crossing row added), `signoff run --only clocks,constrained,electrical,slack,routing` on the same layout reads
clocks as passing and the other four as OPEN, so every other check passes and every miss is listed.

After the run the functional constraints bound the scan link that constrained failed on, in
place of its setup cut (see Open). On run 009's layout, `signoff run --only
constrained,sdc,exceptions,slack,clocks,electrical,corners` with those constraints passes
constrained, sdc, exceptions, clocks and corners, and reads slack and electrical as OPEN with
the same figures. The flow reads the same constraints, so `make` at this commit builds the chip
anew; run 009 itself was built with the cut.

| Target | Required | Measured | Source |
|---|---|---|---|
| Payload rate, lowest port direction | at least 740 Mbit/s | 746 Mbit/s | bench `+test=workload`, run 009 |
| ACK latency, to the end of the last symbol | at most 15 lane cycles | 11.88 cycles in the bench; 12.35 with the worst lane's pad, receive tree and 10 pF output pad delays at the slow corner | bench and `make pad_sheet`, run 009 |
| Bench runs | all pass | 10 of 10, and 6 of 6 in the edge-case bench | whole `signoff run` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 20 of 20 (19 by the chip bench alone) | whole `signoff run` |
| Line and branch coverage | 90% each | 99.3% and 98.2% by the chip bench alone | whole `signoff run` |
| Logic cells (planned 31,000) | at most 93,000 (1.5 x the locked 62,000) | 29,489 | whole `signoff run` |
| Core utilization at the floorplan | 53% | 52.9% (58.1% final) | `make utilization` |
| Die | at most 5,866,084 um2, fixed at RTL freeze | 2,422 x 2,422 um | whole `signoff run`, goals |
| Global route | no overflow | 0, 15.7% use | flow |
| Routing opens and shorts, rules, antennas | none | none after every detailed route | `scripts/route_check.py` and whole `signoff run` |
| LVS | clean | 24 of 24 items | whole `signoff run` |
| DRC | clean | pass: density, fill, front end, wells and back end (880 markers where bond pads meet the kit's I/O cells are inside the kit's cells and not counted) | whole `signoff run` |
| Setup, extracted, every corner and mode | slack not negative | met: `func` +0.092 ns (slow), +1.661 (typical), +1.759 (fast); `shift` +0.141 ns (slow); transmit window 1.52 ns setup and 0.65 ns hold at worst | whole `signoff run` |
| Hold, extracted, every corner and mode | slack not negative | `func` met: +0.041 ns (fast), +0.134 (typical), +0.174 (slow); `shift` -2.25 ns (slow), -1.44 (typical), -1.00 (fast) from the loss-of-signal inputs and `spi_mosi` (7 endpoints, open); the lane data inputs' run 008 miss is gone | whole `signoff run` |
| Slew and capacitance | within Liberty's and the SDC's limits | one SRAM data input over its slew limit at each corner (0.613 ns against 0.595 at the slow corner), no capacitance miss (open) | whole `signoff run` |
| Clock slew at typical, port-register skew | 150 ps, 1.2 ns | 139 ps at worst; skew within limits in both modes | whole `signoff run` |
| Crossings bounded | every crossing path | all, with the constraints bounding the scan links into the dividers (run 009's own run had one such link unbounded) | `signoff run --only constrained` on run 009's layout |
| Core insertion and skew, SRAM pins included | 3.5 ns, 0.6 ns | 3.235 ns; 0.805 ns (open), slow corner, extracted | `make clock_report` |
| Receive lane skew and tree after the pad | 0.5 ns, 2.0 ns | skew 0.802 ns (lane a0) and 0.683 ns (b1); tree 2.112 (a0), 2.048 (b0) and 2.126 ns (b1) (open), slow corner | `make clock_report` |
| Reorder buffer read clocks, hold buffers | no later than their capture flops; under 8% | 0.109 ns ahead at worst (fast); 3.85% | `make clock_report` |
| Static IR drop, workload, supply pads | at most 3% per rail | 0.38% on each rail; 0.60% at most fed from the supply bond pads (`make current_density`) | whole `signoff run` |
| DC current density, workload | within the kit's limits | worst 0.18 of a limit (a Metal1 rail); via stacks 0.024 of their per-cut limit; fast and slow corners | `make current_density` |
| Signal and clock wires on Metal5 and below | none above | none (stands in for signoff's `top_layer` item) | `make top_layer` |
| Scan shift through every chain, final netlist | all four chains | pass (1,595 flops a chain at most) | `make scan_shift` |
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
  again, the last one routes the changed nets with the clock trunk, and the routing check
  stops the flow after each detailed route.
- Setup and hold in `func` at every corner, on the extracted final wires; setup in `shift`;
  the transmit window with the forwarded edge centred on the extracted wires; clock-pin slew;
  LVS, parasitics, port-register skew in `shift`, the reorder buffer read clocks, core
  insertion, IR drop and current density at the workload's power.
- `shift` hold from the lane data inputs (run 008: -3.37 ns): they are held low while
  `scan_en` is high.
- Slew and capacitance misses down from 29 and 10 to one SRAM input, by the repair on the
  final wires.
- Hand-off views (`make views`), the pad list and board timing sheet (`make pad_sheet`), the
  per-domain clock report (`make clock_report`) and the integration notes.

Open, each with its row in `signoff/pending` or listed here:
- Hold in `shift` from the loss-of-signal inputs into their synchronizer and from `spi_mosi`
  into the SPI hold registers: -2.25 ns at the slow corner, 7 endpoints. They need the gate
  that the lane data inputs now have, which is an RTL change and a new run.
- One SRAM data input over its slew limit at each corner.
- The constraints now bound the scan links into the dividers with `set_max_delay`, where run
  009 was built with a setup cut that left one link (from a lane a0 lockup latch, after run
  009's chain stitch put lane a0's capture flops ahead of the port A dividers) unbounded. The
  bound is checked on run 009's layout; no layout has yet been built with it.
- Core skew 0.805 ns against 0.6, and receive lane skew and tree after the pad on lanes a0,
  b0 and b1 (`make clock_report`, which fails on them). The earliest core sink is a reorder
  buffer read clock (2.430 ns), held early on purpose, and the latest a gated flop (3.235 ns);
  the gated and ungated trees each spread over about 0.7 ns.
- signoff's `top_layer` item counts the bond-pad ports on TopMetal2; the row starts with
  'tool:', and `make top_layer` stands in for it. Tried again with signoff 1.6d: unchanged.
- The release run that the hand-off asks for, one `make signoff` from a clean checkout with
  every check passing, has not been made.
- Four mutants of the all-module draw survive: a D.14.7 form that the comma it holds hides,
  two synchronizer first stages without reset, and the test input of one reset multiplexer.
  No test drives `scan_en` high with `test_mode` low, where the new gate on the lane inputs
  shows at the pins.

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
| `make route` | global routing with diodes, the first detailed route, the repair on its extracted wires (`make eco`) and on the final wires (`make touchup`), each with the whole design routed again, then the clock skew balancing on the final wires (`make balance`) and the setup and hold repair on the final wires in up to two rounds (`make timing_eco`), each with only the changed nets and the clock trunk routed again; the routing check runs after each detailed route |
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

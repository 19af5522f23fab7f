# Dulnain-SFR

Dulnain-SFR is a two-port, lane-bonded SpaceFibre routing switch on IHP SG13G2. Each port
bonds two lanes, and each lane drives an external serializer through a 5-bit double-data-rate
symbol interface at 50 MHz with a forwarded clock, so 8b/10b coding, comma alignment, CRCs,
lane replay, resequencing and routing are done on chip. The core runs at 118 MHz and holds
about 29,000 logic cells and eight two-port SRAMs in a 76-pad ring for an 80-lead ceramic
quad flat pack. It is built flat as one sign-off level, `dulnain`, with the modes `func` and
`shift`.

![Routed chip, run 011](doc/images/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (units, floorplan, clocks, budgets) and
[doc/interface.rst](doc/interface.rst) (pads, link protocol, registers). Integration notes are
in [doc/integration.rst](doc/integration.rst), the pad list and board timing sheet in
[doc/pads.rst](doc/pads.rst), the clock report in [doc/clocks.rst](doc/clocks.rst), and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

The chip is **not signed off**, and release 1.0 is not made: items remain open. The die is
fixed at 2,422 x 2,422 um (5.87 mm2, core 1,702 um). The RTL is that of the freeze (commit
5e435da) with one change for `shift` hold: the lane data, loss-of-signal and `spi_mosi`
inputs are held low while `scan_en` is high (commits 6ff4571 and c722838).

Run 010 is the first single `make signoff NUM_CORES=8 RUN_NAME="run 010"
SIGNOFF_FLAGS=--record` from a clean clone (commit c722838): every stage and every check in
one invocation. Its verdict was SIGNOFF FAIL (24 checks passed, LVS and DRC among them):
`func` hold -0.022 ns at one SRAM input (fast), clock-pin slew 180 ps at five pins, one
loss-of-signal synchronizer that synthesis no longer merged and the crossing list did not
name, and two pending rows with nothing left under them (`shift` hold and electrical,
both closed by that run).

Run 011 took run 010's database on from its repair on the final wires, whose scripts and
inputs are the same at the later commits, and ran the new clock balancing stage, the timing
repair, the finish stage and every check with the scripts of commit 172a2b1 and the crossing
list of 245a2fe (record: [runs/010_closure.rst](runs/010_closure.rst)). So it is not a single
invocation from a clean checkout. The figures below come from run 011 unless a row names
run 010. Run 011's whole `signoff run` gave SIGNOFF FAIL: 26 checks passed (LVS 24 of 24 and DRC 3 of 3 among them), slack (the `func` setup miss below) and clocks (clock-pin slew at two flops) failed, and routing was open under its tool row. With rows for the two misses now in `signoff/pending`, `signoff run --only slack,clocks,routing` on run 011's layout reads all three as OPEN.

| Target | Required | Measured | Source |
|---|---|---|---|
| Payload rate, lowest port direction | at least 740 Mbit/s | 746 Mbit/s | bench `+test=workload`, run 011 |
| ACK latency, to the end of the last symbol | at most 15 lane cycles | 11.88 cycles in the bench; 12.38 with the worst lane's pad, receive tree and 10 pF output pad delays at the slow corner | bench and `make pad_sheet`, run 011 |
| Bench runs | all pass | 10 of 10, and 6 of 6 in the edge-case bench | whole `signoff run` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 20 of 20 (19 by the chip bench alone) | whole `signoff run` |
| Line and branch coverage | 90% each | 99.3% and 98.2% by the chip bench alone | whole `signoff run` |
| Logic cells (planned 31,000) | at most 93,000 (1.5 x the locked 62,000) | 29,400 | whole `signoff run` |
| Core utilization at the floorplan | 53% | 52.9% | `make utilization` |
| Die | at most 5,866,084 um2, fixed at RTL freeze | 2,422 x 2,422 um | whole `signoff run`, goals |
| Global route | no overflow | 0, 15.7% use (run 010's global route) | flow |
| Routing opens and shorts, rules, antennas | none | none after every detailed route, the balance stage's two incremental routes included | `scripts/route_check.py` and whole `signoff run` |
| LVS | clean | 24 of 24 items | whole `signoff run` |
| DRC | clean | pass in runs 010 and 011: density, fill, front end, wells and back end (880 markers where bond pads meet the kit's I/O cells are inside the kit's cells and not counted) | whole `signoff run` |
| Setup, extracted, every corner and mode | slack not negative | `func` -0.310 ns (slow, five clock gate enable paths, open), +1.318 (typical), +1.511 (fast); `shift` +0.441 ns (slow); run 010 met `func` setup by +0.097 ns | whole `signoff run` |
| Hold, extracted, every corner and mode | slack not negative | met: `func` +0.008 ns (fast), +0.047 (typical), +0.041 (slow); `shift` +0.008 ns (fast), +0.047 (typical), +0.041 (slow) | whole `signoff run` |
| Slew and capacitance | within Liberty's and the SDC's limits | no miss at any corner | whole `signoff run` |
| Clock slew at typical, port-register skew | 150 ps, 1.2 ns | 179 ps at two flops of one gated leaf (open); port-register skew within limits in both modes | whole `signoff run` |
| Crossings listed and bounded | every crossing | all 20 listed entries pass; every crossing path bounded | whole `signoff run` |
| Core insertion and skew, SRAM pins included | 3.5 ns, 0.6 ns | 3.601 ns and 0.610 ns (open), slow corner, extracted (run 010 as built: 3.893 and 1.284 ns) | `make clock_report` |
| Receive lane skew and tree after the pad | 0.5 ns, 2.0 ns | skew 0.426 ns at worst (a0); tree 2.500 ns on lane a0 (open), 1.736 and 1.605 ns on b0 and b1, slow corner | `make clock_report` |
| Reorder buffer read clocks, hold buffers | no later than their capture flops; under 8% | 0.091 ns ahead at worst (fast); 3.94% | `make clock_report` |
| Static IR drop, workload, supply pads | at most 3% per rail | 0.38% on each rail; 0.71% at most fed from the supply bond pads (`make current_density`) | whole `signoff run` |
| DC current density, workload | within the kit's limits | worst 0.26 of a limit (a Metal1 rail); via stacks 0.022 of their per-cut limit; fast and slow corners | `make current_density` |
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
  again, the last one routes the changed nets with the clock trunk, and the routing check
  stops the flow after each detailed route.
- Hold in `func` and `shift` and setup in `shift` at every corner, on the extracted final
  wires (run 011); the transmit window with the forwarded edge centred on the extracted
  wires; clock-pin slew; LVS, DRC, parasitics, port-register skew in both modes, the
  reorder buffer read clocks, IR drop and current density at the workload's power.
- `shift` hold at every corner (run 009: -2.25 ns): the lane data, loss-of-signal and
  `spi_mosi` inputs are held low while `scan_en` is high; +0.047 ns at worst (fast) in
  run 010, +0.008 ns in run 011.
- Slew and capacitance: no miss at any corner in runs 010 and 011 (run 009: one SRAM
  input); the timing repair on the final wires sizes drivers and buffers SRAM inputs that
  the extraction shows over a limit.
- Receive lane skew (0.5 ns): 0.426 ns at worst (lane a0) in run 011, by the clock balancing
  stage on the final wires (run 010: 0.736 ns).
- Hand-off views (`make views`), the pad list and board timing sheet (`make pad_sheet`), the
  per-domain clock report (`make clock_report`) and the integration notes.

Open, each with its row in `signoff/pending` or listed here:
- `func` setup -0.310 ns at the slow corner in run 011, on five clock gate enable paths
  (for example `u_port_a.u_reseq.queue_count[2]` to the gate `_58985__copy_1`). The balance
  stage delayed the flops behind each clock gate but not the gate's own clock pin, and the
  timing repair stopped on a net whose global route misses a pin (RSZ-0074) before it could
  repair them. Run 010, without the balance stage, met setup (+0.097 ns) and missed `func`
  hold by 0.022 ns at one SRAM input.
- Core skew 0.610 ns against 0.6 and core insertion 3.601 ns against 3.5 (run 011; run 010
  as built: 1.284 and 3.893 ns). Run 010's tree zigzags: level-2 and slew buffers sit 300 to
  425 um from their parents and loads, and the latest sink was 1.1 ns after the median. The
  balance stage can only delay early leaves, so the insertion stays that of the latest branch.
- Receive tree after its pad on lane a0: 2.500 ns against 2.0 (run 011).
- Clock-pin slew at the typical corner: 179 ps against 150 at two flops of one gated leaf,
  600 um apart behind one slew buffer (runs 010 and 011, row in `signoff/pending`).
- signoff's `top_layer` item counts the bond-pad ports on TopMetal2; the row starts with
  'tool:', and `make top_layer` stands in for it. Tried again with signoff 1.6d on runs 010
  and 011: unchanged.
- The release run that the hand-off asks for, one `make signoff` from a clean checkout with
  every check passing, has not been made.
- Four mutants of the all-module draw survive: a D.14.7 form that the comma it holds hides,
  two synchronizer first stages without reset, and the test input of one reset multiplexer.
  No test drives `scan_en` high with `test_mode` low, where the gates on the lane,
  loss-of-signal and SPI inputs show at the pins.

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

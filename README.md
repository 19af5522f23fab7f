# Dulnain-SFR

Dulnain-SFR is a two-port, lane-bonded SpaceFibre routing switch on IHP SG13G2. Each port
bonds two lanes, and each lane drives an external serializer through a 5-bit double-data-rate
symbol interface at 50 MHz with a forwarded clock, so 8b/10b coding, comma alignment, CRCs,
lane replay, resequencing and routing are done on chip. The core runs at 118 MHz and holds
about 29,000 logic cells and eight two-port SRAMs in a 76-pad ring for an 80-lead ceramic
quad flat pack. It is built flat as one sign-off level, `dulnain`, with the modes `func` and
`shift`.

![Routed chip, run 007](doc/images/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (units, floorplan, clocks, budgets) and
[doc/interface.rst](doc/interface.rst) (pads, link protocol, registers). Integration notes are
in [doc/integration.rst](doc/integration.rst), and the design review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. RTL freeze is declared: the RTL of commit 5e435da is frozen,
and from now on an RTL change needs a reason from a report, a review finding or a failing
test. The die is fixed at 2,422 x 2,422 um (5.87 mm2, core 1,702 um) from the synthesized
area at 53% utilization. Run 007 took the frozen RTL from synthesis to a GDS with the flow of
commit 29bf704, and a second whole `signoff run --record` on it lists the misses below, each
in `signoff/pending`. Figures come from run 007 unless another run is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Payload rate, lowest port direction | at least 740 Mbit/s | 746 Mbit/s | bench `+test=workload` |
| ACK latency, to the end of the last symbol | at most 15 lane cycles | 11.88 cycles in RTL, about 12.2 with pad delays (estimate) | bench, every ACK |
| Bench runs | all pass | 10 of 10, and 6 of 6 in the edge-case bench | whole `signoff run`, run 007 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 | `make function`, commit 0e50ae2 |
| Line and branch coverage | 90% each | 99.7% and 99.5% | `make function`, commit 0e50ae2 |
| Logic cells (planned 31,000) | at most 93,000 (1.5 x the locked 62,000) | 29,208 | whole `signoff run`, run 007 |
| Core utilization at the floorplan | 53% | 52.8% | `make utilization`, run 007 |
| Die | square, set at RTL freeze | 2,422 x 2,422 um (core 1,702 um) | floorplan, run 007 |
| Core insertion and skew, SRAM pins included | 3.5 ns, 0.6 ns | 3.336 ns, 0.474 ns (estimate, placement parasitics) | `make clock_report`, run 007 |
| Reorder buffer read clocks | no later than their capture flops | 0.015 ns late for port B at the fast corner (estimate, open) | `make clock_report`, run 007 |
| Hold buffers | under 8% of cell area | 1.92% | `make clock_report`, run 007 |
| Global route | no overflow | 0, 15.9% use | run 007 |
| Detailed route and antennas | clean | 0 violations; 0 antenna nets | run 007 |
| Setup, extracted, every corner and mode | slack not negative | func -0.160 ns on one endpoint; txd outputs -1.66 ns (func) and -1.54 ns (shift) | whole `signoff run`, run 007 |
| Hold, extracted, every corner and mode | slack not negative | func -0.040 ns (30 endpoints, fast); shift -3.06 ns from the lane data inputs | whole `signoff run`, run 007 |
| Clock slew at typical, port-register skew | 150 ps, 1.2 ns | 264 ps (53 pins); shift 1.44 ns (16 of 85 registers) | whole `signoff run`, run 007 |
| Slew and capacitance | within Liberty's and the SDC's limits | 229 slew and 9 capacitance misses at the slow corner | whole `signoff run`, run 007 |
| Clock-domain crossings, equivalence, structure | pass | pass | whole `signoff run`, run 007 |
| Routing opens | none | `core_clk_trunk_4` and `core_clk_core` broken by the antenna reroute (open) | whole `signoff run`, run 007 |
| DRC | clean | six Metal3 minimum-area errors at those two nets; density, fill and every other rule pass | whole `signoff run`, run 007 |
| LVS | clean | 23 of 24 items pass; the two clock nets are each in two pieces | whole `signoff run`, run 007 |
| Static IR drop, ideal supplies at the pad pins | at most 3% per rail | 0.36% on VDD, 0.37% on VSS | whole `signoff run`, run 007 |
| Scan shift through every chain, final netlist | all four chains | pass (1,594 flops a chain at most) | `make scan_shift`, run 007 |
| No unknown output pad after reset, four-state | none | pass on RTL and netlist | `make reset_xsim`, run 007 |
| Pad ring against the pad list | 76 pads in order | pass | `make pad_check`, run 007 |
| DC current density | within the technology's limits | Via1 to Via4 stacks up to 3.6 times (estimate, open) | `make current_density`, run 007 |

The whole run of run 007 passed design, size, structure, placement, antenna, grid,
crossings, equivalence with the synthesized netlist and with the RTL, the gate-level bench
on both netlists, corners, macros, bench, coverage, mutants, constraints, SDC, exceptions,
power, IR drop (0.36% on VDD, 0.37% on VSS, ideal supplies at the pad pins) and density.
DRC passes every rule but six Metal3 minimum-area errors at the two broken clock nets. The
run lists as open, each with its row in `signoff/pending`: routing, LVS and DRC (two open
clock nets), parasitics, slack, electrical and clocks, with the figures in the table. Its
main figures are in `runs/signoff.csv`, written by `signoff run --record`. Its verdict was
SIGNOFF FAIL, because the pending list it read was that of run 006, whose rows for crossings,
equivalence and the gate-level bench no longer had anything failing under them; those rows
are removed.
The project's own checks are run by `make signoff_checks`; the clock report and the current
density check fail as shown.

## What is closed and what is open

Closed:
- Specification, interface and review table, with the review's cases and the project's own
  findings B1 to B8 fixed.
- Protocol model checks in Murphi (`make model`, outside CI) and a Python reference model.
- Full-size RTL of every unit with the eight SRAMs, pads and clock control behind wrappers,
  frozen.
- The chip bench (ten runs), the edge-case bench (six runs) and unit benches; mutants and
  coverage run in CI (`make function`).
- Synthesis with clock gating, SDC for `func` and `shift`, scan insertion, floorplan, pad
  ring, macro strips, power grid, placement, clock trees, routing, fill, seal ring and GDS,
  with a wire model fitted to the extraction (`flow/rc.tcl`).
- Clock-domain crossings, equivalence with the synthesized netlist and the RTL, and the
  project's scan, reset, pad and utilization checks.

Open (each with its row in `signoff/pending`, and the record in
[runs/007_signoff.rst](runs/007_signoff.rst)):
- Two clock nets left broken by the antenna stage's reroute (`core_clk_trunk_4`,
  `core_clk_core`), which also fail LVS, DRC (six Metal3 minimum-area errors) and the
  parasitics check. The repair stage on
  extracted wires (`make eco`) is written but its detailed route fails on the same net, so it
  is outside the chain.
- Setup on one core path (-0.16 ns) and on the transmit outputs in both modes, hold inside
  0.05 ns in `func` and from the lane data inputs in `shift`.
- Slew on the test-mode net and 228 other pins, clock slew at 53 pins, port-register skew in
  `shift`, the reorder buffer read clock of port B (0.015 ns late, estimate).
- Current density of some Via1 to Via4 stacks (estimate), and the locked `top_layer` limit,
  which counts the bond-pad ports on TopMetal2.
- Four mutants survive: a D.14.7 form that the comma it holds hides, two synchronizer first
  stages without reset, and the test input of one reset multiplexer; mutant 102 of the
  control draw is visible at the pins and has no test yet.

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
| `make route`, `make finish` | global and detailed routing with antenna repair, then fill cells, seal ring, metal, Activ and GatPoly fill and GDS |
| `make eco` | repair on the extracted wires of the routed database (open: its detailed route fails) |
| `make clock_report` | insertion, skew, SRAM read clocks and hold-buffer share of every clock at both corners |
| `make signoff` | rebuilds the chip to GDS, runs the whole `signoff run` and every check of the project's own |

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

# Dulnain-SFR

Dulnain-SFR is a two-port, lane-bonded SpaceFibre routing switch on IHP SG13G2. Each port
bonds two lanes, and each lane drives an external serializer through a 5-bit double-data-rate
symbol interface at 50 MHz with a forwarded clock, so 8b/10b coding, comma alignment, CRCs,
lane replay, resequencing and routing are done on chip. The core runs at 118 MHz and holds
about 29,000 logic cells, 420 spare cells and eight two-port SRAMs in a 76-pad ring for an 80-lead ceramic
quad flat pack. It is built flat as one sign-off level, `dulnain`, with the modes `func` and
`shift`.

![Routed chip, release 1.3 trial](doc/images/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (units, floorplan, clocks, budgets) and
[doc/interface.rst](doc/interface.rst) (pads, link protocol, registers). Integration notes are
in [doc/integration.rst](doc/integration.rst), the pad list and board timing sheet in
[doc/pads.rst](doc/pads.rst), the clock report in [doc/clocks.rst](doc/clocks.rst), and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.3** is the chip as `make signoff` builds it at commit dca6e58, and **release 1.4**
is revision B, made from it in the metal layers alone by the same run (`make eco_b`). Neither
is signed off: signoff's `top_layer` item, which counts the bond-pad ports on TopMetal2,
stays open under a 'tool:' row in `signoff/pending` for each. They remain the released
layouts.

**Release 1.5** is in progress. Its stage changes, spare groups, revision B that leaves
unchanged nets alone, bench fix and power by group have landed (commits 232e9be to the
head), and run 027 is their trial ([runs/027_trial.rst](runs/027_trial.rst)), not a
release run. The trial's figures below come from the flow of commit 8eb346f, except where a row
names the last-fix stage of b41dd9c. Its whole `signoff run` gave `SIGNOFF FAIL dulnain (not signed off): 26 passed; failed:
antenna, slack; open: routing`, and every check of the project's own on the release passed.
The last-fix stage of b41dd9c, run again on run 027's timing database and finished, cleared
both misses: its whole `signoff run` passed every antenna and slack item (`func` setup +0.228
ns, hold +0.035 ns) and failed only on the two `signoff/pending` rows that the first run had
put there, which are now removed (revision B and the project's checks were not run again on
it). The head's flow is that of b41dd9c. The release run of one
commit from an empty build folder has not been made.

| Figure, slow corner unless named | Release 1.3 (run 026) | Run 027 (trial of release 1.5) |
|---|---|---|
| `func` setup, slow / typical / fast | +0.100 / +0.903 / +1.195 ns | -0.024 / +1.223 / +1.464 ns; +0.228 / +1.224 / +1.459 ns with the last fix of b41dd9c |
| `shift` setup, slow (plan: 0.2 ns) | +0.384 ns | +0.007 ns |
| Hold, fast, `func` / `shift` | +0.041 / +0.044 ns | +0.039 / +0.041 ns |
| Core insertion and skew (3.5 and 0.6 ns) | 3.209 and 0.552 ns | 3.282 and 0.546 ns |
| Clock-pin slew, typical (150 ps) and slow | 147.6 and 184 ps | 127.7 and 170 ps |
| Port-register skew, `func` (0.6 ns) and `shift` (1.2 ns, plan 1.0) | 0.288 and 0.923 ns | 0.389 and 1.153 ns |
| Last-fix stage: delay cells on a transmit clock, early leaves, SRAM inputs, far loads | 2, 5, 2, 14 | 1, 0, 0, 28 (29 with b41dd9c) |
| Spare groups, farthest logic cell from a group | 30, 648.2 um | 42, 207.7 um |
| Hold buffers, share of cell area | 3.74% | 3.98% |
| Lowest metal fill window (deck: 25%) | 29.81% (Metal2) | 29.77% (Metal2) |
| Power, workload, typical | 112.2 mW | 112.7 mW |
| Revision B, nets rerouted | 29 (clock trunk laid again) | 24 (every other net as the release) |
| Whole `signoff run` | OPEN: routing (tool row) only, 27 passed | FAIL: antenna (1 net, ratio 202), slack (-0.024 ns); open: routing (tool row); 26 passed. With the last fix of b41dd9c every antenna and slack item passes |

The release 1.3 and 1.4 run is run 026: one `make signoff NUM_CORES=8 RUN_NAME="run 026"
SIGNOFF_FLAGS=--record` in a clean clone of 18a51b9 into an empty build folder, fast-forwarded
while it ran to commits that change only stages and checks it had not yet reached (record:
[runs/026_release.rst](runs/026_release.rst)). Its databases from the floorplan to the final one and its GDS
are equal to the trial's, byte for byte (`final.odb` SHA-256 61c7d07fca25fcb5...,
`final.gds` 93a200d484ca571a...). The release's whole `signoff run` in run 026 gave `SIGNOFF
OPEN dulnain (not signed off): 27 passed; open: routing` (LVS 24 of 24, DRC 3 of 3), and every
check of the project's own passed. Its revision B gave `SIGNOFF OPEN dulnain_b (not signed
off): 28 passed; open: routing` (`frozen`, `equiv`, LVS and DRC passing; the lock item is not
applicable in a clone), and every check of the project's own on it passed. The run ended with
`signoff: PASS every check`. Revision B's record is [runs/026_eco_b.rst](runs/026_eco_b.rst).

Release 1.3 differs from release 1.2 (run 021, commit 5ffad3e) in its layout and checks; the
RTL is the locked one:
- 30 groups of spare cells (300 cells and 120 tie cells, 7,294 um2, apart from the 29,400
  logic cells) placed before the clock tree and held by every later stage.
- The transmit drive registers have a clock branch of their own, built by the tree stage to
  a window derived in the plan; the last-fix stage moves no register and puts one delay cell
  ahead of each port's branch to hold it within the `func` port-register skew.
- The last-fix stage also delays the earliest core clock leaves into the core skew, buffers
  SRAM inputs over their slew limit and the far loads of drive-1 and drive-2 cells.
- Every metal window of the GDS keeps 3 points over the density deck's minimum, and the GDS
  is written without time stamps.
- The edge-case bench runs on the final netlist in `make signoff`.

| Figure, slow corner unless named | Release 1.2 (run 021) | Release 1.3 (trial and run 026) | Release 1.4, revision B (trial and run 026) |
|---|---|---|---|
| `func` setup, slow / typical / fast | +0.058 / +0.915 / +1.191 ns | +0.100 / +0.903 / +1.195 ns | +0.100 / +0.903 / +1.195 ns |
| `shift` setup, slow | +0.080 ns | +0.384 ns | +0.382 ns |
| Hold, fast, `func` / `shift` | +0.041 / +0.041 ns | +0.041 / +0.044 ns | +0.040 / +0.044 ns |
| Core insertion and skew (3.5 and 0.6 ns) | 3.351 and 0.560 ns | 3.209 and 0.552 ns | 3.211 and 0.552 ns |
| Receive tree after its pad (2.0 ns), lane skew (0.5 ns) | 1.575 ns (b0), 0.361 ns | 1.604 ns (b0), 0.368 ns | 1.604 ns (b0), 0.368 ns |
| Transmit drive registers moved by the last-fix stage | 8 | 0 | 0 |
| Drive registers ahead of their clock's mean, `func` (0.6 ns) | within | 0.180 ns (port B) | as release 1.3 |
| Hold buffers, share of cell area | 3.67% | 3.74% | 3.74% |
| Lowest metal fill window (deck: 25%) | 26.01% (Metal5) | 29.81% (Metal2) | 29.81% (Metal2) |
| Spare cells, used | none | 300, none used | 300, 2 used |
| Gate-level runs, edge-case runs on the netlist | 20 of 20, not run | 20 of 20, 44 of 44 | 24 of 24, 44 of 44 |
| Whole `signoff run` | OPEN: routing (tool row) only, 27 passed | OPEN: routing (tool row) only, 27 passed | OPEN: routing (tool row) only, 29 passed (28 in run 026's clone, lock not applicable) |

The figures below come from the release 1.3 trial unless a row names another run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Payload rate, lowest port direction | at least 740 Mbit/s | 746 Mbit/s, and 746 in revision B | bench `+test=workload` |
| ACK latency, to the end of the last symbol | at most 15 lane cycles | 11.88 cycles in the bench (revision B: 11.83); 12.32 (revision B: 12.27) with the worst lane's pad, receive tree and 10 pF output pad delays at the slow corner | bench and `make pad_sheet` |
| Bench runs | all pass | 10 of 10, and 11 of 11 in the edge-case bench; revision B 12 of 12 and 11 of 11 | whole `signoff run` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 by the chip bench alone (86.7%), every bar met | whole `signoff run` |
| Line and branch coverage | 90% each | 99.3% and 98.2% by the chip bench alone; revision B 99.2% and 98.2% | whole `signoff run` |
| Logic cells (planned 31,000) | at most 93,000 (1.5 x the locked 62,000) | 29,400, with 300 spare and 120 tie cells apart | whole `signoff run`, `make spares` |
| Core utilization at the floorplan | 53% | 52.9% | `make utilization` |
| Die | at most 5,866,084 um2, fixed at RTL freeze | 2,422 x 2,422 um | whole `signoff run`, goals |
| Global route | no overflow | 0, 16.85% use | flow (runs 024 and 026, equal databases) |
| Routing opens and shorts, rules, antennas | none | none after every detailed route, the ECO's included | `scripts/route_check.py` and whole `signoff run` |
| LVS | clean | 24 of 24 items | whole `signoff run` |
| DRC | clean | pass: density, fill, front end, wells and back end (880 markers where bond pads meet the kit's I/O cells are inside the kit's cells and not counted) | whole `signoff run` |
| Setup, extracted, every corner and mode | slack not negative | `func` +0.100 ns (slow), +0.903 (typical), +1.195 (fast); `shift` +0.384 ns (slow), +3.893, +5.739 | whole `signoff run` |
| Hold, extracted, every corner and mode | slack not negative | `func` +0.041 ns (fast), +0.072 (typical), +0.159 (slow); `shift` +0.044 ns (fast), +0.105, +0.194 | whole `signoff run` |
| Slew and capacitance | within Liberty's and the SDC's limits | no miss at any corner | whole `signoff run` |
| Clock slew at typical, port-register skew | 150 ps, 0.6 ns `func` and 1.2 ns `shift` | 147.6 ps at worst; `func` 0.288 ns (`tx_clk_a`), `shift` 0.923 ns, slow corner | whole `signoff run` |
| Crossings listed and bounded | every crossing | all 20 listed entries pass | whole `signoff run` |
| Core insertion and skew, SRAM pins included | 3.5 ns, 0.6 ns | 3.209 ns and 0.552 ns, slow corner, extracted | `make clock_report` |
| Receive lane skew and tree after the pad | 0.5 ns, 2.0 ns | skew 0.368 ns at worst (b0); tree 1.378 to 1.604 ns, slow corner | `make clock_report` |
| Reorder buffer read clocks, hold buffers | no later than their capture flops; under 8% | 0.068 ns ahead at worst (fast); 3.74% | `make clock_report` |
| Static IR drop, workload | at most 3% per rail | 0.39% with ideal supplies at the pad pins | whole `signoff run` |
| Power, workload, typical | | 112.2 mW, 78.5 mW of it in the pads (revision B: 113.7 mW) | whole `signoff run` |
| Signal and clock wires on Metal5 and below | none above | none (stands in for signoff's `top_layer` item) | `make top_layer` |
| Scan shift through every chain, final netlist | all four chains | pass, in both revisions | `make scan_shift` |
| No unknown output pad after reset, four-state | none | pass on RTL and netlist, in both revisions | `make reset_xsim` |
| Pad ring against the pad list and the pad sheet | 76 pads in order | pass | `make pad_check` |
| Hand-off views read back | every view | pass, in both revisions (the release's after the read-back fix of dca6e58) | `make views` |

## What is closed and what is open

Closed:
- Specification, interface and review table; protocol model checks and a reference model.
- Full-size RTL of every unit with the eight SRAMs, pads and clock control, locked.
- The chip bench, the edge-case bench and the unit benches; mutants and coverage in CI; the
  edge-case bench on the final netlist in `make signoff`.
- Synthesis, scan, floorplan, pad ring, power grid, spare cells, placement, clock trees,
  routing, fill, seal ring and GDS. No routing step leaves an open: the repair stages route
  the whole design again, the later ones route the changed nets with the clock trunk, and
  the routing check stops the flow after each detailed route.
- Setup and hold in `func` and `shift` at every corner on the extracted final wires, the
  port-register skew in both modes, slew and capacitance, in releases 1.2 and 1.3 (trial)
  and revision B (trial).
- Every target of the project's clock report, with the core skew at 0.552 ns (0.6) after
  the last-fix stage delayed five early leaves (release 1.3). In run 027 the balance stage
  reached 0.543 ns itself and no stage after it delayed a leaf (clock report: 0.546 ns,
  insertion 3.282 ns).
- Clock-pin slew: the cause of release 1.3's 147.6 ps at the typical corner (a gate copy
  whose two registers lay 280 um apart) is in the plan, the tree is built to 160 ps at the
  slow corner, and the clock report holds every clock pin to 170 ps there (run 027: 170
  ps).
- The transmit drive registers on a branch of their own: no register moved by the last-fix
  stage, `shift` output slack +0.384 ns (plan: 0.2 ns at least).
- Every metal window of the GDS 3 points or more over the deck's minimum (trial: Metal1
  30.17% lowest); GDS written without time stamps.
- Revision B as a metal-only ECO with two spare muxes, 24 changed nets and no cell added,
  removed, moved or resized; `frozen` and `equiv` pass (trial). Since d0c0883 it routes
  only the nets that it changes, and every other net, the core clock trunk included, keeps
  the release's wires and vias (`make unchanged_nets`; 24 nets rerouted on run 026's and on
  run 027's release database).
- 42 spare groups, with every logic cell within 250 um of one (207.7 um in run 027), held
  by the floorplan check in CI.
- The release bench's far end starts its first-FCT watch again at every chip reset (revision
  B's bench patch no longer carries the fix).
- Workload power by group at the typical corner (`make power_groups`, plan section Workload
  power by group), for release 1.3 and run 027.
- Hand-off views of both revisions, the pad list and board timing sheet, the per-domain
  clock report and the integration notes.

Open, each with its row in `signoff/pending` or listed here:
- signoff's `top_layer` item counts the bond-pad ports on TopMetal2, for the release and for
  revision B; the rows start with 'tool:', and `make top_layer` stands in for them. Tried
  again with signoff 1.6d in every routing check of runs 024 to 026: unchanged.
- Run 026 was fast-forwarded four times while it ran (Status), each time before it reached
  what the new commit changes, so it is one `make signoff` from an empty folder but not of
  one commit throughout.
- Release 1.5 has no release run yet: run 027 is a trial, restarted twice and
  fast-forwarded, and port B's `shift` output budget (below) is not yet met.
- Port B's transmit drive branch: the tree stage builds it into a window that now keeps the
  `func` port-register skew, but its branch drifted 0.14 ns by the final wires in run 027
  (0.435 ns ahead of `tx_clk_b`'s mean, trigger 0.4), the last-fix stage added its delay
  cell, and the `shift` output `b1_txd[4]` kept only +0.007 ns (plan: 0.2 ns). The window
  is 0.17 ns wide against a branch spread of 0.13 ns. The transmit trees keep 11 and 5
  latency-balancing buffers, with their reason in the plan.
- Far loads: weak drivers whose loads lie across an SRAM are still buffered by the last-fix
  stage (29 in run 027), since the earlier repairs see their wires as straight. A 1.0 ns
  slew limit at global route stopped on congestion, and the far-load rule at global route
  was tried but not routed to the end ([runs/027_trial.rst](runs/027_trial.rst)).
- Two mutants of the all-module draw survive: the transmit link synchronizer's first stage
  without reset, and the test input of lane b0's receive reset multiplexer. Neither changes
  anything at the pins that the specification defines (reasons in
  [runs/012_closure.rst](runs/012_closure.rst)).
- Verilator draws the random initial values by variable name, and the synthesized and final
  netlists name their flops differently, so the gate-level runs of the two netlists at one
  seed are not comparable. In the edge-case bench on the netlist the random starts make no
  visible difference, since the bench holds `rst_n` low from time 0, and the cells are
  modelled without delays.
- The bench's far end keeps its receive running disparity across a chip reset. Where the last
  symbol before the reset left it positive, the far end takes the chip's first INIT after the
  reset, which begins at negative disparity, as a disparity error and drops it, so its checks
  of that INIT and its first-FCT watch start at the next INIT, 16 lane cycles later.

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
| `make route` | global routing with diodes, the first detailed route, the repair on its extracted wires (`make eco`) and on the final wires (`make touchup`), each with the whole design routed again, then the clock skew balancing on the final wires (`make balance`) the setup and hold repair on the final wires in up to two rounds (`make timing_eco`) and the last fixes (`make final_eco`: late transmit drive registers one clock tree level up, a delay cell ahead of a transmit drive branch too far ahead of its clock's mean, SRAM inputs over their slew limit buffered at the pin, far loads of drive-1 and drive-2 cells buffered, early core clock leaves delayed), each with only the changed nets and the clock trunk routed again; the routing check runs after each detailed route |
| `make finish` | fill cells, seal ring, metal, Activ and GatPoly fill and GDS |
| `make signoff` | rebuilds the chip to GDS, then runs the release's whole `signoff run` and every check of the project's own below in the background, while it makes revision B on the release (`make eco_b`) and runs the same on it, with one verdict line for each (`RUN_NAME`, and `SIGNOFF_FLAGS=--record` for a recorded run) |
| `make clock_report` | insertion, skew, SRAM read clocks, the slow corner's clock-pin slew and hold-buffer share of every clock at both corners on the extracted wires, into `doc/clocks.rst` |
| `make pad_sheet` | pad list and board timing sheet into `doc/pads.rst` |
| `make views` | hand-off views in `build/pnr/views`, and revision B's in `build/rev_b/pnr/views` (`make views_b` alone), each read back by its tool |
| `make scan_shift`, `reset_xsim`, `edge_gatesim`, `pad_check`, `utilization`, `current_density`, `top_layer`, `fill_report` | the project's own checks; each has a `_bad` target that shows it failing |
| `make unchanged_nets` | every net outside the list of changed nets that `make eco_b` writes keeps the release's wire segments, vias, patches, special wires and pins in revision B's final database (`make unchanged_nets_bad` shows it failing on a copy with `core_clk_trunk_4`'s wire removed and another wire cut and moved) |
| `make power_groups` | the workload's power at the typical corner by group (pads, SRAMs, clock trees, their clock pins, registers, logic, hold and delay cells), from the sign-off run's activity (`make power_groups_bad`) |
| `make spares`, `capture_table` | the spare cells of the final database (`SPARES_USED` names those that a metal change uses; `make check_floorplan_spares_bad`, `make spares_used_bad`), and each receive capture flop's distance from its pad, placed and final |
| `make rev_b_rtl`, `rev_b_tb`, `rev_b_bench`, `rev_b_synth`, `function_b` | revision B's patched RTL and benches in `build/rev_b`, both benches on them (`make rev_b_bench_bad` runs its new tests on the release RTL), the synthesis of the patched RTL, and its sign-off design and bench checks |
| `make eco_b` | revision B on the release's final database, in the metal layers, with its fill and GDS in `build/rev_b/pnr` |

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

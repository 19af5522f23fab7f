# Dulnain-SFR

Dulnain-SFR is a two-port, lane-bonded SpaceFibre routing switch on IHP SG13G2. Each port
bonds two lanes, and each lane drives an external serializer through a 5-bit double-data-rate
symbol interface at 50 MHz with a forwarded clock, so 8b/10b coding, comma alignment, CRCs,
lane replay, resequencing and routing are done on chip. The core runs at 118 MHz and holds
about 29,000 logic cells, 420 spare cells and eight two-port SRAMs in a 76-pad ring for an 80-lead ceramic
quad flat pack. It is built flat as one sign-off level, `dulnain`, with the modes `func` and
`shift`.

![Routed chip, release 1.7 (run 031)](doc/images/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (units, floorplan, clocks, budgets) and
[doc/interface.rst](doc/interface.rst) (pads, link protocol, registers). Integration notes are
in [doc/integration.rst](doc/integration.rst), the pad list and board timing sheet in
[doc/pads.rst](doc/pads.rst), the clock report in [doc/clocks.rst](doc/clocks.rst), and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.7** is the RTL of release 1.6 with the credit rewind in place of the time-based
credit recovery, each part with a test that fails on release 1.6 and passes on release 1.7:

- Credit. The FCT carries the empty bit of the sending reorder buffer, and `dist` rewinds R_far
  and N to an empty FCT's R once no frame of the port has been held for replay for 512 core
  cycles (interface specification, section Credit). A far end whose router waits is never sent
  more than its lane FIFO holds (`far_wait_entry`), 64 lost link numbers no longer stop the
  port (`lost_window`), and after a chip reset before the far end has re-armed, the end whose
  numbers run ahead rewinds to the other's R (`rearm_ahead`). `hold_stall`, `hold_credit`,
  `rearm_stall` and `double_discard` follow the rule. The lowest port direction of
  `rate_credit` carries 752.0 Mbit/s at 75 MHz and 752.2 Mbit/s at 118 MHz, and the chip
  bench's workload 746 Mbit/s.
- Floorplan. A tie cell drives up to eight neighbouring pins in place of one, so the starting
  utilization is 52.4% on the fixed core (run 031's floorplan), against 53.6% for run 030.

The repairs of releases 1.5 and 1.6 stay, with their tests. On release 1.7's RTL (385f477)
the chip bench passes 12 of 12, the port unit bench 108 of 108 and the lane unit bench 51 of
51, and `make function` passes (bench 21 of 21, coverage and mutants). The edge-case bench
passes 25 of 25 at 15d88ce, with `credit_exact`, which fills each lane of both ports to
exactly 256 or 255 words after every frame length has used every link number. The Murphi
models give 21 of 22 runs as expected; `link_far_reset` fails (see the open items).

Release 1.7's layout is run 031 ([runs/031_release.rst](runs/031_release.rst)): synthesis
to the timing stage at 7747d43 (started again twice on the faults in its record), then the
last-fix and finish stages at 6bc3120, whose fixes came from the run's own first two finishes
(a chain's last register driving its scan-out wire, far loads on the transmit output paths and
clock sinks left far from their leaf buffer). The whole sign-off and the project's checks ran
on its finished database with the tree at 6bc3120, and `edge_gatesim` again at 83a6640. The
figures below are that run's.

The whole run gave `SIGNOFF OPEN dulnain (not signed off): 27 passed; open: routing`. The
one failing item is `top_layer`, the 'tool:' row of `signoff/pending` (it counts the bond-pad
ports on TopMetal2; `make top_layer` passes). Slack 36 of 36, clocks 28 of 28, DRC 0
violations, LVS 24 of 24, equivalence 7 of 7, gate-level 24 of 24, power 113.15 mW, IR drop
0.42%, mutants 28 of 30. The clone had no lock folder, so `lock` read not applicable there;
`signoff run --only lock` in the project's checkout passed 2 of 2. Of the project's checks,
`clock_report` fails on the core skew with SRAM pins (0.627 ns against 0.6 ns, see the open
items), `edge_gatesim` failed in the whole run on its 1800 s build limit and passes when run
again with the build's own limit (83a6640), and every other one passes, `utilization` (52.4%)
included. Release 1.7 is therefore not signed off: SIGNOFF OPEN on the tool row, as in
releases 1.2, 1.3 and 1.6, plus the core skew miss.

Release 1.7's layout breaks two kit rules that the sign-off command does not check (see the
known issues): `dulnain:drc:rule/TM2.bR` at 2 places of the core ring, and an antenna ratio of
238 on Metal3 against 200 at an SRAM address input. The flow is mended (a core ring of two 13
um lines 5 um apart, and an antenna diode kept beside every SRAM input and every gate an SRAM
output drives), and the project's `kit_rules` check measures both on the final GDS.

The layout with both mends is run 034 ([runs/034_trial.rst](runs/034_trial.rst)): `make synth
cts finish NUM_CORES=8` at 40e6e83 into an empty build folder. Every stage figure repeats runs
032 and 033, and its routed picture is byte for byte run 033's. On its final database and GDS,
in sign-off runs of their own: slack 36 of 36 (`func` setup +0.079 / +2.625 / +2.698 ns slow,
typical, fast; `shift` output setup +0.481 ns; hold +0.042 ns fast), clocks 28 of 28
(`tx_clk_a` port-register skew 0.314 ns), antenna pass, routing open on the `top_layer` tool
row alone; bench 21 of 21, coverage and mutants (28 of 30) on its synthesized netlist; LVS 24
of 24, 18 further groups (power 113.01 mW, IR drop 0.42%), DRC 3 of 3 and gate-level 24 of 24; `goals` is judged only by a whole run. Every project check
that has run on it passes: `kit_rules` (no TM2.bR place, no item of the strict antenna deck),
`clock_report` (core skew 0.524 ns with SRAM pins), `utilization` (52.4%), `top_layer`,
`spares`, `capture_table`, `scan_shift`, `reset_xsim`, `views_set`, `pad_check`,
`current_density`, `power_groups`, `pad_sheet` and `edge_gatesim`. The whole `signoff run` as one run
has not run on it (its function and gate-level groups alone take about two hours, and the
build five and a half), so release 1.7 remains run 031's layout.

Release 1.6's layout (run 030, [runs/030_release.rst](runs/030_release.rst)) gave SIGNOFF
OPEN on the same tool row, with the project's `utilization` check failing at 53.6%. Release
1.5's layout (run 028) gave SIGNOFF FAIL on slack, clocks and constrained
([runs/028_release.rst](runs/028_release.rst)).

| Figure, slow corner unless named | Release 1.3 (run 026) | Release 1.5 (run 028) | Release 1.6 (run 030) | Release 1.7 (run 031) |
|---|---|---|---|---|
| `func` setup, slow / typical / fast | +0.100 / +0.903 / +1.195 ns | +0.017 / +0.548 / +0.847 ns | +0.327 / +0.978 / +1.115 ns | +0.289 / +0.812 / +0.974 ns |
| `shift` setup, slow | +0.384 ns | -0.160 ns (`b1_txd[4]`, 8 of 24 outputs) | +0.220 ns (`b1_txd[4]`) | +0.285 ns |
| Hold, fast, `func` / `shift` | +0.041 / +0.044 ns | -0.032 / -0.032 ns (one lockup latch) | +0.036 / +0.041 ns | +0.009 / +0.009 ns |
| Transmit outputs, `func` setup at the duty range, slow | not modelled | met (every `func` setup item passes) | met | met |
| Core insertion and skew (3.5 and 0.6 ns) | 3.209 and 0.552 ns | 3.629 and 0.542 ns | 3.458 and 0.556 ns | 3.464 and 0.627 ns (miss) |
| Clock-pin slew, typical (150 ps) and slow (170 ps) | 147.6 and 184 ps | 150.56 and 189 ps (one pin) | 124.01 and 164 ps | 115 and 152 ps |
| Port-register skew, worst of both modes | 0.923 ns | 0.982 ns | 0.856 ns | 0.826 ns |
| Hold buffers, share of cell area | 3.74% | 3.84% | 3.36% | 3.30% |
| Starting utilization (53%) | 52.9% | 53.2% | 53.6% (miss) | 52.4% |
| Lowest metal fill window (deck: 25%) | 29.81% (Metal2) | 29.29% (Metal2) | 29.30% (Metal2) | 29.84% (Metal2) |
| Global route | 0 overflow, 16.85% | 0 overflow, 15.75% | 0 overflow, 15.71% | 0 overflow, 15.65% |
| Mutants, coverage (chip bench alone) | 26 of 30; 99.3% and 98.2% | 25 of 30; 99.0% and 97.8% | 28 of 30 (24 by the chip bench alone); 98.2% and 96.8% (99.7% and 99.6% with the edge-case entries) | 28 of 30; 99.2% and 98.2% (99.7% and 99.6% with the edge-case entries) |
| Payload rate (at least 740 Mbit/s) | 746 Mbit/s | 740 Mbit/s | 746 Mbit/s | 746 Mbit/s (752.0 in `rate_credit`) |

Release 1.6's RTL starts at 53.6% utilization on the fixed die (the floorplan databases of
runs 029 and 030): the recovery adds about 90 flops, and the die never grows after RTL freeze.
On release 1.6's RTL, `make function` (signoff `--only lock,design,bench,mutants,coverage`,
at 968497d with the second edge-case entry of this commit) passes: bench 21 of 21, coverage
98.2% of lines and 96.8% of branches by the chip bench alone, mutants 28 of 30 (24 by the
chip bench alone) with the same two survivors as before, control 95.0%, payload 746 Mbit/s.

Releases 1.3 and 1.4 (run 026, commit dca6e58, and revision B on it) remain the earlier
layouts, with their records in [runs/026_release.rst](runs/026_release.rst) and
[runs/026_eco_b.rst](runs/026_eco_b.rst); their target table is in the README at 8b5967c.

## What is closed and what is open

Closed:
- Specification, interface and review table; protocol model checks and a reference model.
- Full-size RTL of every unit with the eight SRAMs, pads and clock control, with revision B's
  register values, the repairs of release 1.5, the replay repair of release 1.6 and the
  credit rewind of release 1.7.
- The chip bench (12 runs), the edge-case bench (25 runs: 23 in two sign-off entries, twelve
  of them for repaired defects and exact credit, and `far_wait_entry` and `rate_credit`, whose
  12 ms of traffic take 48 s, only in `make edge`, which CI runs with every other edge-case
  run) and the unit benches; mutants
  and coverage in CI; the edge-case bench's first eleven runs on the final netlist in
  `make signoff`.
- Synthesis, scan, floorplan, pad ring, power grid, spare cells, placement, clock trees,
  routing, fill, seal ring and GDS. No routing step leaves an open: the repair stages route
  the whole design again, the later ones route the changed nets with the clock trunk, and
  the routing check stops the flow after each detailed route.
- The `ref_clk` duty range in the `func` constraints, and the pad sheet regenerated from them.
- The interface specification, plan and integration notes for the repaired chip: the SPI
  reset, the running disparity from the first comma, the replay range during a resend, the
  credit rule with its rewind and the FCT's empty bit, the link-reset entry and its FCTs, and the gaps in
  retransmission counting, link order, striping, the replay timer, answers while a NACK is
  outstanding, damaged words (with a first symbol that has a disparity error) and ACKs that
  free frames during a resend.
- 42 spare groups, with every logic cell within 250 um of one, held by the floorplan check in
  CI.
- Workload power by group at the typical corner (`make power_groups`, plan section Workload
  power by group).
- Hand-off views, the pad list and board timing sheet, the per-domain clock report and the
  integration notes.


Known issues: kit rules that the sign-off command does not check, measured on the GDS by the
project's `kit_rules` (`make kit_rules`; `make kit_rules_bad` shows it failing):
- `dulnain:drc:rule/TM2.bR`: 2 places on release 1.7's layout (run 031), at (1210.80,
  343.38) and (1210.80, 2079.60) um, where the core ring's two 14 um TopMetal2 lines run 3 um
  apart along the north and south sides against 5 um. Mended in the flow at eba2b1d (two 13
  um lines 5 um apart); the final GDS of run 034 has none.
- Antenna, with the macros' own wire and gates and a diode or driver counted only from the
  metal that joins it: on release 1.7's layout (run 031), `A_ADDR[1]` of
  `u_core.u_port_a.u_lane0.u_replay.u_mem` (net `net13709`) reads 238 on Metal3 against 200.
  Mended in the flow at eba2b1d (a diode of its own net within 40 um of every SRAM input and
  of every gate an SRAM output drives, after each stage that changes the netlist). The final GDS
  of run 034: no item of the strict deck, none from 200 to 220 either. Items from 200 to 220 are listed and stand; `kit_rules` fails over 220.
- Release 1.7 stays on run 031's layout, with both faults, until a layout with the mends
  passes the whole sign-off as one run and every project check (run 034; see the next list).

Open, each with its row in `signoff/pending` or listed here:
- Run 034, the layout with both kit-rule mends and the drive stage, has passed the sign-off
  groups and project checks that its record lists, in runs of their own, but not the whole `signoff
  run` as one run, which must pass on it, with every project check, before it can be release
  1.8's layout. Its `func` setup margin is +0.079 ns, the thinnest of any layout here. The
  drive stage's path mends are pattern rules found on this one placement (a detour, buffer
  ramps, weak gates); how they serve another placement is not known.
- The flow's stages from the touchup stage on end worse on lane a1's crossing paths with the
  SRAM pin diodes than without (run 032's touchup stage -3.052 ns against run 031's
  -1.600 ns); the cause is not traced.
- signoff's `top_layer` item counts the bond-pad ports on TopMetal2; the row starts with
  'tool:', and `make top_layer` stands in for it (signoff 1.6d, runs 024 to 026, and again in runs 028, 030 and 031: unchanged).
- Release 1.7 (run 031) misses the core skew target: 0.627 ns with SRAM pins at the slow
  corner against 0.6 ns (`make clock_report`). The last-fix stage gave `command[20]` of port
  B lane 1's transmitter, the only sink of its leaf buffer and 225 um away across an SRAM, a
  buffer of its own for the clock-pin slew limit (157 ps at the typical corner before), which
  made it the latest core clock sink by 0.076 ns. The next layout must meet both, for example by
  moving that leaf buffer beside its sink.
- Release 1.6 (run 030) is not signed off: the whole `signoff run` ends SIGNOFF OPEN on the
  `top_layer` tool row, and the project's `utilization` check fails at 53.6% (release 1.7's
  floorplan starts at 52.4%). Run 028's misses (hold, `shift` output setup, clock-pin slew,
  core insertion) do not recur in run 030.
- Run 028 stopped twice on the faults in its record and was continued from the last database
  with each fix, was fast-forwarded to commits that change only the benches and the last-fix
  stage before it reached them, and its timing items were judged again with the constraints
  of 7daa13b, since the whole run's `constrained` item found the timer cutting the SPI mark's
  loop at the gate that its constraints did not name. It is one `make signoff` from an empty
  folder but not of one commit throughout.
- Port B's transmit drive branch: with release 1.5's RTL, `tx_clk_b`'s mean register latency
  (1.462 ns on placement estimates) put the window's lower end above its upper end. With
  release 1.6's RTL in run 029 the mean was 1.262 ns, the window 0.96 to 1.10 ns, and the tree
  stage left the branch at 1.063 to 1.134 ns, 0.034 ns into the `shift` budget's margin.
- Far loads: weak drivers whose loads lie across an SRAM are still buffered by the last-fix
  stage, since the earlier repairs see their wires as straight
  ([runs/027_trial.rst](runs/027_trial.rst)).
- Two mutants of the all-module draw survive: the transmit link synchronizer's first stage
  without reset, and the test input of lane b0's receive reset multiplexer. Neither changes
  anything at the pins that the specification defines (reasons in
  [runs/012_closure.rst](runs/012_closure.rst)). A third, bit 0 of a recorded frame length in
  port A's `dist`, survived `make function` at 385f477 and is killed by `credit_exact` in run
  031's whole sign-off.
- The rewind rests on the quiet time: 512 core cycles (4.34 us at 118 MHz) must exceed the
  time from the ACK of a frame to its commit at the far end plus the age of an FCT when it
  arrives. That bound is argued from the design's own latencies (the 300 ns ACK limit, the
  word order at the transmitter, the crossings), not measured at the pins, and the bench's
  far end applies the same 512 steps in its own 20 ns time base.
- A far end that always sends an empty bit of 0 keeps the credit rule but never lets the chip
  rewind; that case is not tested.
- The Murphi run `link_far_reset` fails (`make model`, 21 of 22 runs as expected): after a
  second chip reset of the far end before the chip has re-armed, a lane start resends a frame
  that R_far has passed but whose ACK was lost, uncharged, and the far end's new window accepts
  it, so a far lane FIFO can be written beyond its 256 words (interface specification, section
  Credit). The mend, a lane start that resends only the held frames in [R_far, N), is commit
  76678c4 on branch `far-reset-mend`, outside main and every layout: with it the model run
  passes, the unit cases `start_range` and `resend_charged` and the edge-case test
  `far_reset_resend` pass (each fails on release 1.7), the edge-case bench passes 26 of 26, and
  the chip bench fails `errors` at its default seed (below), so it is not merged.
- The chip bench's `errors` test fails at seed 12 on release 1.7 (seeds 1 to 11 pass, and
  sign-off runs the default seed): a D.18.7 in the wrong form on lane b1, sent 0.54 us after the
  lane's third restart in a row, is answered by the next restart 2.26 us later, outside the
  bench's 2 us window (`alternate_7_rejected`). With the mend above it fails at seed 1 only. The
  cause is not traced.
- The payload rate at 75 MHz depends on the far end's release timing: `rate_credit`'s far end
  copies each released frame at one word per core cycle, as this chip does. With a far end
  that releases at once, release 1.5 also reached 746 Mbit/s at 75 MHz. Release 1.7 gives
  752.0 Mbit/s at 75 MHz and 752.2 Mbit/s at 118 MHz as the lowest port direction in
  `rate_credit` (release 1.6: 752.0 to 752.1 and 752.2), and 746 Mbit/s in the chip bench's
  workload at 118 MHz, against 733.2 to 733.4 Mbit/s for release 1.5 at 75 MHz in
  `rate_credit`.
- `expiry_ignored` sees only the pins, so that a round met the expiry cycle itself is shown
  indirectly (15 of 200 rounds arrive within one lane cycle of it). The lane unit bench's
  `expiry_outside_ack` forces the cycle and checks it directly.
- A lane that enters RUN with link_reset = 0 between the other lane's link-reset request and
  the discard of held frames is not held from resending them (judged unreachable with a far
  end that keeps the specification, and not tested), and a lane that is sent back to START
  may send one FCT with the old release point before it leaves RUN.
- The SPI repair is tested with resets at 18 places in a transfer in RTL simulation. The
  report's wrong writes in about 1 of 50 cases came from metastability at an SCLK edge,
  which RTL simulation cannot show; the latch removes the release inside a transfer that
  caused it.
- `make edge_gatesim` runs the first eleven edge-case runs on the final netlist. The twelve
  runs of the second sign-off entry, `far_wait_entry` and `rate_credit` run on no netlist, since signoff's
  gate-level check takes the chip bench alone.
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
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan to global placement, the floorplan and scan check, `signoff run --early` on the placed database, and `make kit_rules_bad` |
| `make bench` | the chip bench outside signoff |
| `make unit` | the unit benches |
| `make model` | the Murphi protocol models |
| `make synth` | ORFS synthesis into `build/synth` |
| `make place` | floorplan, power grid, global and detailed placement into `build/pnr` |
| `make cts` | clock trees, forwarded clock delays, setup and hold repair |
| `make route` | global routing with diodes, the first detailed route, the repair on its extracted wires (`make eco`) and on the final wires (`make touchup`), each with the whole design routed again, then the clock skew balancing on the final wires (`make balance`) the setup and hold repair on the final wires in up to two rounds (`make timing_eco`) and the last fixes (`make final_eco`: late transmit drive registers one clock tree level up, clock slew buffers that legalization moved far from their driver and loads taken out, a delay cell ahead of a transmit drive branch too far ahead of its clock's mean, SRAM inputs over their slew limit buffered at the pin, clock sinks over the slow corner's slew limit given a buffer beside them, far loads of drive-1 and drive-2 cells on the worst setup paths and on the transmit output paths buffered, with the scan-out buffers freed, early core clock leaves delayed) and the drive stage (`make drive_eco`: transmit drive branch delay cells moved far from their root put back beside it, with the drive registers on their own leaves; on the paths that miss setup, detoured cells moved back to their drivers and loads, ramp buffers removed, slow drive-1 gates buffered), each with only the changed nets and the clock trunk routed again; the routing check runs after each detailed route |
| `make finish` | fill cells, seal ring, metal, Activ and GatPoly fill and GDS |
| `make signoff` | rebuilds the chip to GDS, then runs the whole `signoff run` and every check of the project's own below, the checks that need only the layout while the sign-off run goes on in the background, with one verdict line (`RUN_NAME`, and `SIGNOFF_FLAGS=--record` for a recorded run) |
| `make clock_report` | insertion, skew, SRAM read clocks, the slow corner's clock-pin slew and hold-buffer share of every clock at both corners on the extracted wires, into `doc/clocks.rst` |
| `make pad_sheet` | pad list and board timing sheet into `doc/pads.rst` |
| `make views` | hand-off views in `build/pnr/views`, each read back by its tool |
| `make scan_shift`, `reset_xsim`, `edge_gatesim`, `pad_check`, `utilization`, `current_density`, `top_layer`, `fill_report` | the project's own checks; each has a `_bad` target that shows it failing |
| `make kit_rules` | kit rules that the sign-off command does not check, on the final GDS: TM2.bR (TopMetal2 space beside lines wider than 5 um) and the kit's antenna deck with diodes and drivers counted only from the metal that joins them, with the macros' own wire and gates (over half an hour; `KIT_RULES_THREADS`, 4); `make kit_rules_bad`, which CI runs, shows both failing |
| `make power_groups` | the workload's power at the typical corner by group (pads, SRAMs, clock trees, their clock pins, registers, logic, hold and delay cells), from the sign-off run's activity (`make power_groups_bad`) |
| `make spares`, `capture_table` | the spare cells of the final database (`SPARES_USED` names those that a metal change uses; `make check_floorplan_spares_bad`), and each receive capture flop's distance from its pad, placed and final |

`build/` is scratch space and may be a link to a larger disk. Everything in it is rebuilt by
`make` from the committed files.

Revision B's metal-only change (`eco/`, `flow/eco_b.tcl`, `signoff/dulnain_b.toml`) and its
checks stay in the tree outside the build and CI, since the RTL now carries its register values.
They run at commit 8b5967c, on that commit's release database.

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

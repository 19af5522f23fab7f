# Pad list and board timing sheet

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SIDES = ("west", "south", "east", "north")
LEADS_PER_SIDE = 20
LEAD_COUNT = 80
LANES = ("a0", "a1", "b0", "b1")
SCAN_INPUTS = ("a0_rxd[0]", "a1_rxd[0]", "b0_rxd[0]", "b1_rxd[0]")
SCAN_OUTPUTS = ("a0_txd[0]", "a1_txd[0]", "b0_txd[0]", "b1_txd[0]")
ASYNC_INPUTS = ("rst_n", "a0_los", "a1_los", "b0_los", "b1_los")
STATIC_INPUTS = ("test_mode", "scan_en")
SPI_INPUTS = ("spi_mosi", "spi_cs_n")
ACK_LIMIT_CYCLES = 15.0
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}
SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
CORNER_NAMES = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}


def log(message):
    print(f"pad_sheet: {message}", flush=True)


def rxd_ports(lane):
    return [f"{lane}_rxd[{bit}]" for bit in range(5)]


def txd_ports(lane):
    return [f"{lane}_txd[{bit}]" for bit in range(5)]


# Pad ring from the database

def layout_worker(args):
    """Pads by side in pad list order, by the same reader as the pad check."""
    sys.path.insert(0, HERE)
    from pad_check import read_layout

    sides, ports, _ = read_layout(args.db)
    pads = {side: [{"centre": along, "instance": inst, "cell": cell, "signal": port}
                   for along, inst, cell, port in sides[side]] for side in SIDES}
    print("PAD_SHEET_LAYOUT " + json.dumps({"sides": pads, "ports": ports}), flush=True)


# Timing at one corner and mode

WORKER_TCL = r"""
proc sheet_worst {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

proc sheet_clock_pins {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend values [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
  }
  return $values
}

# Read everything off the path at once, since the next search frees it
proc sheet_launch {ports} {
  set paths [find_timing_paths -to [get_ports $ports] -path_delay max]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set pad_arrival none
  foreach point $points {
    if {[string match */c2p [get_full_name [get_property $point pin]]]} {
      set pad_arrival [get_property $point arrival]
    }
  }
  set clock_arrivals {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
    }
  }
  return [join [concat [list $endpoint $start_arrival $end_arrival $pad_arrival] $clock_arrivals] |]
}

proc sheet_clocks {} {
  set rows {}
  foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
    lappend rows [join [list [get_name $clock] [get_property $clock period] [join $sources ,]] |]
  }
  return [join $rows ";"]
}
"""


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise RuntimeError(f"no number for {what}: {text!r}")
    return value


def finite(value):
    return abs(value) < 1e6


def pad_instance(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().isPad():
            return iterm.getInst().getName()
    raise RuntimeError(f"no pad cell on port {port}")


def receive_delay(design, block, lane, half):
    """Receive clock pad and tree after the rxclk pin, for each source edge."""
    pad = pad_instance(block, f"{lane}_rxclk")
    port_rise = number(design.evalTclString(f"get_property [get_pins {pad}/pad] arrival_max_rise"), pad)
    port_fall = number(design.evalTclString(f"get_property [get_pins {pad}/pad] arrival_max_fall"), pad) - half
    inner_rise = number(design.evalTclString(f"get_property [get_pins {pad}/p2c] arrival_max_rise"), pad)
    inner_fall = number(design.evalTclString(f"get_property [get_pins {pad}/p2c] arrival_max_fall"), pad) - half

    # Sort each clock pin's arrivals by source edge
    # A pin behind an inverter sees the source's falling edge as its rising one, half a
    # period late, so an arrival past half a period belongs to the falling edge.
    values = design.evalTclString(f"sheet_clock_pins rx_clk_{lane}").split()
    if not values:
        raise RuntimeError(f"rx_clk_{lane} reaches no register")
    latest = {"rise": None, "fall": None}
    for index in range(0, len(values), 2):
        rise = number(values[index], f"rx_clk_{lane} arrival")
        fall = number(values[index + 1], f"rx_clk_{lane} arrival")
        if not (finite(rise) and finite(fall)):
            continue
        if rise < half:
            from_rise, from_fall = rise, fall - half
        else:
            from_rise, from_fall = fall, rise - half
        for edge, latency in (("rise", from_rise), ("fall", from_fall)):
            if not 0.0 <= latency < half:
                raise RuntimeError(f"rx_clk_{lane} latency {latency:.3f} ns lies outside half a period")
            if latest[edge] is None or latency > latest[edge]:
                latest[edge] = latency
    if latest["rise"] is None:
        raise RuntimeError(f"no arrival at the registers of rx_clk_{lane}")
    return {
        "pad_rise": inner_rise - port_rise, "pad_fall": inner_fall - port_fall,
        "tree_rise": latest["rise"] - inner_rise, "tree_fall": latest["fall"] - inner_fall,
    }


def transmit_delay(design, lane):
    """Transmit register, logic and output pad on the lane's latest txd path."""
    answer = design.evalTclString(f"sheet_launch {{{' '.join(txd_ports(lane))}}}")
    if answer == "none":
        raise RuntimeError(f"no timed path to the txd pins of lane {lane}")
    fields = answer.split("|")
    endpoint = fields[0]
    start, end = number(fields[1], endpoint), number(fields[2], endpoint)
    if fields[3] == "none":
        raise RuntimeError(f"the path to {endpoint} passes no output pad")
    pad = number(fields[3], endpoint)

    # Take the clock edge that launched the path, the latest arrival at the clock pin
    # before the register output
    clocks = [number(value, endpoint) for value in fields[4:]]
    launches = [value for value in clocks if finite(value) and value <= start]
    if not launches:
        raise RuntimeError(f"no launching clock arrival for {endpoint}")
    clock = max(launches)
    return {"port": endpoint, "register": pad - clock, "pad": end - pad}


def timing_worker(args):
    from openroad import Design, Tech

    os.environ["CORNERS"] = args.corner
    if not os.path.isfile(args.db):
        raise RuntimeError(f"cannot read {args.db}")
    if not os.path.isfile(args.corner_spef):
        raise RuntimeError(f"cannot read {args.corner_spef}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    design.evalTclString(f"source {os.path.join(ROOT, 'flow', 'corners.tcl')}")
    design.evalTclString(f"set ::clock_tree_built 1; read_sdc {args.sdc}")
    design.evalTclString(f"read_spef {args.corner_spef}")
    design.evalTclString(WORKER_TCL)
    block = design.getBlock()

    # Worst setup and hold of every signal port
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        direction = "from" if bterm.getIoType() == "INPUT" else "to"
        slacks = {}
        for check, delay in (("setup", "max"), ("hold", "min")):
            answer = design.evalTclString(f"sheet_worst {direction} {{{name}}} {delay}")
            slacks[check] = None if answer == "none" else number(answer, name)
        ports[name] = slacks

    clocks = {}
    for row in design.evalTclString("sheet_clocks").split(";"):
        name, period, sources = row.split("|")
        clocks[name] = {"period": number(period, name), "sources": sources.split(",") if sources else []}

    result = {"mode": args.mode, "corner": args.corner, "ports": ports, "clocks": clocks}

    # Pad and tree delays for the ACK latency
    if args.mode == "func":
        lanes = {}
        for lane in LANES:
            period = clocks[f"rx_clk_{lane}"]["period"]
            lanes[lane] = receive_delay(design, block, lane, period / 2)
            lanes[lane].update(transmit_delay(design, lane))
        result["lanes"] = lanes
    print("PAD_SHEET_TIMING " + json.dumps(result), flush=True)


# Sessions

def run_session(command, tag, timeout, env=None):
    """Run one OpenROAD session and return the JSON line that starts with tag."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise RuntimeError(f"{command[0]} is not on the path")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{' '.join(command[-4:])} took over {timeout} s")
    lines = [line for line in result.stdout.splitlines() if line.startswith(tag + " ")]
    if result.returncode != 0 or len(lines) != 1:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError(f"no {tag} from {' '.join(command[-4:])} (exit {result.returncode})")
    return json.loads(lines[0][len(tag) + 1:])


def worker_command(args, *extra):
    return [args.openroad, "-python", "-no_init", "-threads", "1", "-exit", os.path.abspath(__file__),
            *extra, args.db]


def extract(args):
    """Extract the database in a session of its own and scale the result to each corner."""
    os.makedirs(args.work, exist_ok=True)
    nominal = os.path.join(args.work, "nominal.spef")
    log(f"extracting {args.db} into {nominal}")
    env = dict(os.environ, EXTRACT_DB=args.db, EXTRACT_SPEF=nominal)
    with open(os.path.join(args.work, "extract.log"), "w") as output:
        try:
            status = subprocess.run([args.openroad, "-no_init", "-threads", "1", "-exit",
                                     os.path.join(ROOT, "flow", "extract.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, env=env,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"extraction took over {args.timeout} s")
    if status != 0 or not os.path.isfile(nominal):
        raise RuntimeError(f"extraction failed, see {os.path.join(args.work, 'extract.log')}")
    spefs = {}
    for corner, scale in CAPACITANCE_SCALE.items():
        spefs[corner] = os.path.join(args.work, f"{corner}.spef")
        subprocess.run([sys.executable, os.path.join(ROOT, "flow", "scale_spef.py"), nominal, str(scale),
                        spefs[corner]], check=True)
    return spefs


def time_sessions(args, spefs):
    """Run the four mode and corner sessions, at most args.jobs at once."""
    pending = list(SESSIONS)
    running = {}
    results = {}
    try:
        run_pending(args, spefs, pending, running, results)
    finally:
        for process, output, _ in running.values():
            process.kill()
            process.wait()
            output.close()
    return results


def run_pending(args, spefs, pending, running, results):
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner = pending.pop(0)
            sdc = os.path.join(ROOT, "constraints", f"dulnain_{mode}.sdc")
            command = worker_command(args, "--timing-worker", "--mode", mode, "--corner", corner,
                                     "--sdc", sdc, "--corner-spef", spefs[corner])
            log(f"timing {mode} mode at the {corner} corner")
            output = open(os.path.join(args.work, f"timing_{mode}_{corner}.log"), "w+")
            running[(mode, corner)] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                                        text=True), output, time.time())
        time.sleep(1)
        for key, (process, output, start) in list(running.items()):
            if process.poll() is None:
                if time.time() - start > args.timeout:
                    process.kill()
                    raise RuntimeError(f"{key[0]} mode at {key[1]} took over {args.timeout} s")
                continue
            del running[key]
            output.seek(0)
            text = output.read()
            output.close()
            lines = [line for line in text.splitlines() if line.startswith("PAD_SHEET_TIMING ")]
            if process.returncode != 0 or len(lines) != 1:
                sys.stderr.write(text[-3000:])
                raise RuntimeError(f"no figures from {key[0]} mode at {key[1]} (exit {process.returncode})")
            results[key] = json.loads(lines[0][len("PAD_SHEET_TIMING "):])
            log(f"{key[0]} mode at the {key[1]} corner done in {time.time() - start:.0f} s")


def read_ack_figure(path):
    """The testbench's worst ACK latency in lane cycles."""
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read the testbench log {path}")
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (ack_latency_max\w*) (\S+)\s*$", line)
            if match:
                found.append(match.groups())
    if len(found) != 1:
        raise RuntimeError(f"{path} holds {len(found)} ACK latency figures, one expected")
    name, value = found[0]

    # The figure was first printed as hundredths under the name ..._cycles
    if re.fullmatch(r"\d+", value) and (name == "ack_latency_max_cycles" or
                                        re.search(r"centi|hundredth|100", name)):
        return name, value, int(value) / 100.0
    if re.fullmatch(r"\d+\.\d+", value) and name.endswith("_cycles"):
        return name, value, float(value)
    raise RuntimeError(f"cannot tell the unit of FIGURE {name} {value} in {path}")


def database_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


# Sheet

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack_text(value):
    return "-" if value is None else f"{value:.2f}"


def margins(timing, port, mode, checks=("setup", "hold")):
    cells = []
    for corner in ("slow", "fast"):
        for check in checks:
            cells.append(slack_text(timing[(mode, corner)]["ports"][port][check]))
    return cells


def heading(text, underline, overline=False):
    rule = underline * len(text)
    return [rule, text, rule, ""] if overline else [text, rule, ""]


def wrap(text, width=95):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines + [""]


def lead_rows(layout):
    rows = []
    unused = []
    for side in SIDES:
        pads = layout["sides"][side]
        if len(pads) > LEADS_PER_SIDE:
            raise RuntimeError(f"{len(pads)} pads on the {side} side, the package has {LEADS_PER_SIDE} leads")
        for lead in range(1, LEADS_PER_SIDE + 1):
            if lead > len(pads):
                rows.append([side, lead, "-", "-", "unused", "-", "-", "-"])
                unused.append((side, lead))
                continue
            pad = pads[lead - 1]
            signal = pad["signal"]
            if signal is None:
                direction = "supply"
                signal = pad["cell"].replace("sg13g2_IOPad", "").upper()
            else:
                direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[layout["ports"][signal]]
            drive = re.search(r"(\d+)mA$", pad["cell"])
            rows.append([side, lead, f"{pad['centre']:.1f}", pad["instance"], signal, direction, pad["cell"],
                         drive.group(1) if drive else "-"])
    if len(rows) != LEAD_COUNT:
        raise RuntimeError(f"{len(rows)} leads, the package has {LEAD_COUNT}")
    return rows, unused


def unused_text(unused):
    far_end = {"west": "north", "east": "north", "south": "east", "north": "east"}
    parts = []
    for side in SIDES:
        leads = [lead for lead_side, lead in unused if lead_side == side]
        if not leads:
            continue
        if len(leads) == 1:
            parts.append(f"lead {leads[0]} of the {side} side (at its {far_end[side]} end)")
        else:
            parts.append(f"leads {leads[0]} to {leads[-1]} of the {side} side (at its {far_end[side]} end)")
    return " and ".join(parts)


def timed_pins():
    wanted = []
    for lane in LANES:
        wanted += [(port, "func", ("setup", "hold")) for port in rxd_ports(lane) + txd_ports(lane)]
    wanted += [(port, "func", ("setup", "hold")) for port in SPI_INPUTS + ("spi_miso",)]
    wanted += [(port, "func", ("setup",)) for port in ASYNC_INPUTS + ("irq",)]
    wanted += [(port, "shift", ("setup", "hold")) for port in SCAN_INPUTS + SCAN_OUTPUTS]
    return wanted


def check_complete(timing):
    """Every pin that the board timing covers must have its checks."""
    missing = []
    for port, mode, checks in timed_pins():
        for corner in ("slow", "fast"):
            slacks = timing[(mode, corner)]["ports"].get(port)
            if slacks is None:
                missing.append(f"{port} (no such port)")
                continue
            for check in checks:
                if slacks[check] is None:
                    missing.append(f"{port} {check} in {mode} mode at {corner}")
    if missing:
        raise RuntimeError(f"no timed path for {', '.join(missing[:8])}")


def ack_latency(timing, figure):
    lanes = timing[("func", "slow")]["lanes"]
    period = timing[("func", "slow")]["clocks"]["tx_clk_a"]["period"]
    rows = []
    worst = None
    for lane in LANES:
        delays = lanes[lane]
        edge = max(("rise", "fall"), key=lambda edge: delays[f"pad_{edge}"] + delays[f"tree_{edge}"])
        pad, tree = delays[f"pad_{edge}"], delays[f"tree_{edge}"]
        total = pad + tree + delays["register"] + delays["pad"]
        rows.append([lane, edge, f"{pad:.2f}", f"{tree:.2f}", f"{delays['register']:.2f}",
                     f"{delays['pad']:.2f}", f"{total:.2f}"])
        if worst is None or total > worst[1]:
            worst = (lane, total)
    added = worst[1] / period
    latency = figure + added
    return {"rows": rows, "period": period, "worst_lane": worst[0], "worst_ns": worst[1], "added": added,
            "latency": latency, "margin": ACK_LIMIT_CYCLES - latency}


def violations(timing):
    found = []
    for port, mode, checks in timed_pins():
        for corner in ("slow", "fast"):
            for check in checks:
                value = timing[(mode, corner)]["ports"][port][check]
                if value < 0.0:
                    found.append((mode, corner, port, check, value))
    return found


def write_sheet(args, layout, timing, figure_name, figure_value, figure, digest):
    leads, unused = lead_rows(layout)
    ack = ack_latency(timing, figure)
    clocks = timing[("func", "slow")]["clocks"]
    shift_clocks = timing[("shift", "slow")]["clocks"]
    run = f"{args.run} " if args.run else ""
    if args.spef:
        source = "the parasitics in " + " and ".join(args.spef)
    else:
        source = ("parasitics that flow/extract.tcl extracts from the database in a separate session and "
                  "flow/scale_spef.py scales to each corner")

    lines = [
        ".. Generated by scripts/pad_sheet.py (make pad_sheet). Do not edit by hand.",
        f".. Database: {args.db} (SHA-256 {digest}){', ' + args.run if args.run else ''}",
        f".. Parasitics: {', '.join(args.spef) if args.spef else 'extracted from that database'}",
        f".. ACK latency: FIGURE {figure_name} {figure_value} in {args.bench_log}",
        "",
    ]
    lines += heading("Pad list and board timing", "=", overline=True)
    lines += wrap(
        "Dulnain-SFR sits in an 80-lead ceramic quad flat pack with 20 leads a side, and its 76 pads are "
        "bonded to all but four of them. This sheet lists every lead with its pad and gives the margin that "
        "the layout leaves against each board timing requirement of the Dulnain-SFR interface specification, "
        "section Clocks and board timing. "
        f"The pad rows and margins come from the {run}database named in the first lines of this file, "
        "and the ACK latency also from the testbench log named there. "
        "You regenerate the sheet with make pad_sheet after every layout run, and make pad_check then "
        "holds its pad rows to the layout.")
    lines += [""]

    # Leads
    lines += heading("Leads", "=")
    lines += wrap(
        "Leads are numbered from the south on the west and east sides, and from the west on the south "
        "and north sides, in the order of the pads in the interface specification, section Pads. Pad n "
        f"of a side is bonded to lead n of that side, so {unused_text(unused)} have no pad. You must leave "
        "them unconnected. The centre is that of the pad cell along its side, measured from the southwest "
        "corner of the die. Drive is the output pad's current, and the board load on every output is "
        "10 pF at most.")
    lines += table(["Side", "Lead", "Centre (um)", "Pad", "Signal", "Dir.", "Pad cell", "Drive (mA)"], leads)
    lines += ["", ""]

    # Board timing
    lines += heading("Board timing", "=")
    lines += wrap(
        "Each margin is the slack of the worst path through the pin, in ns, from OpenSTA with the "
        "sign-off constraints of the mode (constraints/dulnain_func.sdc or dulnain_shift.sdc) and "
        f"{source}. Each corner is timed in a separate OpenSTA session: "
        f"{CORNER_NAMES['slow']} with wire capacitance scaled by {CAPACITANCE_SCALE['slow']}, and "
        f"{CORNER_NAMES['fast']} with {CAPACITANCE_SCALE['fast']}. The constraints add 5 % on-chip "
        "variation, 250 ps of setup uncertainty and 50 ps of hold uncertainty. In func mode they add "
        "0.5 ns more to both between each transmit clock and its forwarded clock, and across the two "
        "edges of ref_clk, for the duty range of ref_clk. Setup is the margin "
        "against the late end of the window and hold against the early end. A negative margin is a "
        "violation, and a dash means that the pin has no such check.")
    missed = violations(timing)
    if missed:
        groups = {}
        for mode, corner, port, check, value in missed:
            groups.setdefault((mode, corner, check), []).append(f"{port} ({value:.2f} ns)")
        sentences = [f"On this database {len(missed)} {'check fails' if len(missed) == 1 else 'checks fail'}."]
        for (mode, corner, check), pins in groups.items():
            where = " in shift mode" if mode == "shift" else ""
            sentences.append(f"{check.capitalize()} at the {corner} corner{where} fails on {', '.join(pins)}.")
        lines += wrap(" ".join(sentences))
    else:
        lines += wrap("On this database every pin meets its window at both corners.")

    header = ["Pin", "Clock", "Window at the pads", "Setup slow", "Hold slow", "Setup fast", "Hold fast"]
    lines += heading("Receive data", "-")
    lines += wrap(
        "At the pads, rxd must be valid from 3.0 ns before to 3.0 ns after each edge of the lane's rxclk. "
        "Both edges of rxclk capture data, and each figure is the worse of the two.")
    rows = []
    for lane in LANES:
        rows += [[port, f"rx_clk_{lane}", "3.0 ns before to 3.0 ns after each edge"]
                 + margins(timing, port, "func") for port in rxd_ports(lane)]
    lines += table(header, rows) + [""]

    lines += heading("Transmit data", "-")
    lines += wrap(
        "With 10 pF on every pin, each txd bit must be valid at the pads from 2.5 ns before to 1.5 ns "
        "after each edge of its port's forwarded clock (a_txclk or b_txclk). That gives the serializer "
        "its 2.0 ns setup and 1.0 ns hold with 0.5 ns of board skew. The forwarded clock pins are the "
        "reference of these checks and have no margin of their own.")
    rows = []
    for lane in LANES:
        rows += [[port, f"fwd_clk_{lane[0]}", "2.5 ns before to 1.5 ns after each edge"]
                 + margins(timing, port, "func") for port in txd_ports(lane)]
    lines += table(header, rows) + [""]

    lines += heading("SPI", "-")
    lines += wrap(
        "In SPI mode 0 the master changes spi_mosi and spi_cs_n from 0 ns to 20 ns after spi_sclk falls "
        "and samples spi_miso at the next rising edge. spi_miso must be valid within 30 ns of spi_sclk "
        "falling with 10 pF load, which at 10 MHz is 20 ns before the next rising edge.")
    rows = [[port, "spi_clk", "changes 0 ns to 20 ns after falling"] + margins(timing, port, "func")
            for port in SPI_INPUTS]
    rows += [["spi_miso", "spi_clk", "valid 30 ns after falling"] + margins(timing, "spi_miso", "func")]
    lines += table(header, rows) + [""]

    lines += heading("Scan shift", "-")
    lines += wrap(
        f"In shift mode the scan clock enters on core_clk with a period of "
        f"{shift_clocks['scan_clk']['period']:.0f} ns. Scan inputs change from 0 ns to 10 ns after a "
        "rising edge at the pads, and scan outputs must be valid 10 ns before the next rising edge with "
        "10 pF load. These figures are from the shift mode sessions.")
    rows = [[port, "scan_clk", "changes 0 ns to 10 ns after rising"] + margins(timing, port, "shift")
            for port in SCAN_INPUTS]
    rows += [[port, "scan_clk", "valid 10 ns before rising"] + margins(timing, port, "shift")
             for port in SCAN_OUTPUTS]
    lines += table(header, rows) + [""]

    lines += heading("Asynchronous and static pins", "-")
    lines += wrap(
        "rst_n and the four los pins are asynchronous. Each is synchronized in every clock domain that "
        "it resets, by that domain's reset synchronizer, and los also passes a two-flop synchronizer "
        "into core_clk. The constraints bound each of them to 8.0 ns from the pin to every reset pin "
        "and synchronizer that it reaches, and irq to 8.0 ns from its register to the pin. The figures "
        "are the margins against those bounds, which have no hold check. test_mode and scan_en are "
        "static and are not timed.")
    rows = [["rst_n", "low for 20 ns at least", "8.0 ns to each synchronizer"]
            + margins(timing, "rst_n", "func", ("setup",))]
    rows += [[port, "high for 20 ns at least", "8.0 ns to each synchronizer"]
             + margins(timing, port, "func", ("setup",)) for port in ASYNC_INPUTS if port != "rst_n"]
    rows += [["irq", "level, no board clock", "8.0 ns from its register"]
             + margins(timing, "irq", "func", ("setup",))]
    rows += [[port, "low in functional operation", "none, static", "-", "-"] for port in STATIC_INPUTS]
    lines += table(["Pin", "Requirement", "Bound", "Slow", "Fast"], rows) + [""]

    lines += heading("Clock pins", "-")
    rows = []
    for mode, found in (("func", clocks), ("shift", shift_clocks)):
        for name, clock in sorted(found.items(), key=lambda item: (item[1]["period"], item[0])):
            ports = [source for source in clock["sources"] if source in layout["ports"]]
            if ports:
                direction = {"INPUT": "in", "OUTPUT": "out"}.get(layout["ports"][ports[0]], "inout")
                rows.append([ports[0], direction, name, mode, f"{clock['period']:.2f}"])
    lines += wrap(
        "The clock pins carry the clocks of the constraints below, with the periods in ns. The "
        "frequency and duty cycle limits are in the interface specification.")
    lines += table(["Pin", "Dir.", "Clock", "Mode", "Period"], rows) + ["", ""]

    # ACK latency
    lines += heading("ACK latency", "=")
    lines += wrap(
        "A good frame's ACK must have left the same lane's transmit pads, last symbol included, within "
        f"{ACK_LIMIT_CYCLES:.0f} lane cycles of the frame's last symbol at its receive pads. The "
        "testbench measures this latency on the RTL, in which pads and clock trees take no time. The "
        "layout adds, at the slow corner, the rxclk input pad and the receive clock tree, which delay "
        "every receive register, and the path from the transmit register through its logic and the "
        "output pad at 10 pF. The transmit clock tree only moves the transmit clock's phase against "
        "the receive clock, which the testbench sweeps to both extremes, so it is not added. The "
        "receive figures are those of the later rxclk edge at the latest register of the lane.")
    lines += table(["Lane", "rxclk edge", "rxclk pad", "Receive tree", "Transmit path", "Output pad", "Total"],
                   ack["rows"]) + [""]
    lines += wrap(
        "The delays are in ns. The transmit path runs from the clock pin of the lane's latest txd "
        "register to the output pad. A lane cycle is "
        f"{ack['period']:.1f} ns, the period of the lane clocks.")
    rows = [
        ["Worst ACK latency in the testbench", f"{figure:.2f}"],
        [f"Layout delays of lane {ack['worst_lane']} ({ack['worst_ns']:.2f} ns)", f"{ack['added']:.2f}"],
        ["ACK latency with pad and tree delays", f"{ack['latency']:.2f}"],
        ["Limit", f"{ACK_LIMIT_CYCLES:.2f}"],
        ["Margin", f"{ack['margin']:.2f}"],
    ]
    lines += table(["Item", "Lane cycles"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--bench-log")
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"),
                        help="corner parasitics to use instead of extracting the database")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "pads.rst"))
    parser.add_argument("--work", default="build/pad_sheet")
    parser.add_argument("--run", help="name of the layout run, written into the sheet")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--layout-worker", action="store_true")
    parser.add_argument("--timing-worker", action="store_true")
    parser.add_argument("--mode")
    parser.add_argument("--corner")
    parser.add_argument("--sdc")
    parser.add_argument("--corner-spef")
    args = parser.parse_args()

    if args.layout_worker:
        layout_worker(args)
        return 0
    if args.timing_worker:
        timing_worker(args)
        return 0

    started = time.time()
    if not os.path.isfile(args.db):
        raise RuntimeError(f"cannot read {args.db}")
    if not args.bench_log:
        raise RuntimeError("no testbench log given for the ACK latency")
    figure_name, figure_value, figure = read_ack_figure(args.bench_log)
    log(f"testbench worst ACK latency {figure:.2f} lane cycles (FIGURE {figure_name} {figure_value})")
    os.makedirs(args.work, exist_ok=True)

    log(f"reading the pad ring of {args.db}")
    layout = run_session(worker_command(args, "--layout-worker"), "PAD_SHEET_LAYOUT", args.timeout)
    if args.spef:
        for path in args.spef:
            if not os.path.isfile(path):
                raise RuntimeError(f"cannot read {path}")
        spefs = dict(zip(("slow", "fast"), args.spef))
    else:
        spefs = extract(args)
    timing = time_sessions(args, spefs)
    check_complete(timing)

    digest = database_digest(args.db)
    ack = write_sheet(args, layout, timing, figure_name, figure_value, figure, digest)
    log(f"wrote {args.out}")
    log(f"ACK latency {ack['latency']:.2f} lane cycles with {ack['worst_ns']:.2f} ns of layout delay on "
        f"lane {ack['worst_lane']}, limit {ACK_LIMIT_CYCLES:.0f}, margin {ack['margin']:.2f}")
    for mode, corner, port, check, value in sorted(violations(timing)):
        log(f"violated: {port} {check} {value:.2f} ns in {mode} mode at {corner}")
    log(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"pad_sheet: FAIL {error}")
        sys.exit(1)

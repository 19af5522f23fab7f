# Clock tree report

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW = os.path.join(os.path.dirname(HERE), "flow")

CORNER_SCALES = {"slow": 1.12, "fast": 0.88}
MODE_CLOCKS = {
    "func": ["core_clk", "ref_clk", "tx_clk_a", "tx_clk_b", "fwd_clk_a", "fwd_clk_b",
             "rx_clk_a0", "rx_clk_a1", "rx_clk_b0", "rx_clk_b1", "spi_clk"],
    "shift": ["scan_clk"],
}
RECEIVE_CLOCKS = ["rx_clk_a0", "rx_clk_a1", "rx_clk_b0", "rx_clk_b1"]
GENERATED_FROM = {"tx_clk_a": ("ref_clk", "rise"), "tx_clk_b": ("ref_clk", "rise"),
                  "fwd_clk_a": ("ref_clk", "fall"), "fwd_clk_b": ("ref_clk", "fall")}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}
REORDER_MACRO = "RM_IHPSG13_2P_512x32"
NANO = 1e9

# Sinks of every clock, by the source edge that makes their active edge
TCL_SINKS = """
proc clock_report_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_report_sinks {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      # A macro is listed with all its clock pins, so keep the pins that this clock reaches
      foreach pin [all_registers -${edge}_clock $name -clock_pins] {
        set reached {}
        foreach pin_clock [get_property $pin clocks] {
          lappend reached [get_name $pin_clock]
        }
        if {[lsearch -exact $reached $name] >= 0} {
          lappend lines "sink $name $edge [clock_report_pin $pin]"
        }
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend lines "clocks [clock_report_pin $pin] [llength $clocks]"
    }
  }
  foreach net [sta::find_all_clk_nets] {
    lappend lines "net [$net getName]"
  }
  return [join $lines "\\n"]
}
"""


def log(message):
    print(f"clock_report: {message}", flush=True)


def pad_pins(block, port):
    """Outer and core-side pins of the input pad on a port."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().isPad():
            pin = iterm.getInst().findITerm("p2c")
            if pin is not None and pin.getNet() is not None:
                return iterm, pin
    raise RuntimeError(f"no input pad on port {port}")


def find_pin(block, name):
    """Pin or port of a name as the database or the timer spells it."""
    escaped = name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
    for spelling in dict.fromkeys((name, escaped)):
        if "/" in spelling:
            instance, _, pin = spelling.rpartition("/")
            inst = block.findInst(instance)
            if inst is not None and inst.findITerm(pin) is not None:
                return inst.findITerm(pin)
        elif block.findBTerm(spelling) is not None:
            return block.findBTerm(spelling)
    raise RuntimeError(f"no pin {name} in the database")


def parse_annotation(text):
    """Drivers of the unannotated and the partially annotated nets."""
    sections = {"unannotated": [], "partial": []}
    expected = {}
    section = None
    for line in text.splitlines():
        if not line.strip():
            continue
        words = line.split()
        if line.startswith("Found ") and line.endswith(" partially unannotated drivers."):
            section = "partial"
            expected[section] = int(words[1])
        elif line.startswith("Found ") and line.endswith(" unannotated drivers."):
            section = "unannotated"
            expected[section] = int(words[1])
        elif line.startswith("  ") and section == "partial" and sections[section]:
            sections[section][-1][1].append(line.strip())
        elif line.startswith(" ") and not line.startswith("  ") and section is not None and len(words) == 1:
            sections[section].append((line.strip(), []))
        else:
            raise RuntimeError(f"unparsed parasitic annotation line: {line}")
    for name in ("unannotated", "partial"):
        if name not in expected or expected[name] != len(sections[name]):
            raise RuntimeError(f"parasitic annotation report lists {len(sections[name])} {name} drivers, "
                               f"expected {expected.get(name)}")
    return sections


def read_data_path(net, seen):
    """Capture flop clock pins and buffers behind one SRAM read data net."""
    captures, buffers = [], []
    if net is None or net.getName() in seen:
        return captures, buffers
    seen.add(net.getName())
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        master = inst.getMaster()
        if master.getType() == "CORE_ANTENNACELL":
            continue
        pin = load.getMTerm().getName()
        cell = master.getName()
        if pin == "D" and inst.findITerm("CLK") is not None:
            captures.append(inst.findITerm("CLK"))
        elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            buffers.append(inst.getName())
            more_captures, more_buffers = read_data_path(inst.findITerm("X").getNet(), seen)
            captures += more_captures
            buffers += more_buffers
        else:
            raise RuntimeError(f"read data of an SRAM reaches {inst.getName()}/{pin} ({cell}) before a flop")
    return captures, buffers


# A spare flop's clock pin is held by a tie cell of its own group, so it has no clock
def tied_spare(block, name):
    iterm = find_pin(block, name)
    group = re.match(r"(spare_g\d+)_", iterm.getInst().getName())
    net = iterm.getNet()
    if group is None or net is None or not net.getName().startswith(group.group(1) + "_lo_"):
        return False
    drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getMaster().getName() == "sg13g2_tielo" and \
        drivers[0].getName().startswith(group.group(1) + "_")


def worker(args):
    """Measure one corner in one mode inside OpenROAD and print the figures as JSON."""
    from openroad import Design, Tech, Timing

    for path in (args.db, args.sdc, args.corner_spef):
        if not path or not os.path.isfile(path):
            raise RuntimeError(f"cannot read {path}")
    os.environ["CORNERS"] = args.corner
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    design.evalTclString(f"source {os.path.join(FLOW, 'corners.tcl')}")
    design.evalTclString(f"set ::clock_tree_built 1; read_sdc {args.sdc}")
    design.evalTclString(f"read_spef {args.corner_spef}")
    design.evalTclString("sta::update_generated_clks")
    timing = Timing(design)
    block = design.getBlock()

    def arrival(pin, edge):
        value = timing.getPinArrival(pin, Timing.Rise if edge == "rise" else Timing.Fall, Timing.Max)
        if timing.isTimeInf(value) or abs(value) > 1e-6:
            name = pin.getName() if not hasattr(pin, "getInst") else \
                f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
            raise RuntimeError(f"no {edge} arrival at {name}")
        return value * NANO

    # Clocks and their roots
    clocks = {}
    for info in timing.getClockInfo():
        waveform = [value * NANO for value in info.waveform]
        if len(waveform) != 2:
            raise RuntimeError(f"clock {info.name} has no waveform of two edges")
        clock = {"period": info.period * NANO, "edges": {"rise": waveform[0], "fall": waveform[1]},
                 "sinks": [], "port": None, "root": None}
        bterms = list(info.source_bterms)
        iterms = list(info.source_iterms)
        if bterms and bterms[0].getIoType() == "OUTPUT":
            clock["port"] = bterms[0]
        elif bterms:
            clock["source_port"], clock["root"] = pad_pins(block, bterms[0].getName())
        elif iterms:
            clock["root"] = iterms[0]
        else:
            raise RuntimeError(f"clock {info.name} has no source")
        clocks[info.name] = clock

    # Board driver delay at each clock pad
    # Latencies start at the outer pin of the clock's input pad, so the driving cell of
    # the constraints is left out. A generated clock starts at the pad of its master.
    for name, clock in clocks.items():
        if "source_port" in clock:
            clock["drive"] = {edge: arrival(clock["source_port"], edge) - clock["edges"][edge]
                              for edge in clock["edges"]}
    for name, clock in clocks.items():
        if "drive" in clock:
            continue
        if name not in GENERATED_FROM or GENERATED_FROM[name][0] not in clocks:
            raise RuntimeError(f"clock {name} is generated from no known port clock")
        master, master_edge = GENERATED_FROM[name]
        offset = clocks[master]["drive"][master_edge]
        clock["drive"] = {"rise": offset, "fall": offset}

    # Sinks from the timer
    design.evalTclString(TCL_SINKS)
    shared = []
    unclocked = []
    spares = []
    clock_nets = set()
    for line in design.evalTclString("clock_report_sinks").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "sink" and len(words) == 4 and words[1] in clocks:
            clocks[words[1]]["sinks"].append((words[2], words[3]))
        elif words[0] == "clocks" and len(words) == 3:
            if words[2] == "0" and tied_spare(block, words[1]):
                spares.append(words[1])
            else:
                (unclocked if words[2] == "0" else shared).append(words[1])
        elif words[0] == "net" and len(words) == 2:
            clock_nets.add(words[1])
        else:
            raise RuntimeError(f"unparsed sink line: {line}")

    # Parasitics of the clock nets
    text = design.evalTclString("sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; "
                                "sta::redirect_string_end")
    annotation = parse_annotation(text)
    bad_nets = []
    for section, drivers in annotation.items():
        for driver, loads in drivers:
            net = find_pin(block, driver).getNet()
            if net is None or net.getName() not in clock_nets:
                continue
            # A port net that only joins its pad cell and bond pad has no wire to extract
            if section == "unannotated" and net.getWire() is None and len(net.getBTerms()) == 1 and \
                    all(iterm.getInst().isPad() or iterm.getInst().getMaster().getType() == "COVER"
                        for iterm in net.getITerms()):
                continue
            bad_nets.append({"net": net.getName(), "state": section, "driver": driver, "loads": loads})

    # Latency of every sink
    domains = {}
    latency_of = {}
    for name, clock in clocks.items():
        edges = clock["edges"]
        result = {"period": clock["period"], "flops": 0, "latches": 0, "srams": 0}
        if clock["port"] is not None:
            result["port"] = clock["port"].getName()
            result["port_latency"] = {edge: arrival(clock["port"], edge) - edges[edge] - clock["drive"][edge]
                                      for edge in edges}
            domains[name] = result
            continue
        root = {edge: arrival(clock["root"], edge) - edges[edge] - clock["drive"][edge] for edge in edges}
        sinks = []
        seen = set()
        for edge, pin_name in clock["sinks"]:
            if pin_name in seen:
                raise RuntimeError(f"{pin_name} is a sink of both edges of {name}")
            seen.add(pin_name)
            iterm = find_pin(block, pin_name)
            pin = iterm.getMTerm().getName()
            if pin not in CLOCK_PINS:
                raise RuntimeError(f"unknown clock pin {pin_name} of {name}")
            if iterm.getInst().getMaster().getType() == "BLOCK":
                kind = "srams"
            elif pin in ("GATE", "GATE_N"):
                kind = "latches"
            else:
                kind = "flops"
            result[kind] += 1
            # An active-low latch opens on the falling edge at its pin
            latency = arrival(iterm, "fall" if pin == "GATE_N" else "rise") - edges[edge] - clock["drive"][edge]
            if latency < 0.0 or latency > clock["period"]:
                raise RuntimeError(f"latency {latency:.3f} ns at {pin_name} of {name} is outside one period")
            slew = timing.getPinSlew(iterm, Timing.Max) * NANO
            sinks.append({"pin": pin_name, "kind": kind, "latency": latency, "tree": latency - root[edge],
                          "slew": slew})
            latency_of[pin_name] = latency
        # Lockup latches only pass scan data, so they are counted but left out of the figures
        sinks = [sink for sink in sinks if sink["kind"] != "latches"]
        if not sinks:
            domains[name] = result
            continue
        latencies = [sink["latency"] for sink in sinks]
        trees = [sink["tree"] for sink in sinks]
        sram = [sink["latency"] for sink in sinks if sink["kind"] == "srams"]
        ordered = sorted(sinks, key=lambda sink: sink["latency"])
        slowest = max(sinks, key=lambda sink: sink["slew"])
        result.update({
            "slew_max": slowest["slew"],
            "slew_pin": slowest["pin"],
            "root": root["rise"],
            "insertion_min": min(latencies),
            "insertion_max": max(latencies),
            "after_root": max(trees),
            "skew": max(latencies) - min(latencies),
            "sram_min": min(sram) if sram else None,
            "sram_max": max(sram) if sram else None,
            "spread": [ordered[int(fraction * (len(ordered) - 1))]["latency"] for fraction in (0.05, 0.5, 0.95)],
            "latest": [(sink["pin"], sink["latency"]) for sink in ordered[-3:][::-1]],
            "earliest": [(sink["pin"], sink["latency"]) for sink in ordered[:3]],
        })
        domains[name] = result

    # Each SRAM read clock against the flops that capture its read data
    reads = []
    for inst in block.getInsts():
        if args.mode != "func" or inst.getMaster().getType() != "BLOCK":
            continue
        for port in ("A", "B"):
            clock_pin = inst.findITerm(f"{port}_CLK")
            bits = 0
            direct = 0
            captures = []
            buffers = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.getMTerm().getName().startswith(f"{port}_DOUT") or net is None:
                    continue
                if not any(load.isInputSignal() for load in net.getITerms()):
                    continue
                bits += 1
                bit_captures, bit_buffers = read_data_path(net, set())
                if not bit_captures:
                    raise RuntimeError(f"{inst.getName()}/{iterm.getMTerm().getName()} reaches no flop")
                if not bit_buffers:
                    direct += 1
                captures += bit_captures
                buffers += bit_buffers
            if not bits:
                continue
            names = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in [clock_pin] + captures]
            missing = [name for name in names if name not in latency_of]
            if missing:
                raise RuntimeError(f"no clock reaches {missing[0]}")
            sram_clock = latency_of[names[0]]
            capture_arrivals = [latency_of[name] for name in names[1:]]
            reads.append({"sram": inst.getName(), "macro": inst.getMaster().getName(), "port": port,
                          "bits": bits, "direct": direct,
                          "hold_buffers": len({name for name in buffers if name.startswith("hold")}),
                          "clock": sram_clock, "capture": min(capture_arrivals),
                          "margin": min(capture_arrivals) - sram_clock})

    # Hold buffers against the cell area, fill and decap cells aside
    total_area = 0.0
    hold_area = 0.0
    hold_count = 0
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        total_area += area
        if inst.getName().startswith("hold"):
            hold_area += area
            hold_count += 1

    print("CLOCK_REPORT " + json.dumps({
        "corner": args.corner, "mode": args.mode, "domains": domains, "reads": reads,
        "shared": shared, "unclocked": unclocked, "spares": len(spares), "bad_nets": bad_nets,
        "hold_count": hold_count, "hold_area": hold_area, "cell_area": total_area,
        "hold_share": 100.0 * hold_area / total_area}), flush=True)


def extract(args):
    """Extract the database in a session of its own and scale it to both corners."""
    os.makedirs(args.work, exist_ok=True)
    nominal = os.path.join(args.work, "nominal.spef")
    environment = dict(os.environ, EXTRACT_DB=os.path.abspath(args.db), EXTRACT_SPEF=nominal)
    if "PLATFORM_DIR" not in environment:
        raise RuntimeError("PLATFORM_DIR is not set")
    log(f"extracting {args.db} into {nominal}")
    with open(os.path.join(args.work, "extract.log"), "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit",
                                     os.path.join(FLOW, "extract.tcl")], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            raise RuntimeError("openroad is not on the path")
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"extraction took over {args.timeout} s")
    if result.returncode != 0 or not os.path.isfile(nominal):
        raise RuntimeError(f"extraction of {args.db} gave no SPEF (exit {result.returncode}), "
                           f"see {args.work}/extract.log")
    spefs = []
    for corner in ("slow", "fast"):
        target = os.path.join(args.work, f"{corner}.spef")
        scaled = subprocess.run([sys.executable, os.path.join(FLOW, "scale_spef.py"), nominal,
                                 str(CORNER_SCALES[corner]), target])
        if scaled.returncode != 0 or not os.path.isfile(target):
            raise RuntimeError(f"cannot scale {nominal} to the {corner} corner")
        spefs.append(target)
    return spefs


def run_session(args, corner, mode, sdc, spef):
    command = ["openroad", "-python", "-no_init", "-threads", "1", "-exit", os.path.abspath(__file__),
               "--worker", "--corner", corner, "--mode", mode, "--sdc", sdc, "--corner-spef", spef, args.db]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise RuntimeError("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the {corner} corner in {mode} took over {args.timeout} s")
    lines = [line for line in result.stdout.splitlines() if line.startswith("CLOCK_REPORT ")]
    if result.returncode != 0 or len(lines) != 1:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError(f"the {corner} corner in {mode} gave no figures (exit {result.returncode})")
    log(f"{mode} mode at the {corner} corner measured in {time.time() - start:.0f} s")
    return json.loads(lines[0][len("CLOCK_REPORT "):])


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def judge(args, results):
    """Targets with their worst figures, and every miss."""
    rows = []
    failures = []

    def target(name, limit, worst, where, passed, misses):
        rows.append({"name": name, "limit": limit, "worst": worst, "where": where, "passed": passed})
        failures.extend(misses)

    for key, result in results.items():
        if result["spares"]:
            log(f"{result['spares']} spare flop clock pins on their groups' tie cells left out in "
                f"{key[1]} mode at {key[0]}")
        present = set(result["domains"])
        for name in MODE_CLOCKS[key[1]]:
            if name not in present:
                failures.append(f"clock {name} is not defined in {key[1]} mode")
        for name, domain in result["domains"].items():
            if "port" not in domain and "insertion_max" not in domain:
                failures.append(f"clock {name} reaches no sink in {key[1]} mode at {key[0]}")
        for pin in result["shared"]:
            failures.append(f"{plain(pin)} carries more than one clock in {key[1]} mode")
        for pin in result["unclocked"]:
            failure = f"{plain(pin)} carries no clock in {key[1]} mode"
            if failure not in failures:
                failures.append(failure)
        for net in result["bad_nets"]:
            loads = f", none to {' '.join(net['loads'])}" if net["loads"] else ""
            state = "partial parasitics" if net["state"] == "partial" else "no parasitics"
            failure = f"clock net {net['net']} has {state} in the {key[0]} SPEF{loads}"
            if failure not in failures:
                failures.append(failure)

    func = {corner: results[(corner, "func")] for corner in ("slow", "fast")}

    def worst(clocks, field, pick=max):
        figures = [(domain[field], f"{name}, {corner}") for corner, result in func.items()
                   for name, domain in result["domains"].items() if name in clocks and field in domain]
        return pick(figures) if figures else (None, "not measured")

    value, where = worst(["core_clk"], "insertion_max")
    target("Core insertion, pad to every flop and SRAM clock pin", f"{args.core_insertion:.1f} ns", value, where,
           value is not None and value <= args.core_insertion,
           [f"core_clk insertion {d['insertion_max']:.3f} ns over {args.core_insertion} ns at {c}"
            for c, r in func.items() for n, d in r["domains"].items()
            if n == "core_clk" and d.get("insertion_max", 0.0) > args.core_insertion])
    value, where = worst(["core_clk"], "skew")
    target("Core skew, SRAM pins included", f"{args.core_skew:.1f} ns", value, where,
           value is not None and value <= args.core_skew,
           [f"core_clk skew with SRAM pins {d['skew']:.3f} ns over {args.core_skew} ns at {c}"
            for c, r in func.items() for n, d in r["domains"].items()
            if n == "core_clk" and d.get("skew", 0.0) > args.core_skew])
    slews = [(domain["slew_max"], f"{plain(domain['slew_pin'])}, {name}") for name, domain in
             func["slow"]["domains"].items() if "slew_max" in domain]
    value, where = max(slews) if slews else (None, "not measured")
    target("Clock-pin slew, slow corner", f"{args.clock_slew:.2f} ns", value, where,
           value is not None and value <= args.clock_slew,
           [f"{plain(d['slew_pin'])} clock-pin slew {d['slew_max']:.3f} ns over {args.clock_slew} ns at slow"
            for n, d in func["slow"]["domains"].items() if d.get("slew_max", 0.0) > args.clock_slew]
           + ([] if slews else ["no clock-pin slew measured at slow"]))
    value, where = worst(RECEIVE_CLOCKS, "skew")
    target("Receive-lane skew", f"{args.rx_skew:.1f} ns", value, where,
           value is not None and value <= args.rx_skew,
           [f"{n} skew {d['skew']:.3f} ns over {args.rx_skew} ns at {c}"
            for c, r in func.items() for n, d in r["domains"].items()
            if n in RECEIVE_CLOCKS and d.get("skew", 0.0) > args.rx_skew])
    value, where = worst(RECEIVE_CLOCKS, "after_root")
    target("Receive tree after its pad", f"{args.rx_after_pad:.1f} ns", value, where,
           value is not None and value <= args.rx_after_pad,
           [f"{n} tree {d['after_root']:.3f} ns after its pad, over {args.rx_after_pad} ns at {c}"
            for c, r in func.items() for n, d in r["domains"].items()
            if n in RECEIVE_CLOCKS and d.get("after_root", 0.0) > args.rx_after_pad])

    reorder = [(read["margin"], f"{read['sram']}, {corner}", read, corner) for corner, result in func.items()
               for read in result["reads"] if read["macro"].startswith(REORDER_MACRO)]
    misses = []
    if len(reorder) != 4:
        misses.append(f"{len(reorder)} reorder buffer read ports measured, expected two at each corner")
    for margin, _, read, corner in reorder:
        # The reorder buffer read leaves about 1 ns, so its clock must not come late
        if margin < 0.0:
            misses.append(f"{read['sram']} read clock {-margin:.3f} ns after its capture flops at {corner}")
        if read["direct"] != read["bits"]:
            misses.append(f"{read['sram']} has {read['bits'] - read['direct']} read data bits buffered "
                          f"before their capture flops")
    value, where = min(reorder, key=lambda item: item[0])[:2] if reorder else (None, "not measured")
    target("Reorder buffer read clock before its capture flops", "0 ns or more", value, where,
           not misses, misses)

    hold_reads = [(read["hold_buffers"], read["sram"]) for corner, result in func.items()
                  for read in result["reads"] if corner == "slow"]
    value, where = max(hold_reads) if hold_reads else (None, "not measured")
    if value == 0:
        where = f"all {len(hold_reads)} read ports"
    target("Hold buffers on SRAM read data", "none", value, where, value == 0,
           [f"{count} hold buffers on the read data of {sram}" for count, sram in hold_reads if count]
           + ([] if hold_reads else ["no SRAM read port found"]))

    share = func["slow"]["hold_share"]
    target("Hold buffers, share of cell area", f"under {args.hold_share:g} %", share, "whole chip",
           share < args.hold_share,
           [f"hold buffers take {share:.2f}% of cell area, over {args.hold_share}%"]
           if share >= args.hold_share else [])
    return rows, failures


def print_tables(results):
    print(f"{'clock':<10} {'mode':<5} {'corner':<6} {'flops':>5} {'latch':>5} {'srams':>5} {'root':>6} "
          f"{'ins min':>7} {'ins max':>7} {'after':>6} {'skew':>6} {'sram min':>8} {'sram max':>8}")
    for (corner, mode), result in results.items():
        for name, d in result["domains"].items():
            if "port" in d:
                print(f"{name:<10} {mode:<5} {corner:<6} port {d['port']} latency "
                      f"{d['port_latency']['rise']:.3f} ns rise, {d['port_latency']['fall']:.3f} ns fall")
                continue
            if "insertion_max" not in d:
                print(f"{name:<10} {mode:<5} {corner:<6} no sink")
                continue
            print(f"{name:<10} {mode:<5} {corner:<6} {d['flops']:>5} {d['latches']:>5} {d['srams']:>5} "
                  f"{d['root']:>6.3f} {d['insertion_min']:>7.3f} {d['insertion_max']:>7.3f} "
                  f"{d['after_root']:>6.3f} {d['skew']:>6.3f} {number(d['sram_min']):>8} "
                  f"{number(d['sram_max']):>8}")
    print(f"{'SRAM read port':<44} {'corner':<6} {'bits':>4} {'direct':>6} {'clock':>6} {'capture':>7} "
          f"{'margin':>7}")
    for (corner, mode), result in results.items():
        for read in result["reads"]:
            print(f"{read['sram'] + ' ' + read['port']:<44} {corner:<6} {read['bits']:>4} {read['direct']:>6} "
                  f"{read['clock']:>6.3f} {read['capture']:>7.3f} {read['margin']:>7.3f}")


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def plain(name):
    return name.replace("\\", "")


def paragraph(text):
    # Keep each unit with its superscript on one line
    lines = textwrap.wrap(text.replace("\\ :sup:", "\0"), 92, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", "\\ :sup:") for line in lines] + [""]


def write_rst(args, results, rows, failures, spefs, elapsed):
    func = {corner: results[(corner, "func")] for corner in ("slow", "fast")}
    run = args.run if args.run else "the database named above"
    lines = [
        f".. Generated by scripts/clock_report.py (make clock_report) from {args.db}.",
        ".. Do not edit. Change the script and run make clock_report again.",
        "",
        "Clock report",
        "============",
        "",
    ]
    lines += paragraph(
        "Dulnain-SFR has eleven clocks in functional mode and one in scan shift. The core clock enters "
        "at the southwest corner and reaches every core flop and twelve SRAM clock pins. The two "
        "transmit clocks are divided from ``ref_clk`` beside each port's transmit pads and reach the "
        "transmit logic and the replay buffer read ports. Each receive clock comes from its own pad, "
        "and the forwarded clocks leave on the ``a_txclk`` and ``b_txclk`` pads. In shift mode "
        "``scan_clk`` enters on the core clock pad and reaches every flop and SRAM clock pin through "
        "the test clock multiplexers.")
    lines += paragraph(
        f"The figures are those of {run}. They were measured on ``{args.db}`` with the parasitics "
        f"extracted from its wires, ``{spefs[0]}`` at the slow corner and ``{spefs[1]}`` at the fast "
        "corner. The kit's extraction rules give only the nominal corner, so the flow scales the "
        "extracted capacitances by 1.12 and 0.88 for the slow and fast corners. Each corner and mode "
        "was timed in an OpenSTA session of its own, with the constraints of that mode, and the "
        f"whole report took {elapsed:.0f} s.")
    lines += ["Measurement", "-----------", ""]
    lines += paragraph(
        "The sinks of a clock are the flop and SRAM clock pins that the timer finds for it. Clock "
        "gates belong to the tree, and lockup latches are counted but left out of the figures, "
        "because they only pass scan data. The latency of a sink is the late arrival, with the 5 % "
        "derate of the constraints, of the edge that the sink uses. It is measured from the same "
        "edge at the outer pin of the clock's input pad (for a transmit clock, the ``ref_clk`` pad), "
        "so the board driver of the constraints is not counted. Insertion is the smallest and the "
        "largest latency of a clock.")
    lines += paragraph(
        "Skew is the spread of the latencies of a clock. A sink on the falling edge therefore carries "
        "the difference between the pad's rising and falling delay into the skew. The receive tree "
        "figure is the latest latency after the clock root, which is the core side of the input pad "
        "or the pin on which a generated clock is defined, each sink measured from the root for its "
        "own edge.")
    lines += ["Targets", "-------", ""]

    def shown(row):
        if row["worst"] is None:
            return "-"
        if isinstance(row["worst"], float):
            return f"{row['worst']:.2f} %" if "share" in row["name"] else f"{row['worst']:.3f} ns"
        return str(row["worst"])

    lines += table(["Target", "Limit", "Worst figure", "Where", "Result"],
                   [[row["name"], row["limit"], shown(row), row["where"], "pass" if row["passed"] else "FAIL"]
                    for row in rows])
    lines += paragraph(
        "The reorder buffer read leaves about 1.0 ns for wire and skew at the slow corner, so its "
        "clock pins must not arrive later than the flops that capture the read data, and those flops "
        "must take the data straight from the macro pins. The receive tree limit follows from the "
        "3.0 ns data window at the receive pads. Every target is checked at both corners.")
    if failures:
        lines += ["The report fails on these items::", ""]
        lines += [f"   FAIL {failure}" for failure in failures]
        lines.append("")
    else:
        lines += paragraph("Every target is met.")

    lines += ["Clock trees", "-----------", ""]
    lines += paragraph("Times are in ns. The root column is the rising-edge latency at the clock root.")
    lines += table(["Clock", "Mode", "Corner", "Flops", "Latches", "SRAM pins", "Root", "Insertion min",
                    "Insertion max", "After root", "Skew", "SRAM pins min to max"],
                   [[f"``{name}``", mode, corner, str(d["flops"]), str(d["latches"]), str(d["srams"]),
                     number(d["root"]), number(d["insertion_min"]), number(d["insertion_max"]),
                     number(d["after_root"]), number(d["skew"]),
                     f"{number(d['sram_min'])} to {number(d['sram_max'])}" if d["sram_min"] is not None else "-"]
                    for (corner, mode), result in results.items()
                    for name, d in result["domains"].items() if "insertion_max" in d])

    lines += paragraph("The spread of the latencies at the slow corner, with the latest and the earliest sink:")
    lines += table(["Clock", "5 %", "Median", "95 %", "Latest sink", "Earliest sink"],
                   [[f"``{name}``", number(d["spread"][0]), number(d["spread"][1]), number(d["spread"][2]),
                     f"``{plain(d['latest'][0][0])}`` ({d['latest'][0][1]:.3f})",
                     f"``{plain(d['earliest'][0][0])}`` ({d['earliest'][0][1]:.3f})"]
                    for (corner, mode), result in results.items() if corner == "slow"
                    for name, d in result["domains"].items() if "insertion_max" in d])

    lines += ["Forwarded clocks", "----------------", ""]
    lines += paragraph(
        "The forwarded clocks have no sink inside the chip. Their latency is taken at the output "
        "port, from the ``ref_clk`` pad through the divider, the delay chain and the output pad into "
        "the 10 pF board load. The transmit data are timed against them at the pins.")
    lines += table(["Clock", "Corner", "Port", "Rising edge (ns)", "Falling edge (ns)"],
                   [[f"``{name}``", corner, f"``{d['port']}``", number(d["port_latency"]["rise"]),
                     number(d["port_latency"]["fall"])]
                    for corner, result in func.items() for name, d in result["domains"].items() if "port" in d])

    lines += ["SRAM read clocks", "----------------", ""]
    lines += paragraph(
        "Each read port's clock pin is compared with the earliest flop that captures its read data, "
        "in functional mode. A positive margin means that the macro clock arrives first. Only the "
        "reorder buffers (512x32) are held to it, since the 256x32 reads leave about 2.3 ns. A read "
        "bit that passes a buffer before its flop is counted as buffered.")
    lines += table(["SRAM", "Corner", "Read bits", "Buffered", "Hold buffers", "Clock pin (ns)",
                    "Earliest capture (ns)", "Margin (ns)"],
                   [[f"``{read['sram']}``", corner, str(read["bits"]), str(read["bits"] - read["direct"]),
                     str(read["hold_buffers"]), number(read["clock"]), number(read["capture"]),
                     number(read["margin"])]
                    for corner, result in func.items() for read in result["reads"]])

    slow = func["slow"]
    lines += ["Hold buffers", "------------", ""]
    lines += paragraph(
        f"The {slow['hold_count']} hold buffers (the instances that the hold repair names ``hold``) "
        f"take {slow['hold_area']:,.0f} um\\ :sup:`2`, which is {slow['hold_share']:.2f} % of the "
        f"{slow['cell_area']:,.0f} um\\ :sup:`2` of standard cells without fill and decap cells.")
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    log(f"wrote {args.rst}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--sdc", default="constraints/dulnain_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/dulnain_shift.sdc")
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--work", help="folder for the extraction when no SPEF is given, else a temporary one")
    parser.add_argument("--rst", help="write the report as reStructuredText")
    parser.add_argument("--run", help="run name for the written report")
    parser.add_argument("--core-insertion", type=float, default=3.5)
    parser.add_argument("--core-skew", type=float, default=0.6)
    parser.add_argument("--rx-after-pad", type=float, default=2.0)
    parser.add_argument("--rx-skew", type=float, default=0.5)
    parser.add_argument("--hold-share", type=float, default=8.0)
    parser.add_argument("--clock-slew", type=float, default=0.17)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--worker", action="store_true")
    parser.add_argument("--corner")
    parser.add_argument("--mode")
    parser.add_argument("--corner-spef")
    args = parser.parse_args()

    if args.worker:
        worker(args)
        return 0

    start = time.time()
    if not os.path.isfile(args.db):
        raise RuntimeError(f"cannot read {args.db}")
    if args.spef:
        spefs = args.spef
        log(f"reading {args.db} with {spefs[0]} (slow) and {spefs[1]} (fast)")
    else:
        if not args.work:
            scratch = tempfile.TemporaryDirectory(prefix="clock_report_")
            args.work = scratch.name
        spefs = extract(args)

    sessions = [(corner, mode) for corner in ("slow", "fast") for mode in ("func", "shift")]
    sdc = {"func": args.sdc, "shift": args.shift_sdc}
    spef = {"slow": spefs[0], "fast": spefs[1]}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, key[0], key[1], sdc[key[1]], spef[key[0]])
                   for key in sessions}
        results = {key: futures[key].result() for key in sessions}

    print_tables(results)
    rows, failures = judge(args, results)
    slow = results[("slow", "func")]
    print(f"hold buffers: {slow['hold_count']}, {slow['hold_share']:.2f}% of cell area")
    elapsed = time.time() - start
    if args.rst:
        write_rst(args, results, rows, failures, spefs, elapsed)

    for failure in failures:
        print(f"FAIL {failure}")
    log(f"finished in {elapsed:.0f} s")
    if failures:
        return 1
    print("PASS clock targets met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"FAIL {error}")
        sys.exit(1)

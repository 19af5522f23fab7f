# Floorplan and scan check
#
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_floorplan.py [PLACED_ODB] [--floorplan ODB] [--settings MK]

import argparse
import math
import os
import re
import sys

import odb

PAD_ORDER = {
    "west": ["a0_txd[0]", "a0_txd[1]", "a0_txd[2]", "a0_txd[3]", "a0_txd[4]", "a_txclk",
             "a1_txd[0]", "a1_txd[1]", "a1_txd[2]", "a1_txd[3]", "a1_txd[4]", "IOVDD", "IOVSS",
             "a1_rxd[0]", "a1_rxd[1]", "a1_rxd[2]", "a1_rxclk", "a1_rxd[3]", "a1_rxd[4]", "a1_los"],
    "south": ["core_clk", "a0_rxd[0]", "a0_rxd[1]", "a0_rxd[2]", "a0_rxclk", "a0_rxd[3]",
              "a0_rxd[4]", "a0_los", "VDD", "VSS", "IOVDD", "IOVSS", "b0_los", "b0_rxd[4]",
              "b0_rxd[3]", "b0_rxclk", "b0_rxd[2]", "b0_rxd[1]", "b0_rxd[0]"],
    "east": ["b0_txd[0]", "b0_txd[1]", "b0_txd[2]", "b0_txd[3]", "b0_txd[4]", "b_txclk",
             "b1_txd[0]", "b1_txd[1]", "b1_txd[2]", "b1_txd[3]", "b1_txd[4]", "IOVDD", "IOVSS",
             "b1_rxd[0]", "b1_rxd[1]", "b1_rxd[2]", "b1_rxclk", "b1_rxd[3]", "b1_rxd[4]", "b1_los"],
    "north": ["VDD", "VSS", "ref_clk", "rst_n", "test_mode", "scan_en", "VDD", "VSS",
              "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "VDD", "VSS", "IOVDD", "IOVSS"],
}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
STRIPS = [("replay0", "*u_lane0*u_replay*", "north"), ("replay1", "*u_lane1*u_replay*", "south"),
          ("vcq", "*u_vcq*", "north"), ("rob", "*u_rob*", "south")]
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
SCAN_ALLOWANCE_UM2 = 15.0
HALO_UM = 20.0
RX_REACH_UM = 100.0
PAD_LIMITED_SIDE_UM = 2 * (70 + 70 + 180) + 20 * 83
SCAN_CHAINS = 4
SCAN_BALANCE = 0.01

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return database.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def fnmatch(pattern, name):
    return re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) is not None


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def read_settings(paths):
    # Later files override earlier ones
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise RuntimeError(f"cannot read {path}")
        for line in open(path).read().splitlines():
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*([^#]*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# Utilization at the floorplan
def check_utilization(block):
    core = box_um(block.getCoreArea(), block)
    die = box_um(block.getDieArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or master.isCore():
            used += um(master.getWidth(), block) * um(master.getHeight(), block)
            if master.getName().startswith("sg13g2_dfrbp"):
                flops += 1
    used += SCAN_ALLOWANCE_UM2 * flops
    utilization = 100.0 * used / core_area
    pad_limited = die[2] - die[0] <= PAD_LIMITED_SIDE_UM + 1.0
    if pad_limited:
        passed = utilization <= UTILIZATION + UTILIZATION_TOLERANCE
        rule = "pad-limited die, at most"
    else:
        passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
        rule = "core-limited die, within"
    report("utilization", passed,
           f"{utilization:.1f}% of {core_area:.0f} um2 with {flops} flops' scan allowance "
           f"({rule} {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%)")


# Die shape
def check_die(block):
    die = box_um(block.getDieArea(), block)
    width = die[2] - die[0]
    height = die[3] - die[1]
    report("square die", abs(width - height) < 0.001, f"{width:.2f} x {height:.2f} um")


# Pads per side and their order
def pad_token(inst):
    master = inst.getMaster().getName()
    if master in SUPPLY_MASTERS:
        return SUPPLY_MASTERS[master]
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
            bterms = iterm.getNet().getBTerms()
            if bterms:
                return bterms[0].getName()
    raise RuntimeError(f"pad {inst.getName()} drives no port")


def check_pads(block):
    core = box_um(block.getCoreArea(), block)
    sides = {side: [] for side in PAD_ORDER}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        if not inst.getName().startswith("u_pad_"):
            continue
        box = box_um(inst.getBBox(), block)
        if box[2] <= core[0]:
            sides["west"].append((box[1], box, inst))
        elif box[0] >= core[2]:
            sides["east"].append((box[1], box, inst))
        elif box[3] <= core[1]:
            sides["south"].append((box[0], box, inst))
        elif box[1] >= core[3]:
            sides["north"].append((box[0], box, inst))
        else:
            raise RuntimeError(f"pad {inst.getName()} lies inside the core")
    for side, expected in PAD_ORDER.items():
        pads = sorted(sides[side], key=lambda item: item[0])
        found = [pad_token(inst) for _, _, inst in pads]
        report(f"pads {side}", found == expected,
               f"{len(found)} pads" + ("" if found == expected else
                                       f", found {found}, expected {expected}"))
        touching = []
        for (_, box, inst), (_, next_box, next_inst) in zip(pads, pads[1:]):
            supply = {inst.getMaster().getName(), next_inst.getMaster().getName()} <= set(SUPPLY_MASTERS)
            spacing = next_box[1] - box[3] if side in ("west", "east") else next_box[0] - box[2]
            if supply and spacing <= 0.0:
                touching.append(f"{inst.getName()}/{next_inst.getName()}")
        report(f"supply pad fillers {side}", not touching,
               "every neighbouring supply pair has a filler" if not touching
               else f"abutting supply pads {touching}")


# SRAM strips, orientation and keep-outs
def check_macros(block):
    core = box_um(block.getCoreArea(), block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report("macro count", len(macros) == 8, f"{len(macros)} SRAM macros")
    for port, side in (("a", "west"), ("b", "east")):
        heights = []
        for strip, pattern, facing in STRIPS:
            matches = [inst for inst in macros if fnmatch(f"*u_port_{port}{pattern}", inst.getName())]
            if len(matches) != 1:
                report(f"strip {port} {strip}", False, f"{len(matches)} macros match")
                continue
            inst = matches[0]
            box = box_um(inst.getBBox(), block)
            orient = inst.getOrient()
            clock = inst.findITerm("A_CLK")
            pin_y = (um(clock.getBBox().yMin(), block) + um(clock.getBBox().yMax(), block)) / 2
            pins = "north" if pin_y > (box[1] + box[3]) / 2 else "south"
            flush = abs(box[0] - core[0]) < 0.01 if side == "west" else abs(box[2] - core[2]) < 0.01
            upright = orient in ("R0", "R180", "MX", "MY")
            passed = upright and pins == facing and flush
            report(f"strip {port} {strip}", passed,
                   f"{inst.getName()} {orient}, pins {pins} (want {facing}), "
                   f"{'flush' if flush else 'not flush'} with the {side} core edge")
            heights.append((box[1], strip))
        order = [strip for _, strip in sorted(heights)]
        report(f"strip order {port}", order == [strip for strip, _, _ in STRIPS],
               "south to north " + ", ".join(order))
    closest = min((gap(box_um(a.getBBox(), block), box_um(b.getBBox(), block)), a.getName(), b.getName())
                  for i, a in enumerate(macros) for b in macros[i + 1:])
    report("macro spacing", closest[0] >= 2 * HALO_UM - 0.01,
           f"closest pair {closest[0]:.1f} um apart ({closest[1]}, {closest[2]})")
    boxes = [box_um(inst.getBBox(), block) for inst in macros]
    worst = (math.inf, None)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        cell = box_um(inst.getBBox(), block)
        for box in boxes:
            distance = gap(cell, box)
            if distance < worst[0]:
                worst = (distance, inst.getName())
    if worst[1] is None:
        raise RuntimeError("no placed cells to measure the keep-outs against")
    report("macro keep-out", worst[0] >= HALO_UM - 0.01,
           f"nearest cell {worst[0]:.1f} um from a macro ({worst[1]}), at least {HALO_UM:.0f} um")


# Receive capture flops beside their pads
def check_capture_flops(block, table=None):
    worst = (0.0, None)
    count = 0
    rows = []
    for lane in ("a0", "a1", "b0", "b1"):
        for bit in range(5):
            bterm = block.findBTerm(f"{lane}_rxd[{bit}]")
            pads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
                    if iterm.getInst().getName().startswith("u_pad_")]
            pin = pads[0].findITerm("p2c")
            pin_x = um((pin.getBBox().xMin() + pin.getBBox().xMax()) / 2, block)
            pin_y = um((pin.getBBox().yMin() + pin.getBBox().yMax()) / 2, block)
            # The flops hang on the pad directly, or behind the one gate that holds the
            # input low while scan_en is high
            loads = []
            for iterm in pin.getNet().getITerms():
                if iterm.getMTerm().getName() == "D":
                    loads.append(iterm)
                elif iterm.isInputSignal() and not iterm.getInst().getName().startswith("u_pad_") and \
                        not any(pin.getMTerm().getName() in ("CLK", "GATE", "GATE_N")
                                for pin in iterm.getInst().getITerms()):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            loads += [load for load in output.getNet().getITerms()
                                      if load.getMTerm().getName() == "D" and
                                      not load.getInst().getMaster().getName().startswith("sg13g2_dllrq")]
            for iterm in loads:
                box = box_um(iterm.getInst().getBBox(), block)
                distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
                rows.append((f"{lane}_rxd[{bit}]", iterm.getInst().getName(), distance))
                count += 1
                if distance > worst[0]:
                    worst = (distance, iterm.getInst().getName())
    report("receive capture flops", count == 40 and worst[0] <= RX_REACH_UM,
           f"{count} flops, farthest {worst[0]:.1f} um from its pad ({worst[1]}), at most {RX_REACH_UM:.0f} um")

    # List every flop's distance from its pad
    if table:
        with open(table, "w") as handle:
            handle.write("pad\tflop\tdistance_um\n")
            for pad, flop, distance in rows:
                handle.write(f"{pad}\t{flop}\t{distance:.1f}\n")
        print(f"check_floorplan: {len(rows)} capture flop distances written to {table}", flush=True)


# Routing layers in the flow settings
def check_layers(paths):
    settings = read_settings(paths)
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None or "$" in low + high:
        raise RuntimeError(f"{' '.join(paths)} sets no plain MIN_ROUTING_LAYER and MAX_ROUTING_LAYER")
    report("routing layers", (low, high) == ("Metal2", "Metal5"),
           f"signals on {low} to {high} in {' '.join(paths)}, want Metal2 to Metal5")


# Scan chains, traced from the scan-in pads to the scan-out buffers
SCAN_OUT = re.compile(r".*u_clock_ctrl.*u_scan_out\d")


def next_link(net, visited):
    # Look through repair buffers for the next chain element
    links = []
    nets = [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if SCAN_OUT.fullmatch(inst.getName()) or pin == "SCD" or \
                    (pin == "D" and master.startswith("sg13g2_dllrq")):
                links.append(inst)
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                nets.append(inst.findITerm("X").getNet())
    links = [inst for inst in links if inst.getName() not in visited]
    if len(links) > 1:
        raise RuntimeError(f"scan chain forks at net {net.getName()}")
    return links[0] if links else None


def check_scan(block):
    lengths = []
    for lane in ("a0", "a1", "b0", "b1"):
        bterm = block.findBTerm(f"{lane}_rxd[0]")
        pad = [iterm.getInst() for iterm in bterm.getNet().getITerms()
               if iterm.getInst().getName().startswith("u_pad_")][0]
        net = pad.findITerm("p2c").getNet()
        visited = set()
        flops = 0
        end = None
        while net is not None:
            inst = next_link(net, visited)
            if inst is None:
                break
            visited.add(inst.getName())
            if SCAN_OUT.fullmatch(inst.getName()):
                end = inst.getName()
                break
            if inst.getMaster().getName().startswith("sg13g2_sdf"):
                flops += 1
            net = inst.findITerm("Q").getNet()
        report(f"scan chain {lane}", end is not None and flops > 0,
               f"{flops} flops from {lane}_rxd[0] to {end or 'no scan-out buffer'}")
        lengths.append(flops if end else 0)
    longest = max(lengths)
    spread = (longest - min(lengths)) / longest if longest else 1.0
    report("scan balance", longest > 0 and spread <= SCAN_BALANCE,
           f"chain lengths {lengths}, spread {100 * spread:.2f}% (at most {100 * SCAN_BALANCE:.0f}%)")

# Macros inside the core and on the grid
def check_macro_legality(block):
    core = box_um(block.getCoreArea(), block)
    grid = block.getDataBase().getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    if not macros:
        raise RuntimeError("no macros to check")
    for inst in macros:
        box = box_um(inst.getBBox(), block)
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and \
            box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        x, y = inst.getLocation()
        on_grid = grid > 0 and x % grid == 0 and y % grid == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(f"macro legal {inst.getName()}", inside and on_grid and fixed,
               f"{'inside' if inside else 'outside'} the core, "
               f"{'on' if on_grid else 'off'} the manufacturing grid, {inst.getPlacementStatus()}")


# Every supply pin on a supply net
def check_supplies(block):
    open_pins = []
    checked = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            checked += 1
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if checked == 0:
        raise RuntimeError("no supply pins found")
    report("supply pins", not open_pins,
           f"{checked} supply pins, {len(open_pins)} not on a supply net of their kind"
           + (f" (first {', '.join(open_pins[:5])})" if open_pins else ""))


# Spare cell groups: count, mix, spread, keep-outs, distance, ties and holds
SPARE_MIX = {"sdfrbp": "sg13g2_sdfrbp_1", "sdfbbp": "sg13g2_sdfbbp_1", "nand2": "sg13g2_nand2_1",
             "nor2": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
             "a21oi": "sg13g2_a21oi_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
             "buf": "sg13g2_buf_4"}
SPARE_NAME = re.compile(r"(spare_g\d+)_(tielo_\d+|tiehi_\d+|\w+)")
TIE_FANOUT = 8
NOT_LOGIC = re.compile(r"sg13g2_(tie|fill|decap|antenna)\w*")
NOT_LOGIC_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "ENDCAP")


def spare_settings(paths):
    settings = read_settings(paths)
    values = {}
    for key in ("SPARE_GROUPS", "SPARE_REACH", "SPARE_RX_MARGIN", "SPARE_PIN_MARGIN", "SPARE_DISTANCE"):
        try:
            values[key] = float(settings[key])
        except (KeyError, ValueError):
            raise RuntimeError(f"{' '.join(paths)} sets no number for {key}")
    return values


def spare_keepouts(block, values):
    keepouts = []
    blockages = [box_um(blockage.getBBox(), block) for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        box = box_um(inst.getBBox(), block)
        halos = [halo for halo in blockages if halo[0] <= box[0] and halo[1] <= box[1] and
                 halo[2] >= box[2] and halo[3] >= box[3]]
        halo = halos[0] if halos else (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        keepouts.append((f"halo {inst.getName()}", halo))
        pin = box_um(inst.findITerm("A_CLK").getBBox(), block)
        margin = values["SPARE_PIN_MARGIN"]
        if pin[1] + pin[3] > box[1] + box[3]:
            keepouts.append((f"pin edge {inst.getName()}", (halo[0], halo[3], halo[2], halo[3] + margin)))
        else:
            keepouts.append((f"pin edge {inst.getName()}", (halo[0], halo[1] - margin, halo[2], halo[1])))
    for lane in ("a0", "a1", "b0", "b1"):
        pins = []
        for port in [f"{lane}_rxd[{bit}]" for bit in range(5)] + [f"{lane}_rxclk", f"{lane}_los"]:
            for iterm in block.findBTerm(port).getNet().getITerms():
                if iterm.getInst().getName().startswith("u_pad_"):
                    pins.append(box_um(iterm.getInst().findITerm("p2c").getBBox(), block))
        if len(pins) != 7:
            raise RuntimeError(f"lane {lane} has {len(pins)} receive pads, expected 7")
        margin = values["SPARE_RX_MARGIN"]
        keepouts.append((f"receive pads {lane}", (min(p[0] for p in pins) - margin, min(p[1] for p in pins) - margin,
                                                  max(p[2] for p in pins) + margin, max(p[3] for p in pins) + margin)))
    return keepouts


def check_spares(block, paths, used=()):
    values = spare_settings(paths)
    groups = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
        else:
            strays.append(inst.getName())
    cells = [inst for group in groups.values() for inst in group.values()]
    ties = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_tie")]
    want = int(values["SPARE_GROUPS"])
    area = sum(um(inst.getMaster().getWidth(), block) * um(inst.getMaster().getHeight(), block) for inst in cells)
    report("spare count", len(groups) == want and not strays,
           f"{len(groups)} groups, {len(cells) - len(ties)} spare cells and {len(ties)} tie cells in {area:,.0f} um2, "
           f"want {want} groups of {len(SPARE_MIX)}" + (f", stray {strays[:3]}" if strays else ""))
    if not groups:
        return

    # Mix
    short = []
    for name, group in sorted(groups.items()):
        masters = {suffix: inst.getMaster().getName() for suffix, inst in group.items()}
        cells_ok = all(masters.get(suffix) == master for suffix, master in SPARE_MIX.items())
        ties_ok = any(suffix.startswith("tielo_") and masters[suffix] == "sg13g2_tielo" for suffix in masters) and \
            any(suffix.startswith("tiehi_") and masters[suffix] == "sg13g2_tiehi" for suffix in masters)
        extra = set(masters) - set(SPARE_MIX) - {s for s in masters if s.startswith(("tielo_", "tiehi_"))}
        if not cells_ok or not ties_ok or extra:
            short.append(name)
    report("spare mix", not short,
           f"{len(groups) - len(short)} of {len(groups)} groups hold {', '.join(sorted(set(SPARE_MIX.values())))} "
           f"and their own tie cells" + (f", incomplete {short[:5]}" if short else ""))

    # Spread from each group's point
    worst = (0.0, None)
    unplaced = []
    for name, group in groups.items():
        for inst in group.values():
            x = odb.dbIntProperty.find(inst, "spare_x")
            y = odb.dbIntProperty.find(inst, "spare_y")
            if x is None or y is None or not inst.isPlaced():
                unplaced.append(inst.getName())
                continue
            box = box_um(inst.getBBox(), block)
            distance = math.hypot((box[0] + box[2]) / 2 - um(x.getValue(), block),
                                  (box[1] + box[3]) / 2 - um(y.getValue(), block))
            if distance > worst[0]:
                worst = (distance, inst.getName())
    report("spare spread", not unplaced and worst[0] <= values["SPARE_REACH"],
           f"farthest cell {worst[0]:.1f} um from its group's point ({worst[1]}), at most "
           f"{values['SPARE_REACH']:.0f} um" + (f", unplaced or without a point {unplaced[:3]}" if unplaced else ""))

    # Keep-outs
    keepouts = spare_keepouts(block, values)
    inside = []
    nearest = (math.inf, None, None)
    for inst in cells:
        box = box_um(inst.getBBox(), block)
        for label, area in keepouts:
            if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                inside.append(f"{inst.getName()} in {label}")
            distance = gap(box, area)
            if distance < nearest[0] and not label.startswith("halo"):
                nearest = (distance, inst.getName(), label)
    report("spare keep-outs", not inside,
           f"{len(keepouts)} keep-outs, nearest spare cell {nearest[0]:.1f} um from one beyond the halos "
           f"({nearest[1]}, {nearest[2]})"
           + (f", {len(inside)} cells inside (first {inside[:3]})" if inside else ""))

    # Distance from every logic cell to the centre of its nearest group
    centres = {}
    for name, group in groups.items():
        boxes = [box_um(inst.getBBox(), block) for inst in group.values() if inst.isPlaced()]
        if boxes:
            centres[name] = (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                             sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))
    if not centres:
        raise RuntimeError("no placed spare group to measure the logic cells against")
    logic = 0
    loose = []
    farthest = (-1.0, None, None, None)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() in NOT_LOGIC_TYPES or NOT_LOGIC.match(master.getName()) or \
                inst.getName().startswith("spare_"):
            continue
        if not inst.isPlaced():
            loose.append(inst.getName())
            continue
        logic += 1
        box = box_um(inst.getBBox(), block)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance, group = min((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), (x, y), group)
    if not logic:
        raise RuntimeError("no placed logic cells to measure against the spare groups")
    distance, cell, (x, y), group = farthest
    report("spare distance", not loose and distance <= values["SPARE_DISTANCE"],
           f"{logic} logic cells, farthest {distance:.1f} um from a group ({cell} at ({x:.1f} {y:.1f}), "
           f"nearest {group}), at most {values['SPARE_DISTANCE']:.0f} um"
           + (f", {len(loose)} not placed (first {loose[:3]})" if loose else ""))

    # Ties and open outputs
    # A spare that a change in the metal layers has used must be named in the used list. Its
    # pins are then on design nets, and its group's tie cells may be left without a load.
    faults = []
    used = set(used)
    known = {inst.getName() for inst in cells}
    faults += [f"{name} listed as used but not a spare cell" for name in sorted(used - known)]
    used_groups = {SPARE_NAME.fullmatch(name).group(1) for name in used & known}
    for name, group in groups.items():
        for suffix, inst in group.items():
            is_tie = suffix.startswith(("tielo_", "tiehi_"))
            if inst.getName() in used:
                output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
                net = output.getNet()
                if net is None or not any(not other.getInst().getName().startswith(name + "_")
                                          for other in net.getITerms()):
                    faults.append(f"{inst.getName()} listed as used but its output reaches no design cell")
                continue
            for iterm in inst.getITerms():
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isOutputSignal() and not is_tie:
                    if net is not None:
                        faults.append(f"{pin} output on {net.getName()}")
                    continue
                if is_tie:
                    continue
                if net is None:
                    faults.append(f"{pin} open")
                    continue
                level = "tiehi" if iterm.getMTerm().getName() in ("RESET_B", "SET_B") else "tielo"
                drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
                foreign = [other.getInst().getName() for other in net.getITerms()
                           if not other.getInst().getName().startswith(name + "_")]
                if len(drivers) != 1 or drivers[0].getMaster().getName() != f"sg13g2_{level}" or \
                        not drivers[0].getName().startswith(name + "_") or foreign or net.getBTerms() or \
                        not net.getName().startswith(name + "_"):
                    faults.append(f"{pin} on {net.getName()}, not a {level} net of {name}")
        for suffix, inst in group.items():
            if suffix.startswith(("tielo_", "tiehi_")):
                output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
                loads = 0 if output.getNet() is None else len(output.getNet().getITerms()) - 1
                if (loads == 0 and name not in used_groups) or loads > TIE_FANOUT:
                    faults.append(f"{inst.getName()} drives {loads} pins")
    report("spare ties", not faults,
           f"every spare input on a tie net of its own group, at most {TIE_FANOUT} pins a tie, outputs open"
           + (f", {len(used & known)} spares used: {', '.join(sorted(used & known))}" if used else "")
           if not faults else f"{len(faults)} faults (first {faults[:3]})")

    # Flops off the scan chains and clocks
    flops = [inst for group in groups.values() for inst in group.values()
             if inst.getMaster().getName().startswith("sg13g2_sdf")]
    linked = []
    for inst in flops:
        for pin in ("CLK", "SCD", "SCE", "Q", "Q_N"):
            iterm = inst.findITerm(pin)
            net = None if iterm is None else iterm.getNet()
            if net is not None and (net.getSigType() == "CLOCK" or
                                    any(not other.getInst().getName().startswith("spare_")
                                        for other in net.getITerms())):
                linked.append(f"{inst.getName()}/{pin}")
    report("spare flops", bool(flops) and not linked,
           f"{len(flops)} flops, none in a scan chain or on a clock net"
           if not linked else f"{linked[:3]} reach the design")

    # Holds against repair
    flop_names = {inst.getName() for inst in flops}
    others = [inst for inst in cells if inst.getName() not in flop_names]
    nets = [iterm.getNet() for inst in ties for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    loose = [inst.getName() for inst in others if not inst.isDoNotTouch()] + \
        [net.getName() for net in nets if not net.isDoNotTouch()]
    loose += [inst.getName() for inst in cells if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED")]
    held_flops = sum(1 for inst in flops if inst.isDoNotTouch())
    report("spare holds", not loose,
           f"dont_touch on {len(others)} combinational and tie cells and {len(nets)} tie nets, "
           f"{held_flops} of {len(flops)} flops held, every cell fixed in place"
           + (f", not held or not fixed {loose[:3]}" if loose else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_db", nargs="?", help="same as --placed")
    parser.add_argument("--placed", default="build/pnr/5_place.odb")
    parser.add_argument("--floorplan", default="build/pnr/2_floorplan.odb")
    parser.add_argument("--settings", action="append", help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--spares-only", action="store_true", help="check only the spare cells of the placed design")
    parser.add_argument("--capture-table", help="check only the receive capture flops and list their distances")
    parser.add_argument("--used", help="file naming the spare cells that a change in the metal layers uses")
    args = parser.parse_args(sys.argv[1:])
    if args.placed_db:
        args.placed = args.placed_db
    if not args.settings:
        args.settings = ["flow/pnr.mk"]

    # Check the spares or the capture flops of a later database alone
    if args.spares_only or args.capture_table:
        print(f"check_floorplan: {args.placed} alone", flush=True)
        block = read_block(args.placed)
        if args.spares_only:
            used = []
            if args.used:
                with open(args.used) as handle:
                    used = [line.strip() for line in handle if line.strip()]
                if not used:
                    raise RuntimeError(f"{args.used} names no spare cell")
            check_spares(block, args.settings, used)
        if args.capture_table:
            check_capture_flops(block, args.capture_table)
        failed = results.count(False)
        print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
        sys.exit(1 if failed or not results else 0)

    print(f"check_floorplan: settings {' '.join(args.settings)}", flush=True)
    check_layers(args.settings)

    print(f"check_floorplan: floorplan {args.floorplan}", flush=True)
    check_utilization(read_block(args.floorplan))

    print(f"check_floorplan: placed design {args.placed}", flush=True)
    placed = read_block(args.placed)
    check_die(placed)
    check_pads(placed)
    check_macros(placed)
    check_macro_legality(placed)
    check_supplies(placed)
    check_capture_flops(placed)
    check_scan(placed)
    check_spares(placed, args.settings)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


main()

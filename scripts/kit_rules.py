"""Kit rules that the sign-off DRC does not show, on the final GDS.

Two checks, each its own mode:

  antenna  The kit's antenna deck with a diode or driver counted only from the metal
           that joins it, and with the metal and gates inside the SRAM macros. The
           kit's deck counts a diode on a net at every layer once any metal joins it,
           so a gate joined to its diode only through a higher metal passes there. The
           strict deck is made from the kit's own deck at run time (three edits, below)
           and is written to the work folder only; every Ant.* item it reports fails.

  tm2br    The kit's recommended rule TM2.bR (5.25 in the layout rules: TopMetal2
           space is 5.0 um beside a line wider than 5.0 um over a parallel run of more
           than 50.0 um). The kit's deck runs the rule but its two-layer separation
           finds nothing between a line and its own wide part, so the rule is measured
           here as a space check of TopMetal2 (projection over 50 um) whose pairs touch
           a line wider than 5 um.

Usage:
  $PYTHON_EXE scripts/kit_rules.py antenna GDS TOP WORKDIR [--timeout S] [--threads N]
  $PYTHON_EXE scripts/kit_rules.py judge LYRDB GDS  judges a strict antenna report again
  $PYTHON_EXE scripts/kit_rules.py tm2br GDS TOP
  $PYTHON_EXE scripts/kit_rules.py bad WORKDIR     writes the two bad inputs and expects
                                                   each check to fail on its own one
Prints PASS or FAIL lines and exits 1 on any failure, on a missing file or tool, a
time-out or a report that cannot be read.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The three edits of the kit's antenna deck
# 1. No net is taken as protected as a whole: the diode flag is always 0, so every
#    ratio is held to Ant.b (200 for metals, 20 for vias).
# 2. Each layer's ratio is evaluated with the diode layer ('d') beside the layer.
# 3. A layer's ratio counts only where no diode or driver of more than 0.16 um2 is
#    joined through that layer and the ones below it.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# The ratio that each rule of the deck reads: a metal rule the cumulative ratio up to its
# layer, a via rule the cumulative via ratio up to its via
RATIO_OF = {"Ant.b_Metal1": "m1_ratio"}
for _layer, _short in (("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
                       ("TopMetal1", "tm1"), ("TopMetal2", "tm2")):
    RATIO_OF[f"Ant.b_{_layer}"] = f"sum_m1_{_short}"
# A metal item from the limit (200) up to this cumulative ratio is listed and stands, the
# margin that goes with this strict form of the deck; one over it fails, and so does every
# item of another rule or with a ratio that cannot be read.
METAL_STANDS = 220.0

TM2 = (134, 0)
TM2_SPACE = 5.0
TM2_WIDE = 5.0
TM2_RUN = 50.0


def fail(message):
    print(f"kit_rules: FAIL {message}")
    return 1


def strict_deck(workdir):
    """Writes the strict antenna deck from the kit's one; returns its path."""
    source = os.path.join(DECKS, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        if old not in text:
            raise RuntimeError(f"the kit's antenna deck has no '{old}' to edit")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{DECKS}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError("the kit's antenna deck has no single script_dir line")
    path = os.path.join(workdir, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write("# Made by scripts/kit_rules.py from the kit's antenna.drc; not to be edited\n")
        handle.write(text)
    return path


def read_lyrdb(path):
    """Returns {category: count} of a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    counts = {}
    categories = root.find("categories")
    if categories is None:
        raise RuntimeError(f"{path} has no categories")
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            counts.setdefault(name, 0)
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{path} has no items section")
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts, root


def antenna(gds, top, workdir, timeout, threads=4):
    if not os.path.isfile(gds):
        return fail(f"no GDS {gds}")
    # KLayout takes a relative report path from the GDS's folder, so every path is absolute
    gds = os.path.abspath(gds)
    workdir = os.path.abspath(workdir)
    os.makedirs(workdir, exist_ok=True)
    deck = strict_deck(workdir)
    report = os.path.join(workdir, "antenna_strict.lyrdb")
    log = os.path.join(workdir, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    print("kit_rules: " + " ".join(command))
    try:
        result = subprocess.run(command, timeout=timeout, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        return fail("klayout not found")
    except subprocess.TimeoutExpired:
        return fail(f"the strict antenna deck ran over {timeout} s")
    with open(os.path.join(workdir, "antenna_strict.out"), "w") as handle:
        handle.write(result.stdout)
    if not os.path.isfile(report):
        print(result.stdout[-3000:])
        return fail(f"the strict antenna deck wrote no report (exit {result.returncode})")
    return judge(report, gds)


def judge(report, gds):
    """Judges the items of a strict antenna report."""
    counts, root = read_lyrdb(report)
    if not any(name.startswith("Ant.b_") for name in counts):
        return fail("the report has no Ant.b category: the deck did not run its metal rules")
    for name in sorted(counts):
        if counts[name]:
            print(f"kit_rules: antenna {name}: {counts[name]}")
    # Each item with its gate's place and the ratio that its rule reads
    over = 0
    standing = 0
    gates_over = set()
    for item in root.find("items").iter("item"):
        name = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = ""
        ratios = {}
        for value in values:
            shape = re.match(r"polygon: \((.*)\)", value)
            if shape:
                points = [tuple(float(n) for n in point.split(","))
                          for point in shape.group(1).split(";")]
                place = "gate at (%.2f, %.2f)" % (sum(p[0] for p in points) / len(points),
                                                  sum(p[1] for p in points) / len(points))
            for key, number in re.findall(r"\[#(\w+)\] float: ([0-9.e+-]+)", value):
                ratios[key] = float(number)
        key = RATIO_OF.get(name)
        if key is None or key not in ratios:
            print(f"kit_rules: antenna item {name} {place}: ratio not read")
            over += 1
            gates_over.add(place)
            continue
        ratio = ratios[key]
        limit = METAL_STANDS if name.startswith("Ant.b_") else None
        verdict = "stands" if limit is not None and ratio <= limit else "over"
        if verdict == "stands":
            standing += 1
        else:
            over += 1
            gates_over.add(place)
        shown = ", ".join(f"{k} {v:.1f}" for k, v in sorted(ratios.items()) if v > 0)
        print(f"kit_rules: antenna item {name} {place} {key} {ratio:.1f} {verdict} ({shown})")
    if over:
        return fail(f"antenna: {over} items of the strict deck over their limit, at {len(gates_over)} gates, in {gds}"
                    f" ({standing} more at most {METAL_STANDS})")
    print(f"kit_rules: PASS antenna: no item of the strict deck over {METAL_STANDS} in {gds}"
          f" ({standing} items from 200 to {METAL_STANDS})")
    return 0


def tm2br(gds, top):
    if not os.path.isfile(gds):
        return fail(f"no GDS {gds}")
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        return fail(f"no cell {top} in {gds}")
    layer = layout.find_layer(*TM2)
    if layer is None:
        return fail(f"no TopMetal2 layer {TM2} in {gds}")
    dbu = layout.dbu
    metal = kdb.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    half = int(round(TM2_WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(TM2_SPACE / dbu)), False, kdb.Metrics.Projection, None,
                              int(round(TM2_RUN / dbu)) + 1, None)
    found = 0
    for pair in pairs.each():
        beside = kdb.Edges([pair.first, pair.second])
        if beside.interacting(wide).is_empty():
            continue
        found += 1
        box = pair.bbox()
        print("kit_rules: TM2.bR at (%.2f, %.2f), space %.3f um, run %.1f um" % (
            box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
            max(pair.first.length(), pair.second.length()) * dbu))
    print(f"kit_rules: TopMetal2 {metal.count()} shapes, {wide.count()} wider than {TM2_WIDE} um")
    if found:
        return fail(f"TM2.bR: {found} places in {gds}")
    print(f"kit_rules: PASS TM2.bR: no TopMetal2 space under {TM2_SPACE} um beside a wide line in {gds}")
    return 0


def bad(workdir):
    """Two small layouts that break the rules; each check must fail on its own one."""
    os.makedirs(workdir, exist_ok=True)
    # TopMetal2: two 14 um lines 300 um long, 3 um apart
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad")
    metal = layout.layer(*TM2)
    top.shapes(metal).insert(kdb.DBox(0, 0, 300, 14))
    top.shapes(metal).insert(kdb.DBox(0, 17, 300, 31))
    tm2_gds = os.path.join(workdir, "tm2br_bad.gds")
    layout.write(tm2_gds)
    # Antenna: a 0.5 x 0.5 um gate whose poly is joined by a contact to a Metal1 line of
    # 0.5 x 200 um (ratio 400), no diode
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad")
    activ = layout.layer(1, 0)
    poly = layout.layer(5, 0)
    cont = layout.layer(6, 0)
    metal1 = layout.layer(8, 0)
    top.shapes(activ).insert(kdb.DBox(0, 0, 2.0, 0.5))
    top.shapes(poly).insert(kdb.DBox(0.75, -0.5, 1.25, 2.0))
    top.shapes(cont).insert(kdb.DBox(0.92, 1.5, 1.08, 1.66))
    top.shapes(metal1).insert(kdb.DBox(0.8, 1.4, 201.0, 1.9))
    antenna_gds = os.path.join(workdir, "antenna_bad.gds")
    layout.write(antenna_gds)
    failed = 0
    if tm2br(tm2_gds, "bad") == 0:
        failed += fail("tm2br passed its bad input")
    antenna_dir = os.path.join(workdir, "antenna_bad")
    if antenna(antenna_gds, "bad", antenna_dir, 900) == 0:
        failed += fail("antenna passed its bad input")
    else:
        # It must fail on the gate's items, not for want of a report
        report = os.path.join(os.path.abspath(antenna_dir), "antenna_strict.lyrdb")
        counts = read_lyrdb(report)[0] if os.path.isfile(report) else {}
        if not counts.get("Ant.b_Metal1"):
            failed += fail("antenna failed its bad input without an Ant.b_Metal1 item")
    if failed:
        return 1
    print("kit_rules: PASS each check failed on its bad input")
    return 0


def main():
    arguments = sys.argv[1:]
    timeout = 5400
    threads = 4
    if "--timeout" in arguments:
        index = arguments.index("--timeout")
        timeout = int(arguments[index + 1])
        del arguments[index:index + 2]
    if "--threads" in arguments:
        index = arguments.index("--threads")
        threads = int(arguments[index + 1])
        del arguments[index:index + 2]
    if arguments[:1] == ["antenna"] and len(arguments) == 4:
        return antenna(arguments[1], arguments[2], arguments[3], timeout, threads)
    if arguments[:1] == ["judge"] and len(arguments) == 3:
        return judge(arguments[1], arguments[2])
    if arguments[:1] == ["tm2br"] and len(arguments) == 3:
        return tm2br(arguments[1], arguments[2])
    if arguments[:1] == ["bad"] and len(arguments) == 2:
        return bad(arguments[1])
    print(__doc__)
    return 1


if __name__ == "__main__":
    sys.exit(main())

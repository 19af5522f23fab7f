#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extracted SPEF.

Reads the routed nets of a DEF and the nominal SPEF extracted from the same layout,
and prints the per-micron values that flow/rc.tcl carries.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*([\-\d\*]+)\s+([\-\d\*]+)(?:\s+[\-\d]+)?\s*\)|(\S+)")
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "NEW", ";"}


def routed_lengths(path):
    units = 1000
    lengths = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS) + [0]
                continue
            match = re.search(r"(ROUTED|NEW)\s+(\S+)(.*)", text)
            if net is None or not match:
                continue
            layer = match.group(2)
            points = []
            last = (None, None)
            for token in POINT.finditer(match.group(3)):
                if token.group(1) is None:
                    word = token.group(3)
                    if word not in KEYWORDS and re.match(r"^[A-Za-z]", word):
                        lengths[net][-1] += 1
                    continue
                x = last[0] if token.group(1) == "*" else int(token.group(1))
                y = last[1] if token.group(2) == "*" else int(token.group(2))
                points.append((x, y))
                last = (x, y)
            run = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            if layer in LAYERS:
                lengths[net][LAYERS.index(layer)] += run / units
    return lengths


def spef_totals(path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("*D_NET"):
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif section == "res" and net is not None and len(fields) >= 4:
                resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="nominal (typical) extraction")
    parser.add_argument("--min-length", type=float, default=5.0)
    args = parser.parse_args()

    print(f"fit_rc: reading {args.def_file}", file=sys.stderr)
    lengths = routed_lengths(args.def_file)
    print(f"fit_rc: reading {args.spef_file}", file=sys.stderr)
    capacitance, resistance = spef_totals(args.spef_file)
    rows = [name for name in capacitance if name in lengths and sum(lengths[name][:4]) > args.min_length]
    if len(rows) < 1000:
        sys.exit(f"fit_rc: FAIL only {len(rows)} routed nets match the SPEF")
    wires = np.array([lengths[name] for name in rows], dtype=float)
    caps = np.array([capacitance[name] for name in rows])
    ohms = np.array([resistance[name] for name in rows])
    per_cap, *_ = np.linalg.lstsq(wires[:, :4], caps, rcond=None)
    per_res, *_ = np.linalg.lstsq(wires, ohms, rcond=None)
    print(f"fit_rc: {len(rows)} nets, via {per_res[-1]:.1f} ohm")
    for index, layer in enumerate(LAYERS):
        print(f"  {layer} {per_res[index] * 1e-3:.2e} {per_cap[index]:.2e}")


if __name__ == "__main__":
    main()

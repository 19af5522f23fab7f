#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file by one factor."""
import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
section = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = "%.6g" % (float(fields[2]) * factor)
            line = " ".join(fields) + "\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        out.write(line)
print(f"scale_spef: {source} times {factor} into {target}")

#!/usr/bin/env python3
# Copy of a SPEF with every capacitance scaled, for the corners that sign-off extracts as the
# nominal rules times a factor (1.12 at the slow corner, 0.88 at the fast one)
import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]

section = None
scaled = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        out.write(line)

if scaled == 0:
    sys.exit(f"spef_scale: no capacitance found in {source}")
print(f"spef_scale: {scaled} capacitances of {source} times {factor:g} in {target}")

#!/usr/bin/env python3
# Capacitance corner of a SPEF file
# Usage: scale_spef.py IN.spef OUT.spef FACTOR
#
# The kit's extraction rules are nominal only. Sign-off takes the maximum and
# minimum RC corners as the nominal capacitance times 1.12 and 0.88, so the
# flow times its corners on the same scaled copies.
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
nets = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            nets += 1
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
if nets == 0:
    sys.exit(f"no *D_NET in {source}")
print(f"wrote {target}: {nets} nets, capacitance times {factor}")

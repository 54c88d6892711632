#!/usr/bin/env python3
"""Extraction rules at an RC corner"""
# Writes a copy of the platform's extraction rules with every capacitance scaled, the way
# sign-off's extraction scales the nominal one (1.12 slow, 0.88 fast). In each table row of
# distance, coupling, fringe and resistance, the two capacitance columns are scaled.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_rcx_rules.py RULES FACTOR OUT")
rules, factor, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
number = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$")
rows = 0
lines = []
with open(rules) as src:
    for line in src:
        fields = line.split()
        if len(fields) == 4 and all(number.match(f) for f in fields):
            fields[1] = "%g" % (float(fields[1]) * factor)
            fields[2] = "%g" % (float(fields[2]) * factor)
            line = " ".join(fields) + "\n"
            rows += 1
        lines.append(line)
if rows == 0:
    sys.exit(f"scale_rcx_rules: no table rows in {rules}")
with open(out, "w") as dst:
    dst.writelines(lines)
print(f"scale_rcx_rules: {rows} rows of {rules} scaled by {factor} into {out}")

#!/usr/bin/env python3
"""Give the root net of the clk tree in the final SPEF four times (or the factor given) its
extracted resistance and capacitance."""

import os
import re
import sys

SPEF = "build/flow/6_final.spef"
FACTOR = float(sys.argv[1]) if len(sys.argv) > 1 else 4.0
ROOT = "clknet_0_clk"

text = open(SPEF).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
keys = [key for key, name in names.items() if name == ROOT]
if not keys:
    raise SystemExit(f"clock trunk slow: no net {ROOT} in {SPEF}")
key = keys[0]
NET = names.get(key, key)
start = text.find(f"\n*D_NET {key} ")
end = text.find("\n*END", start)
if start < 0 or end < 0:
    raise SystemExit(f"clock trunk slow: no parasitics of {NET} in {SPEF}")

# total, then every capacitance and resistance of the net
lines = text[start + 1:end].split("\n")
header = lines[0].split()
lines[0] = f"*D_NET {key} {float(header[2]) * FACTOR:g}"
section = None
for number, line in enumerate(lines[1:], 1):
    fields = line.split()
    if fields and fields[0].startswith("*"):
        section = fields[0]
    elif section in ("*CAP", "*RES") and len(fields) >= 3:
        fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
        lines[number] = " ".join(fields)
print(f"clock trunk slow: {NET} ({key}) has {FACTOR:g} times its resistance and capacitance")

partial = SPEF + ".partial"
with open(partial, "w") as out:
    out.write(text[:start + 1] + "\n".join(lines) + text[end:])
os.replace(partial, SPEF)

#!/usr/bin/env python3
"""Give one clk leaf net of the final SPEF thirty times its extracted resistance and capacitance."""

import os
import re

SPEF = "build/flow/6_final.spef"
NET = "clknet_leaf_9_clk"
FACTOR = 30.0

text = open(SPEF).read()
mapped = re.search(r"^(\*\d+) " + re.escape(NET) + r"$", text, re.M)
key = mapped.group(1) if mapped else NET
start = text.find(f"\n*D_NET {key} ")
end = text.find("\n*END", start)
if start < 0 or end < 0:
    raise SystemExit(f"clock leaf slow: no parasitics of {NET} in {SPEF}")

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
print(f"clock leaf slow: {NET} ({key}) has {FACTOR:g} times its resistance and capacitance")

partial = SPEF + ".partial"
with open(partial, "w") as out:
    out.write(text[:start + 1] + "\n".join(lines) + text[end:])
os.replace(partial, SPEF)

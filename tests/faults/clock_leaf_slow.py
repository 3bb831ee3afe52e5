#!/usr/bin/env python3
"""Give the clk leaf net of the final SPEF that clocks the most registers, and nothing but
registers, thirty times its extracted resistance and capacitance."""

import os
import re

SPEF = "build/flow/6_final.spef"
FACTOR = 30.0

text = open(SPEF).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
# The loads of each leaf, from its connection section; a leaf that also
# feeds clock gates (instances u_cell and their clones) or buffers is passed by
leaves = []
for match in re.finditer(r"^\*D_NET (\S+) \S+\n\*CONN\n(.*?)^\*CAP", text, re.M | re.S):
    key = match.group(1)
    if not re.fullmatch(r"clknet_leaf_\d+_clk", names.get(key, key)):
        continue
    loads = [names.get(inst, inst) for inst, pin in re.findall(r"^\*I (\S+):(\S+) I", match.group(2), re.M)]
    if loads and not any(re.search(r"u_cell|_clone\d+$|^clkbuf", load) for load in loads):
        leaves.append((len(loads), key))
if not leaves:
    raise SystemExit(f"clock leaf slow: no clk leaf net of registers alone in {SPEF}")
key = max(leaves)[1]
NET = names.get(key, key)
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

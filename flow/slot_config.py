#!/usr/bin/env python3
# A copy of a sign-off configuration with other supply feed points
#
# Usage: python3 flow/slot_config.py CONFIG SOURCES > COPY

import sys

config, sources = sys.argv[1], sys.argv[2]
lines = open(sources).read().splitlines()
if sorted(line.split(" = ")[0] for line in lines) != ["sources.VDD", "sources.VSS"]:
    sys.exit(f"slot config: {sources} does not hold VDD and VSS sources")
out, replaced = [], 0
for line in open(config).read().splitlines():
    if line.startswith("sources.VDD = ") or line.startswith("sources.VSS = "):
        net = line.split(" = ")[0]
        out.append(next(item for item in lines if item.startswith(net + " = ")))
        replaced += 1
    else:
        out.append(line)
if replaced != 2:
    sys.exit(f"slot config: {config} has {replaced} source lines, not 2")
print("\n".join(out))

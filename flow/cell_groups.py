#!/usr/bin/env python3
"""Cells, cell area and power of a routed block by group.

Reads the instance table of the sign-off power check (instance, cell and
power in watts), the final DEF for the placed instances and the LEF files
for the cells' sizes, and prints one line per group: SRAMs, flops, clock
tree, repair buffers (transition buffers, fan-out trees, the scan enable
tree, hold buffers and hold delay cells, each also on its own line), spare
cells with their tie cells, and other logic. Taps and fillers are counted apart and left
out of the totals of standard cells.

    cell_groups.py INSTANCES.tsv FINAL.def LEF... [--json OUT]
"""

import argparse
import csv
import json
import re
import sys

GROUPS = ["SRAMs", "flops", "clock tree", "repair buffers", "spare cells", "other logic"]
SPARE_PREFIX = "spare_"
REPAIR = ["transition buffers", "fan-out trees", "scan enable tree", "hold buffers", "hold delay cells"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def def_instances(path):
    instances = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    instances[match.group(1).replace("\\", "")] = match.group(2)
    if not instances:
        raise SystemExit(f"cell groups: no COMPONENTS in {path}")
    return instances


def group_of(name, cell):
    """Group and, for repair buffers, kind of one instance."""
    leaf = name.split("/")[-1]
    if cell.startswith("fakeram"):
        return "SRAMs", None
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill", None
    if leaf.startswith(SPARE_PREFIX):
        return "spare cells", None
    if cell.startswith("SDF") or cell.startswith("DFF"):
        return "flops", None
    if leaf.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock tree", None
    if leaf.startswith("load_slew"):
        return "repair buffers", "transition buffers"
    if leaf.startswith("hold"):
        return "repair buffers", "hold delay cells" if cell.startswith("HB") else "hold buffers"
    if leaf.startswith("scan_en_tree"):
        return "repair buffers", "scan enable tree"
    if leaf.startswith("fanout_tree"):
        return "repair buffers", "fan-out trees"
    return "other logic", None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("instances")
    parser.add_argument("final_def")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    placed = def_instances(args.final_def)
    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])

    totals = {}
    missing_power = []
    for name, cell in placed.items():
        if cell not in sizes:
            raise SystemExit(f"cell groups: no LEF size for {cell} ({name})")
        group, kind = group_of(name, cell)
        if name not in power:
            missing_power.append(name)
        for key in [group] + ([kind] if kind else []):
            entry = totals.setdefault(key, {"cells": 0, "area_um2": 0.0, "power_mw": 0.0})
            entry["cells"] += 1
            entry["area_um2"] += sizes[cell]
            entry["power_mw"] += power.get(name, 0.0) * 1e3
    if missing_power:
        raise SystemExit(f"cell groups: {len(missing_power)} placed instances have no power, "
                         f"first {missing_power[0]}")

    standard = [group for group in GROUPS if group != "SRAMs"]
    totals["standard cells"] = {
        key: sum(totals.get(group, {}).get(key, 0) for group in standard)
        for key in ("cells", "area_um2", "power_mw")}
    print(f"{'group':22s} {'cells':>7s} {'area um2':>10s} {'power mW':>9s}")
    for key in GROUPS[:3] + ["repair buffers"] + REPAIR + ["spare cells", "other logic", "standard cells", "fill"]:
        entry = totals.get(key, {"cells": 0, "area_um2": 0.0, "power_mw": 0.0})
        label = ("  " + key) if key in REPAIR else key
        print(f"{label:22s} {entry['cells']:7d} {entry['area_um2']:10.1f} {entry['power_mw']:9.3f}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(totals, out, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

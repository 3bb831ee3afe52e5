#!/usr/bin/env python3
# Hold gap between two extractions, end by end: how much tighter the second
# table (sign-off's) reads each end than the first (the flow's)
#
# Usage: python3 flow/hold_gap.py FLOW_TABLE SIGNOFF_TABLE

import sys


def read(path):
    table = {}
    with open(path) as rows:
        header = rows.readline().split("\t")
        if header[0] != "group":
            sys.exit(f"hold gap: {path} is not a hold gap table")
        for line in rows:
            group, end, slack = line.rstrip("\n").split("\t")
            table[(group, end)] = float(slack)
    if not table:
        sys.exit(f"hold gap: {path} has no rows")
    return table


flow, signoff = read(sys.argv[1]), read(sys.argv[2])
for group in ("ports", "sram", "all"):
    common = [key for key in flow if key[0] == group and key in signoff]
    if not common:
        sys.exit(f"hold gap: no end of group {group} in both tables")
    gaps = sorted((flow[key] - signoff[key], key[1]) for key in common)
    worst_gap, worst_end = gaps[-1]
    worst_flow = min(flow[key] for key in common)
    worst_signoff = min(signoff[key] for key in common)
    print(f"{group:6} ends {len(common):4}  worst flow {worst_flow:6.1f}  worst sign-off {worst_signoff:6.1f}  "
          f"largest gap {worst_gap:+5.1f} ps at {worst_end}")

#!/usr/bin/env python3
"""Break one scan chain in the final netlist: skip a stitched hop, or tie one flop's scan enable low."""

import os
import re
import sys

NETLIST = "build/flow/6_final.v"
FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)


def pin(body, name):
    match = re.search(r"\." + name + r"\(\s*([^()]*?)\s*\)", body)
    if not match:
        raise SystemExit(f"scan netlist: a flop has no {name} pin")
    return match


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("hop", "enable"):
        raise SystemExit("usage: scan_netlist.py hop|enable")
    text = open(NETLIST).read()

    # scan flops in file order, and which one drives each net from its QN
    flops = []
    driver = {}
    for match in FLOP.finditer(text):
        body_start = match.start(3)
        body = match.group(3)
        # a spare flop's output is open, and it is in no chain
        if not re.search(r"\.QN\(\s*[^()\s]", body):
            continue
        flops.append((match.group(2), body_start, body))
        driver[pin(body, "QN").group(1)] = len(flops) - 1
    if not flops:
        raise SystemExit(f"scan netlist: no scan flops in {NETLIST}")

    # The first flop fed straight by a flop that is itself fed straight by a flop
    chosen = None
    for index, (name, start, body) in enumerate(flops):
        before = driver.get(pin(body, "SI").group(1))
        if before is not None and pin(flops[before][2], "SI").group(1) in driver:
            chosen = index, before
            break
    if chosen is None:
        raise SystemExit("scan netlist: no flop has two scan flops straight ahead of it")
    index, before = chosen
    name, start, body = flops[index]

    if sys.argv[1] == "hop":
        # its scan input moves to the net ahead of its predecessor, which drops out of the chain
        target = pin(body, "SI")
        replacement = pin(flops[before][2], "SI").group(1)
        print(f"scan netlist: {name} takes SI from {replacement}, skipping {flops[before][0]}")
    else:
        target = pin(body, "SE")
        replacement = "1'b0"
        print(f"scan netlist: {name} has SE tied low")
    text = text[:start + target.start(1)] + replacement + text[start + target.end(1):]

    # a new file, so that a linked copy of the build is left alone
    partial = NETLIST + ".partial"
    with open(partial, "w") as out:
        out.write(text)
    os.replace(partial, NETLIST)


if __name__ == "__main__":
    main()

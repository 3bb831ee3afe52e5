#!/usr/bin/env python3
"""Repair buffers of a netlist by the cell that drives each buffer tree.

    buffer_classes.py NETLIST.v

Follows each transition buffer (instance name load_slew*) back through
other repair buffers (load_slew, fanout_tree, scan_en_tree, hold) to the
first cell that is none of them, and counts the buffers and the root nets by
the class of that cell: the scan_en port buffer, scan flops, synthesis
buffers, inverters, other gates, SRAM outputs or an input port. Prints one
line per class.
"""

import collections
import re
import sys

REPAIR = ("load_slew", "fanout_tree", "scan_en_tree", "hold")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    masters, inputs, driver = {}, {}, {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        masters[name] = master
        for pin, net in PIN.findall(body):
            net = net.strip()
            if master.startswith("fakeram") and pin.startswith("rd_out"):
                for bit in net.strip("{}").split(","):
                    driver[bit.strip()] = name
            elif pin in OUTPUTS:
                driver[net] = name
            elif pin == "A":
                inputs[name] = net
    if not masters:
        raise SystemExit(f"buffer classes: no instances in {sys.argv[1]}")

    def root(name):
        for _ in range(100):
            if not name.startswith(REPAIR):
                return name
            net = inputs.get(name)
            if net not in driver:
                return "port"
            name = driver[net]
        raise SystemExit(f"buffer classes: no root for {name}")

    def kind(name):
        if name == "port":
            return "input port"
        master = masters[name]
        if master.startswith("fakeram"):
            return "SRAM outputs"
        if master.startswith("SDF"):
            return "scan flops"
        if master.startswith("BUF"):
            leaf = name.split(".")[-1]
            if re.fullmatch(r"input\d+", leaf):
                return "port buffers"
            return "synthesis buffers"
        if master.startswith("INV"):
            return "inverters"
        return "other gates"

    buffers, nets = collections.Counter(), collections.defaultdict(set)
    for name in masters:
        if name.startswith("load_slew"):
            top = root(name)
            buffers[kind(top)] += 1
            nets[kind(top)].add(top)
    print(f"{'root driver':20s} {'trees':>6s} {'buffers':>8s}")
    for key, count in buffers.most_common():
        print(f"{key:20s} {len(nets[key]):6d} {count:8d}")
    print(f"{'all':20s} {sum(len(value) for value in nets.values()):6d} {sum(buffers.values()):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

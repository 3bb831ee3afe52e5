#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace them, or break a copy on purpose."""

import argparse
import os
import re
import sys

CHAINS = 16
ASSIGN = "assign"
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    """Canonical net name; escaped names lose their backslash and space."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        header = re.match(r"(\s*//[^\n]*\n)*", text).end()
        text = text[header:]
        self.instances = {}
        self.spans = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}

        body = text.find(");")
        if not text.lstrip().startswith("module") or body < 0:
            raise SystemExit(f"scan chains: {path} does not start with a module")
        position = body + 2
        for statement in re.finditer(r"[^;]*;", text[position:]):
            start = header + position + statement.start()
            chunk = statement.group(0)
            words = chunk.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self._declare(keyword, chunk)
                continue
            if keyword == "assign":
                self._assign(chunk, start)
                continue
            if keyword in KEYWORDS:
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", chunk, re.S)
            if not match:
                raise SystemExit(f"scan chains: cannot read the statement at offset {start}: {chunk.strip()[:80]}")
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            connections = {}
            for pin in PIN.finditer(pins):
                value = pin.group(2)
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin.group(1)}[{index}]"] = bit
                elif value:
                    connections[pin.group(1)] = net_name(value)
            self.instances[name] = (master, connections)
            self.spans[name] = (start, header + position + statement.end())

        for bit in self.inputs:
            self.drivers[bit] = ("port", bit)

    def _assign(self, chunk, start):
        """An assignment of one net to another acts as a buffer."""
        match = re.match(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;\s*$", chunk)
        if not match:
            raise SystemExit(f"scan chains: cannot read the assignment {chunk.strip()[:80]}")
        name = f"assign@{start}"
        self.instances[name] = (ASSIGN, {"A": net_name(match.group(2)), "Y": net_name(match.group(1))})

    def _declare(self, direction, chunk):
        match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", chunk)
        if not match:
            raise SystemExit(f"scan chains: cannot read the declaration {chunk.strip()[:80]}")
        names = [net_name(name) for name in match.group(5).split(",")]
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def connect(self, directions):
        """Drivers and loads of every net, with the pin directions of the models."""
        for name, (master, connections) in self.instances.items():
            outputs = directions.get(master)
            if outputs is None:
                raise SystemExit(f"scan chains: no model gives the pins of {master} ({name})")
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise SystemExit(f"scan chains: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def model_directions(listing):
    """Output pins of every module in the cell models."""
    directions = {ASSIGN: {"Y"}}
    for path in open(listing).read().split():
        text = open(path).read()
        for block in re.finditer(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", text, re.M | re.S):
            outputs = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=;|\binput\b|\boutput\b|\)\s*;)", block.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("reg", "wire", "logic"):
                        outputs.add(word)
            directions[block.group(1)] = outputs
    return directions


def chain_clocks(settings):
    """Clock port of each chain, from the layout settings."""
    text = open(settings).read()
    match = re.search(r"^set scan_clock_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        raise SystemExit(f"scan chains: no scan_clock_chains in {settings}")
    clocks = {}
    for clock, first, last in re.findall(r"(\w+)\s*\{(\d+)\s+(\d+)\}", match.group(1)):
        for chain in range(int(first), int(last) + 1):
            clocks[chain] = clock
    if sorted(clocks) != list(range(CHAINS)):
        raise SystemExit(f"scan chains: scan_clock_chains does not cover chains 0 to {CHAINS - 1}")
    return clocks


def spare_prefix(settings):
    """Name prefix of the spare cells, from the layout settings."""
    match = re.search(r"^set spare_prefix (\S+)\s*$", open(settings).read(), re.M)
    if not match:
        raise SystemExit(f"scan chains: no spare_prefix in {settings}")
    return match.group(1)


def reach(netlist, net):
    """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and net in netlist.outputs:
            found.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            master, connections = netlist.instances[name]
            if BUFFER.match(master):
                output = connections.get("Y")
                if output:
                    queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
            elif pin == "SI":
                found.append(("flop", name, inversions))
    return found


def clock_port(netlist, name):
    """Clock port behind a flop's clock pin, and the inverters on the way."""
    net = netlist.instances[name][1].get("CLK")
    inversions = 0
    for _ in range(64):
        if net is None or net not in netlist.drivers:
            return None, inversions
        driver, _ = netlist.drivers[net]
        if driver == "port":
            return net, inversions
        master, connections = netlist.instances[driver]
        if CLOCK_GATE.match(master):
            net = connections.get("CLK")
        elif BUFFER.match(master):
            net = connections.get("A")
            inversions += 1 if INVERTER.match(master) else 0
        else:
            return None, inversions
    return None, inversions


def used_spares():
    """Spare flops that a metal-only change took into use, from the binding
    table that SPARE_USED names; these are registers like any other."""
    path = os.environ.get("SPARE_USED", "")
    if not path:
        return set()
    if not os.path.isfile(path):
        raise SystemExit(f"scan chains: no binding table {path}")
    used = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and len(fields) > 2 and fields[1] == "flop":
            used.add(fields[2])
    return used


def trace(netlist, clocks, spares):
    """Every chain in order, with the faults found on the way. Spare flops
    belong to no chain, but for those that a change uses."""
    used = used_spares()
    faults = []
    chains = []
    owner = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        order = []
        inversions = 0
        while True:
            found = reach(netlist, net)
            if len(found) != 1:
                listed = ", ".join(item[1] for item in found[:4]) or "nothing"
                faults.append(f"chain {chain} breaks after {len(order)} flops: {len(found)} scan loads next ({listed})")
                break
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {target}")
                break
            if target in owner:
                faults.append(f"chain {chain} runs into {target}, already in chain {owner[target]}")
                break
            owner[target] = chain
            if target.startswith(spares) and target not in used:
                faults.append(f"chain {chain} holds the spare flop {target}")
            order.append(target)
            inversions += 1
            clock, clock_inversions = clock_port(netlist, target)
            if clock != clocks[chain]:
                faults.append(f"chain {chain} holds {target}, clocked by {clock or 'no port'}")
            elif clock_inversions % 2:
                faults.append(f"chain {chain} holds {target}, clocked on the falling edge")
            net = netlist.instances[target][1].get("QN")
            if net is None:
                faults.append(f"chain {chain} breaks at {target}, whose QN is open")
                break
        if not order:
            faults.append(f"chain {chain} holds no flop")
        chains.append({"chain": chain, "clock": clocks[chain], "length": len(order),
                       "inversions": inversions, "order": order})

    flops = [name for name, (master, _) in netlist.instances.items()
             if SCAN_FLOP.match(master) and (not name.startswith(spares) or name in used)]
    unchained = [name for name in flops if name not in owner]
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if not flops:
        faults.append("no scan flops")
    return chains, faults


def load(path, listing):
    if not os.path.isfile(path):
        raise SystemExit(f"scan chains: no netlist {path}")
    netlist = Netlist(path)
    netlist.connect(model_directions(listing))
    return netlist


def command_trace(args):
    netlist = load(args.netlist, args.models)
    chains, faults = trace(netlist, chain_clocks(args.settings), spare_prefix(args.settings))
    with open(args.table, "w") as out:
        out.write(f"# Generated by checks/scan_chains.py from {args.netlist}\n")
        out.write("# chain clock length inversions first last\n")
        for chain in chains:
            first = chain["order"][0] if chain["order"] else "-"
            last = chain["order"][-1] if chain["order"] else "-"
            out.write(f"{chain['chain']} {chain['clock']} {chain['length']} {chain['inversions']} {first} {last}\n")
    for chain in chains:
        print(f"scan chains: chain {chain['chain']:2d} on {chain['clock']:4s} {chain['length']:5d} flops, "
              f"{chain['inversions']} inversions")
    for fault in faults:
        print(f"scan chains: FAULT {fault}")
    if faults:
        sys.exit(1)


def command_break(args):
    """A copy of the netlist with one fault in a chain, for the check's own test.

    cut     the middle flop of chain 3 takes its scan input from a constant
    swap    the middle flop of chain 5 and the flop four places on trade scan inputs
    enable  the middle flop of chain 7 has its scan enable tied low
    """
    netlist = load(args.netlist, args.models)
    chains, faults = trace(netlist, chain_clocks(args.settings), spare_prefix(args.settings))
    if faults:
        raise SystemExit("scan chains: the netlist to break has faults already")
    text = netlist.text
    edits = []

    def pin_span(name, pin):
        start, end = netlist.spans[name]
        match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", text[start:end])
        if not match:
            raise SystemExit(f"scan chains: {name} has no pin {pin}")
        return start + match.start(1), start + match.end(1), match.group(1)

    def order_of(chain):
        order = chains[chain]["order"]
        if len(order) < 10:
            raise SystemExit(f"scan chains: chain {chain} is too short to break")
        return order

    if args.fault == "cut":
        flop = order_of(3)[len(order_of(3)) // 2]
        start, end, _ = pin_span(flop, "SI")
        edits.append((start, end, "1'b0"))
        print(f"scan chains: cut chain 3 at {flop}")
    elif args.fault == "swap":
        order = order_of(5)
        first, second = order[len(order) // 2], order[len(order) // 2 + 4]
        first_span = pin_span(first, "SI")
        second_span = pin_span(second, "SI")
        edits.append((first_span[0], first_span[1], second_span[2]))
        edits.append((second_span[0], second_span[1], first_span[2]))
        print(f"scan chains: swapped the scan inputs of {first} and {second} in chain 5")
    else:
        flop = order_of(7)[len(order_of(7)) // 2]
        start, end, _ = pin_span(flop, "SE")
        edits.append((start, end, "1'b0"))
        print(f"scan chains: tied the scan enable of {flop} in chain 7 low")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as out:
        out.write(f"// Generated by checks/scan_chains.py: {args.netlist} with the fault '{args.fault}'\n")
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the chain clocks")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="write the chain table, exit 1 on any fault")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("table")
    break_parser = commands.add_parser("break", help="write a copy of the netlist with one fault")
    break_parser.add_argument("netlist")
    break_parser.add_argument("out")
    break_parser.add_argument("fault", choices=["cut", "swap", "enable"])
    args = parser.parse_args()
    if args.command == "trace":
        command_trace(args)
    else:
        command_break(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Binds a metal-only change onto the spare cells of the routed base.

Reads the change's spare patch, the base DEF and the cell LEFs; writes the
binding table and the edits that eco/metal_connect.tcl applies.
"""

import argparse
import itertools
import random
import re
import sys

TYPES = {
    "flop": ("flop", ["D", "SE", "SI", "CLK"], "QN"),
    "mux": ("mux", ["A1", "A2", "B1", "B2"], "Y"),
    "nand": ("nand", ["A", "B"], "Y"),
    "nor": ("nor", ["A", "B"], "Y"),
    "inv": ("inv0 inv1", ["A"], "Y"),
    "aoi": ("aoi", ["A1", "A2", "B"], "Y"),
    "oai": ("oai", ["A1", "A2", "B"], "Y"),
    "xor": ("xor", ["A", "B"], "Y"),
    "buf": ("buf", ["A"], "Y"),
}


# A wire to a base net loads a driver that was sized without it, so it
# counts twice a wire between new cells. The spares drive weakly (x1 and
# smaller), so a connection over REACH um costs four times as much for the
# part beyond, which keeps every new net under the transition limit.
BASE_WEIGHT = 2.0
REACH = 15.0


def wire(length):
    return length + 3.0 * max(0.0, length - REACH)


def fail(message):
    sys.exit(f"spare_bind: {message}")


def read_patch(path, prefix):
    cells, rewires = [], []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        kind = line[0]
        if kind in ("cell", "flop"):
            if len(line) < 3:
                fail(f"{path}:{number}: too few fields")
            role, kind_word = line[1], line[2]
            cell_type = "flop" if kind == "flop" else kind_word
            if cell_type not in TYPES:
                fail(f"{path}:{number}: unknown type {kind_word}")
            pins = {}
            for item in line[3:]:
                pin, _, net = item.partition("=")
                if pin not in TYPES[cell_type][1] or not net:
                    fail(f"{path}:{number}: bad pin {item}")
                pins[pin] = net.split("|")
            cells.append({"role": role, "type": cell_type, "clock": kind_word if kind == "flop" else None,
                          "pins": pins, "net": f"{prefix}_{role}"})
        elif kind == "rewire":
            if len(line) != 4:
                fail(f"{path}:{number}: rewire takes a cell, a pin and a net")
            rewires.append((line[1], line[2], line[3]))
        else:
            fail(f"{path}:{number}: unknown line {kind}")
    roles = [cell["role"] for cell in cells]
    if len(set(roles)) != len(roles):
        fail("a role is named twice")
    return cells, rewires


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*-\s+", "\n" + section):
        if not entry.strip():
            continue
        head = entry.split("+", 1)[0]
        name = head.split()[0].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--starts", type=int, default=20)
    args = parser.parse_args()

    cells, rewires = read_patch(args.patch, args.prefix)
    sizes = read_lef_sizes(args.lefs)
    components, ports, nets = read_def(args.def_file)

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    net_points = {}

    def points(net):
        if net not in net_points:
            if net not in nets:
                fail(f"net {net} is not in the base")
            spots = []
            for inst, pin in nets[net]:
                spots.append(ports[pin] if inst == "PIN" else centre(inst))
            net_points[net] = spots
        return net_points[net]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # free spares by type, and the flops of each clock with their leaf and scan nets
    spares = {}
    for name, (master, _, _) in components.items():
        match = re.fullmatch(r"spare_([a-z]+\d+)_([a-z]+\d?)", name)
        if match:
            spares.setdefault(match.group(2), []).append(name)
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    leaf_pattern = {"clk": re.compile(r"clknet_leaf_\d+_clk"), "pclk": re.compile(r"clknet_leaf_\d+_pclk")}
    chain_flops = {clock: [] for clock in leaf_pattern}
    for name, (master, _, _) in components.items():
        if not master.startswith("SDFH") or name.startswith("spare_"):
            continue
        clock_net = pin_net.get((name, "CLK"), "")
        for clock, pattern in leaf_pattern.items():
            if pattern.fullmatch(clock_net) and (name, "SI") in pin_net and (name, "SE") in pin_net:
                chain_flops[clock].append(name)

    roles = {cell["role"]: cell for cell in cells}
    for cell in cells:
        for pin, choices in cell["pins"].items():
            for net in choices:
                if net.startswith("@"):
                    if net[1:] not in roles or len(choices) > 1:
                        fail(f"{cell['role']}.{pin}: bad new net {net}")
                else:
                    points(net)
    for inst, pin, net in rewires:
        if (inst, pin) not in pin_net:
            fail(f"rewire: {inst}/{pin} is not connected in the base")
        if not net.startswith("@") or net[1:] not in roles:
            fail(f"rewire: {net} is not a new cell's output")

    # connection cost of each role at a place, given the places of the others
    def cost(role, spot, place):
        cell = roles[role]
        total = 0.0
        for pin, choices in cell["pins"].items():
            if choices[0].startswith("@"):
                total += wire(distance(spot, place[choices[0][1:]]))
            else:
                total += BASE_WEIGHT * wire(min(distance(spot, point) for net in choices for point in points(net)))
        for other in cells:
            for pin, choices in other["pins"].items():
                if choices == ["@" + role] and other["role"] != role:
                    total += wire(distance(spot, place[other["role"]]))
        for inst, pin, net in rewires:
            if net == "@" + role:
                total += wire(distance(spot, centre(inst)))
        if cell["type"] == "flop":
            total += wire(min(distance(spot, centre(flop)) for flop in chain_flops[cell["clock"]]))
        return total

    candidates = {}
    for cell in cells:
        kinds = TYPES[cell["type"]][0].split()
        candidates[cell["role"]] = sorted(name for kind in kinds for name in spares.get(kind, []))
        if not candidates[cell["role"]]:
            fail(f"no spare of type {cell['type']}")

    def total(place):
        return sum(cost(role, place[role], place) for role in roles)

    # Coordinate descent: each cell in turn moves to its best free spare,
    # then pairs of one type swap, until nothing improves. It starts from
    # the centre of each cell's base nets and from seeded random draws, and
    # the cheapest result is kept.
    def descend(bound):
        place = {role: centre(name) for role, name in bound.items()}
        for _ in range(100):
            moved = False
            for cell in cells:
                role = cell["role"]
                used = set(bound.values()) - {bound[role]}
                current = cost(role, place[role], place)
                best = min((cost(role, centre(name), place), name) for name in candidates[role] if name not in used)
                if best[0] < current - 1e-6:
                    bound[role], place[role] = best[1], centre(best[1])
                    moved = True
            for first, second in itertools.combinations([c["role"] for c in cells], 2):
                if candidates[first] != candidates[second]:
                    continue
                before = cost(first, place[first], place) + cost(second, place[second], place)
                place[first], place[second] = place[second], place[first]
                after = cost(first, place[first], place) + cost(second, place[second], place)
                if after < before - 1e-6:
                    bound[first], bound[second] = bound[second], bound[first]
                    moved = True
                else:
                    place[first], place[second] = place[second], place[first]
            if not moved:
                break
        return total(place), dict(bound)

    all_anchors = []
    for cell in cells:
        for choices in cell["pins"].values():
            if not choices[0].startswith("@"):
                all_anchors += points(choices[0])
    middle_all = (sum(p[0] for p in all_anchors) / len(all_anchors), sum(p[1] for p in all_anchors) / len(all_anchors))
    starts = []
    bound = {}
    for cell in cells:
        anchors = [point for choices in cell["pins"].values() if not choices[0].startswith("@")
                   for point in points(choices[0])]
        anchors += [centre(inst) for inst, pin, net in rewires if net == "@" + cell["role"]]
        middle = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors)) if anchors else middle_all
        used = set(bound.values())
        bound[cell["role"]] = min((distance(centre(name), middle), name) for name in candidates[cell["role"]]
                                  if name not in used)[1]
    starts.append(bound)
    draw = random.Random(1)
    for _ in range(args.starts):
        bound = {}
        for cell in cells:
            used = set(bound.values())
            bound[cell["role"]] = draw.choice([name for name in candidates[cell["role"]] if name not in used])
        starts.append(bound)
    best_total, bound = min(descend(dict(start)) for start in starts)
    place = {role: centre(name) for role, name in bound.items()}
    print(f"spare_bind: wire estimate {best_total:.1f} um over {len(starts)} starts")

    # each base net is taken at the copy nearest to its cell
    def nearest_net(choices, spot):
        return min((min(distance(spot, point) for point in points(net)), net) for net in choices)[1]

    # flops: nearest leaf of their clock, and a place in a chain of that clock
    # ahead of the nearest flop on the same leaf
    edits, table, changed = [], [], set()
    for cell in cells:
        role, spare = cell["role"], bound[cell["role"]]
        spot = place[role]
        connections = {}
        for pin, choices in cell["pins"].items():
            connections[pin] = (args.prefix + "_" + choices[0][1:]) if choices[0].startswith("@") else nearest_net(choices, spot)
        if cell["type"] == "flop":
            leaves = {}
            for flop in chain_flops[cell["clock"]]:
                leaves.setdefault(pin_net[(flop, "CLK")], []).append(flop)
            leaf = min((min(distance(spot, centre(flop)) for flop in members), net) for net, members in leaves.items())[1]
            successor = min((distance(spot, centre(flop)), flop) for flop in leaves[leaf])[1]
            connections["CLK"] = leaf
            connections["SI"] = pin_net[(successor, "SI")]
            connections["SE"] = pin_net[(successor, "SE")]
            edits.append(f"scan_insert {spare} {successor} {cell['net']}")
            changed.update([pin_net[(successor, "SI")], leaf, pin_net[(successor, "SE")]])
            cell["successor"] = successor
        for pin, net in sorted(connections.items()):
            edits.append(f"connect {spare} {pin} {net}")
            changed.add(net)
        output = TYPES[cell["type"]][2]
        edits.append(f"connect {spare} {output} {cell['net']}")
        changed.add(cell["net"])
        for pin in TYPES[cell["type"]][1]:
            if pin not in connections:
                continue
            changed.add(pin_net[(spare, pin)])
        table.append((role, cell["type"], spare, spot, connections, cell.get("successor", ""), f"{output}={cell['net']}"))
    for inst, pin, net in rewires:
        changed.add(pin_net[(inst, pin)])
        edits.append(f"connect {inst} {pin} {args.prefix}_{net[1:]}")

    with open(args.edits, "w") as channel:
        channel.write("# Edits of the metal-only change, written by eco/spare_bind.py\n")
        for line in edits:
            channel.write(line + "\n")
        channel.write("changed_nets {" + " ".join(sorted(changed)) + "}\n")

    with open(args.table, "w") as channel:
        channel.write("# Binding of the change onto the spare cells, written by eco/spare_bind.py from\n")
        channel.write(f"# {args.patch} and the routed base; x and y are the spare's centre in um\n")
        channel.write("role\ttype\tspare\tx\ty\tinputs\toutput\tscan successor\n")
        for role, cell_type, spare, spot, connections, successor, output in table:
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            channel.write(f"{role}\t{cell_type}\t{spare}\t{spot[0]:.2f}\t{spot[1]:.2f}\t{pins}\t{output}\t{successor or '-'}\n")
    used = {row[2] for row in table}
    print(f"spare_bind: {len(table)} cells bound, {len(changed)} nets changed")
    left = {}
    for kind, names in spares.items():
        left[kind] = len([name for name in names if name not in used])
    print("spare_bind: left by type " + " ".join(f"{kind} {count}" for kind, count in sorted(left.items())))


if __name__ == "__main__":
    main()

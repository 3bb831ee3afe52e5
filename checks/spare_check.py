#!/usr/bin/env python3
"""Spare cells of a layout against the spare plan of the layout settings."""

import argparse
import math
import re
import sys

NON_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")


def fail_exit(message):
    print(f"spare check: FAIL {message}")
    sys.exit(1)


def read_plan(path):
    plan = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        plan[key] = value.split()
    for key in ("prefix", "masters", "tie_of", "max_tie_loads", "clusters", "max_distance", "cluster_span", "share"):
        if key not in plan:
            fail_exit(f"no '{key}' in the plan {path}")
    return plan


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        fail_exit(f"no COMPONENTS in {path}")
    for entry in body.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        status, x, y, orient = (place.groups() if place else ("UNPLACED", 0, 0, "N"))
        components[unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        fail_exit(f"no NETS in {path}")
    for entry in re.split(r";\s*\n", body.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in pins]
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--reference", help="DEF whose spares this one must keep, cell for cell")
    parser.add_argument("--report")
    parser.add_argument("--used", help="binding table of a metal-only change: these spares must be on its nets")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    prefix = plan["prefix"][0]
    masters = dict(zip(plan["masters"][0::2], plan["masters"][1::2]))
    tie_of = dict(zip(plan["tie_of"][0::2], plan["tie_of"][1::2]))
    max_loads = int(plan["max_tie_loads"][0])
    clusters = plan["clusters"]
    max_distance = float(plan["max_distance"][0])
    cluster_span = float(plan["cluster_span"][0])
    share_lo, share_hi = (float(v) for v in plan["share"])
    sizes, lef_pins = read_lef_sizes(args.lefs)
    components, nets = read_def(args.def_file)

    failures = []
    lines = []
    spare_types = [t for t in masters if not t.startswith("tie_")]

    def centre(name):
        master, status, x, y, orient = components[name]
        width, height = sizes[master]
        return x + width / 2.0, y + height / 2.0

    # Clusters and types
    by_type = {t: [] for t in spare_types}
    for cluster in clusters:
        for kind, master in masters.items():
            name = f"{prefix}{cluster}_{kind}"
            if name not in components:
                failures.append(f"{name} is missing")
                continue
            got, status, x, y, orient = components[name]
            if got != master:
                failures.append(f"{name} is {got}, not {master}")
            if status != "FIXED":
                failures.append(f"{name} is {status}, not fixed")
            if kind in by_type:
                by_type[kind].append(name)
    planned = {f"{prefix}{c}_{k}" for c in clusters for k in masters}
    extra = sorted(n for n in components if n.startswith(prefix) and n not in planned)
    if extra:
        failures.append(f"{len(extra)} cells named as spares outside the plan, such as {extra[0]}")

    # Each cluster within its span, on two adjacent rows
    worst_span = 0.0
    for cluster in clusters:
        names = [f"{prefix}{cluster}_{kind}" for kind in masters if f"{prefix}{cluster}_{kind}" in components]
        if not names:
            continue
        boxes = []
        for name in names:
            master, status, x, y, orient = components[name]
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
        span = max(b[2] for b in boxes) - min(b[0] for b in boxes)
        rows = max(b[3] for b in boxes) - min(b[1] for b in boxes)
        worst_span = max(worst_span, span)
        row_height = boxes[0][3] - boxes[0][1]
        if span > cluster_span + 1e-6 or rows > 2 * row_height + 1e-6:
            failures.append(f"cluster {cluster} spans {span:.2f} x {rows:.2f} um, over {cluster_span:g} um "
                            f"or two rows")

    # Against the layout where the spares were made: same master, place,
    # orientation and status for every one
    if args.reference:
        reference, _ = read_def(args.reference)
        made = {n: c for n, c in reference.items() if n.startswith(prefix)}
        if not made:
            failures.append(f"no spares in the reference {args.reference}")
        for name, was in sorted(made.items()):
            now = components.get(name)
            if now is None:
                failures.append(f"{name} of the reference is missing")
            elif now != was:
                failures.append(f"{name} changed from {was[0]} {was[1]} ({was[2]:g}, {was[3]:g}) {was[4]} "
                                f"to {now[0]} {now[1]} ({now[2]:g}, {now[3]:g}) {now[4]}")

    # Connections: spare inputs on their cluster's tie net, outputs open,
    # tie nets driven by their tie cell alone and within the load limit
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    # Spares that a metal-only change uses: each input that the binding names
    # on its net, the others still tied, the output on the change's net
    used = {}
    if args.used:
        for line in open(args.used):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 7 or fields[0] == "role":
                continue
            inputs = dict(item.split("=", 1) for item in fields[5].split())
            output_pin, output_net = fields[6].split("=", 1)
            used[fields[2]] = (inputs, output_pin, output_net)
        if not used:
            failures.append(f"no used spares in {args.used}")
    worst_loads = 0
    for cluster in clusters:
        for level in ("lo", "hi"):
            net = f"{prefix}{cluster}_{level}"
            tie = f"{prefix}{cluster}_tie_{level}"
            pins = nets.get(net)
            if pins is None:
                failures.append(f"tie net {net} is missing")
                continue
            drivers = [(i, p) for i, p in pins if i in components and
                       lef_pins.get(components[i][0], {}).get(p) == "OUTPUT"]
            loads = [(i, p) for i, p in pins if (i, p) not in drivers]
            if len(drivers) != 1 or drivers[0][0] != tie:
                failures.append(f"tie net {net} is driven by {drivers or 'nothing'}, not {tie} alone")
            if len(loads) > max_loads:
                failures.append(f"tie net {net} has {len(loads)} loads, over {max_loads}")
            worst_loads = max(worst_loads, len(loads))
            for inst, pin in loads:
                if not inst.startswith(f"{prefix}{cluster}_"):
                    failures.append(f"tie net {net} reaches {inst}/{pin}, outside its cluster")
        for kind in spare_types:
            name = f"{prefix}{cluster}_{kind}"
            if name not in components:
                continue
            master = components[name][0]
            for pin, direction in lef_pins.get(master, {}).items():
                net = pin_net.get((name, pin))
                if name in used:
                    inputs, output_pin, output_net = used[name]
                    want = inputs.get(pin, f"{prefix}{cluster}_{tie_of[kind]}") if direction == "INPUT" else \
                        output_net if pin == output_pin else None
                    if direction in ("INPUT", "OUTPUT") and net != want:
                        failures.append(f"used spare {name}/{pin} is on {net or 'no net'}, not {want}")
                    continue
                if direction == "INPUT":
                    want = f"{prefix}{cluster}_{tie_of[kind]}"
                    if net != want:
                        failures.append(f"{name}/{pin} is on {net or 'no net'}, not {want}")
                elif direction == "OUTPUT" and net is not None:
                    if len(nets[net]) > 1:
                        failures.append(f"{name}/{pin} drives {net}")

    # Share of the placed standard cells
    placed = [n for n, c in components.items()
              if c[0] in sizes and not NON_CELLS.match(c[0]) and not c[0].startswith("fakeram")]
    spares = sum(len(v) for v in by_type.values())
    ties = sum(1 for n in components if n.startswith(prefix) and components[n][0].startswith("TIE"))
    share = 100.0 * spares / len(placed) if placed else 0.0
    if not share_lo <= share <= share_hi:
        failures.append(f"spares are {share:.2f}% of the placed cells, outside {share_lo:g}% to {share_hi:g}%")

    # Distance from every register to the nearest spare of each type
    # With a change's binding, the figures are those of the spares it left
    # free, reported only: the distance limit is the base's plan
    registers = [n for n, c in components.items() if REGISTER.match(c[0]) and not n.startswith(prefix)]
    by_type = {kind: [n for n in names if n not in used] for kind, names in by_type.items()}
    if not registers:
        failures.append("no registers")
    worst = {}
    for kind, names in by_type.items():
        points = [centre(n) for n in names]
        if not points:
            failures.append(f"no spare of type {kind}")
            continue
        far = (0.0, "")
        beyond = 0
        for register in registers:
            rx, ry = centre(register)
            nearest = min(math.hypot(rx - px, ry - py) for px, py in points)
            if nearest > far[0]:
                far = (nearest, register)
            if nearest > max_distance:
                beyond += 1
        worst[kind] = far
        if beyond and not used:
            failures.append(f"{beyond} registers lie over {max_distance:g} um from a spare {kind}, "
                            f"the farthest {far[1]} at {far[0]:.1f} um")

    lines.append(f"# Generated by checks/spare_check.py from {args.def_file}")
    lines.append(f"clusters {len(clusters)}")
    lines.append(f"placed_cells {len(placed)}")
    lines.append(f"spare_cells {spares}")
    lines.append(f"spare_share_pct {share:.2f}")
    lines.append(f"tie_cells {ties}")
    lines.append(f"registers {len(registers)}")
    lines.append(f"worst_tie_loads {worst_loads}")
    lines.append(f"widest_cluster_um {worst_span:.2f}")
    lines.append(f"reference {args.reference or 'none'}")
    for kind in spare_types:
        lines.append(f"type {kind} {masters[kind]} {len(by_type[kind])}")
    for kind, (distance, register) in worst.items():
        lines.append(f"farthest {kind} {distance:.2f} {register}")
    regions = {}
    for cluster in clusters:
        region = re.sub(r"\d+$", "", cluster)
        regions[region] = regions.get(region, 0) + 1
    for region, count in sorted(regions.items()):
        lines.append(f"region {region} {count}")
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)
    for failure in failures[:20]:
        print(f"spare check: FAIL {failure}")
    if len(failures) > 20:
        print(f"spare check: FAIL {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    far = max(worst.values())
    print(f"spare check: PASS ({len(clusters)} clusters, {spares} spares, {share:.2f}% of {len(placed)} placed cells, "
          f"every register within {far[0]:.1f} um of each type, at most {worst_loads} loads a tie)")


if __name__ == "__main__":
    main()

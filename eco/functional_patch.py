#!/usr/bin/env python3
"""Functional patch of an ECO: the fan-in cones of the changed registers,
copied from the patched copy's synthesis into the routed netlist."""

import argparse
import collections
import fnmatch
import re
import sys

ASSIGN = "assign"
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
NAME = re.compile(r"^[a-z][a-z0-9_]*$")


def fail(message):
    sys.exit(f"functional patch: FAIL {message}")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"x(p\d+|\d+(p\d+)?)f?$", "", base)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        body = text.find(");")
        if not text.lstrip().startswith("module") or body < 0:
            fail(f"{path} does not start with a module")
        for statement in re.finditer(r"[^;]*;", text[body + 2:]):
            chunk = statement.group(0).strip()
            words = chunk.split(None, 1)
            if not words or words[0] in ("wire", "endmodule", "reg", "supply0", "supply1"):
                continue
            if words[0] in ("input", "output"):
                self._declare(words[0], chunk)
            elif words[0] == "assign":
                match = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;$", chunk)
                if not match:
                    fail(f"cannot read {chunk[:80]} in {path}")
                source = net_name(match.group(2))
                if re.match(r"^1'b[01]$", source):
                    source = "constant:" + source[-1]
                name = f"assign:{net_name(match.group(1))}"
                self.instances[name] = (ASSIGN, {"A": source, "Y": net_name(match.group(1))})
            elif words[0] == "endmodule" or chunk.startswith("endmodule"):
                continue
            else:
                match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", chunk, re.S)
                if not match:
                    fail(f"cannot read {chunk[:80]} in {path}")
                master, name = match.group(1), net_name(match.group(2))
                pins = {}
                for pin in PIN.finditer(match.group(3)):
                    value = pin.group(2)
                    if value.startswith("{"):
                        bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                        for position, bit in enumerate(reversed(bits)):
                            pins[f"{pin.group(1)}[{position}]"] = bit
                    elif value:
                        pins[pin.group(1)] = net_name(value)
                self.instances[name] = (master, pins)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            outputs = {"Y"} if master == ASSIGN else directions.get(master)
            if outputs is None:
                fail(f"no LEF gives the pins of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _declare(self, direction, chunk):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", chunk)
        if not match:
            fail(f"cannot read {chunk[:80]}")
        target = self.inputs if direction == "input" else self.outputs
        for name in match.group(5).split(","):
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                target.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                target.append(name)

    def inputs_of(self, name):
        """Input pins and nets of a cell, sorted by pin."""
        pins = self.instances[name][1]
        return sorted((pin, net) for pin, net in pins.items() if self.drivers.get(net) != (name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_sequential(self, name):
        return name.startswith("port") or bool(SEQUENTIAL.match(self.master(name)))

    def data_pins(self, name):
        """Pins whose cones decide a sequential cell's next state."""
        master, pins = self.instances[name]
        if FLOP.match(master):
            return ["D"]
        if master.startswith("ICG"):
            return ["ENA"]
        if master.startswith("fakeram"):
            return sorted(pin for pin in pins if pin not in ("clk", "CLK") and pin in self._inputs_of(name))
        return []

    def _inputs_of(self, name):
        return {pin for pin, net in self.instances[name][1].items() if (name, pin) in self.loads.get(net, [])}


def lef_widths(paths):
    widths = {}
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                widths[master] = float(words[1])
    return widths


def lef_directions(paths):
    outputs = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    return outputs


class Signatures:
    """Structural signature of every net, shared between netlists, so that
    equal cones get equal numbers. Buffers are transparent."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("constant:"):
                memo[current] = self.intern(("constant", current))
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                memo[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                memo[current] = self.intern(("port", current))
                stack.pop()
                continue
            master, pins = netlist.instances[name]
            if netlist.is_sequential(name):
                memo[current] = self.intern(("register", name, pin))
                stack.pop()
                continue
            if TIE.match(master):
                memo[current] = self.intern(("constant", function_of(master)))
                stack.pop()
                continue
            inputs = netlist.inputs_of(name)
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if master == ASSIGN or BUFFER.match(master):
                memo[current] = memo[inputs[0][1]]
            else:
                memo[current] = self.intern((function_of(master), pin) + tuple((p, memo[n]) for p, n in inputs))
            stack.pop()
        return memo[net]


def cone(netlist, nets):
    """Combinational cells behind the nets, up to registers and ports."""
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in seen:
            continue
        name = driver[0]
        if netlist.is_sequential(name):
            continue
        seen.add(name)
        cells.append(name)
        master, pins = netlist.instances[name]
        stack.extend(n for _, n in netlist.inputs_of(name))
    return cells


def clock_driver(netlist, net):
    """Port or cell behind a clock net, through buffers."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return driver
        master, pins = netlist.instances[driver[0]]
        if not (master == ASSIGN or BUFFER.match(master)):
            return driver
        net = pins["A"]
    return None


def domain_of(netlist, name):
    """Clock port behind a sequential cell's clock pin, through buffers and gates."""
    master, pins = netlist.instances[name]
    net = pins.get("CLK") or pins.get("clk")
    for _ in range(64):
        if net is None:
            return "none"
        driver = netlist.drivers.get(net)
        if driver is None:
            return "none"
        if driver[0] == "port":
            return net
        inst_master, inst_pins = netlist.instances[driver[0]]
        net = inst_pins.get("CLK") if inst_master.startswith("ICG") else inst_pins.get("A")
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis of the patched copy")
    parser.add_argument("--old", required=True, help="synthesis of the mainline")
    parser.add_argument("--target", required=True, help="netlist to patch: the routed one, or --old for the estimate")
    parser.add_argument("--changed", help="existing registers whose next state changes")
    parser.add_argument("--prefix", required=True, help="name of the ECO, which prefixes its new cells and nets")
    parser.add_argument("--spare-prefix", default="spare_", help="prefix of the spare cells, which are never reused or removed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", help="edits for the database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    widths = lef_widths(args.lef)
    new = Netlist(args.new, directions)
    old = Netlist(args.old, directions)
    target = Netlist(args.target, directions) if args.target != args.old else old

    # The prefix names every cell and net of the ECO, so nothing of the
    # target may carry it already
    if not NAME.match(args.prefix):
        fail(f"ECO name {args.prefix} is not a lower-case word")
    prefix = args.prefix + "_"
    taken = [name for name in list(target.instances) + list(target.drivers) if name.startswith(prefix)]
    if taken:
        fail(f"{args.target} already has names starting with {prefix}: {taken[:3]}")

    def is_spare(name):
        return name.startswith(args.spare_prefix)

    # Changed registers: the new ones, and the existing ones that the RTL
    # change rewires. Synthesis restructures cones far from the change, so a
    # structural compare of the two syntheses would name thousands.
    patterns = [line.split("#")[0].strip() for line in open(args.changed)] if args.changed else []
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for name in sorted(new.instances):
        if not new.is_sequential(name):
            continue
        if name not in old.instances or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            changed.append(name)
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            fail(f"no register matches {pattern}")
    gone = sorted(name for name in old.instances if old.is_sequential(name) and name not in new.instances)
    if gone:
        fail(f"registers of the mainline are gone from the patched synthesis: {gone[:5]}")
    added_registers = [name for name in changed if name not in target.instances]

    # Target nets through buffers, and an index of its cells by function and inputs
    def source(net):
        for _ in range(256):
            driver = target.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net
            master, pins = target.instances[driver[0]]
            if not (master == ASSIGN or BUFFER.match(master)):
                return net
            net = pins["A"]
        return net

    index = {}
    for name, (master, pins) in target.instances.items():
        if target.is_sequential(name) or master == ASSIGN or BUFFER.match(master) or TIE.match(master):
            continue
        if is_spare(name):
            continue
        outputs = [pin for pin, net in pins.items() if target.drivers.get(net) == (name, pin)]
        inputs = tuple(sorted((pin, source(net)) for pin, net in pins.items() if pin not in outputs))
        for pin in outputs:
            index.setdefault((function_of(master), pin, inputs), pins[pin])

    def port_side(net):
        """An input port that feeds one port buffer is joined after it."""
        loads = target.loads.get(net, [])
        if net in target.inputs and len(loads) == 1 and BUFFER.match(target.master(loads[0][0])):
            return target.instances[loads[0][0]][1]["Y"]
        return net

    # Copy the cones
    edits = []
    new_nets = {}
    created = []
    reused = set()
    mapped = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        return f"{prefix}net_{counter[0]}"

    def map_net(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            if current.startswith("constant:"):
                fail(f"constant {current} in a cone; a tie cell was expected")
            driver = new.drivers.get(current)
            if driver is None:
                fail(f"net {current} of the patched synthesis has no driver")
            name, pin = driver
            if name == "port":
                if current not in target.inputs:
                    fail(f"port {current} is not an input of {args.target}")
                mapped[current] = port_side(current)
                stack.pop()
                continue
            master, pins = new.instances[name]
            if new.is_sequential(name):
                if name in target.instances:
                    target_net = target.instances[name][1].get(pin)
                    if target_net is None:
                        fail(f"{name}/{pin} is not connected in {args.target}")
                    mapped[current] = target_net
                else:
                    mapped[current] = new_nets.setdefault((name, pin), fresh_net())
                stack.pop()
                continue
            if master == ASSIGN or BUFFER.match(master):
                if pins["A"] not in mapped:
                    stack.append(pins["A"])
                    continue
                mapped[current] = mapped[pins["A"]]
                stack.pop()
                continue
            inputs = new.inputs_of(name)
            waiting = [n for _, n in inputs if n not in mapped]
            if waiting:
                stack.extend(waiting)
                continue
            key = (function_of(master), pin, tuple((p, source(mapped[n])) for p, n in inputs))
            if not TIE.match(master) and key in index and not index[key].startswith(prefix):
                mapped[current] = index[key]
                reused.add(target.drivers[index[key]][0])
                stack.pop()
                continue
            cell = f"{prefix}{len(created) + 1}"
            created.append((cell, master, name))
            output = fresh_net()
            edits.append(("inst", cell, master))
            edits.append(("net", output))
            edits.append(("connect", cell, pin, output))
            for p, n in inputs:
                edits.append(("connect", cell, p, mapped[n]))
            index[key] = output
            mapped[current] = output
            stack.pop()
        return mapped[net]

    # The database keeps the brackets of synthesis names escaped, so the new
    # registers are created under such names too
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    # New sequential cells first, so that their outputs have names
    for name in added_registers:
        master, pins = new.instances[name]
        if FLOP.match(master):
            drive_match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$", master)
            if not drive_match:
                fail(f"new register {name} is a {master}, which has no scan twin")
            edits.append(("inst", name, f"SDFHx{drive_match.group(1)}_ASAP7_75t_{drive_match.group(2)}"))
            output_pin = "QN"
        elif master.startswith("ICG"):
            edits.append(("inst", name, master))
            output_pin = "GCLK"
        else:
            fail(f"new sequential cell {name} is a {master}")
        out_net = new_nets.setdefault((name, output_pin), fresh_net())
        edits.append(("net", out_net))
        edits.append(("connect", name, output_pin, out_net))
        mapped_key = pins.get(output_pin)
        if mapped_key:
            mapped[mapped_key] = out_net

    # Data cones, then clocks and scan of the new cells
    disconnected = []
    for name in changed:
        master, pins = new.instances[name]
        for pin in new.data_pins(name):
            net = map_net(pins[pin])
            if name in target.instances:
                old_net = target.instances[name][1].get(pin)
                if old_net == net:
                    continue
                edits.append(("disconnect", name, pin))
                disconnected.append((name, pin, old_net))
            edits.append(("connect", name, pin, net))
    # A register behind a new gate takes the gate's output, one behind a gate
    # of the target joins that gate's tree, and any other the free tree of
    # its clock
    clocks = []
    for name in added_registers:
        master, pins = new.instances[name]
        driver = clock_driver(new, pins.get("CLK"))
        domain = domain_of(new, name)
        if domain == "none":
            fail(f"new register {name} has no clock port behind it")
        if driver and driver[0] in added_registers:
            edits.append(("connect", name, "CLK", new_nets[driver]))
            clocks.append((name, f"gated by new {driver[0]}"))
        elif driver and driver[0] != "port" and new.master(driver[0]).startswith("ICG"):
            if driver[0] not in target.instances:
                fail(f"gate {driver[0]} of new register {name} is not in {args.target}")
            edits.append(("gated_clock", name, "CLK", driver[0]))
            clocks.append((name, f"gated by {driver[0]}"))
        else:
            edits.append(("clock", name, "CLK", domain))
            clocks.append((name, domain))
        edits.append(("scan_enable", name, "SE"))
        if FLOP.match(master):
            edits.append(("scan", name, domain_of(new, name)))

    # Sweep: cells of the target whose outputs nothing reads any more
    cut = {(name, pin) for name, pin, _ in disconnected}
    used = set(mapped.values())
    dead = set()
    candidates = [net for _, _, net in disconnected]
    while candidates:
        net = candidates.pop()
        driver = target.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        name = driver[0]
        if target.is_sequential(name) or name in reused or is_spare(name):
            continue
        master, pins = target.instances[name]
        outputs = [pin for pin, n in pins.items() if target.drivers.get(n) == (name, pin)]
        alive = False
        for pin in outputs:
            output = pins[pin]
            loads = [load for load in target.loads.get(output, []) if load[0] not in dead and load not in cut]
            if loads or output in target.outputs or output in used:
                alive = True
        if alive:
            continue
        dead.add(name)
        candidates.extend(n for pin, n in pins.items() if pin not in outputs)
    for name in sorted(dead):
        edits.append(("remove", name))

    # Nets whose pins change: new ones, inputs of new cells, and nets of
    # removed or rewired pins
    touched = set()
    for edit in edits:
        if edit[0] == "connect":
            touched.add(edit[3])
        elif edit[0] == "net":
            touched.add(edit[1])
    for name in dead:
        touched.update(target.instances[name][1].values())
    touched.update(net for _, _, net in disconnected)
    existing_touched = sorted(net for net in touched if not net.startswith(prefix))

    # Report
    by_domain = collections.Counter()
    for name in changed:
        by_domain[domain_of(new, name)] += 1
    cone_sets = collections.defaultdict(set)
    for name in changed:
        cone_sets[domain_of(new, name)].update(cone(new, [new.instances[name][1][pin] for pin in new.data_pins(name)]))
    cone_cells = {domain: len(cells) for domain, cells in cone_sets.items()}
    added_by_domain = collections.Counter()
    for cell, master, origin in created:
        domains = [domain for domain, cells in cone_sets.items() if origin in cells]
        added_by_domain["+".join(sorted(domains)) or "none"] += 1
    added_width = sum(widths.get(master, 0) for _, master, _ in created)
    added_width += sum(widths.get(master, 0) for edit in edits if edit[0] == "inst" for master in [edit[2]]
                       if edit[1] in added_registers)
    with open(args.report, "w") as report:
        report.write(f"# functional patch of {args.target} from {args.new}\n")
        report.write(f"changed_registers {len(changed)}\n")
        for domain, count in sorted(by_domain.items()):
            report.write(f"changed_registers_{domain} {count}\n")
        report.write(f"new_registers {len(added_registers)}\n")
        report.write(f"cells_added {len(created) + len(added_registers)}\n")
        report.write(f"cells_added_logic {len(created)}\n")
        report.write(f"cells_reused {len(reused)}\n")
        report.write(f"cells_removed {len(dead)}\n")
        report.write(f"nets_touched {len(touched)}\n")
        report.write(f"existing_nets_touched {len(existing_touched)}\n")
        for domain, count in sorted(cone_cells.items()):
            report.write(f"cone_cells_{domain} {count}\n")
        for domain, count in sorted(added_by_domain.items()):
            report.write(f"cells_added_logic_{domain} {count}\n")
        report.write(f"added_width_um {added_width:.3f}\n")
        report.write(f"removed_width_um {sum(widths.get(target.master(name), 0) for name in dead):.3f}\n")
        report.write("\n# changed registers\n")
        for name in changed:
            state = "new" if name in added_registers else "rewired"
            report.write(f"{state} {name} {new.master(name)} {domain_of(new, name)}\n")
        report.write("\n# added cells: name, master, cell of the patched synthesis\n")
        for cell, master, origin in created:
            report.write(f"added {cell} {master} {origin}\n")
        report.write("\n# removed cells\n")
        for name in sorted(dead):
            report.write(f"removed {name} {target.master(name)}\n")
        report.write("\n# clocks of the new registers\n")
        for name, clock in clocks:
            report.write(f"clock {name} {clock}\n")

    if args.tcl:
        def quote(text):
            return "{" + text + "}"
        with open(args.tcl, "w") as tcl:
            tcl.write(f"# Generated by eco/functional_patch.py from {args.new} and {args.target}\n")
            added = set(added_registers)
            for edit in edits:
                words = [database_name(edit[1]) if edit[1] in added else edit[1]] + list(edit[2:])
                tcl.write("eco_" + edit[0] + " " + " ".join(quote(str(word)) for word in words) + "\n")

    print(f"functional patch: {len(changed)} changed registers ({len(added_registers)} new), "
          f"{len(created) + len(added_registers)} cells added, {len(reused)} reused, {len(dead)} removed, "
          f"{len(existing_touched)} existing nets touched")


if __name__ == "__main__":
    main()

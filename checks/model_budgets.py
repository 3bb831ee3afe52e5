#!/usr/bin/env python3
# Port budgets of the hand-off timing models, and their agreement with the flat block
#
# Usage: python3 checks/model_budgets.py [HANDOFF_DIR [REPORTS_DIR]]
# MODEL_STREAM_HOLD_MIN (ps) sets the least hold slack of the stream inputs in
# every model; the compact derivative asks for 5 ps

import fnmatch
import math
import os
import re
import sys
from pathlib import Path

handoff = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/handoff")
reports = Path(sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports")

STREAM_HOLD_MIN = float(os.environ.get("MODEL_STREAM_HOLD_MIN") or 0.0)

# Specification's clocks and port budgets, in ps and fF
PERIODS = {"clk": 833.0, "pclk": 10000.0}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
INTERFACES = [
    ("stream in", "clk", "input", ["s_axis_*", "m_axis_tready"], 350.0, 0.0),
    ("stream out", "clk", "output", ["s_axis_tready", "m_axis_*"], 380.0, 4.0),
    ("APB in", "pclk", "input", ["apb_*"], 5000.0, 0.0),
    ("APB out", "pclk", "output", ["apb_*"], 5000.0, 10.0),
]
# Ports without a budget: clocks, the asynchronous resets, and scan, which the
# functional modes hold off
UNBUDGETED = ["clk", "pclk", "rst_n", "prst_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"]

MODELS = [("func", "ss", "slow"), ("func", "ff", "fast"), ("func_aged", "ss", "slow"), ("func_aged", "ff", "fast")]

# The model may count from another register than the flat timing does, but
# never from one outside its own clock tree, so it may lie below the flat
# slack by the tree's spread and above it by rounding only
ROUNDING = 1.0

failures = []


def fail(message):
    failures.append(message)
    print(f"model budgets: FAIL {message}")


# Liberty reader: groups, simple and complex attributes
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text, path):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while (token := take()) != ";":
                    value.append(token)
                group.attrs[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while (token := take()) != ")":
                    if token != ",":
                        args.append(token.strip('"'))
                after = take()
                if after == "{":
                    group.groups.append(group_body(Group(name, args)))
                elif after == ";":
                    group.attrs.setdefault(name, []).append(args)
                else:
                    raise ValueError(f"{path}: '{after}' after {name}(...)")
            else:
                raise ValueError(f"{path}: '{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise ValueError(f"{path}: no library group")
    name = take()
    take()
    if take() != "{":
        raise ValueError(f"{path}: library without a body")
    return group_body(Group("library", [name.strip('"')]))


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_value(table, templates, transition, load):
    """Interpolate a table at an input transition and an output load."""
    template = templates.get(table.args[0]) if table.args else None
    rows = [numbers(row) for row in table.attrs["values"][0]]
    axes = []
    for number in (1, 2):
        variable = (template.attrs.get(f"variable_{number}") if template else None)
        index = table.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
        if variable is None:
            break
        if index is None:
            raise ValueError(f"table {table.kind} has no index_{number}")
        point = load if "capacitance" in variable else transition
        axes.append((numbers(index[0][0]), point))
    if not axes:
        return rows[0][0]

    def locate(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = next((i for i in range(1, len(index)) if index[i] >= point), len(index) - 1)
        lower = upper - 1
        return lower, upper, (point - index[lower]) / (index[upper] - index[lower])

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, fraction = locate(*axes[0])
        return values[low] + fraction * (values[high] - values[low])
    low1, high1, fraction1 = locate(*axes[0])
    low2, high2, fraction2 = locate(*axes[1])
    near = rows[low1][low2] + fraction2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + fraction2 * (rows[high1][high2] - rows[high1][low2])
    return near + fraction1 * (far - near)


def read_flat(path):
    slacks = {}
    if not path.is_file():
        fail(f"no port report {path}")
        return slacks
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"{path.name}: unread line '{line}'")
            continue
        values = []
        for field in fields[2:]:
            try:
                values.append(math.inf if field == "INF" else float(field))
            except ValueError:
                fail(f"{path.name}: unread slack '{field}' at {fields[0]}")
                values.append(math.nan)
        slacks[fields[0]] = tuple(values)
    if not slacks:
        fail(f"{path.name} lists no port")
    return slacks


def interface_of(port, direction):
    for interface in INTERFACES:
        if direction == interface[2] and any(fnmatch.fnmatchcase(port, pattern) for pattern in interface[3]):
            return interface
    return None


def check_model(mode, corner, session):
    path = handoff / f"calambac_dict_{mode}_{corner}.lib"
    if not path.is_file():
        fail(f"no model {path}")
        return
    text = path.read_text()
    if "Early times stand in the groups with an sdf_cond" not in text:
        fail(f"{path.name} does not say which arcs hold its early times")
        return
    try:
        library = parse(text, path.name)
    except (ValueError, IndexError) as error:
        fail(f"{path.name} could not be read: {error}")
        return
    templates = {group.args[0]: group for group in library.each("lu_table_template")}
    cells = library.each("cell")
    if len(cells) != 1:
        fail(f"{path.name} has {len(cells)} cells, not one")
        return
    pins = {}
    for pin in cells[0].each("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].each("bus"):
        for pin in bus.each("pin"):
            pins[pin.args[0]] = pin

    flat = read_flat(reports / f"handoff_ports_{mode}_{session}.txt")
    label = f"{mode} {corner.upper()}"

    # The clock tree spread that the budgets count from
    trees = {}
    for clock in PERIODS:
        found = {}
        for timing in pins.get(clock, Group("pin", [])).each("timing"):
            kind = timing.attrs.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found[kind] = table_value(timing.each("cell_rise")[0], templates, 0.0, 0.0)
        if len(found) != 2:
            fail(f"{label}: {clock} has no clock tree path in the model")
            return
        trees[clock] = (found["min_clock_tree_path"], found["max_clock_tree_path"])
        print(f"{label} {clock} tree {trees[clock][0]:.1f} to {trees[clock][1]:.1f} ps")

    rows = {interface[0]: [] for interface in INTERFACES}
    unbudgeted = []
    for name, pin in sorted(pins.items()):
        direction = pin.attrs.get("direction")
        interface = interface_of(name, direction)
        if interface is None:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in UNBUDGETED):
                unbudgeted.append(name)
            else:
                fail(f"{label}: port {name} ({direction}) belongs to no interface")
            continue
        title, clock, _, _, delay, load = interface
        period = PERIODS[clock]
        early, late = trees[clock]
        arcs = {}
        for timing in pin.each("timing"):
            kind = timing.attrs.get("timing_type")
            if timing.attrs.get("related_pin") != clock:
                fail(f"{label}: {name} has a {kind} arc to {timing.attrs.get('related_pin')}, not to {clock}")
                continue
            tables = [group for group in timing.groups if group.kind in (
                "rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if kind in ("setup_rising", "hold_rising"):
                key = kind.split("_")[0]
            elif kind == "rising_edge":
                key = "early" if "sdf_cond" in timing.attrs else "late"
            else:
                fail(f"{label}: {name} has a {kind} arc, which the check does not read")
                continue
            total = load + float(pin.attrs.get("capacitance", 0.0))
            values = [table_value(table, templates, 0.0, total) for table in tables]
            if not values:
                fail(f"{label}: {name} has a {kind} arc without tables")
                continue
            arcs[key] = (max(values) if key != "early" else min(values))
        flat_setup, flat_hold = flat.get(name, (math.nan, math.nan))
        if not arcs:
            if math.isinf(flat_setup) and math.isinf(flat_hold):
                rows[title].append((name, None))
            else:
                fail(f"{label}: {name} has no arc, but the flat block times it")
            continue
        if direction == "input":
            if set(arcs) != {"setup", "hold"}:
                fail(f"{label}: {name} lacks a setup or hold arc to {clock}")
                continue
            setup = period - SETUP_UNCERTAINTY - delay - arcs["setup"] - late
            hold = early - arcs["hold"] - HOLD_UNCERTAINTY
        else:
            if set(arcs) != {"late", "early"}:
                fail(f"{label}: {name} lacks a latest or earliest clock-to-output arc")
                continue
            setup = period - SETUP_UNCERTAINTY - delay - arcs["late"] + early
            hold = arcs["early"] - late - HOLD_UNCERTAINTY
        rows[title].append((name, (arcs, setup, hold, flat_setup, flat_hold)))

        # Agreement with the flat block
        spread = late - early
        for check, model, flat_slack in (("setup", setup, flat_setup), ("hold", hold, flat_hold)):
            if math.isnan(flat_slack) or math.isinf(flat_slack):
                fail(f"{label}: {name} has a {check} arc, but no {check} slack in the flat block")
            elif model > flat_slack + ROUNDING:
                fail(f"{label}: {name} {check} slack {model:.1f} ps from the model is above the flat block's {flat_slack:.1f} ps")
            elif model < flat_slack - spread - ROUNDING:
                fail(f"{label}: {name} {check} slack {model:.1f} ps from the model is more than the clock tree's "
                     f"{spread:.1f} ps below the flat block's {flat_slack:.1f} ps")

    # Per interface: the arcs' range, the worst slack of model and flat, and the verdict
    for title, clock, direction, _, delay, load in INTERFACES:
        timed = [row for row in rows[title] if row[1] is not None]
        untimed = [row[0] for row in rows[title] if row[1] is None]
        if not timed:
            fail(f"{label}: no {title} port has an arc")
            continue
        keys = ("setup", "hold") if direction == "input" else ("late", "early")
        ranges = []
        for key in keys:
            values = [row[1][0][key] for row in timed]
            ranges.append(f"{key} {min(values):.1f} to {max(values):.1f}")
        worst_setup = min(timed, key=lambda row: row[1][1])
        worst_hold = min(timed, key=lambda row: row[1][2])
        flat_setup = min(row[1][3] for row in timed)
        flat_hold = min(row[1][4] for row in timed)
        gap = max(max(row[1][3] - row[1][1], row[1][4] - row[1][2]) for row in timed)
        print(f"{label} {title}: {len(timed)} ports, arcs {', '.join(ranges)} ps; "
              f"setup slack {worst_setup[1][1]:+.1f} ({worst_setup[0]}), flat {flat_setup:+.1f}; "
              f"hold slack {worst_hold[1][2]:+.1f} ({worst_hold[0]}), flat {flat_hold:+.1f}; "
              f"model below flat by at most {gap:.1f}"
              + (f"; no path at {len(untimed)} ports, as in the flat block ({', '.join(untimed)})" if untimed else ""))
        if worst_setup[1][1] < 0:
            fail(f"{label}: {title} misses setup by {-worst_setup[1][1]:.1f} ps at {worst_setup[0]}")
        if worst_hold[1][2] < 0:
            fail(f"{label}: {title} misses hold by {-worst_hold[1][2]:.1f} ps at {worst_hold[0]}")
        if title == "stream in" and worst_hold[1][2] < STREAM_HOLD_MIN:
            fail(f"{label}: {title} hold slack {worst_hold[1][2]:+.1f} ps at {worst_hold[0]}, "
                 f"under the {STREAM_HOLD_MIN:+.1f} ps asked of the model")
    print(f"{label}: not budgeted {len(unbudgeted)} ports (clocks, resets, scan)")


for mode, corner, session in MODELS:
    check_model(mode, corner, session)

if failures:
    print(f"model budgets: FAIL, {len(failures)} failures")
    sys.exit(1)
print("model budgets: PASS (func and func_aged at SS and FF)")

#!/usr/bin/env python3
"""Register census: flops by unit and enable class, with each enable's duty on the workload.

The census netlist comes from the release's synthesis with every register
enable turned into a clock gate, so that each distinct enable shows up as one
gate instance. The workload bench runs on that netlist with a gate model that
counts, for every gate, the clk edges on which its enable was high.
"""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

GATE_MODEL = """// Clock gate model of the register census: counts enabled edges
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;
  longint unsigned edges;
  longint unsigned enabled;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  always @(posedge CLK) begin
    edges <= edges + 1;
    if (enable_latch) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("census gate %m %0d %0d", enabled, edges);
  end

endmodule
"""

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit("register census: " + message)


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def read_gates(netlist):
    """Every clock gate's instance name, with its clock and gated clock nets."""
    gates = {}
    current = None
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match:
            current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        if current:
            for pin, net in PIN.findall(line):
                current[2][pin] = net.strip()
            if line.strip() == ");":
                cell, name, pins = current
                if cell.startswith("ICG"):
                    gates[name] = pins
                current = None
    return gates


def run_bench(work, netlist):
    build = os.environ.get("BENCH_BUILD_RUN")
    if not build:
        fail("BENCH_BUILD_RUN is not set (run it through make census)")
    design = json.load(open("design.json"))
    bench = design["bench"]
    subprocess.run(["python3", "checks/cell_models.py", os.path.join(work, "cells")], check=True,
                   stdout=subprocess.DEVNULL)
    # The census model takes the place of the project's clock gate model
    cells = [line.strip() for line in open(os.path.join(work, "cells", "cells.f"))
             if line.strip() and not line.strip().endswith("ICGx1_ASAP7_75t_L.sv")]
    model = os.path.join(work, "census_gate.sv")
    with open(model, "w") as out:
        out.write(GATE_MODEL)
    files = cells + [model, netlist] + bench["files"]
    with open(os.path.join(work, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    command = build.split() + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "--x-initial", "unique", "--x-assign", "unique",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "8", "--output-split-cfuncs", "1000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
        "--top-module", bench["top"], "-f", os.path.join(work, "files.f"),
        "--Mdir", os.path.join(work, "obj"), "-o", "simv"]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail("the bench did not build on the census netlist (see %s/build.log)" % work)
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(work, "obj", "simv"), "+test=workload", "+period_ns=%s" % period],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = open(os.path.join(work, "run.log")).read()
    if result.returncode or "BENCH PASS" not in text:
        fail("the workload did not pass on the census netlist (see %s/run.log)" % work)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of the census synthesis")
    parser.add_argument("--power", help="instance power table of a sign-off run, for the estimate")
    parser.add_argument("--record", help="register record of the netlist that the power table measured")
    args = parser.parse_args()

    netlist = os.path.join(args.work, "census.v")
    record = os.path.join(args.work, "registers.tsv")
    for path in (netlist, record):
        if not os.path.isfile(path):
            fail("no " + path)

    text = run_bench(args.work, netlist)
    duty = {}
    for match in re.finditer(r"^census gate (\S+) (\d+) (\d+)$", text, re.M):
        scope = match.group(1).split(".", 2)[2]
        duty[scope] = int(match.group(2))
    # Gates behind a unit gate see only its edges, so every duty counts clk edges
    cycles = max(duty.values(), default=0)
    for match in re.finditer(r"^census gate \S+ \d+ (\d+)$", text, re.M):
        cycles = max(cycles, int(match.group(1)))
    if not cycles:
        fail("the workload counted no clk edge")
    gates = read_gates(netlist)
    if not gates:
        fail("no clock gate in " + netlist)

    # Gate of every flop, and the gate that clocks each gate
    behind = {}
    kept = 0
    for line in open(record):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail("unparsed register record line: " + line.strip())
        source, fate, instance, pin, polarity, detail = fields
        if fate != "kept":
            continue
        kept += 1
        gate = detail[len("behind the clock gate "):] if detail.startswith("behind the clock gate ") else None
        behind[source] = gate
    gated_clock = {pins["GCLK"]: name for name, pins in gates.items()}
    parent = {name: gated_clock.get(pins["CLK"]) for name, pins in gates.items()}

    def lookup(gate):
        if gate not in duty:
            fail("no count for gate " + gate)
        return duty[gate], cycles

    unit_gates = {name for name in gates if name.endswith("u_clock_gate.u_cell")}
    rows = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(list)
    for source, gate in behind.items():
        unit = unit_of(source)
        register = re.sub(r"\[\d+\]$", "", source)
        if gate is None:
            rows[unit]["every cycle"] += 1
            continue
        chain = []
        while gate:
            chain.append(gate)
            gate = parent.get(gate)
        own = [g for g in chain if g not in unit_gates]
        if not own:
            rows[unit]["unit gate only"] += 1
            groups[(unit, chain[0])].append(register)
            continue
        enabled, edges = lookup(own[0])
        unit_enabled, unit_edges = lookup(chain[-1])
        share = enabled / edges if edges else 0.0
        if enabled == 0:
            rows[unit]["reset only or idle"] += 1
        else:
            rows[unit]["behind an enable"] += 1
        groups[(unit, own[0])].append(register)

    print("# Register census of %s on the workload (generated by flow/register_census.py)" % netlist)
    print("unit\tflops\tevery cycle\tunit gate only\tbehind an enable\treset only or idle")
    total = collections.Counter()
    for unit in sorted(rows):
        row = rows[unit]
        count = sum(row.values())
        total += row
        print("%s\t%d\t%d\t%d\t%d\t%d" % (unit, count, row["every cycle"], row["unit gate only"],
                                          row["behind an enable"], row["reset only or idle"]))
    print("total\t%d\t%d\t%d\t%d\t%d" % (sum(total.values()), total["every cycle"], total["unit gate only"],
                                         total["behind an enable"], total["reset only or idle"]))
    # Estimate from a sign-off power table: a flop's power is taken to follow
    # the clk edges that reach it, which overstates the saving by its data
    # switching. The tree is left out.
    power = {}
    unit_gate_of = {}
    if args.power:
        if not args.record:
            fail("--power needs --record, the register record of the same netlist")
        instance_of = {}
        for line in open(args.record):
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) == 6 and fields[1] == "kept":
                instance_of[fields[0]] = fields[2]
                if fields[5].startswith("behind the clock gate "):
                    unit_gate_of[fields[0]] = fields[5][len("behind the clock gate "):]
        by_instance = {}
        for line in open(args.power):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "instance":
                by_instance[fields[0].replace("\\", "")] = float(fields[5])
        for source in behind:
            instance = instance_of.get(source)
            if instance is None or instance not in by_instance:
                fail("no power for register " + source)
            power[source] = by_instance[instance]

    registers = collections.defaultdict(lambda: {"bits": 0, "gates": set(), "enabled": 0.0, "unit": 0.0,
                                                 "power": 0.0, "saving": 0.0})
    for source, gate in behind.items():
        name = re.sub(r"(\[\d+\])+$", "", source)
        entry = registers[name]
        entry["bits"] += 1
        chain = []
        while gate:
            chain.append(gate)
            gate = parent.get(gate)
        own = [g for g in chain if g not in unit_gates]
        # The census netlist folds a unit's enable into each register's own
        # gate, so the unit gate of a register is taken from the measured record.
        if source in unit_gate_of:
            unit_share = lookup(unit_gate_of[source])[0] / cycles
        else:
            unit_share = lookup(chain[-1])[0] / cycles if chain and chain[-1] in unit_gates else 1.0
        own_share = lookup(own[0])[0] / cycles if own else unit_share
        if own:
            entry["gates"].add(own[0])
        entry["enabled"] += own_share
        entry["unit"] += unit_share
        own_share = min(own_share, unit_share)
        if power:
            entry["power"] += power[source]
            entry["saving"] += power[source] * (unit_share - own_share) / unit_share if unit_share else 0.0

    print()
    print("register\tbits\tenables\tclocked share now\tenable duty\tpower now (uW)\tsaving (uW)")
    saving = 0.0
    for name, entry in sorted(registers.items(), key=lambda item: -item[1]["saving"] - item[1]["bits"] * 1e-9):
        bits = entry["bits"]
        saving += entry["saving"]
        print("%s\t%d\t%d\t%.3f\t%.3f\t%.1f\t%.1f" % (name, bits, len(entry["gates"]), entry["unit"] / bits,
                                                    entry["enabled"] / bits, entry["power"] * 1e6,
                                                    entry["saving"] * 1e6))
    print("total\t%d\t\t\t\t%.1f\t%.1f" % (sum(e["bits"] for e in registers.values()),
                                            sum(e["power"] for e in registers.values()) * 1e6, saving * 1e6))
    print("cycles\t%d" % cycles)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the wires that the scratch session drew for the changed nets as
wire-encoder commands, so that they go into the connected database itself
and every other object of the base keeps its order and content."""

import re
import sys


def net_entries(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"metal_wires: {path} has no NETS section")
    entries = {}
    for entry in re.split(r"(?m)^(?=    - )", match.group(1)):
        if entry.strip():
            entries[entry.split()[1]] = entry
    return entries


def tcl_word(text):
    return "{" + text + "}"


def encode(name, entry):
    if "+ ROUTED" not in entry:
        return []
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    routing = re.split(r"\s\+ (?!ROUTED)", routing)[0].rstrip().rstrip(";")
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    lines = [f"set net [$block findNet {tcl_word(name)}]",
             "if {$net eq \"NULL\" || [$net getWire] ne \"NULL\"} { error \"metal wires: net " + name + " is missing or routed\" }",
             "$encoder begin [odb::dbWire_create $net]"]
    position = 0
    last = None
    new_path = True
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW":
            new_path = True
            position += 1
        elif new_path:
            lines.append(f"$encoder newPath [layer {token}] ROUTED")
            new_path = False
            last = None
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                sys.exit(f"metal_wires: {name}: bad point {' '.join(values)}")
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            last = (x, y)
            lines.append(f"$encoder addPoint {x} {y}" + (f" {values[2]}" if len(values) == 3 else ""))
            position = end + 1
        elif token == "RECT":
            values = tokens[position + 2:position + 6]
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                sys.exit(f"metal_wires: {name}: bad RECT")
            lines.append("$encoder addRect " + " ".join(values))
            position += 7
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"metal_wires: {name}: {token} is not handled")
        else:
            lines.append(f"via $encoder {token}")
            position += 1
    lines.append("$encoder end")
    return lines


def main():
    scratch_path, changed_path, out_path = sys.argv[1:4]
    entries = net_entries(scratch_path)
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    lines = ["# Wires of the changed nets from the scratch session, written by eco/metal_wires.py",
             "set block [ord::get_db_block]",
             "set tech [[ord::get_db] getTech]",
             "set encoder [odb::dbWireEncoder]",
             "proc layer {name} {",
             "  set layer [$::tech findLayer $name]",
             "  if {$layer eq \"NULL\"} { error \"metal wires: no layer $name\" }",
             "  return $layer",
             "}",
             "proc via {encoder name} {",
             "  set via [$::tech findVia $name]",
             "  if {$via ne \"NULL\"} { $encoder addTechVia $via; return }",
             "  set via [$::block findVia $name]",
             "  if {$via eq \"NULL\"} { error \"metal wires: no via $name\" }",
             "  $encoder addVia $via",
             "}"]
    routed = 0
    for name in changed:
        key = name if name in entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in entries:
            sys.exit(f"metal_wires: changed net {name} is not in {scratch_path}")
        encoded = encode(name, entries[key])
        if encoded:
            lines += encoded
            routed += 1
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"metal_wires: {routed} of {len(changed)} changed nets have wires")


if __name__ == "__main__":
    main()

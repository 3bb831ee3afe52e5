#!/usr/bin/env python3
"""Puts the wires that the scratch session drew for the changed nets into the
connected layout, whose other nets keep the base's wires unchanged."""

import re
import sys


def net_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"metal_splice: {path} has no NETS section")
    return match


def entries(body):
    found = {}
    for entry in re.split(r"(?m)^(?=    - )", body):
        if entry.strip():
            found[entry.split()[1]] = entry
    return found


def pins(entry):
    head = re.split(r"\+ ", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    connected_path, scratch_path, changed_path, out_path = sys.argv[1:5]
    connected = open(connected_path).read()
    scratch = open(scratch_path).read()
    changed = [line.strip() for line in open(changed_path) if line.strip()]

    section = net_section(connected, connected_path)
    base_entries = entries(section.group(2))
    routed_entries = entries(net_section(scratch, scratch_path).group(2))

    spliced = 0
    for name in changed:
        key = name if name in base_entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in base_entries or key not in routed_entries:
            sys.exit(f"metal_splice: net {name} is missing from one of the layouts")
        if pins(base_entries[key]) != pins(routed_entries[key]):
            sys.exit(f"metal_splice: net {name} has other pins in the scratch session")
        if "ROUTED" in base_entries[key]:
            sys.exit(f"metal_splice: net {name} still has wires in {connected_path}")
        if "ROUTED" not in routed_entries[key] and len(pins(routed_entries[key])) > 1:
            sys.exit(f"metal_splice: net {name} has no wires in {scratch_path}")
        base_entries[key] = routed_entries[key]
        spliced += 1

    body = "".join(base_entries.values())
    result = connected[:section.start(2)] + body + connected[section.end(2):]
    open(out_path, "w").write(result)
    print(f"metal_splice: {spliced} nets take the scratch session's wires, {len(base_entries) - spliced} keep the base's")


if __name__ == "__main__":
    main()

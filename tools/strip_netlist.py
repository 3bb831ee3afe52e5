#!/usr/bin/env python3
"""Copy a layout netlist for the equivalence check: drop the given output
ports (they stay as wires) and the physical-only tap cells."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_netlist.py IN OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_netlist: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_netlist: no port {port} in {source}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"strip_netlist: no single output declaration of {port} in {source}")
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    text, taps = re.subn(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"strip_netlist: {len(ports)} ports and {taps} tap cells left out")


if __name__ == "__main__":
    main()

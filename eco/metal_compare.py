#!/usr/bin/env python3
"""Compares the ECO's DEF with the base's and the scratch session's: every
changed net carries the wires that the scratch session drew, every other net
is the base's entry as it was, and every other section is unchanged."""

import re
import sys


def sections(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"metal_compare: {path} has no NETS section")
    entries = {}
    for entry in re.split(r"(?m)^(?=    - )", match.group(1)):
        if entry.strip():
            entries[entry.split()[1]] = entry
    rest = text[:match.start()] + text[match.end():]
    rest = re.sub(r"^NETS \d+ ;\n", "", rest, flags=re.M)
    return entries, rest


def main():
    base_path, scratch_path, final_path, changed_path = sys.argv[1:5]
    base, base_rest = sections(base_path)
    scratch, _ = sections(scratch_path)
    final, final_rest = sections(final_path)
    changed = set()
    for line in open(changed_path):
        if line.strip():
            name = line.strip()
            changed.add(name if name in final else name.replace("[", "\\[").replace("]", "\\]"))

    faults = []
    if base_rest != final_rest:
        faults.append("a section other than NETS differs from the base")
    for name, entry in final.items():
        if name in changed:
            if entry != scratch.get(name):
                faults.append(f"changed net {name} differs from the scratch session's")
        elif entry != base.get(name):
            faults.append(f"net {name} differs from the base")
    for name in base:
        if name not in final:
            faults.append(f"net {name} of the base is gone")
    for name in changed:
        if name not in final:
            faults.append(f"changed net {name} is missing")
    for fault in faults[:20]:
        print(f"metal compare: FAIL {fault}")
    if faults:
        sys.exit(f"metal compare: {len(faults)} differences")
    print(f"metal compare: PASS, {len(changed)} changed nets as routed, {len(final) - len(changed)} nets and every "
          f"other section as in the base")


if __name__ == "__main__":
    main()

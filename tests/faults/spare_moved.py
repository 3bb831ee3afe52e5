#!/usr/bin/env python3
"""Move one spare cell of the final DEF by a site, still fixed."""

import os
import re

DEF = "build/flow/6_final.def"
CELL = "spare_g20_xor"
SITE = 54

text = open(DEF).read()
pattern = re.compile(r"^(\s*- " + CELL + r" \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
match = pattern.search(text)
if not match:
    raise SystemExit(f"spare moved: no fixed {CELL} in {DEF}")
x = int(match.group(2)) + SITE
text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
print(f"spare moved: {CELL} one site east, to x {x}")

partial = DEF + ".partial"
with open(partial, "w") as out:
    out.write(text)
os.replace(partial, DEF)

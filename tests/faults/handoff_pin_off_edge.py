# deliberate test bug: the abstract's clk pin stands 1 um inside the south edge,
# where the controller's clock wire would not reach it; the abstract check must find it
import re
from pathlib import Path

path = Path("build/flow/handoff/calambac_dict.lef")
text = path.read_text()
pin = re.search(r"(  PIN clk\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", text, re.S)
if pin is None:
    raise SystemExit("no clk pin in the abstract")
x1, y1, x2, y2 = (float(value) for value in pin.group(2, 3, 4, 5))
moved = f"{pin.group(1)}{x1:g} {y1 + 1:g} {x2:g} {y2 + 1:g}{pin.group(6)}"
path.write_text(text[:pin.start()] + moved + text[pin.end():])
print(f"{path}: clk moved 1 um north")

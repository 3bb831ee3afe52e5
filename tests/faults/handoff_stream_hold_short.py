# deliberate test bug: the compact derivative's func_aged FF model asks 20 ps more hold at
# s_axis_tdata[0], so its model hold falls under the +5 ps that the derivative asks
import re
from pathlib import Path

path = Path("build/compact/flow/handoff/calambac_dict_func_aged_ff.lib")
lines = path.read_text().split("\n")
pin = False
hold = False
table = False
changed = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("?([^")]+)"?\)', line):
        pin = re.match(r'\s*pin\("?([^")]+)"?\)', line).group(1) == "s_axis_tdata[0]"
    elif pin and re.match(r"\s*timing_type : (\w+);", line):
        hold = re.match(r"\s*timing_type : (\w+);", line).group(1) == "hold_rising"
    elif pin and hold and re.match(r"\s*(rise|fall)_constraint\(", line):
        table = True
    elif table and re.match(r"\s*\}", line):
        table = False
    elif table:
        lines[number] = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group(0)) + 20.0:.2f}", line)
        changed += 1
if not changed:
    raise SystemExit("no hold table of s_axis_tdata[0] found")
path.write_text("\n".join(lines))
print(f"{path}: {changed} rows of s_axis_tdata[0] hold tables raised by 20 ps")

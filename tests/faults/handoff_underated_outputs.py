# deliberate test bug: the func_aged SS model loses the late derate on its clock-to-output arcs,
# as the model writer leaves it; the model budget check must find it above the flat block
import re
from pathlib import Path

path = Path("build/flow/handoff/calambac_dict_func_aged_ss.lib")
lines = path.read_text().split("\n")
derate = 1.113
kind = ""
early = False
table = False
changed = 0
for number, line in enumerate(lines):
    if re.match(r"\s*timing\(\) \{", line):
        kind, early = "", False
    elif match := re.match(r"\s*timing_type : (\w+);", line):
        kind = match.group(1)
    elif re.match(r"\s*sdf_cond :", line):
        early = True
    elif re.match(r"\s*cell_(rise|fall)\(", line):
        table = kind == "rising_edge" and not early
    elif re.match(r"\s*\}", line):
        table = False
    elif table:
        lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) / derate:.2f}", line)
        changed += 1
if not changed:
    raise SystemExit("no clock-to-output table found")
path.write_text("\n".join(lines))
print(f"{path}: {changed} rows of clock-to-output tables without the late derate")

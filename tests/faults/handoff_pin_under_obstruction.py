# deliberate test bug: the abstract's M5 obstruction covers the clk pin again, as the
# writer leaves it, so the controller's router could not reach clk; the abstract check must find it
import re
from pathlib import Path

path = Path("build/flow/handoff/calambac_dict.lef")
text = path.read_text()
pin = re.search(r"  PIN clk\n.*?LAYER M5 ;\s+RECT\s+(\S+ \S+ \S+ \S+) ;", text, re.S)
obstruction = re.search(r"\n  OBS\n(?:.*\n)*?    LAYER M5 ;\n", text)
if pin is None or obstruction is None:
    raise SystemExit("no clk pin or no M5 obstruction in the abstract")
covered = f"     RECT  {pin.group(1)} ;\n"
path.write_text(text[:obstruction.end()] + covered + text[obstruction.end():])
print(f"{path}: M5 obstruction over clk at {pin.group(1)}")

# Calambac-DICT sign-off configuration

include = "signoff/calambac_dict.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes; the first is the main one
[[mode]]
name = "func_aged"
sdc = ["constraints/func_aged.sdc"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/shift_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in the functional modes, half a clk period each side as the SDC sets them
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.4715]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_aged"]
output_ns = [0.0, 0.4715]
load_ff = 10

# Clock, reset and scan control pins in the functional modes, driven and loaded as in shift
[[timing.port]]
name = "*"
modes = ["func", "func_aged"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SRAMs, with the testbench's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
reason = "each raw reset enters only the first stage of its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_q"]
reason = "CTRL.SIGNED from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.u_ctrl_sync.q"]
reason = "synchronized CTRL.SIGNED echoed back to pclk, which holds a CTRL write until it matches"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.req_q"]
reason = "status request, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_q"]
reason = "status acknowledge, pclk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.status_busy", "u_status_cdc.status_events", "u_status_cdc.status_pages", "u_status_cdc.status_last_page"]
reason = "held status, loaded only while the handshake is idle and captured by pclk on the synchronized request"

# Scan is stitched into the placed design
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

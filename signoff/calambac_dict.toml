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

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "registers are word-addressed, so paddr[1:0] is ignored, and no writable register has a field above bit 2 (CTRL uses bit 0, STATUS's write-one-to-clear flags bits 0 to 2)"

# Supply feed points under the controller's bump array: one bump of each
# rail every 50 um, the rails' arrays offset by half a pitch both ways, and
# each 16 um pad on the nearest M9 strap of its net, fed at four points along
# every strap of that net under it (written by flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 6.160, 6.500], ["M9", 6.160, 10.500], ["M9", 6.160, 14.500], ["M9", 6.160, 18.500], ["M9", 66.160, 6.500], ["M9", 66.160, 10.500], ["M9", 66.160, 14.500], ["M9", 66.160, 18.500], ["M9", 106.160, 6.500], ["M9", 106.160, 10.500], ["M9", 106.160, 14.500], ["M9", 106.160, 18.500], ["M9", 166.160, 6.500], ["M9", 166.160, 10.500], ["M9", 166.160, 14.500], ["M9", 166.160, 18.500], ["M9", 206.160, 6.500], ["M9", 206.160, 10.500], ["M9", 206.160, 14.500], ["M9", 206.160, 18.500], ["M9", 6.160, 56.500], ["M9", 6.160, 60.500], ["M9", 6.160, 64.500], ["M9", 6.160, 68.500], ["M9", 66.160, 56.500], ["M9", 66.160, 60.500], ["M9", 66.160, 64.500], ["M9", 66.160, 68.500], ["M9", 106.160, 56.500], ["M9", 106.160, 60.500], ["M9", 106.160, 64.500], ["M9", 106.160, 68.500], ["M9", 166.160, 56.500], ["M9", 166.160, 60.500], ["M9", 166.160, 64.500], ["M9", 166.160, 68.500], ["M9", 206.160, 56.500], ["M9", 206.160, 60.500], ["M9", 206.160, 64.500], ["M9", 206.160, 68.500], ["M9", 6.160, 106.500], ["M9", 6.160, 110.500], ["M9", 6.160, 114.500], ["M9", 6.160, 118.500], ["M9", 66.160, 106.500], ["M9", 66.160, 110.500], ["M9", 66.160, 114.500], ["M9", 66.160, 118.500], ["M9", 106.160, 106.500], ["M9", 106.160, 110.500], ["M9", 106.160, 114.500], ["M9", 106.160, 118.500], ["M9", 166.160, 106.500], ["M9", 166.160, 110.500], ["M9", 166.160, 114.500], ["M9", 166.160, 118.500], ["M9", 206.160, 106.500], ["M9", 206.160, 110.500], ["M9", 206.160, 114.500], ["M9", 206.160, 118.500]]
sources.VSS = [["M9", 36.160, 31.500], ["M9", 36.160, 35.500], ["M9", 36.160, 39.500], ["M9", 36.160, 43.500], ["M9", 96.160, 31.500], ["M9", 96.160, 35.500], ["M9", 96.160, 39.500], ["M9", 96.160, 43.500], ["M9", 136.160, 31.500], ["M9", 136.160, 35.500], ["M9", 136.160, 39.500], ["M9", 136.160, 43.500], ["M9", 196.160, 31.500], ["M9", 196.160, 35.500], ["M9", 196.160, 39.500], ["M9", 196.160, 43.500], ["M9", 36.160, 81.500], ["M9", 36.160, 85.500], ["M9", 36.160, 89.500], ["M9", 36.160, 93.500], ["M9", 96.160, 81.500], ["M9", 96.160, 85.500], ["M9", 96.160, 89.500], ["M9", 96.160, 93.500], ["M9", 136.160, 81.500], ["M9", 136.160, 85.500], ["M9", 136.160, 89.500], ["M9", 136.160, 93.500], ["M9", 196.160, 81.500], ["M9", 196.160, 85.500], ["M9", 196.160, 89.500], ["M9", 196.160, 93.500], ["M9", 36.160, 131.500], ["M9", 36.160, 135.500], ["M9", 36.160, 139.500], ["M9", 96.160, 131.500], ["M9", 96.160, 135.500], ["M9", 96.160, 139.500], ["M9", 136.160, 131.500], ["M9", 136.160, 135.500], ["M9", 136.160, 139.500], ["M9", 196.160, 131.500], ["M9", 196.160, 135.500], ["M9", 196.160, 139.500]]

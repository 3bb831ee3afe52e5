# Calambac-DICT ECO 2 sign-off configuration: STATUS.DONE, made in metal
# only on the spare cells of base B

include = "signoff/calambac_dict.limits.toml"
name = "calambac_dict_eco2"
design = "changes/eco2/design.json"

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# Modes: the frozen constraints and the DONE crossing; the first is the main one
[[mode]]
name = "func_aged"
sdc = ["build/eco/constraints/func_aged.sdc"]

[[mode]]
name = "func"
sdc = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["build/eco/constraints/shift_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/shift.sdc"]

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

# Register clock gates of the patched copy: each gate pulses in exactly the cycles of its enable
[[extra_bench]]
top = "cdict_gating_tb"
files = [
  "build/eco/src/rtl/cdict_pkg.sv", "build/eco/src/rtl/calambac_dict.sv", "build/eco/src/rtl/cdict_apb_regs.sv", "build/eco/src/rtl/cdict_bit_packer.sv",
  "build/eco/src/rtl/cdict_bitonic_sorter.sv", "build/eco/src/rtl/cdict_byte_packer.sv", "build/eco/src/rtl/cdict_clock_gate.sv",
  "build/eco/src/rtl/cdict_compare_exchange.sv", "build/eco/src/rtl/cdict_dedup_rank.sv", "build/eco/src/rtl/cdict_dest_writer.sv",
  "build/eco/src/rtl/cdict_encoder.sv", "build/eco/src/rtl/cdict_feedback_merge.sv", "build/eco/src/rtl/cdict_index_store.sv",
  "build/eco/src/rtl/cdict_input_slice.sv", "build/eco/src/rtl/cdict_key_compare.sv", "build/eco/src/rtl/cdict_load_writer.sv",
  "build/eco/src/rtl/cdict_merger.sv", "build/eco/src/rtl/cdict_output_slice.sv", "build/eco/src/rtl/cdict_prefetch_queue.sv",
  "build/eco/src/rtl/cdict_rank_queue.sv", "build/eco/src/rtl/cdict_reset_sync.sv", "build/eco/src/rtl/cdict_run_former.sv",
  "build/eco/src/rtl/cdict_scatter.sv", "build/eco/src/rtl/cdict_select.sv", "build/eco/src/rtl/cdict_sequencer.sv",
  "build/eco/src/rtl/cdict_sram_256x128.sv", "build/eco/src/rtl/cdict_sram_256x32.sv", "build/eco/src/rtl/cdict_status_cdc.sv",
  "build/eco/src/rtl/cdict_stream_reader.sv", "build/eco/src/rtl/cdict_sync.sv", "build/eco/src/rtl/cdict_work_buffer.sv",
  "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco/src/tb/models/fakeram7_256x32.v", "build/eco/src/tb/models/fakeram_256x128.v",
  "build/eco/src/tb/cdict_tb_pkg.sv", "build/eco/src/tb/cdict_tb_stream_source.sv", "build/eco/src/tb/cdict_tb_stream_sink.sv",
  "build/eco/src/tb/cdict_tb_scoreboard.sv", "build/eco/src/tb/cdict_tb_apb_master.sv",
  "build/eco/src/tests/gating/cdict_gating_tb.sv",
]
plusargs = ["+seed=1", "+seed=2"]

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
from = ["u_status_cdc.status_busy", "u_status_cdc.status_events", "u_status_cdc.status_pages", "u_status_cdc.status_last_page",
        "u_status_cdc.status_entries", "spare_status3_flop"]
reason = "held status, ENTRIES and the DONE event (status_events[3], the spare flop spare_status3_flop) included, loaded only while the handshake is idle and captured by pclk on the synchronized request"

# Scan is stitched into the placed design
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chained by location after global placement and chained again by clock leaf after the clock tree"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "registers are word-addressed, so paddr[1:0] is ignored, and no writable register has a field above bit 3 (CTRL uses bit 0, STATUS's write-one-to-clear flags and DONE bits 0 to 3)"

# Supply feed points under the controller's bump array: one bump of each
# rail every 50 um, the rails' arrays offset by half a pitch both ways, and
# each 16 um pad on the nearest M9 strap of its net, fed at four points along
# every strap of that net under it (written by flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 15.960, 6.500], ["M9", 15.960, 10.500], ["M9", 15.960, 14.500], ["M9", 15.960, 18.500], ["M9", 9.560, 6.500], ["M9", 9.560, 10.500], ["M9", 9.560, 14.500], ["M9", 9.560, 18.500], ["M9", 3.160, 6.500], ["M9", 3.160, 10.500], ["M9", 3.160, 14.500], ["M9", 3.160, 18.500], ["M9", 67.160, 6.500], ["M9", 67.160, 10.500], ["M9", 67.160, 14.500], ["M9", 67.160, 18.500], ["M9", 60.760, 6.500], ["M9", 60.760, 10.500], ["M9", 60.760, 14.500], ["M9", 60.760, 18.500], ["M9", 54.360, 6.500], ["M9", 54.360, 10.500], ["M9", 54.360, 14.500], ["M9", 54.360, 18.500], ["M9", 118.360, 6.500], ["M9", 118.360, 10.500], ["M9", 118.360, 14.500], ["M9", 118.360, 18.500], ["M9", 111.960, 6.500], ["M9", 111.960, 10.500], ["M9", 111.960, 14.500], ["M9", 111.960, 18.500], ["M9", 105.560, 6.500], ["M9", 105.560, 10.500], ["M9", 105.560, 14.500], ["M9", 105.560, 18.500], ["M9", 169.560, 6.500], ["M9", 169.560, 10.500], ["M9", 169.560, 14.500], ["M9", 169.560, 18.500], ["M9", 163.160, 6.500], ["M9", 163.160, 10.500], ["M9", 163.160, 14.500], ["M9", 163.160, 18.500], ["M9", 156.760, 6.500], ["M9", 156.760, 10.500], ["M9", 156.760, 14.500], ["M9", 156.760, 18.500], ["M9", 220.760, 6.500], ["M9", 220.760, 10.500], ["M9", 220.760, 14.500], ["M9", 220.760, 18.500], ["M9", 214.360, 6.500], ["M9", 214.360, 10.500], ["M9", 214.360, 14.500], ["M9", 214.360, 18.500], ["M9", 207.960, 6.500], ["M9", 207.960, 10.500], ["M9", 207.960, 14.500], ["M9", 207.960, 18.500], ["M9", 15.960, 56.500], ["M9", 15.960, 60.500], ["M9", 15.960, 64.500], ["M9", 15.960, 68.500], ["M9", 9.560, 56.500], ["M9", 9.560, 60.500], ["M9", 9.560, 64.500], ["M9", 9.560, 68.500], ["M9", 3.160, 56.500], ["M9", 3.160, 60.500], ["M9", 3.160, 64.500], ["M9", 3.160, 68.500], ["M9", 67.160, 56.500], ["M9", 67.160, 60.500], ["M9", 67.160, 64.500], ["M9", 67.160, 68.500], ["M9", 60.760, 56.500], ["M9", 60.760, 60.500], ["M9", 60.760, 64.500], ["M9", 60.760, 68.500], ["M9", 54.360, 56.500], ["M9", 54.360, 60.500], ["M9", 54.360, 64.500], ["M9", 54.360, 68.500], ["M9", 118.360, 56.500], ["M9", 118.360, 60.500], ["M9", 118.360, 64.500], ["M9", 118.360, 68.500], ["M9", 111.960, 56.500], ["M9", 111.960, 60.500], ["M9", 111.960, 64.500], ["M9", 111.960, 68.500], ["M9", 105.560, 56.500], ["M9", 105.560, 60.500], ["M9", 105.560, 64.500], ["M9", 105.560, 68.500], ["M9", 169.560, 56.500], ["M9", 169.560, 60.500], ["M9", 169.560, 64.500], ["M9", 169.560, 68.500], ["M9", 163.160, 56.500], ["M9", 163.160, 60.500], ["M9", 163.160, 64.500], ["M9", 163.160, 68.500], ["M9", 156.760, 56.500], ["M9", 156.760, 60.500], ["M9", 156.760, 64.500], ["M9", 156.760, 68.500], ["M9", 220.760, 56.500], ["M9", 220.760, 60.500], ["M9", 220.760, 64.500], ["M9", 220.760, 68.500], ["M9", 214.360, 56.500], ["M9", 214.360, 60.500], ["M9", 214.360, 64.500], ["M9", 214.360, 68.500], ["M9", 207.960, 56.500], ["M9", 207.960, 60.500], ["M9", 207.960, 64.500], ["M9", 207.960, 68.500], ["M9", 15.960, 106.500], ["M9", 15.960, 110.500], ["M9", 15.960, 114.500], ["M9", 15.960, 118.500], ["M9", 9.560, 106.500], ["M9", 9.560, 110.500], ["M9", 9.560, 114.500], ["M9", 9.560, 118.500], ["M9", 3.160, 106.500], ["M9", 3.160, 110.500], ["M9", 3.160, 114.500], ["M9", 3.160, 118.500], ["M9", 67.160, 106.500], ["M9", 67.160, 110.500], ["M9", 67.160, 114.500], ["M9", 67.160, 118.500], ["M9", 60.760, 106.500], ["M9", 60.760, 110.500], ["M9", 60.760, 114.500], ["M9", 60.760, 118.500], ["M9", 54.360, 106.500], ["M9", 54.360, 110.500], ["M9", 54.360, 114.500], ["M9", 54.360, 118.500], ["M9", 118.360, 106.500], ["M9", 118.360, 110.500], ["M9", 118.360, 114.500], ["M9", 118.360, 118.500], ["M9", 111.960, 106.500], ["M9", 111.960, 110.500], ["M9", 111.960, 114.500], ["M9", 111.960, 118.500], ["M9", 105.560, 106.500], ["M9", 105.560, 110.500], ["M9", 105.560, 114.500], ["M9", 105.560, 118.500], ["M9", 169.560, 106.500], ["M9", 169.560, 110.500], ["M9", 169.560, 114.500], ["M9", 169.560, 118.500], ["M9", 163.160, 106.500], ["M9", 163.160, 110.500], ["M9", 163.160, 114.500], ["M9", 163.160, 118.500], ["M9", 156.760, 106.500], ["M9", 156.760, 110.500], ["M9", 156.760, 114.500], ["M9", 156.760, 118.500], ["M9", 220.760, 106.500], ["M9", 220.760, 110.500], ["M9", 220.760, 114.500], ["M9", 220.760, 118.500], ["M9", 214.360, 106.500], ["M9", 214.360, 110.500], ["M9", 214.360, 114.500], ["M9", 214.360, 118.500], ["M9", 207.960, 106.500], ["M9", 207.960, 110.500], ["M9", 207.960, 114.500], ["M9", 207.960, 118.500]]
sources.VSS = [["M9", 44.760, 31.500], ["M9", 44.760, 35.500], ["M9", 44.760, 39.500], ["M9", 44.760, 43.500], ["M9", 38.360, 31.500], ["M9", 38.360, 35.500], ["M9", 38.360, 39.500], ["M9", 38.360, 43.500], ["M9", 31.960, 31.500], ["M9", 31.960, 35.500], ["M9", 31.960, 39.500], ["M9", 31.960, 43.500], ["M9", 95.960, 31.500], ["M9", 95.960, 35.500], ["M9", 95.960, 39.500], ["M9", 95.960, 43.500], ["M9", 89.560, 31.500], ["M9", 89.560, 35.500], ["M9", 89.560, 39.500], ["M9", 89.560, 43.500], ["M9", 83.160, 31.500], ["M9", 83.160, 35.500], ["M9", 83.160, 39.500], ["M9", 83.160, 43.500], ["M9", 140.760, 31.500], ["M9", 140.760, 35.500], ["M9", 140.760, 39.500], ["M9", 140.760, 43.500], ["M9", 134.360, 31.500], ["M9", 134.360, 35.500], ["M9", 134.360, 39.500], ["M9", 134.360, 43.500], ["M9", 127.960, 31.500], ["M9", 127.960, 35.500], ["M9", 127.960, 39.500], ["M9", 127.960, 43.500], ["M9", 191.960, 31.500], ["M9", 191.960, 35.500], ["M9", 191.960, 39.500], ["M9", 191.960, 43.500], ["M9", 185.560, 31.500], ["M9", 185.560, 35.500], ["M9", 185.560, 39.500], ["M9", 185.560, 43.500], ["M9", 179.160, 31.500], ["M9", 179.160, 35.500], ["M9", 179.160, 39.500], ["M9", 179.160, 43.500], ["M9", 44.760, 81.500], ["M9", 44.760, 85.500], ["M9", 44.760, 89.500], ["M9", 44.760, 93.500], ["M9", 38.360, 81.500], ["M9", 38.360, 85.500], ["M9", 38.360, 89.500], ["M9", 38.360, 93.500], ["M9", 31.960, 81.500], ["M9", 31.960, 85.500], ["M9", 31.960, 89.500], ["M9", 31.960, 93.500], ["M9", 95.960, 81.500], ["M9", 95.960, 85.500], ["M9", 95.960, 89.500], ["M9", 95.960, 93.500], ["M9", 89.560, 81.500], ["M9", 89.560, 85.500], ["M9", 89.560, 89.500], ["M9", 89.560, 93.500], ["M9", 83.160, 81.500], ["M9", 83.160, 85.500], ["M9", 83.160, 89.500], ["M9", 83.160, 93.500], ["M9", 140.760, 81.500], ["M9", 140.760, 85.500], ["M9", 140.760, 89.500], ["M9", 140.760, 93.500], ["M9", 134.360, 81.500], ["M9", 134.360, 85.500], ["M9", 134.360, 89.500], ["M9", 134.360, 93.500], ["M9", 127.960, 81.500], ["M9", 127.960, 85.500], ["M9", 127.960, 89.500], ["M9", 127.960, 93.500], ["M9", 191.960, 81.500], ["M9", 191.960, 85.500], ["M9", 191.960, 89.500], ["M9", 191.960, 93.500], ["M9", 185.560, 81.500], ["M9", 185.560, 85.500], ["M9", 185.560, 89.500], ["M9", 185.560, 93.500], ["M9", 179.160, 81.500], ["M9", 179.160, 85.500], ["M9", 179.160, 89.500], ["M9", 179.160, 93.500], ["M9", 44.760, 131.500], ["M9", 44.760, 135.500], ["M9", 44.760, 139.500], ["M9", 38.360, 131.500], ["M9", 38.360, 135.500], ["M9", 38.360, 139.500], ["M9", 31.960, 131.500], ["M9", 31.960, 135.500], ["M9", 31.960, 139.500], ["M9", 95.960, 131.500], ["M9", 95.960, 135.500], ["M9", 95.960, 139.500], ["M9", 89.560, 131.500], ["M9", 89.560, 135.500], ["M9", 89.560, 139.500], ["M9", 83.160, 131.500], ["M9", 83.160, 135.500], ["M9", 83.160, 139.500], ["M9", 140.760, 131.500], ["M9", 140.760, 135.500], ["M9", 140.760, 139.500], ["M9", 134.360, 131.500], ["M9", 134.360, 135.500], ["M9", 134.360, 139.500], ["M9", 127.960, 131.500], ["M9", 127.960, 135.500], ["M9", 127.960, 139.500], ["M9", 191.960, 131.500], ["M9", 191.960, 135.500], ["M9", 191.960, 139.500], ["M9", 185.560, 131.500], ["M9", 185.560, 135.500], ["M9", 185.560, 139.500], ["M9", 179.160, 131.500], ["M9", 179.160, 135.500], ["M9", 179.160, 139.500]]

# The routed database of base B that make rebuilt is the start. The change
# is made in metal only, so every cell, the fill, M8 and M9 stay as they are.
# M1 is not held: every pin that the change connects or cuts off a tie net is
# reached by a V1 via, whose bottom plate sits on M1 inside the pin, so 52
# such vias come or go (listed in the run record of release 1.5); no M1 wire
# changes.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g13_flop", "spare_status3_flop", "spare_g03_flop"]
reason = "the three spare flops that the change uses are new sinks of their clock leaves (two on clk, one on pclk)"

# Targets of release 1.5, the ECO
[[goal]]
figure = "setup_slack_func_aged_SS_ns"
min = 0.045

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_aged_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_aged_FF_ns"
min = 0.010

# logic power at the workload: sign-off's power less the SRAMs'
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.3

# the page interval of release 1.4
[[goal]]
figure = "bench_page_cycles"
min = 4174
max = 4174

# The change's ceilings, set before the first run: no cell added, removed,
# resized or moved, and twice the estimate of 55 nets (specification,
# section ECO 2)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110

# A DONE that misses a page completing in the snapshot's load cycle fails
# the ECO's bench
[[fault]]
name = "done_load_cycle"
build = "patch -p1 -d build/eco/src < changes/eco2/faults/done_load_cycle.patch"
fails = "bench"

# Committed hand-off views of release 1.5, refreshed by make views and
# proven equal to the ones that make handoff builds from the ECO's database
[[rebuilt]]
committed = "views/calambac_dict.lef"
built = "build/eco/flow/handoff/calambac_dict.lef"

[[rebuilt]]
committed = "views/calambac_dict_pins.txt"
built = "build/eco/flow/handoff/calambac_dict_pins.txt"

[[rebuilt]]
committed = "views/calambac_dict_clock_wire.txt"
built = "build/eco/flow/handoff/calambac_dict_clock_wire.txt"

[[rebuilt]]
committed = "views/calambac_dict_func_ss.lib"
built = "build/eco/flow/handoff/calambac_dict_func_ss.lib"

[[rebuilt]]
committed = "views/calambac_dict_func_ff.lib"
built = "build/eco/flow/handoff/calambac_dict_func_ff.lib"

[[rebuilt]]
committed = "views/calambac_dict_func_aged_ss.lib"
built = "build/eco/flow/handoff/calambac_dict_func_aged_ss.lib"

[[rebuilt]]
committed = "views/calambac_dict_func_aged_ff.lib"
built = "build/eco/flow/handoff/calambac_dict_func_aged_ff.lib"

# The spare check on the ECO's layout reads the binding table: a used spare
# off its bound net fails it
[[fault]]
name = "spare_binding_wrong_net"
patch = "changes/eco2/faults/binding_wrong_net.patch"
command = "make spare-check SPARE_DEF=build/eco/flow/6_final.def SPARE_USED=changes/eco2/binding.tsv"
says = "spare check: FAIL used spare spare_g03_xor/A is on _14323_, not _14321_"
needs = ["build/eco/flow/6_final.def", "build/flow/5_1_global.def"]

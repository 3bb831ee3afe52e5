# Calambac-DICT compact derivative (release 1.7): base C's netlist, function,
# grade, clocks, port budgets and modes in the square slot of 163 um

include = "signoff/calambac_dict_compact.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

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
input_ns = [0.0, 0.4165]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_aged"]
output_ns = [0.0, 0.4165]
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

# Register clock gates: each gate pulses in exactly the cycles of its enable
[[extra_bench]]
top = "cdict_gating_tb"
files = [
  "rtl/cdict_pkg.sv", "rtl/calambac_dict.sv", "rtl/cdict_apb_regs.sv", "rtl/cdict_bit_packer.sv",
  "rtl/cdict_bitonic_sorter.sv", "rtl/cdict_byte_packer.sv", "rtl/cdict_clock_gate.sv",
  "rtl/cdict_compare_exchange.sv", "rtl/cdict_dedup_rank.sv", "rtl/cdict_dest_writer.sv",
  "rtl/cdict_encoder.sv", "rtl/cdict_feedback_merge.sv", "rtl/cdict_index_store.sv",
  "rtl/cdict_input_slice.sv", "rtl/cdict_key_compare.sv", "rtl/cdict_load_writer.sv",
  "rtl/cdict_merger.sv", "rtl/cdict_output_slice.sv", "rtl/cdict_prefetch_queue.sv",
  "rtl/cdict_rank_queue.sv", "rtl/cdict_reset_sync.sv", "rtl/cdict_run_former.sv",
  "rtl/cdict_scatter.sv", "rtl/cdict_select.sv", "rtl/cdict_sequencer.sv", "rtl/cdict_slice_compare.sv",
  "rtl/cdict_sram_256x128.sv", "rtl/cdict_sram_256x32.sv", "rtl/cdict_status_cdc.sv",
  "rtl/cdict_stream_reader.sv", "rtl/cdict_sync.sv", "rtl/cdict_work_buffer.sv",
  "tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram7_256x32.v", "tb/models/fakeram_256x128.v",
  "tb/cdict_tb_pkg.sv", "tb/cdict_tb_stream_source.sv", "tb/cdict_tb_stream_sink.sv",
  "tb/cdict_tb_scoreboard.sv", "tb/cdict_tb_apb_master.sv",
  "tests/gating/cdict_gating_tb.sv",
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
        "u_status_cdc.status_entries"]
reason = "held status, ENTRIES included, loaded only while the handshake is idle and captured by pclk on the synchronized request"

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

# Supply feed points under the controller's bump array over the slot: one
# bump of each rail every 50 um, the rails' arrays offset by half a pitch both
# ways, and each 16 um pad on the nearest M9 strap of its net, fed at four
# points along every strap of that net under it (written by
# flow/power_sources.tcl on the derivative's layout)
[power]
sources.VDD = [["M9", 15.960, 6.500], ["M9", 15.960, 10.500], ["M9", 15.960, 14.500], ["M9", 15.960, 18.500], ["M9", 9.560, 6.500], ["M9", 9.560, 10.500], ["M9", 9.560, 14.500], ["M9", 9.560, 18.500], ["M9", 3.160, 6.500], ["M9", 3.160, 10.500], ["M9", 3.160, 14.500], ["M9", 3.160, 18.500], ["M9", 67.160, 6.500], ["M9", 67.160, 10.500], ["M9", 67.160, 14.500], ["M9", 67.160, 18.500], ["M9", 60.760, 6.500], ["M9", 60.760, 10.500], ["M9", 60.760, 14.500], ["M9", 60.760, 18.500], ["M9", 54.360, 6.500], ["M9", 54.360, 10.500], ["M9", 54.360, 14.500], ["M9", 54.360, 18.500], ["M9", 118.360, 6.500], ["M9", 118.360, 10.500], ["M9", 118.360, 14.500], ["M9", 118.360, 18.500], ["M9", 111.960, 6.500], ["M9", 111.960, 10.500], ["M9", 111.960, 14.500], ["M9", 111.960, 18.500], ["M9", 105.560, 6.500], ["M9", 105.560, 10.500], ["M9", 105.560, 14.500], ["M9", 105.560, 18.500], ["M9", 156.760, 6.500], ["M9", 156.760, 10.500], ["M9", 156.760, 14.500], ["M9", 156.760, 18.500], ["M9", 150.360, 6.500], ["M9", 150.360, 10.500], ["M9", 150.360, 14.500], ["M9", 150.360, 18.500], ["M9", 15.960, 56.500], ["M9", 15.960, 60.500], ["M9", 15.960, 64.500], ["M9", 15.960, 68.500], ["M9", 9.560, 56.500], ["M9", 9.560, 60.500], ["M9", 9.560, 64.500], ["M9", 9.560, 68.500], ["M9", 3.160, 56.500], ["M9", 3.160, 60.500], ["M9", 3.160, 64.500], ["M9", 3.160, 68.500], ["M9", 67.160, 56.500], ["M9", 67.160, 60.500], ["M9", 67.160, 64.500], ["M9", 67.160, 68.500], ["M9", 60.760, 56.500], ["M9", 60.760, 60.500], ["M9", 60.760, 64.500], ["M9", 60.760, 68.500], ["M9", 54.360, 56.500], ["M9", 54.360, 60.500], ["M9", 54.360, 64.500], ["M9", 54.360, 68.500], ["M9", 118.360, 56.500], ["M9", 118.360, 60.500], ["M9", 118.360, 64.500], ["M9", 118.360, 68.500], ["M9", 111.960, 56.500], ["M9", 111.960, 60.500], ["M9", 111.960, 64.500], ["M9", 111.960, 68.500], ["M9", 105.560, 56.500], ["M9", 105.560, 60.500], ["M9", 105.560, 64.500], ["M9", 105.560, 68.500], ["M9", 156.760, 56.500], ["M9", 156.760, 60.500], ["M9", 156.760, 64.500], ["M9", 156.760, 68.500], ["M9", 150.360, 56.500], ["M9", 150.360, 60.500], ["M9", 150.360, 64.500], ["M9", 150.360, 68.500], ["M9", 15.960, 106.500], ["M9", 15.960, 110.500], ["M9", 15.960, 114.500], ["M9", 15.960, 118.500], ["M9", 9.560, 106.500], ["M9", 9.560, 110.500], ["M9", 9.560, 114.500], ["M9", 9.560, 118.500], ["M9", 3.160, 106.500], ["M9", 3.160, 110.500], ["M9", 3.160, 114.500], ["M9", 3.160, 118.500], ["M9", 67.160, 106.500], ["M9", 67.160, 110.500], ["M9", 67.160, 114.500], ["M9", 67.160, 118.500], ["M9", 60.760, 106.500], ["M9", 60.760, 110.500], ["M9", 60.760, 114.500], ["M9", 60.760, 118.500], ["M9", 54.360, 106.500], ["M9", 54.360, 110.500], ["M9", 54.360, 114.500], ["M9", 54.360, 118.500], ["M9", 118.360, 106.500], ["M9", 118.360, 110.500], ["M9", 118.360, 114.500], ["M9", 118.360, 118.500], ["M9", 111.960, 106.500], ["M9", 111.960, 110.500], ["M9", 111.960, 114.500], ["M9", 111.960, 118.500], ["M9", 105.560, 106.500], ["M9", 105.560, 110.500], ["M9", 105.560, 114.500], ["M9", 105.560, 118.500], ["M9", 156.760, 106.500], ["M9", 156.760, 110.500], ["M9", 156.760, 114.500], ["M9", 156.760, 118.500], ["M9", 150.360, 106.500], ["M9", 150.360, 110.500], ["M9", 150.360, 114.500], ["M9", 150.360, 118.500], ["M9", 15.960, 156.500], ["M9", 15.960, 160.500], ["M9", 9.560, 156.500], ["M9", 9.560, 160.500], ["M9", 3.160, 156.500], ["M9", 3.160, 160.500], ["M9", 67.160, 156.500], ["M9", 67.160, 160.500], ["M9", 60.760, 156.500], ["M9", 60.760, 160.500], ["M9", 54.360, 156.500], ["M9", 54.360, 160.500], ["M9", 118.360, 156.500], ["M9", 118.360, 160.500], ["M9", 111.960, 156.500], ["M9", 111.960, 160.500], ["M9", 105.560, 156.500], ["M9", 105.560, 160.500], ["M9", 156.760, 156.500], ["M9", 156.760, 160.500], ["M9", 150.360, 156.500], ["M9", 150.360, 160.500]]
sources.VSS = [["M9", 44.760, 31.500], ["M9", 44.760, 35.500], ["M9", 44.760, 39.500], ["M9", 44.760, 43.500], ["M9", 38.360, 31.500], ["M9", 38.360, 35.500], ["M9", 38.360, 39.500], ["M9", 38.360, 43.500], ["M9", 31.960, 31.500], ["M9", 31.960, 35.500], ["M9", 31.960, 39.500], ["M9", 31.960, 43.500], ["M9", 95.960, 31.500], ["M9", 95.960, 35.500], ["M9", 95.960, 39.500], ["M9", 95.960, 43.500], ["M9", 89.560, 31.500], ["M9", 89.560, 35.500], ["M9", 89.560, 39.500], ["M9", 89.560, 43.500], ["M9", 83.160, 31.500], ["M9", 83.160, 35.500], ["M9", 83.160, 39.500], ["M9", 83.160, 43.500], ["M9", 140.760, 31.500], ["M9", 140.760, 35.500], ["M9", 140.760, 39.500], ["M9", 140.760, 43.500], ["M9", 134.360, 31.500], ["M9", 134.360, 35.500], ["M9", 134.360, 39.500], ["M9", 134.360, 43.500], ["M9", 127.960, 31.500], ["M9", 127.960, 35.500], ["M9", 127.960, 39.500], ["M9", 127.960, 43.500], ["M9", 44.760, 81.500], ["M9", 44.760, 85.500], ["M9", 44.760, 89.500], ["M9", 44.760, 93.500], ["M9", 38.360, 81.500], ["M9", 38.360, 85.500], ["M9", 38.360, 89.500], ["M9", 38.360, 93.500], ["M9", 31.960, 81.500], ["M9", 31.960, 85.500], ["M9", 31.960, 89.500], ["M9", 31.960, 93.500], ["M9", 95.960, 81.500], ["M9", 95.960, 85.500], ["M9", 95.960, 89.500], ["M9", 95.960, 93.500], ["M9", 89.560, 81.500], ["M9", 89.560, 85.500], ["M9", 89.560, 89.500], ["M9", 89.560, 93.500], ["M9", 83.160, 81.500], ["M9", 83.160, 85.500], ["M9", 83.160, 89.500], ["M9", 83.160, 93.500], ["M9", 140.760, 81.500], ["M9", 140.760, 85.500], ["M9", 140.760, 89.500], ["M9", 140.760, 93.500], ["M9", 134.360, 81.500], ["M9", 134.360, 85.500], ["M9", 134.360, 89.500], ["M9", 134.360, 93.500], ["M9", 127.960, 81.500], ["M9", 127.960, 85.500], ["M9", 127.960, 89.500], ["M9", 127.960, 93.500], ["M9", 44.760, 131.500], ["M9", 44.760, 135.500], ["M9", 44.760, 139.500], ["M9", 44.760, 143.500], ["M9", 38.360, 131.500], ["M9", 38.360, 135.500], ["M9", 38.360, 139.500], ["M9", 38.360, 143.500], ["M9", 31.960, 131.500], ["M9", 31.960, 135.500], ["M9", 31.960, 139.500], ["M9", 31.960, 143.500], ["M9", 95.960, 131.500], ["M9", 95.960, 135.500], ["M9", 95.960, 139.500], ["M9", 95.960, 143.500], ["M9", 89.560, 131.500], ["M9", 89.560, 135.500], ["M9", 89.560, 139.500], ["M9", 89.560, 143.500], ["M9", 83.160, 131.500], ["M9", 83.160, 135.500], ["M9", 83.160, 139.500], ["M9", 83.160, 143.500], ["M9", 140.760, 131.500], ["M9", 140.760, 135.500], ["M9", 140.760, 139.500], ["M9", 140.760, 143.500], ["M9", 134.360, 131.500], ["M9", 134.360, 135.500], ["M9", 134.360, 139.500], ["M9", 134.360, 143.500], ["M9", 127.960, 131.500], ["M9", 127.960, 135.500], ["M9", 127.960, 139.500], ["M9", 127.960, 143.500]]

# Targets of release 1.7 for the compact derivative
[[goal]]
figure = "setup_slack_func_aged_SS_ns"
min = 0.020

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
max = 11.0

# the page interval of the workload within the 4,200 cycles of the plan
[[goal]]
figure = "bench_page_cycles"
max = 4200

# placed standard cells, spares included
[[goal]]
figure = "placed_cells"
max = 52500

# Faults in the derivative's own floorplan checks
[[fault]]
name = "compact_over_slot"
build = "make -f tests/faults/faults.mk CONFIG=compact over-slot"
command = "make CONFIG=compact -o build/compact/flow/5_1_global.odb floorplan-check THREADS=4"
says = "floorplan check: FAIL die width 164.052 um, over the slot of 163.0 um"
needs = ["build/compact/flow/5_place.odb"]

[[fault]]
name = "compact_index_bank_moved"
build = "make -f tests/faults/faults.mk CONFIG=compact index-bank-moved"
command = "make CONFIG=compact -o build/compact/flow/5_1_global.odb floorplan-check THREADS=4"
says = "floorplan check: FAIL index bank 0 is not under the data macro of its inner column"
needs = ["build/compact/flow/5_place.odb"]

[[fault]]
name = "compact_stream_hold_short"
build = "python3 tests/faults/handoff_stream_hold_short.py"
command = "make CONFIG=compact model-budgets"
says = "under the +5.0 ps asked of the model"
needs = ["build/compact/flow/handoff/calambac_dict_func_aged_ff.lib"]

# Committed hand-off views of the derivative, refreshed by make views and
# proven equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/compact/calambac_dict.lef"
built = "build/compact/flow/handoff/calambac_dict.lef"

[[rebuilt]]
committed = "views/compact/calambac_dict_pins.txt"
built = "build/compact/flow/handoff/calambac_dict_pins.txt"

[[rebuilt]]
committed = "views/compact/calambac_dict_clock_wire.txt"
built = "build/compact/flow/handoff/calambac_dict_clock_wire.txt"

[[rebuilt]]
committed = "views/compact/calambac_dict_func_ss.lib"
built = "build/compact/flow/handoff/calambac_dict_func_ss.lib"

[[rebuilt]]
committed = "views/compact/calambac_dict_func_ff.lib"
built = "build/compact/flow/handoff/calambac_dict_func_ff.lib"

[[rebuilt]]
committed = "views/compact/calambac_dict_func_aged_ss.lib"
built = "build/compact/flow/handoff/calambac_dict_func_aged_ss.lib"

[[rebuilt]]
committed = "views/compact/calambac_dict_func_aged_ff.lib"
built = "build/compact/flow/handoff/calambac_dict_func_aged_ff.lib"

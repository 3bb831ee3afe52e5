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

# Supply feed points under the controller's bump array: one bump of each
# rail every 50 um, the rails' arrays offset by half a pitch both ways, and
# each 16 um pad on the nearest M9 strap of its net, fed at four points along
# every strap of that net under it (written by flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 15.960, 6.500], ["M9", 15.960, 10.500], ["M9", 15.960, 14.500], ["M9", 15.960, 18.500], ["M9", 9.560, 6.500], ["M9", 9.560, 10.500], ["M9", 9.560, 14.500], ["M9", 9.560, 18.500], ["M9", 3.160, 6.500], ["M9", 3.160, 10.500], ["M9", 3.160, 14.500], ["M9", 3.160, 18.500], ["M9", 67.160, 6.500], ["M9", 67.160, 10.500], ["M9", 67.160, 14.500], ["M9", 67.160, 18.500], ["M9", 60.760, 6.500], ["M9", 60.760, 10.500], ["M9", 60.760, 14.500], ["M9", 60.760, 18.500], ["M9", 54.360, 6.500], ["M9", 54.360, 10.500], ["M9", 54.360, 14.500], ["M9", 54.360, 18.500], ["M9", 118.360, 6.500], ["M9", 118.360, 10.500], ["M9", 118.360, 14.500], ["M9", 118.360, 18.500], ["M9", 111.960, 6.500], ["M9", 111.960, 10.500], ["M9", 111.960, 14.500], ["M9", 111.960, 18.500], ["M9", 105.560, 6.500], ["M9", 105.560, 10.500], ["M9", 105.560, 14.500], ["M9", 105.560, 18.500], ["M9", 169.560, 6.500], ["M9", 169.560, 10.500], ["M9", 169.560, 14.500], ["M9", 169.560, 18.500], ["M9", 163.160, 6.500], ["M9", 163.160, 10.500], ["M9", 163.160, 14.500], ["M9", 163.160, 18.500], ["M9", 156.760, 6.500], ["M9", 156.760, 10.500], ["M9", 156.760, 14.500], ["M9", 156.760, 18.500], ["M9", 220.760, 6.500], ["M9", 220.760, 10.500], ["M9", 220.760, 14.500], ["M9", 220.760, 18.500], ["M9", 214.360, 6.500], ["M9", 214.360, 10.500], ["M9", 214.360, 14.500], ["M9", 214.360, 18.500], ["M9", 207.960, 6.500], ["M9", 207.960, 10.500], ["M9", 207.960, 14.500], ["M9", 207.960, 18.500], ["M9", 15.960, 56.500], ["M9", 15.960, 60.500], ["M9", 15.960, 64.500], ["M9", 15.960, 68.500], ["M9", 9.560, 56.500], ["M9", 9.560, 60.500], ["M9", 9.560, 64.500], ["M9", 9.560, 68.500], ["M9", 3.160, 56.500], ["M9", 3.160, 60.500], ["M9", 3.160, 64.500], ["M9", 3.160, 68.500], ["M9", 67.160, 56.500], ["M9", 67.160, 60.500], ["M9", 67.160, 64.500], ["M9", 67.160, 68.500], ["M9", 60.760, 56.500], ["M9", 60.760, 60.500], ["M9", 60.760, 64.500], ["M9", 60.760, 68.500], ["M9", 54.360, 56.500], ["M9", 54.360, 60.500], ["M9", 54.360, 64.500], ["M9", 54.360, 68.500], ["M9", 118.360, 56.500], ["M9", 118.360, 60.500], ["M9", 118.360, 64.500], ["M9", 118.360, 68.500], ["M9", 111.960, 56.500], ["M9", 111.960, 60.500], ["M9", 111.960, 64.500], ["M9", 111.960, 68.500], ["M9", 105.560, 56.500], ["M9", 105.560, 60.500], ["M9", 105.560, 64.500], ["M9", 105.560, 68.500], ["M9", 169.560, 56.500], ["M9", 169.560, 60.500], ["M9", 169.560, 64.500], ["M9", 169.560, 68.500], ["M9", 163.160, 56.500], ["M9", 163.160, 60.500], ["M9", 163.160, 64.500], ["M9", 163.160, 68.500], ["M9", 156.760, 56.500], ["M9", 156.760, 60.500], ["M9", 156.760, 64.500], ["M9", 156.760, 68.500], ["M9", 220.760, 56.500], ["M9", 220.760, 60.500], ["M9", 220.760, 64.500], ["M9", 220.760, 68.500], ["M9", 214.360, 56.500], ["M9", 214.360, 60.500], ["M9", 214.360, 64.500], ["M9", 214.360, 68.500], ["M9", 207.960, 56.500], ["M9", 207.960, 60.500], ["M9", 207.960, 64.500], ["M9", 207.960, 68.500], ["M9", 15.960, 106.500], ["M9", 15.960, 110.500], ["M9", 15.960, 114.500], ["M9", 15.960, 118.500], ["M9", 9.560, 106.500], ["M9", 9.560, 110.500], ["M9", 9.560, 114.500], ["M9", 9.560, 118.500], ["M9", 3.160, 106.500], ["M9", 3.160, 110.500], ["M9", 3.160, 114.500], ["M9", 3.160, 118.500], ["M9", 67.160, 106.500], ["M9", 67.160, 110.500], ["M9", 67.160, 114.500], ["M9", 67.160, 118.500], ["M9", 60.760, 106.500], ["M9", 60.760, 110.500], ["M9", 60.760, 114.500], ["M9", 60.760, 118.500], ["M9", 54.360, 106.500], ["M9", 54.360, 110.500], ["M9", 54.360, 114.500], ["M9", 54.360, 118.500], ["M9", 118.360, 106.500], ["M9", 118.360, 110.500], ["M9", 118.360, 114.500], ["M9", 118.360, 118.500], ["M9", 111.960, 106.500], ["M9", 111.960, 110.500], ["M9", 111.960, 114.500], ["M9", 111.960, 118.500], ["M9", 105.560, 106.500], ["M9", 105.560, 110.500], ["M9", 105.560, 114.500], ["M9", 105.560, 118.500], ["M9", 169.560, 106.500], ["M9", 169.560, 110.500], ["M9", 169.560, 114.500], ["M9", 169.560, 118.500], ["M9", 163.160, 106.500], ["M9", 163.160, 110.500], ["M9", 163.160, 114.500], ["M9", 163.160, 118.500], ["M9", 156.760, 106.500], ["M9", 156.760, 110.500], ["M9", 156.760, 114.500], ["M9", 156.760, 118.500], ["M9", 220.760, 106.500], ["M9", 220.760, 110.500], ["M9", 220.760, 114.500], ["M9", 220.760, 118.500], ["M9", 214.360, 106.500], ["M9", 214.360, 110.500], ["M9", 214.360, 114.500], ["M9", 214.360, 118.500], ["M9", 207.960, 106.500], ["M9", 207.960, 110.500], ["M9", 207.960, 114.500], ["M9", 207.960, 118.500]]
sources.VSS = [["M9", 44.760, 31.500], ["M9", 44.760, 35.500], ["M9", 44.760, 39.500], ["M9", 44.760, 43.500], ["M9", 38.360, 31.500], ["M9", 38.360, 35.500], ["M9", 38.360, 39.500], ["M9", 38.360, 43.500], ["M9", 31.960, 31.500], ["M9", 31.960, 35.500], ["M9", 31.960, 39.500], ["M9", 31.960, 43.500], ["M9", 95.960, 31.500], ["M9", 95.960, 35.500], ["M9", 95.960, 39.500], ["M9", 95.960, 43.500], ["M9", 89.560, 31.500], ["M9", 89.560, 35.500], ["M9", 89.560, 39.500], ["M9", 89.560, 43.500], ["M9", 83.160, 31.500], ["M9", 83.160, 35.500], ["M9", 83.160, 39.500], ["M9", 83.160, 43.500], ["M9", 140.760, 31.500], ["M9", 140.760, 35.500], ["M9", 140.760, 39.500], ["M9", 140.760, 43.500], ["M9", 134.360, 31.500], ["M9", 134.360, 35.500], ["M9", 134.360, 39.500], ["M9", 134.360, 43.500], ["M9", 127.960, 31.500], ["M9", 127.960, 35.500], ["M9", 127.960, 39.500], ["M9", 127.960, 43.500], ["M9", 191.960, 31.500], ["M9", 191.960, 35.500], ["M9", 191.960, 39.500], ["M9", 191.960, 43.500], ["M9", 185.560, 31.500], ["M9", 185.560, 35.500], ["M9", 185.560, 39.500], ["M9", 185.560, 43.500], ["M9", 179.160, 31.500], ["M9", 179.160, 35.500], ["M9", 179.160, 39.500], ["M9", 179.160, 43.500], ["M9", 44.760, 81.500], ["M9", 44.760, 85.500], ["M9", 44.760, 89.500], ["M9", 44.760, 93.500], ["M9", 38.360, 81.500], ["M9", 38.360, 85.500], ["M9", 38.360, 89.500], ["M9", 38.360, 93.500], ["M9", 31.960, 81.500], ["M9", 31.960, 85.500], ["M9", 31.960, 89.500], ["M9", 31.960, 93.500], ["M9", 95.960, 81.500], ["M9", 95.960, 85.500], ["M9", 95.960, 89.500], ["M9", 95.960, 93.500], ["M9", 89.560, 81.500], ["M9", 89.560, 85.500], ["M9", 89.560, 89.500], ["M9", 89.560, 93.500], ["M9", 83.160, 81.500], ["M9", 83.160, 85.500], ["M9", 83.160, 89.500], ["M9", 83.160, 93.500], ["M9", 140.760, 81.500], ["M9", 140.760, 85.500], ["M9", 140.760, 89.500], ["M9", 140.760, 93.500], ["M9", 134.360, 81.500], ["M9", 134.360, 85.500], ["M9", 134.360, 89.500], ["M9", 134.360, 93.500], ["M9", 127.960, 81.500], ["M9", 127.960, 85.500], ["M9", 127.960, 89.500], ["M9", 127.960, 93.500], ["M9", 191.960, 81.500], ["M9", 191.960, 85.500], ["M9", 191.960, 89.500], ["M9", 191.960, 93.500], ["M9", 185.560, 81.500], ["M9", 185.560, 85.500], ["M9", 185.560, 89.500], ["M9", 185.560, 93.500], ["M9", 179.160, 81.500], ["M9", 179.160, 85.500], ["M9", 179.160, 89.500], ["M9", 179.160, 93.500], ["M9", 44.760, 131.500], ["M9", 44.760, 135.500], ["M9", 44.760, 139.500], ["M9", 38.360, 131.500], ["M9", 38.360, 135.500], ["M9", 38.360, 139.500], ["M9", 31.960, 131.500], ["M9", 31.960, 135.500], ["M9", 31.960, 139.500], ["M9", 95.960, 131.500], ["M9", 95.960, 135.500], ["M9", 95.960, 139.500], ["M9", 89.560, 131.500], ["M9", 89.560, 135.500], ["M9", 89.560, 139.500], ["M9", 83.160, 131.500], ["M9", 83.160, 135.500], ["M9", 83.160, 139.500], ["M9", 140.760, 131.500], ["M9", 140.760, 135.500], ["M9", 140.760, 139.500], ["M9", 134.360, 131.500], ["M9", 134.360, 135.500], ["M9", 134.360, 139.500], ["M9", 127.960, 131.500], ["M9", 127.960, 135.500], ["M9", 127.960, 139.500], ["M9", 191.960, 131.500], ["M9", 191.960, 135.500], ["M9", 191.960, 139.500], ["M9", 185.560, 131.500], ["M9", 185.560, 135.500], ["M9", 185.560, 139.500], ["M9", 179.160, 131.500], ["M9", 179.160, 135.500], ["M9", 179.160, 139.500]]

# Targets of release 1.6, the 1.20 GHz speed grade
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
max = 11.5

# the page interval of the workload within the 4,200 cycles of the plan
[[goal]]
figure = "bench_page_cycles"
max = 4200

# Faults in the project's own checks
[[fault]]
name = "model_unsigned_order"
patch = "tests/faults/model_unsigned_order.patch"
command = "python3 model/check_model.py"
says = "FAIL -1, 0, 1 in two's-complement order"

[[fault]]
name = "gating_skid_always_open"
patch = "tests/faults/skid_gate_always_open.patch"
command = "make gating-bench"
says = "BENCH FAIL gate u_output_slice.u_skid_gate"

[[fault]]
name = "reset_output_beat"
patch = "tests/faults/output_beat_no_reset.patch"
command = "make -o build/flow/5_1_global.odb xcheck THREADS=4"
says = "reset xcheck: FAIL rtl"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "ci_unmatched_constraint"
patch = "tests/faults/reset_bound_unmatched.patch"
command = "make -o build/flow/5_1_global.odb ci-check THREADS=4"
says = "constraint matches nothing: get_pins u_clk_reset.u_sync.sync_q*/D"
needs = ["build/flow/5_1_global.odb"]

[[fault]]
name = "ci_half_matched_list"
patch = "tests/faults/scan_control_misspelled.patch"
command = "make -o build/flow/5_1_global.odb ci-check THREADS=4"
says = "constraint matches nothing: get_ports scan_mod, in get_ports {scan_en scan_mod}"
needs = ["build/flow/5_1_global.odb"]

[[fault]]
name = "ci_unconstrained_endpoint"
patch = "tests/faults/apb_outputs_unconstrained.patch"
command = "make -o build/flow/5_1_global.odb ci-check THREADS=4"
says = "ci check: FAIL timing setup: Warning: There are 34 unconstrained endpoints"
needs = ["build/flow/5_1_global.odb"]

[[fault]]
name = "ci_macro_off_grid"
build = "make -f tests/faults/faults.mk macro-off-grid"
command = "make -o build/flow/5_1_global.odb ci-check THREADS=4"
says = "ci check: FAIL macro u_work_buffer0.u_bank0_data.u_macro is off the placement grid"
needs = ["build/flow/5_1_global.odb"]

[[fault]]
name = "ci_supply_pin_open"
build = "make -f tests/faults/faults.mk supply-pin-open"
command = "make -o build/flow/5_1_global.odb ci-check THREADS=4"
says = "/VDD is not on a POWER net"
needs = ["build/flow/5_1_global.odb"]

[[fault]]
name = "floorplan_turned_macro"
build = "make -f tests/faults/faults.mk turned-macro"
command = "make -o build/flow/5_1_global.odb floorplan-check THREADS=4"
says = "floorplan check: FAIL index banks 0 and 1 do not face each other"
needs = ["build/flow/5_place.odb"]

[[fault]]
name = "floorplan_pin_wrong_edge"
build = "make -f tests/faults/faults.mk pin-wrong-edge"
command = "make -o build/flow/5_1_global.odb floorplan-check THREADS=4"
says = "floorplan check: FAIL port m_axis_tvalid is on the south edge, not north"
needs = ["build/flow/5_place.odb"]

[[fault]]
name = "floorplan_moved_outline"
build = "make -f tests/faults/faults.mk moved-outline"
command = "make -o build/flow/5_1_global.odb floorplan-check THREADS=4"
says = "floorplan check: FAIL die width 230.148 um, not the frozen 229.068 um"
needs = ["build/flow/5_place.odb"]

[[fault]]
name = "floorplan_signal_on_m8"
build = "make -f tests/faults/faults.mk signal-on-m8"
command = "make -f tests/faults/faults.mk final-floorplan-check"
says = "floorplan check: FAIL signal net m_axis_tvalid is routed on M8"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "scan_hop_skipped"
build = "python3 tests/faults/scan_netlist.py hop"
command = "make -o build/flow/5_1_global.odb scan-check THREADS=4"
says = "cannot be traced"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_netlist.py enable"
command = "make -o build/flow/5_1_global.odb scan-check THREADS=4"
says = "SCAN FAIL: 1 of 16 chains do not shift"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "clock_trunk_on_m4"
build = "make -f tests/faults/faults.mk trunk-on-m4"
command = "make -o build/flow/6_final.def clock-report THREADS=4"
says = "with a piece of 5.00 um (clknet_0_clk on M4)"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]

# 2.1 times the root net's wire puts the latest register at about 346 ps,
# between the 340 ps target and the 350 ps budget
[[fault]]
name = "clock_insertion_late"
build = "python3 tests/faults/clock_trunk_slow.py 2.1"
command = "make -o build/flow/6_final.def clock-report THREADS=4"
says = "clock report: FAIL clk insertion"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]

[[fault]]
name = "clock_leaf_skew"
build = "python3 tests/faults/clock_leaf_slow.py"
command = "make -o build/flow/6_final.def clock-report THREADS=4"
says = "clock report: FAIL clk skew"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]

[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/slvt_over_share.py"
command = "tclsh checks/slvt_share.tcl build/flow/6_final.def"
says = "slvt_share: FAIL SLVT is"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "derate_unmultiplied"
build = "tclsh tests/faults/unmultiplied_derate.tcl"
command = "tclsh checks/derate_report.tcl build/flow/6_final.v"
says = "has a late derate of 1.0600, not 1.113"
needs = ["build/flow/6_final.v"]

# Committed hand-off views, refreshed by make views and proven equal to the
# ones that make handoff builds
[[rebuilt]]
committed = "views/calambac_dict.lef"
built = "build/flow/handoff/calambac_dict.lef"

[[rebuilt]]
committed = "views/calambac_dict_pins.txt"
built = "build/flow/handoff/calambac_dict_pins.txt"

[[rebuilt]]
committed = "views/calambac_dict_clock_wire.txt"
built = "build/flow/handoff/calambac_dict_clock_wire.txt"

[[rebuilt]]
committed = "views/calambac_dict_func_ss.lib"
built = "build/flow/handoff/calambac_dict_func_ss.lib"

[[rebuilt]]
committed = "views/calambac_dict_func_ff.lib"
built = "build/flow/handoff/calambac_dict_func_ff.lib"

[[rebuilt]]
committed = "views/calambac_dict_func_aged_ss.lib"
built = "build/flow/handoff/calambac_dict_func_aged_ss.lib"

[[rebuilt]]
committed = "views/calambac_dict_func_aged_ff.lib"
built = "build/flow/handoff/calambac_dict_func_aged_ff.lib"

# Checks of the hand-off views, each seen to fail on a damaged view
[[fault]]
name = "handoff_underated_outputs"
build = "python3 tests/faults/handoff_underated_outputs.py"
command = "python3 checks/model_budgets.py"
says = "above the flat block's"
needs = ["build/flow/handoff/calambac_dict_func_ss.lib", "build/flow/handoff/calambac_dict_func_ff.lib",
         "build/flow/handoff/calambac_dict_func_aged_ss.lib", "build/flow/handoff/calambac_dict_func_aged_ff.lib"]

[[fault]]
name = "handoff_pin_off_edge"
build = "python3 tests/faults/handoff_pin_off_edge.py"
command = "python3 checks/abstract_check.py"
says = "clk does not touch the south edge"
needs = ["build/flow/handoff/calambac_dict.gds"]

[[fault]]
name = "handoff_pin_under_obstruction"
build = "python3 tests/faults/handoff_pin_under_obstruction.py"
command = "python3 checks/abstract_check.py"
says = "clk on M5 lies under an obstruction"
needs = ["build/flow/handoff/calambac_dict.gds"]

[[fault]]
name = "done_load_cycle"
patch = "tests/faults/done_load_cycle.patch"
fails = "bench"

[[fault]]
name = "sorter_low_half"
patch = "tests/faults/sorter_low_half.patch"
command = "make sorter-bench THREADS=4"
says = "sorter bench: seed 1 FAIL"

[[fault]]
name = "entries_missed_page"
patch = "tests/faults/entries_missed_page.patch"
fails = "bench"

[[fault]]
name = "entries_wrap_saturating"
patch = "tests/faults/entries_saturating_sum.patch"
command = "make entries-wrap-bench THREADS=4"
says = "entries wrap bench: FAIL"

[[fault]]
name = "spare_grid_sparse"
patch = "tests/faults/spare_grid_sparse.patch"
command = "make -o build/flow/5_1_global.odb spare-trial THREADS=4"
says = "from a spare"
needs = ["build/flow/5_1_global.odb"]

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py"
command = "make spare-check"
says = "spare_g20_xor changed from"
needs = ["build/flow/6_final.def", "build/flow/5_1_global.def"]

[[fault]]
name = "clock_trunk_transition"
build = "python3 tests/faults/clock_trunk_slow.py"
command = "make -o build/flow/6_final.def clock-report THREADS=4"
says = "clock report: FAIL clk transition"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]

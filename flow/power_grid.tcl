# Power grid: rails on M1 and M2, straps on M5 and M6 that also take the
# macros' M4 pins, M7 straps that lead up, and an M8/M9 mesh that feeds the
# block from the top

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_kit
read_db $::env(FLOW_OUT)/3_scan.odb
run_hook power_grid

# Supply pins of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pinned out on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so M6 reaches the mesh through M7 straps.
# The wider cut pitches keep V6 and V8 to the deck's spacing, which the
# default via arrays break, and the M7 straps stay under M7's widest shape of
# 0.64 um.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Macros: their M4 pins meet M5 straps that cross them. The core's M5 pitch
# gives a 256x32 macro one strap of each net, which left the worst drop of
# the block at those macros, so they get their own straps five times closer.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)/4_grid.odb

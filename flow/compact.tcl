# Compact derivative (release 1.7): base C's netlist, function, grade,
# clocks, port budgets, modes and spare plan in a square slot of at most
# 163.0 x 163.0 um. Sourced by flow/settings.tcl on top of base C's settings
# when FLOW_CONFIG names this file; everything not set here is base C's
# (Calambac-DICT specification, section Compact derivative).

set layout_config compact

# Outline: the largest whole sites and rows inside the slot with base C's
# 2.16 um margin. 2,938 sites of 0.054 um and 587 rows of 0.27 um give a
# core of 158.652 x 158.49 um, so the die is 162.972 x 162.81 um, 26,533.5
# um2. The synthesized netlist's cells, spares and macros start at 61.10%
# of this core (floorplan stage, placement trial).
set core_width 158.652
set core_height 158.49
set core_aspect 1.0
set core_utilization 0.61
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set slot_size 163.0
set max_placed_utilization 80

# Macros: base C's columns on the west and east edges, pin faces across the
# 20 um work channels, and the index banks in facing pairs across 10 um
# channels on the south edge. The centre is too narrow for the pairs side by
# side, so the outer bank of each pair stands under its inner column's data
# macro, back to back with the column's position macro, and the clock gap is
# what the centre leaves (14.59 um).
set floorplan_style compact
set work_channel 20.0
set index_channel 10.0
# between the back of an outer index bank and the position macro beside it
set index_macro_gap 0.216

# Pins: the stream pins at base C's pitch over 111.552 um centred on the
# die, so that the page assembler meets the same pitch in every slot; the
# APB pins on the south edge from the west channel to the clock gap, the
# scan pins from the clock gap to the east channel
set north_pin_span 111.552

# Spares. With base C's reach of 10 um in x, the grid points beside the inner
# columns and the index banks found no row pair within reach, and 13 of the
# 54 grid clusters went to the band above the columns, up to 116 um from
# their points (attempt 2). The nearest rows with room lie up to 13.1 um away
# in x, in the channels.
set spare_cluster_reach 14.0

# SRAM clock lead. On the layout of attempt 3 index bank 0 led the mean
# register by 20.7 ps on global routes and by 57.3 ps routed, so the skew at
# SS came to 81.4 ps. SRAMs that lead by more than 10 ps on global routes
# get a buffer in front of their clock pins.
set macro_clock_lead 10
# Those buffers drive one SRAM pin each, and the 59 of BUFx12f on that
# layout took 0.70 mW against base C's 31 and 0.45 mW, which put the logic
# power 0.15 mW over its 11.0 mW (run record-compact-d31524b), so they are
# the weakest clock buffer
set macro_clock_delay_buffer BUFx4_ASAP7_75t_L

# ECO hold uncertainties. On the first routed layout (attempt 2) sign-off's
# extraction read SRAM inputs up to 3.9 ps and port-fed registers up to 2.6
# ps under the flow's at FF in func_aged (flow/hold_gap.tcl). Base C's gap
# at the SRAMs moved by 0.6 ps between two layouts, so the SRAMs keep 13 ps
# and the port-fed registers 11 ps. The hand-off model read the stream
# inputs' hold 13.7 ps under the flat block's, -1.9 ps at s_axis_tdata[28]
# against the +5 ps asked, so the registers behind them take 10 ps more.
set route_macro_hold_uncertainty 13
set route_port_hold_uncertainty 11
# On the layout of release 1.8 the model read -2.5 ps at s_axis_tdata[30]
# (flat +13.8 ps) with 21 ps, so they take 14 ps more.
set route_stream_hold_uncertainty 35

# Layout settings, by stage of the flow

# Runs
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Kit
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set port_buffer_cell BUFx4_ASAP7_75t_L

# LVT first and RVT beside it. SLVT comes in only when CELL_FLAVOURS names it,
# because the specification caps it at a quarter of the cells.
set cell_flavours {L R}
if {[info exists ::env(CELL_FLAVOURS)]} {
  set cell_flavours $::env(CELL_FLAVOURS)
}

set cell_lefs {}
set cell_gds {}
set slow_libs {}
foreach flavour $cell_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Fast corner views of the same flavours, for hold from the clock tree on
set fast_libs {}
foreach flavour $cell_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}

# the SRAM views are typical only; their Liberty goes last
set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Cells kept out of the netlist. DFFHQx4 has no scan twin, and negative-edge,
# set/reset and latch cells have no place in a full-scan design.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate_cell ICGx1_ASAP7_75t_L

# Synthesis margin on clk setup, on top of the SDC's 30 ps of uncertainty.
# At 833 ps synthesis meets its own estimate by a few ps and placement then
# reads -10 to -24 ps; with 50 ps more it reads +57 ps with fewer cells
# (Calambac-DICT release 1.6 record, section RTL for speed).
set synth_setup_uncertainty 30
set synth_setup_margin 50

# Floorplan. The outline is frozen with the RTL: the frozen netlist's 7,355.7
# um2 of cells and 8,426.9 um2 of macros at 50% and 1.6:1, snapped up to whole
# sites and rows (Calambac-DICT specification, section Floorplan).
set core_utilization 0.50
set core_aspect 1.6
set core_width 224.748
set core_height 140.67
# Rows, M2 tracks and the M4 tracks of the macro pins meet every 2.16 um, so
# the core and every macro start on that grid and their pins lie on tracks
set macro_grid 2.16
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set max_placed_utilization 70
# Base C's floorplan: the APB and scan pins between the inner columns and the
# index pairs; the stream pins over the centre (a derivative may change both)
set layout_config base
set floorplan_style base
set north_pin_span centre

# Work bank columns face each other across their read channel; the index
# banks face in pairs across a narrower one.
set work_channel 20.0
set index_channel 10.0
set clock_gap 10.0
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_distance 25

set pin_layer M5
set pin_edge_margin 1.0

# Signal layers; M8 and M9 carry only the grid
set signal_layers M2-M7
set clock_layers M2-M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set macro_m5_pitch 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# M8 and M9 carry only the grid, so their straps take most of both layers.
# They stay under M8's widest shape of 2 um, and the two nets stand 1.28 um
# apart, over the 1 um that the technology LEF asks beside straps this wide.
# A 16 um bump pad then covers three straps of its net.
set m8_width 1.92
set m8_pitch 6.4
set m8_offset 1.0
set m9_width 1.92
set m9_pitch 6.4
set m9_offset 1.0
set m7_width 0.544
set m7_pitch 10.0
set m7_offset 4.0
set v6_cut_pitch 0.08
set v8_cut_pitch 0.114

# Supply bumps of the controller over the block: one bump of each rail every
# 50 um, the two rails' arrays offset by half a pitch both ways, each bump a
# 16 um pad. Offsets are in pitches from the die's south-west corner.
set bump_pitch 50.0
set bump_offsets {VDD {0.25 0.25} VSS {0.75 0.75}}
set bump_pad_width 16.0
set bump_pad_points {-6.0 -2.0 2.0 6.0}

# From placement on, the scan flops may take their stronger sizes (SDFHx2 to
# x4, same threshold voltage), so that a flop whose output fans out is sized
# before it is buffered; the negative-edge SDFL stays barred
set layout_dont_use_cells [concat [lsearch -all -inline -not $dont_use_cells SDF*] {SDFL*}]

# Transition repair. The margins come from the estimate-to-routed error
# measured on release 1.0 (Calambac-DICT release 1.1 record, section
# Transition margins): for nets estimated within 20 ps of the 100 ps limit,
# routed transitions came out at most 4.8% over the placement estimate and
# 4.0% over the global-route estimate.
set place_slew_margin 5
set route_slew_margin 4
# Weak drivers are sized before the repairs to this margin under the limit
set size_slew_margin 5
# Limit repair buffers with x6f and stronger: a chain of small buffers on a
# net of high fan-out took two to three times as many cells
set slew_repair_dont_use {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}
# Options of the tool in use, which its settings hook sets: extra options of
# the limit repair, those that confine a setup repair to the cells of
# failing paths, and those that confine a hold repair to the ends that miss
# its margin
set repair_design_options {}
set repair_failing_options {}
set repair_hold_options {}

# Scan enable and nets of over 32 loads: planned trees by region
# (flow/buffer_trees.tcl), each leaf buffer for at most 48 loads near it and
# each buffer above for at most six below it
set fanout_tree_min_loads 32
set scan_enable_port scan_en
set scan_enable_leaf_loads 48
set scan_enable_leaf_cell BUFx12f_ASAP7_75t_R
set scan_enable_group 6
set scan_enable_group_cell BUFx16f_ASAP7_75t_R

# Placement
set place_density 0.62
set place_seed 1

# Spare cells, placed after global placement. A cluster holds one cell of
# each type, enough for a one-bit fix: a scan flop like the registers', a 2:1
# multiplexer (AO22 with the spare inverter on the select;
# the kit has no multiplexer cell), NAND2, NOR2, two inverters, AOI21, OAI21,
# XOR2 and a buffer, all LVT like most of the logic, and two tie cells.
set spare_prefix spare_
set spare_masters {
  flop SDFHx1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L nand NAND2xp5_ASAP7_75t_L
  nor NOR2xp33_ASAP7_75t_L inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L
  aoi AOI21xp5_ASAP7_75t_L oai OAI21xp5_ASAP7_75t_L xor XOR2xp5_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L tie_lo TIELOx1_ASAP7_75t_L tie_hi TIEHIx1_ASAP7_75t_L
}
# The tie that holds each spare's inputs: at most twelve loads a tie cell
set spare_tie_of {flop lo mux lo xor lo buf lo inv0 lo nand hi nor hi inv1 hi aoi hi oai hi}
set spare_max_tie_loads 12
# The cluster's cells in two adjacent rows, about 2.4 um wide, the second
# row's centre at most half a micron from the first's
set spare_rows {{flop inv0 buf tie_lo mux} {xor nand nor inv1 aoi oai tie_hi}}
set spare_cluster_offset 0.5
# A cluster takes the nearest row pair with room within this distance in x
# of its grid point
set spare_cluster_reach 10.0
# Clusters: a grid of 9 x 6 over the core (25.0 x 23.4 um cells, so no point
# of the core lies more than 17.2 um from a grid point), and four more among
# the registers of each control unit; the encoder's control registers are
# its vectors of at most 16 bits
set spare_grid {9 6}
set spare_control_units {
  apb {u_apb_regs.*} 4 status {u_status_cdc.*} 4 sequencer {u_sequencer.*} 4 encoder {u_encoder.*} 4
}
set spare_control_width 16
# Every register has a spare of each type within this distance, and a
# cluster spans at most this width
set spare_max_distance 25.0
set spare_cluster_span 3.0
# Spares, ties left out, as a share of the placed standard cells, in percent
set spare_share {1.0 2.0}

# Global placement leaves the netlist alone and the repairs after it do the
# buffering: its own timing repair added some 10,000 buffers for no slack
set global_resize_overflow 0

# Scan chains 0 to 14 on clk, 15 on pclk
set scan_clock_chains {clk {0 14} pclk {15 15}}
set scan_band_height 2.16
set sync_first_stage *meta_q*

# After the clock tree a chain runs leaf by leaf. A hop into another leaf
# loses hold, since below the net where the two clock paths part the aged
# modes time the capture side late (1.113) and the launch side early (0.95).
# Up to scan_leaf_allowance ps of that loss goes free, and each ps beyond it
# weighs as much as scan_leaf_weight um of wire in the order of the leaves.
set scan_leaf_ratio [expr {1.113 / 0.95}]
set scan_leaf_allowance 10.0
set scan_leaf_weight 4.0

# Scan controls, held at their functional value except while the ports are
# buffered and the limits repaired
set scan_control_ports {scan_en scan_mode}

# Clock tree. Skew and insertion are aimed below the specification's 80 and
# 350 ps, which must hold at every corner after routing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Distance from the core edge to each clock's root buffer over its port, twelve rows
set clock_root_inset 3.24
set clock_max_skew 50
set clock_max_slew 35
set clock_cluster_size 24
set clock_cluster_diameter 40
# A clock gate whose registers spread over more than four leaf clusters
# (half the perimeter of their box) is cloned, one copy for each part, so
# that no branch below a gate crosses a large part of the block. A part keeps
# at least the specification's smallest gated group. Cloning from three
# clusters on (120 um, 32 clones) gave 73 ps of skew against 51 ps from four
# (13 clones), for the same clock tree power (release 1.2 record, section
# Clock tree).
set gate_clone_spread 160
set gate_smallest_group 16

# The SRAM clock pins join the register tree two levels above its leaves,
# each through a buffer of its own, which puts them a little ahead of the
# registers around them
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_levels 2
set clock_max_wire 40
# An SRAM may lead the mean register arrival at SS by this much, on the
# placement estimates of the tree stage and again on global routes; beyond
# it, buffers go in front of its clock pin, at most this many. Routed, the
# lead came out up to 22.5 ps longer than on the tree stage's estimates and
# 19.4 ps longer than on global routes (release 1.1 record, section Clock
# tree). With the gated branches the registers' own arrivals spread over up
# to 66 ps routed, and a lead of 35 ps gave 82.5 ps of skew on one trial
# layout (release 1.2 record, section Clock tree), so the lead stays at 25.
set macro_clock_lead 25
set macro_clock_delays 4
# The buffers that the lead control puts in front of an SRAM's clock pin
set macro_clock_delay_buffer $macro_clock_buffer
# An SRAM that comes out later than the mean register moves up the tree
# first, by at most this many levels
set macro_clock_climb 3
# Gate branches whose registers' mean arrival at SS lies this far after or
# before the mean register are moved up the tree or delayed
# (flow/macro_clock_lead.tcl)
set gate_branch_late 20
set gate_branch_early 25
set clock_max_chain 80
# Delay of one buffer of an SRAM's clock chain at SS, with its wire, on the
# placement estimates
set macro_chain_delay 30

# The stream outputs carry 4 fF in the functional modes and 10 fF in shift,
# so the repairs from the clock tree on drive the larger load
set repair_output_load 10

# Repairs after the tree, at both corners. The margins cover the step from
# estimated to extracted wires.
set setup_margin 10

# Clock buffers from weak to strong: the tree's buffers take the weakest
# that their load allows, and global routing and the ECO step up those over
# the clock transition limit
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Hold. The clock tree stage repairs only the ends that miss hold on its
# estimates (margin 0); global routing repairs none, and the ECO pads the
# ends under route_hold_margin on extracted wires, where the estimates of the
# SRAMs' clock paths and of scan hops between leaves no longer err. Both pad
# only the ends that miss (repair_hold_options). Sign-off's target is +10 ps.
# Routing the ECO's changes took up to 0.8 ps off the padded ends, and on
# the SRAMs' write data, whose launch behind a clock gate and capture at the
# end of the SRAM's clock chain share little of the tree, sign-off read hold
# up to 4.2 ps under the flow's (Calambac-DICT release 1.2 record, section
# Hold), so the ECO aims at 15 ps.
set hold_margin 0
set route_hold_margin 15
# Two kinds of ends read tighter at sign-off than on the flow's extraction,
# so the ECO times them with a larger hold uncertainty than the SDC's 8 ps:
# SRAM inputs and registers that an input port reaches. The extra is the gap
# that flow/hold_gap.tcl measured end by end on the layout of base C
# (func_aged at FF), rounded up: sign-off read SRAM inputs up to 4.7 ps and
# port-fed registers up to 2.8 ps under the flow (Calambac-DICT release 1.6
# record, section Hold margins). Base B's layouts had shown 5.6 and 8.8 ps.
set route_macro_hold_uncertainty 13
set route_port_hold_uncertainty 11
# Registers behind the stream inputs; base C gives them the port figure
set route_stream_hold_uncertainty $route_port_hold_uncertainty
# Stream outputs: the hand-off timing model counts their early arcs from the
# earliest register of the clk tree, and at FF in func_aged it read the
# s_axis_tready hold 17.2 ps under the flat block's +11.7 ps, so -5.5 ps, on
# the first routed layout of release 1.6; the model check allows for up to
# 34 ps between the two. The ECO holds these outputs that much longer.
set route_output_hold_spread 25
# Setup repair after the tree takes the failing paths alone, to a margin
# that leaves the +20 ps release goal of the func_aged mode at SS with room
# (sign-off read 6 ps more setup slack than the flow on the trial layouts).
set route_setup_margin 30
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set max_utilization 75

# Routing. Detailed routing starts only from a global route whose setup
# slack is above the gate.
set route_adjustment 0.25
set route_gate_wns -20
# A comparison run may route past the gate (ROUTE_GATE_WNS); a release
# layout never does
if {[info exists ::env(ROUTE_GATE_WNS)] && $::env(ROUTE_GATE_WNS) ne ""} {
  set route_gate_wns $::env(ROUTE_GATE_WNS)
}
set route_threads 8
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Reports
set report_paths 10

# True for a spare cell or a spare tie cell
proc is_spare {inst} {
  global spare_prefix
  return [string match ${spare_prefix}* [$inst getName]]
}

# Libraries and views for every stage
proc read_kit {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# Both corners, for the stages from the clock tree on: the SRAMs' typical
# view serves at both
proc read_kit_corners {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Constraints of the stages from the clock tree on. With layout_shift_sdc
# named, the layout times its functional mode here, LAYOUT_SDC with the scan
# controls held, and once the tree stands add_shift_mode adds the shift mode
# before the repairs of setup and hold. Without it, one mode is timed, the
# flow's SDC with the scan controls free.
set layout_shift_sdc ""
if {[info exists ::env(LAYOUT_SHIFT_SDC)]} {
  set layout_shift_sdc $::env(LAYOUT_SHIFT_SDC)
}
proc read_layout_constraints {} {
  global repair_output_load layout_shift_sdc
  if {$layout_shift_sdc ne "" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc -mode func $::env(LAYOUT_SDC)
  } else {
    read_sdc $::env(LAYOUT_SDC)
  }
  set_load $repair_output_load [all_outputs]
}

# Where the functional mode holds the scan controls, the limit repairs free
# them, so that their trees keep within the transition limit that sign-off
# holds them to. The flow's SDC leaves them free throughout.
proc free_scan_controls {} {
  global layout_shift_sdc scan_control_ports
  if {$layout_shift_sdc ne ""} {
    foreach port $scan_control_ports {
      unset_case_analysis [get_ports $port]
    }
  }
}
proc hold_scan_controls {} {
  global layout_shift_sdc scan_control_ports
  if {$layout_shift_sdc ne ""} {
    foreach port $scan_control_ports {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

# The shift mode, with the shift SDC, in scenes of its own at both corners,
# so that the repairs see shift hold beside functional timing and shift
# setup at its 100 MHz. The sizing steps run before it, in the functional
# mode alone: each of their queries would time all four scenes. Parasitics
# are estimated or read again after it. Returns 1 if it added the mode.
proc add_shift_mode {} {
  global layout_shift_sdc slow_libs fast_libs macro_libs
  if {$layout_shift_sdc eq "" || [info exists ::layout_shift_scenes]} {
    return 0
  }
  read_sdc -mode shift $layout_shift_sdc
  define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
  define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
  set ::layout_shift_scenes {shift_slow shift_fast}
  set_mode func
  puts "layout modes: func at slow and fast, shift at shift_slow and shift_fast"
  return 1
}

# Wire values of the kit. M8 and M9 have no resistance in the kit's file,
# which stops a drop analysis of the grid, so they take the extraction
# rules' values.
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Optional step hooks of the tool in use
proc run_hook {name} {
  set variable FLOW_HOOK_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}

# Holds nets to a range of routing layers. OpenROAD has no command for a
# single net's layers, so the tool in use defines this in its settings hook.
proc hold_nets_to_layers {nets layers} {
  error "hold_nets_to_layers: the router in use has no layer range for single nets; its settings hook must define this"
}

# A derivative's settings on top of base C's: its outline, macro places, pins
# and repairs (FLOW_CONFIG names the file; base C sets none)
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  source $::env(FLOW_CONFIG)
}

run_hook settings

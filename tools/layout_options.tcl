# Settings hook of the router (laypnr), sourced at the end of
# flow/settings.tcl: the options and commands of its own that the layout
# scripts use through the names that settings.tcl gives them

# The limit repair otherwise takes a share off the grade's 100 ps transition
# limit for the routing to come, on top of the margin that the flow measured
set repair_design_options {-spare_tight_limits}

# Setup repair of failing paths alone, a few cells at a time
set repair_failing_options {-few_cells}

proc hold_nets_to_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet the margin narrowly, which with the register clock
# gates of release 1.2 took 1,502 delay cells for 43 missing ends.
set repair_hold_options {-hold_missed_only}

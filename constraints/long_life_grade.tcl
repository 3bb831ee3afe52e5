# Long-life grade, derived from the installed kit
#
# Usage: tclsh constraints/long_life_grade.tcl ?OUTPUT?   (from the project's root)
# The timer may also source this file, which then writes the default OUTPUT.

namespace eval long_life_grade {

    # Grade factors
    variable aging_late 1.06
    variable ocv_late 1.05
    variable ocv_early 0.95
    variable typical_only_late 1.10
    variable typical_only_early 0.90
    variable data_transition_ps 100.0
    variable clock_transition_ps 50.0
    variable clock_layers {M6 M7}

    # Macros of the design, which the kit models at the typical corner only
    variable macros {fakeram_256x128 fakeram7_256x32}

    proc fail {message} {
        error "long_life_grade: $message"
    }

    proc read_text {path} {
        if {![file readable $path]} { fail "cannot read $path" }
        if {[catch {
            set channel [open $path rb]
            if {[string match *.gz $path]} { zlib push gunzip $channel }
            fconfigure $channel -translation auto -encoding iso8859-1
            set text [read $channel]
            close $channel
        } message]} {
            fail "cannot read $path: $message"
        }
        if {$text eq ""} { fail "$path is empty" }
        return $text
    }

    # Every max_transition of one Liberty file, in ps
    proc liberty_transitions {path} {
        set text [read_text $path]
        if {![regexp {time_unit\s*:\s*"?\s*1\s*(ps|ns)\s*"?\s*;} $text -> unit]} {
            fail "no time_unit of 1ps or 1ns in $path"
        }
        set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        set values [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text]
        if {![llength $values]} { fail "no max_transition in $path" }
        set found {}
        foreach {match value} $values {
            if {![string is double -strict $value] || $value <= 0} { fail "max_transition '$value' in $path" }
            lappend found [expr {$value * $scale}]
        }
        return $found
    }

    # Direction, pitch and width of one routing layer of the technology LEF
    proc lef_layer {text name path} {
        if {![regexp "\nLAYER $name\\s*\n(.*?)\nEND $name\\s*\n" $text -> body]} {
            fail "no layer $name in $path"
        }
        if {![regexp {TYPE\s+ROUTING\s*;} $body]} { fail "$name in $path is not a routing layer" }
        foreach key {DIRECTION PITCH WIDTH} {
            if {![regexp "\\m$key\\s+(\\S+)" $body -> value($key)]} { fail "$name in $path has no $key" }
        }
        return [list $value(DIRECTION) $value(PITCH) $value(WIDTH)]
    }

    proc generate {output} {
        variable aging_late
        variable ocv_late
        variable ocv_early
        variable typical_only_late
        variable typical_only_early
        variable data_transition_ps
        variable clock_transition_ps
        variable clock_layers
        variable macros

        # Kit
        if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
            fail "FLOW_HOME is not set, so the kit cannot be found"
        }
        set platform [file join $::env(FLOW_HOME) platforms asap7]
        set liberty_dir [file join $platform lib NLDM]
        if {![file isdirectory $liberty_dir]} { fail "no Liberty folder $liberty_dir" }

        # Standard cells, every Vt flavour at every corner
        set cell_files [lsort [glob -nocomplain -directory $liberty_dir \
            asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,TT,FF}_*.lib asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,TT,FF}_*.lib.gz]]
        foreach vt {LVT RVT SLVT} {
            foreach corner {SS TT FF} {
                if {![llength [lsearch -all -glob $cell_files *_${vt}_${corner}_*]]} {
                    fail "no $vt Liberty at $corner in $liberty_dir"
                }
            }
        }

        # Macros: one typical-only view each
        set macro_files {}
        foreach macro $macros {
            set views [glob -nocomplain -directory $liberty_dir ${macro}.lib ${macro}_*.lib]
            if {[llength $views] != 1} {
                fail "expected one typical view of $macro in $liberty_dir, found [llength $views]"
            }
            set text [read_text [lindex $views 0]]
            if {![regexp {default_operating_conditions\s*:\s*(tt[^;\s]*)\s*;} $text -> conditions]} {
                fail "$macro is not modelled at the typical corner, so its 10% derate may not fit"
            }
            lappend macro_files [lindex $views 0]
        }

        # Smallest max_transition in the kit
        set kit_transition Inf
        set kit_source ""
        foreach path [concat $cell_files $macro_files] {
            set least [tcl::mathfunc::min {*}[liberty_transitions $path]]
            if {$least < $kit_transition} {
                set kit_transition $least
                set kit_source [file tail $path]
            }
        }
        set data_limit [expr {min($data_transition_ps, $kit_transition)}]
        set clock_limit [expr {min($clock_transition_ps, $kit_transition)}]

        # Clock layers from the technology LEF
        set lefs [glob -nocomplain -directory [file join $platform lef] asap7_tech_*.lef]
        if {[llength $lefs] != 1} { fail "expected one technology LEF in $platform/lef, found [llength $lefs]" }
        set lef [lindex $lefs 0]
        set lef_text [read_text $lef]
        set layer_lines {}
        foreach layer $clock_layers {
            lassign [lef_layer $lef_text $layer $lef] direction pitch width
            lappend layer_lines "set grade_clock_layer_direction($layer) $direction"
            lappend layer_lines "set grade_clock_layer_pitch($layer) $pitch"
            lappend layer_lines "set grade_clock_layer_width($layer) $width"
        }

        # Derates
        set cell_late [format %.3f [expr {$ocv_late * $aging_late}]]
        set macro_late [format %.3f [expr {$typical_only_late * $aging_late}]]
        set fresh_cell_late [format %.3f $ocv_late]
        set fresh_macro_late [format %.3f $typical_only_late]
        set cell_early [format %.3f $ocv_early]
        set macro_early [format %.3f $typical_only_early]
        set macro_cells [join [lmap macro $macros { string cat "*/" $macro }]]

        set lines {}
        lappend lines "# Generated by constraints/long_life_grade.tcl from the installed kit. Do not edit."
        lappend lines "# Kit: [llength $cell_files] cell Liberty files and [llength $macro_files] macro views in $liberty_dir,"
        lappend lines "# smallest max_transition [format %g $kit_transition] ps ($kit_source), technology LEF [file tail $lef]."
        lappend lines "# Set grade_mode first: aged or fresh in an SDC, rules in a clock tree or routing script."
        lappend lines ""
        lappend lines "# Clock routing rule: clock nets above the leaf level are routed on these layers only,"
        lappend lines "# and leaf nets (last buffer to the sinks) may use every signal layer."
        lappend lines "set grade_clock_layers {$clock_layers}"
        lappend lines "set grade_clock_min_layer [lindex $clock_layers 0]"
        lappend lines "set grade_clock_max_layer [lindex $clock_layers end]"
        lappend lines "set grade_clock_layer_range [lindex $clock_layers 0]-[lindex $clock_layers end]"
        lappend lines {*}$layer_lines
        lappend lines ""
        lappend lines "# Transition limits in ps, the smaller of the grade's and the kit's"
        lappend lines "set grade_max_transition_data [format %g $data_limit]"
        lappend lines "set grade_max_transition_clock [format %g $clock_limit]"
        lappend lines ""
        lappend lines "if {!\[info exists grade_mode\] || \$grade_mode ni {aged fresh rules}} {"
        lappend lines "    error \"long_life.tcl: set grade_mode to aged, fresh or rules before sourcing it\""
        lappend lines "}"
        lappend lines "if {\$grade_mode eq \"rules\"} {"
        lappend lines "    return"
        lappend lines "}"
        lappend lines ""
        lappend lines "# The SDC sets no transition limit of its own, so these only tighten the kit's."
        lappend lines "set_max_transition \$grade_max_transition_data \[current_design\]"
        lappend lines "set_max_transition -data_path \$grade_max_transition_data \[all_clocks\]"
        lappend lines "set_max_transition -clock_path \$grade_max_transition_clock \[all_clocks\]"
        lappend lines ""
        lappend lines "# A later set_timing_derate replaces an earlier one, so the aged figures are the"
        lappend lines "# products of the OCV and aging factors, written after the SDC's own derates."
        lappend lines "if {\$grade_mode eq \"aged\"} {"
        lappend lines "    # cells [format %.2f $ocv_late] x [format %.2f $aging_late], macros [format %.2f $typical_only_late] x [format %.2f $aging_late]"
        lappend lines "    set_timing_derate -late $cell_late -cell_delay"
        lappend lines "    set_timing_derate -early $cell_early -cell_delay"
        lappend lines "    set_timing_derate -late $macro_late -cell_delay \[get_lib_cells {$macro_cells}\]"
        lappend lines "    set_timing_derate -early $macro_early -cell_delay \[get_lib_cells {$macro_cells}\]"
        lappend lines "} else {"
        lappend lines "    set_timing_derate -late $fresh_cell_late -cell_delay"
        lappend lines "    set_timing_derate -early $cell_early -cell_delay"
        lappend lines "    set_timing_derate -late $fresh_macro_late -cell_delay \[get_lib_cells {$macro_cells}\]"
        lappend lines "    set_timing_derate -early $macro_early -cell_delay \[get_lib_cells {$macro_cells}\]"
        lappend lines "}"
        lappend lines "set_timing_derate -late [format %.3f $ocv_late] -net_delay"
        lappend lines "set_timing_derate -early $cell_early -net_delay"

        # Write beside the target, then rename, so that a timer never reads half a file
        file mkdir [file dirname $output]
        set partial $output.[pid].partial
        set channel [open $partial w]
        puts $channel [join $lines \n]
        close $channel
        file rename -force $partial $output
        return $output
    }
}

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    if {[llength $::argv] > 1} {
        puts stderr "usage: tclsh constraints/long_life_grade.tcl ?OUTPUT?"
        exit 2
    }
    set output [expr {[llength $::argv] ? [lindex $::argv 0] : "build/grade/long_life.tcl"}]
    if {[catch {long_life_grade::generate $output} message]} {
        puts stderr $message
        exit 1
    }
    puts "long_life_grade: wrote $output"
} else {
    long_life_grade::generate build/grade/long_life.tcl
}

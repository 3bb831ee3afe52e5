# Effective derates on one register and each SRAM, in every mode
#
# Usage: tclsh checks/derate_report.tcl ?-root DIR? NETLIST
# The timer reads NETLIST with each mode's SDC from DIR (default: the current
# folder, which must be the project's root) and measures the delays with and
# without derates. Exit 0 when every mode has the grade's products.

# Required figures by mode: cell late, cell early, SRAM late, SRAM early
set required {
    func       {1.050 0.950 1.100 0.900}
    func_aged  {1.113 0.950 1.166 0.900}
    shift      {1.050 0.950 1.100 0.900}
    shift_aged {1.113 0.950 1.166 0.900}
}
set macros {fakeram_256x128 fakeram7_256x32}
set tolerance 0.0005

# Inside the timer: measure one mode
if {[info commands read_liberty] ne ""} {
    proc arrival {pin side} {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path $vertex $side]
        if {$path eq "NULL" || $path eq ""} {
            error "no $side arrival at [get_full_name $pin]"
        }
        return [sta::time_sta_ui [$path arrival]]
    }

    proc arrivals {pins} {
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        set found {}
        foreach pin $pins {
            lappend found [arrival $pin max] [arrival $pin min]
        }
        return $found
    }

    if {[catch {
        set mode $::env(DERATE_MODE)
        set netlist $::env(DERATE_NETLIST)
        set libraries $::env(DERATE_LIBERTY)
        foreach library $libraries {
            read_liberty $library
        }
        read_verilog $netlist
        link_design calambac_dict
        read_sdc constraints/$mode.sdc

        # The first register on clk with a timed output, and the first instance of each SRAM
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        set register ""
        foreach pin [lsort [lmap pin [all_registers -clock clk -edge_triggered -output_pins] { get_full_name $pin }]] {
            set cell [[get_pins $pin] instance]
            if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
            if {![catch {arrival [get_pins $pin] max; arrival [get_pins $pin] min}]} {
                set register $pin
                break
            }
        }
        if {$register eq ""} { error "no register on clk with a timed output" }
        set probes [list register [get_full_name [[get_pins $register] instance]] [get_pins $register]]
        foreach macro $::macros {
            set instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $macro"] { get_full_name $cell }]]
            if {![llength $instances]} { error "no instance of $macro" }
            set instance [lindex $instances 0]
            set outputs [lsort [lmap pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"] { get_full_name $pin }]]
            if {![llength $outputs]} { error "$instance has no output pin" }
            lappend probes $macro $instance [get_pins [lindex $outputs 0]]
        }

        # Launch at an ideal clock edge, so that each arrival is the launch arc alone
        set derated [arrivals [lmap {kind instance pin} $probes { set pin }]]
        unset_timing_derate
        set plain [arrivals [lmap {kind instance pin} $probes { set pin }]]
        set index 0
        foreach {kind instance pin} $probes {
            lassign [lrange $derated $index [expr {$index + 1}]] late_derated early_derated
            lassign [lrange $plain $index [expr {$index + 1}]] late_plain early_plain
            if {$late_plain <= 0 || $early_plain <= 0} { error "zero delay at [get_full_name $pin]" }
            puts [format "DERATE %s %s %s %.4f %.4f %.2f %.2f" $mode $kind $instance \
                [expr {$late_derated / $late_plain}] [expr {$early_derated / $early_plain}] $late_plain $early_plain]
            incr index 2
        }
    } message]} {
        puts "DERATE ERROR $message"
        exit 1
    }
    exit 0
}

# Outside the timer: run one timer session a mode and judge the figures
proc usage {} {
    puts stderr "usage: tclsh checks/derate_report.tcl ?-root DIR? NETLIST"
    exit 2
}

set root [pwd]
set words $argv
if {[lindex $words 0] eq "-root"} {
    if {[llength $words] < 2} { usage }
    set root [file normalize [lindex $words 1]]
    set words [lrange $words 2 end]
}
if {[llength $words] != 1} { usage }
set netlist [file normalize [lindex $words 0]]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

if {![file readable $netlist]} {
    puts "FAIL cannot read $netlist"
    exit 1
}
if {![info exists env(FLOW_HOME)]} {
    puts "FAIL FLOW_HOME is not set"
    exit 1
}
if {[auto_execok sta] eq ""} {
    puts "FAIL the timer (sta) is not on PATH"
    exit 1
}

# Slow-corner views of every Vt flavour that the netlist uses
set text [read [set channel [open $netlist]]][close $channel]
set liberty_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {suffix vt} {L LVT R RVT SL SLVT} {
    if {[regexp "_ASAP7_75t_${suffix}\\s" $text]} {
        lappend libraries {*}[lsort [glob -nocomplain -directory $liberty_dir \
            asap7sc7p5t_*_${vt}_SS_*.lib asap7sc7p5t_*_${vt}_SS_*.lib.gz]]
    }
}
foreach macro $macros {
    lappend libraries $liberty_dir/$macro.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        puts "FAIL cannot read $library"
        exit 1
    }
}

set script [file normalize [info script]]
if {[catch {cd $root} message]} {
    puts "FAIL $message"
    exit 1
}
puts [format "%-11s %-16s %-50s %7s %7s %9s %9s" mode kind instance late early "late ps" "early ps"]
foreach {mode figures} $required {
    set env(DERATE_MODE) $mode
    set env(DERATE_NETLIST) $netlist
    set env(DERATE_LIBERTY) $libraries
    set status [catch {exec -ignorestderr sta -no_init -exit $script} output]
    set seen {}
    foreach line [split $output \n] {
        if {[string match "DERATE ERROR*" $line]} {
            fail "$mode: [string range $line 13 end]"
        } elseif {[regexp {^DERATE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> line_mode kind instance late early late_ps early_ps]} {
            puts [format "%-11s %-16s %-50s %7.4f %7.4f %9.2f %9.2f" $line_mode $kind $instance $late $early $late_ps $early_ps]
            lassign $figures cell_late cell_early macro_late macro_early
            if {$kind eq "register"} {
                set expected [list $cell_late $cell_early]
            } else {
                set expected [list $macro_late $macro_early]
            }
            foreach value [list $late $early] want $expected side {late early} {
                if {abs($value - $want) > $tolerance} {
                    fail "$mode: $kind $instance has a $side derate of $value, not $want"
                }
            }
            lappend seen $kind
        }
    }
    if {$status != 0 && ![llength $seen]} {
        fail "$mode: the timer stopped: [lindex [split [string trim $output] \n] end]"
    }
    foreach kind [concat register $macros] {
        if {$kind ni $seen} {
            fail "$mode: no figure for $kind"
        }
    }
}

if {$failures} {
    puts "derate_report: FAIL ($failures)"
    exit 1
}
puts "derate_report: PASS, every mode has the grade's products"
exit 0

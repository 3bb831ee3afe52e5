# Share of SLVT cells in a netlist or DEF, held to the specification's 25%
#
# Usage: tclsh checks/slvt_share.tcl FILE.v|FILE.def
# Cells are standard-cell instances without taps, fill or decap; macros are not cells.

set limit_pct 25.0
set physical {TAPCELL* FILLER* DECAP*}
set cell_pattern {^[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM)$}

proc fail {message} {
    puts "slvt_share: FAIL $message"
    exit 1
}

proc flavour {master} {
    global physical cell_pattern
    if {![regexp $cell_pattern $master -> suffix]} {
        return ""
    }
    foreach pattern $physical {
        if {[string match $pattern $master]} {
            return ""
        }
    }
    return $suffix
}

# Text between two markers, found without a regular expression on the whole file
proc between {text first last} {
    set from [string first $first $text]
    if {$from < 0} {
        return -code error "no '[string trim $first]'"
    }
    set from [expr {$from + [string length $first]}]
    set to [string first $last $text $from]
    if {$to < 0} {
        return -code error "no '[string trim $last]'"
    }
    return [string range $text $from [expr {$to - 1}]]
}

# DEF: every component of the COMPONENTS section
proc count_def {text} {
    if {[catch {between $text "\nCOMPONENTS " "\nEND COMPONENTS"} body]} {
        fail "$body section"
    }
    set head [string first ";" $body]
    if {$head < 0 || ![string is integer -strict [string trim [string range $body 0 [expr {$head - 1}]]]]} {
        fail "COMPONENTS has no count"
    }
    set declared [string trim [string range $body 0 [expr {$head - 1}]]]
    set counts {}
    set seen 0
    foreach statement [split [string range $body [expr {$head + 1}] end] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            if {[string match "+*" $statement]} continue
            fail "unparsed line in COMPONENTS: [string range $statement 0 80]"
        }
        incr seen
        dict incr counts [flavour $master]
    }
    if {$seen != $declared} {
        fail "COMPONENTS declares $declared and lists $seen"
    }
    return $counts
}

# Verilog: leaf cells of each module, rolled up from the top
proc count_verilog {text} {
    global own kids
    set keywords {input output inout wire reg logic tri supply0 supply1 assign parameter localparam genvar}

    # Comments out
    set text [regsub -all -line {//.*$} $text ""]
    while {[set from [string first "/*" $text]] >= 0} {
        set to [string first "*/" $text $from]
        if {$to < 0} {
            fail "unterminated comment"
        }
        set text [string replace $text $from [expr {$to + 1}] " "]
    }

    # Statements end with a semicolon, and endmodule has none
    set module ""
    set names {}
    set instanced {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
            if {$module eq ""} {
                fail "endmodule outside a module"
            }
            set module ""
            set statement $rest
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+\\?([^\s(#;]+)} $statement -> name]} {
            if {$module ne ""} {
                fail "module $name inside $module"
            }
            set module $name
            lappend names $name
            set own($name) {}
            set kids($name) {}
            continue
        }
        if {$module eq ""} {
            fail "statement outside a module: [string range $statement 0 80]"
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)} $statement -> master]} {
            fail "unparsed statement in $module: [string range $statement 0 80]"
        }
        if {$master in $keywords} continue
        if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*\s+(#\s*\(.*\)\s*)?\\?[^\s(]+\s*\(} $statement]} {
            fail "unparsed statement in $module: [string range $statement 0 80]"
        }
        lappend kids($module) $master
        lappend instanced $master
    }
    if {$module ne ""} {
        fail "module $module has no endmodule"
    }
    if {![llength $names]} {
        fail "no module"
    }

    # Leaf cells by flavour, and instances of other modules kept for the roll-up
    foreach name $names {
        set children {}
        foreach master $kids($name) {
            if {[info exists own($master)] && $master in $names} {
                lappend children $master
            } else {
                dict incr own($name) [flavour $master]
            }
        }
        set kids($name) $children
    }
    set tops [lmap name $names { if {$name in $instanced} continue; set name }]
    if {[llength $tops] != 1} {
        fail "expected one top module, found [llength $tops]: $tops"
    }
    return [rolled [lindex $tops 0] 0]
}

proc rolled {name depth} {
    global own kids
    if {$depth > 64} {
        fail "module hierarchy too deep at $name"
    }
    set counts $own($name)
    foreach child $kids($name) {
        dict for {key value} [rolled $child [expr {$depth + 1}]] {
            dict incr counts $key $value
        }
    }
    return $counts
}

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh checks/slvt_share.tcl FILE.v|FILE.def"
    exit 2
}
set path [lindex $argv 0]
if {![file readable $path] || [file isdirectory $path]} {
    fail "cannot read $path"
}
if {[catch {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
} message]} {
    fail "cannot read $path: $message"
}

switch -glob -- $path {
    *.def - *.def.gz { set counts [count_def $text] }
    *.v - *.v.gz { set counts [count_verilog $text] }
    default { fail "$path is neither Verilog (.v) nor DEF (.def)" }
}

set total 0
foreach key {L R SL SRAM} {
    set number($key) [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    incr total $number($key)
}
if {$total == 0} {
    fail "no standard cells in $path"
}
set share [expr {100.0 * $number(SL) / $total}]
puts [format "slvt_share: %s: %d cells, LVT %d, RVT %d, SLVT %d, SRAM-Vt %d" \
    [file tail $path] $total $number(L) $number(R) $number(SL) $number(SRAM)]
if {$share > $limit_pct} {
    fail [format "SLVT is %.2f%% of cells, above %.0f%%" $share $limit_pct]
}
puts [format "slvt_share: PASS, SLVT is %.2f%% of cells (at most %.0f%%)" $share $limit_pct]

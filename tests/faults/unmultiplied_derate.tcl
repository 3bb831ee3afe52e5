# deliberate test bug: the aged cell derate of the grade file is the aging factor alone (1.06), not 1.05 x 1.06
set grade build/grade/long_life.tcl
set channel [open $grade]
set text [read $channel]
close $channel

set aged [string first "if \{\$grade_mode eq \"aged\"\} \{" $text]
set fresh [string first "\} else \{" $text $aged]
if {$aged < 0 || $fresh < 0} {
  error "unmultiplied derate: no aged branch in $grade"
}
set branch [string range $text $aged $fresh]
if {[regsub -all {set_timing_derate -late [0-9.]+ -cell_delay\n} $branch "set_timing_derate -late 1.060 -cell_delay\n" branch] != 1} {
  error "unmultiplied derate: expected one aged late cell derate in $grade"
}

set partial $grade.partial
set channel [open $partial w]
puts -nonewline $channel [string replace $text $aged $fresh $branch]
close $channel
file rename -force $partial $grade
puts "unmultiplied derate: the aged late cell derate of $grade is 1.060"

# Scan shift mode with the aging derate
set grade_mode aged
source constraints/shift.sdc

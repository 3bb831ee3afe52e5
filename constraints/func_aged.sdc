# Functional mode with the aging derate
set grade_mode aged
source constraints/func.sdc

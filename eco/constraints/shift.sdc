# ECO 1, mode shift: the frozen constraints and the new status crossing

source constraints/shift.sdc
source eco/constraints/crossings.sdc

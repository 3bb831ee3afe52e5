# ECO 1, mode shift_aged: the frozen constraints and the new status crossing

source constraints/shift_aged.sdc
source eco/constraints/crossings.sdc

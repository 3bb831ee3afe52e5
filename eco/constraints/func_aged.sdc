# ECO 1, mode func_aged: the frozen constraints and the new status crossing

source constraints/func_aged.sdc
source eco/constraints/crossings.sdc

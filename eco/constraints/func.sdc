# ECO 1, mode func: the frozen constraints and the new status crossing

source constraints/func.sdc
source eco/constraints/crossings.sdc

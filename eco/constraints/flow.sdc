# ECO 1, mode flow: the frozen constraints and the new status crossing

source constraints/flow.sdc
source eco/constraints/crossings.sdc

# Constraints, wire values and the cells that repairs must not choose
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

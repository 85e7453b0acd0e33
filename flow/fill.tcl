# Filler cells in every gap of the rows, after routing since they carry supply rails alone
source flow/load.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source flow/save.tcl

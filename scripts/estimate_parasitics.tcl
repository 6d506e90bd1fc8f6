# Netlist and estimated parasitics of a placed level, for the checks before routing

source flow/read_design.tcl
read_db $::env(ESTIMATE_ODB)
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)

# Netlist and estimated parasitics of a placed level, for flat timing before routing

source flow/common.tcl

read_libraries slow
read_db $env(FLAT_VIEW_DB)
set_parasitics

write_verilog $env(FLAT_VIEW_NETLIST)
estimate_parasitics -placement -spef_file $env(FLAT_VIEW_SPEF)

# Links one netlist with the flow's kit views and exits non-zero if that fails
source build/kit/kit.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(memory_lef) {
    read_lef $lef
}
read_liberty $kit(cell_lib,slow)
foreach library $kit(memory_lib,slow) {
    read_liberty $library
}
read_verilog $env(KIT_NETLIST)
link_design $env(KIT_TOP)

set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
puts "linked $env(KIT_TOP) with $masters"

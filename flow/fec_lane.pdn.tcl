source flow/common.tcl
open_checkpoint 2_scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width) \
    -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lane memory
define_pdn_grid -name memory -macro -voltage_domains CORE -grid_over_boundary \
    -cells [lsort -unique [lmap inst [instances_of RM_IHPSG13_*] {[$inst getMaster] getName}]]
add_pdn_stripe -grid memory -layer Metal5 -width $pdn(memory_strap_width) \
    -spacing $pdn(memory_strap_spacing) -pitch $pdn(memory_strap_pitch) \
    -offset $pdn(memory_strap_offset)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
save_checkpoint 2_pdn

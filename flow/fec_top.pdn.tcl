source flow/common.tcl
open_checkpoint 2_scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid and ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn(ring_width) \
    -spacings $pdn(ring_spacing) -core_offsets $pdn(ring_offset)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width) \
    -spacing $pdn(strap_spacing) -pitch $pdn(strap_pitch) -offset $pdn(strap_offset) \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap_width) \
    -spacing $pdn(strap_spacing) -pitch $pdn(strap_pitch) -offset $pdn(strap_offset) \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Buffer memories
define_pdn_grid -name memory -macro -voltage_domains CORE -grid_over_boundary \
    -cells [lsort -unique [lmap inst [instances_of RM_IHPSG13_*] {[$inst getMaster] getName}]]
add_pdn_stripe -grid memory -layer Metal5 -width $pdn(memory_strap_width) \
    -spacing $pdn(memory_strap_spacing) -pitch $pdn(memory_strap_pitch) \
    -offset $pdn(memory_strap_offset)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Lanes
# A lane brings its own grid with supply pins on TopMetal1, joined here from
# the TopMetal2 straps that cross it.
define_pdn_grid -name lane -macro -voltage_domains CORE -cells fec_lane
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# Supply pins
# The chip reaches the block only at its ring, since TopMetal2 is the kit's
# top layer, so the four sides of each ring are the supply pins and the
# straps are not.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set sides 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr sides
        }
    }
    if {$sides != 4} {
        error "$name ring has $sides sides, not 4"
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
save_checkpoint 2_pdn

#!/usr/bin/env tclsh
# Run-time platform for the flow, built from the IHP SG13G2 kit into build/kit

set kit_root $env(PDK_ROOT)/ihp-sg13g2
set output [lindex $argv 0]
set cells $kit_root/libs.ref/sg13g2_stdcell
set srams $kit_root/libs.ref/sg13g2_sram
set librelane $kit_root/libs.tech/librelane
set platform_lib $env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Withdrawn in this SRAM release. It stays out of the memory list, so a
# netlist that still names it fails to link.
set withdrawn {RM_IHPSG13_1P_2048x64_c2_bm_bist}

array set corner_name {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
# The SRAM views give the fast corner at -55 C, against -40 C for the cells
array set memory_corner_name {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}

foreach folder {lef lib gds} {
    file delete -force $output/$folder
    file mkdir $output/$folder
}

# Memory list
set memories {}
foreach lef [lsort [glob $srams/lef/RM_IHPSG13_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        continue
    }
    set views [list $lef $srams/gds/$name.gds]
    foreach corner {slow typ fast} {
        lappend views $srams/lib/${name}_$memory_corner_name($corner).lib
    }
    foreach view $views {
        if {![file exists $view]} {
            error "kit view missing: $view"
        }
        set folder [string trimleft [file extension $view] .]
        file link -symbolic $output/$folder/[file tail $view] $view
    }
    lappend memories $name
}

# Cell lists from the kit's own set-up
proc read_list {path} {
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}
set dont_use [lsort -unique [concat \
    [read_list $librelane/sg13g2_stdcell/synth_exclude.cells] \
    [read_list $librelane/sg13g2_stdcell/pnr_exclude.cells]]]

# Layer and via resistance from the kit's LibreLane set-up
set reader [interp create -safe]
$reader eval {array set env {}}
$reader eval [list set env(PDK_ROOT) $env(PDK_ROOT)]
$reader eval {
    set env(PDK) ihp-sg13g2
    set env(STD_CELL_LIBRARY) sg13g2_stdcell
    set env(PAD_CELL_LIBRARY) sg13g2_io
}
$reader alias glob glob
$reader alias file file
set channel [open $librelane/config.tcl]
$reader eval [read $channel]
close $channel
set layer_rc [$reader eval {set env(LAYERS_RC)}]
set via_rc [$reader eval {set env(VIAS_R)}]
interp delete $reader

set channel [open $output/kit.tcl w]
puts $channel "# Written by flow/kit_setup.tcl from $kit_root"
puts $channel [list set kit(root) $kit_root]
puts $channel [list set kit(tech_lef) $cells/lef/sg13g2_tech.lef]
puts $channel [list set kit(cell_lef) $cells/lef/sg13g2_stdcell.lef]
puts $channel [list set kit(cell_gds) $cells/gds/sg13g2_stdcell.gds]
puts $channel [list set kit(cell_verilog) $cells/verilog/sg13g2_stdcell.v]
puts $channel [list set kit(lyp) $kit_root/libs.tech/klayout/tech/sg13g2.lyp]
puts $channel [list set kit(site) CoreSite]
puts $channel [list set kit(corners) {slow typ fast}]
# Sign-off times the cells with the flow platform's copies of their Liberty
# (revision 0.1.3), not the kit's own (0.1.4), so synthesis and repair read
# the same views. The kit's views are still read by the flat timing check.
foreach corner {slow typ fast} {
    set view $platform_lib/sg13g2_stdcell_$corner_name($corner).lib
    if {![file exists $view]} {
        error "platform view missing: $view"
    }
    puts $channel [list set kit(cell_lib,$corner) $view]
}
puts $channel [list set kit(memories) $memories]
puts $channel [list set kit(memory_lef) [lmap name $memories {file join [file normalize $output] lef $name.lef}]]
puts $channel [list set kit(memory_gds) [lmap name $memories {file join [file normalize $output] gds $name.gds}]]
foreach corner {slow typ fast} {
    puts $channel [list set kit(memory_lib,$corner) [lmap name $memories {
        file join [file normalize $output] lib ${name}_$memory_corner_name($corner).lib}]]
}
puts $channel [list set kit(dont_use) $dont_use]
puts $channel [list set kit(tie_high) {sg13g2_tiehi L_HI}]
puts $channel [list set kit(tie_low) {sg13g2_tielo L_LO}]
puts $channel [list set kit(buffer) {sg13g2_buf_1 A X}]
puts $channel [list set kit(tracks) [read_list $librelane/sg13g2_stdcell/tracks.info]]
puts $channel [list set kit(layer_rc) [dict get $layer_rc *]]
puts $channel [list set kit(via_rc) [dict get $via_rc *]]
close $channel

# LEF list for tools outside Tcl
set channel [open $output/lefs.txt w]
puts $channel [join [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef \
    {*}[lmap name $memories {file join [file normalize $output] lef $name.lef}]] \n]
close $channel

puts "kit: [llength $memories] memories in $output (left out: $withdrawn)"

source flow/common.tcl
read_db $build/final.odb

# Extraction as sign-off does it
# One extraction at nominal with the cut resistances of flow/eco.tcl. Each
# corner's SPEF is that extraction with C_UNIT scaled, as sign-off scales it
# (resistance as extracted).
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set folder $env(EXTRACT_DIR)
file mkdir $folder
set nominal $folder/${level}_nominal.spef
write_spef $nominal

# Corner copies
set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
        error "$nominal has no C_UNIT of 1 PF to scale"
    }
    set channel [open $folder/${level}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $nominal

source flow/common.tcl
open_checkpoint 2_pdn

# Constraint coverage
tee -variable problems -quiet {check_setup -verbose}
set channel [open $reports/check_setup.txt w]
puts -nonewline $channel $problems
close $channel
if {$place(clean_setup) && [string trim $problems] ne ""} {
    error "check_setup: [lindex [split [string trim $problems] \n] 0]"
}

buffer_ports -inputs -outputs

set placement_args [list -density $place(density) -pad_left 1 -pad_right 1]
if {$place(timing_driven)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# Scan inputs into the lanes
# Timing-driven placement buffers some long scan_in nets, but the stitching
# traces each scan_in port to its lane pin through the port buffer alone. The
# placement buffers are taken out again, and repair_design buffers the nets
# anew after stitching.
set scan_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$port getName]]} {
        continue
    }
    set pending [lmap load [[$port getNet] getITerms] {$load getInst}]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {[$load isInputSignal] && [string match place* [$next getName]]} {
                    lappend scan_buffers [$next getName]
                    lappend pending $next
                }
            }
        }
    }
}
if {[llength $scan_buffers]} {
    remove_buffers {*}$scan_buffers
}
puts "placement buffers removed from scan inputs: [llength $scan_buffers]"

estimate_parasitics -placement
report_stage gpl
save_checkpoint 3_gpl

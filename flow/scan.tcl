source flow/common.tcl
open_checkpoint 2_floorplan

# Scan flops
# Run before the power grid, because scan_replace crashes on IHP once the grid exists.
set flops_before [llength [instances_of sg13g2_df*]]
scan_replace
set flops_after [llength [instances_of sg13g2_df*]]
set scan_flops [llength [instances_of sg13g2_sdf*]]

# Holding connections
# Until the chains are stitched, every scan enable takes scan_en and every scan
# input its own flop's output, so that no pin floats and no endpoint is left
# unconstrained.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop [instances_of sg13g2_sdf*] {
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set output [$flop findITerm Q_N]
    }
    if {[$output getNet] eq "NULL"} {
        error "[$flop getName] drives nothing"
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [$output getNet]
}

set channel [open $reports/scan.txt w]
puts $channel "flops_before $flops_before"
puts $channel "plain_flops_after $flops_after"
puts $channel "scan_flops $scan_flops"
close $channel
if {$flops_after > 0} {
    error "$flops_after flops were not replaced by scan flops"
}

report_design_area
report_stage scan
save_checkpoint 2_scan

# Plusargs with each chain's expected length, from the stitching reports
lassign $argv report lane_report

proc read_chains {path} {
    set chains {}
    set channel [open $path]
    foreach line [lrange [split [read $channel] \n] 1 end] {
        if {[regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s+\S+\s+(\S+) -> (\S+)$} $line -> index clock flops head tail]} {
            dict set chains $index [dict create flops $flops tail $tail]
        }
    }
    close $channel
    if {[dict size $chains] == 0} {
        error "$path lists no chains"
    }
    return $chains
}

# A chain that ends in a lane continues through that lane's chain of the same pin
set lane_chains {}
if {$lane_report ne ""} {
    set lane_chains [read_chains $lane_report]
}
set plusargs {}
dict for {index chain} [read_chains $report] {
    set length [dict get $chain flops]
    if {[regexp {/scan_in\[([0-9]+)\]$} [dict get $chain tail] -> lane_chain]} {
        if {![dict exists $lane_chains $lane_chain]} {
            error "chain $index ends in a lane, but no lane chain $lane_chain is known"
        }
        incr length [dict get $lane_chains $lane_chain flops]
    }
    lappend plusargs +length$index=$length
}
puts [join $plusargs]

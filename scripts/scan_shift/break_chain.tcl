# Copy of a stitched netlist with one scan connection broken, as a test case says
set case [open $env(SCAN_FAULT_CASE)]
set settings [dict create]
foreach line [split [read $case] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict set settings [lindex $line 0] [lrange $line 1 end]
}
close $case
set chain [dict get $settings chain]
set position [dict get $settings position]

set order {}
set listing [open $env(SCAN_FAULT_CHAINS)]
foreach line [split [read $listing] \n] {
    # Names keep their escapes, so the line is not read as a Tcl list
    if {[regexp {^([0-9]+) [0-9]+ (.+)$} $line -> index name] && $index == $chain} {
        lappend order $name
    }
}
close $listing
if {$position < 1 || $position >= [llength $order] - 1} {
    error "position $position is not inside chain $chain of [llength $order] flops"
}

read_db $env(SCAN_FAULT_DB)
set block [ord::get_db_block]
set flop [$block findInst [lindex $order $position]]
set scan_data [$flop findITerm SCD]

switch [dict get $settings fault] {
    hold {
        # the flop keeps its own output, as before stitching
        $scan_data disconnect
        $scan_data connect [[$flop findITerm Q] getNet]
    }
    skip {
        # the next flop takes this one's scan input, so the chain is one shorter
        set next [[$block findInst [lindex $order [expr {$position + 1}]]] findITerm SCD]
        $next disconnect
        $next connect [$scan_data getNet]
    }
    default {
        error "unknown fault [dict get $settings fault]"
    }
}

puts "[dict get $settings fault] at chain $chain position $position ([$flop getName])"
write_verilog $env(SCAN_FAULT_NETLIST)

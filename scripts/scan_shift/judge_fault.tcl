# A fault case passes when the shift simulation fails on exactly its chains
lassign $argv case_file log_file status

set case [open $case_file]
set settings [dict create]
foreach line [split [read $case] \n] {
    if {![regexp {^\s*(#|$)} $line]} {
        dict set settings [lindex $line 0] [lrange $line 1 end]
    }
}
close $case

set failing {}
set measured {}
set log [open $log_file]
foreach line [split [read $log] \n] {
    if {[regexp {^FAIL chain ([0-9]+) \S+ length (-?[0-9]+) expected ([0-9]+)} $line -> chain length expected]} {
        lappend failing $chain
        dict set measured $chain [list $length $expected]
    }
}
close $log

set name [file rootname [file tail $case_file]]
set problems {}
if {$status == 0} {
    lappend problems "the simulation passed"
}
if {[lsort -integer $failing] ne [lsort -integer [dict get $settings failing]]} {
    lappend problems "failing chains are {$failing}, not {[dict get $settings failing]}"
}
if {[dict get $settings fault] eq "skip"} {
    foreach chain $failing {
        lassign [dict get $measured $chain] length expected
        if {$length != $expected - 1} {
            lappend problems "chain $chain shows length $length, not one less than $expected"
        }
    }
}
if {[llength $problems] > 0} {
    puts "FAIL $name: [join $problems {, }]"
    exit 1
}
puts "ok   $name: the shift simulation fails on chain [join $failing {, }] as expected"

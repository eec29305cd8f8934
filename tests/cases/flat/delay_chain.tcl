# Lane netlist and SPEF with a chain of delay cells ahead of one output port
# tclsh delay_chain.tcl NETLIST SPEF PORT COUNT OUT_NETLIST OUT_SPEF

lassign $argv netlist spef port count out_netlist out_spef
set cell sg13g2_dlygate4sd3_1
set early ${port}_early

proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Netlist
# The port's only connection inside the lane is its driver's output pin.
set text [slurp $netlist]
set found [regexp -all -indices "\\.(\\w+)\\($port\\)" $text]
if {$found != 1} {
    error "$port has $found pin connections in $netlist, not one"
}
regexp -indices "\\.(\\w+)\\($port\\)" $text match pin_range
set pin [string range $text {*}$pin_range]
set driver ""
foreach line [lreverse [split [string range $text 0 [lindex $match 0]] \n]] {
    if {[regexp {^ \S+ (\S+) \(} $line -> driver]} {
        break
    }
}
if {$driver eq ""} {
    error "no instance found ahead of the connection of $port"
}
set text [string replace $text {*}$match ".$pin\($early\)"]

set chain "\n wire $early ;\n"
for {set stage 1} {$stage < $count} {incr stage} {
    append chain " wire ${port}_delay$stage ;\n"
}
for {set stage 0} {$stage < $count} {incr stage} {
    set from [expr {$stage == 0 ? $early : "${port}_delay$stage"}]
    set to [expr {$stage == $count - 1 ? $port : "${port}_delay[expr {$stage + 1}]"}]
    append chain " $cell ${port}_chain$stage (.A($from),\n    .X($to));\n"
}
set last [string last "endmodule" $text]
set text [string replace $text $last [expr {$last + 8}] "$chain\nendmodule"]
spill $out_netlist $text

# Parasitics
# The port's net keeps its wire and takes the last stage as its driver. The
# new nets get a short lumped wire each.
set text [slurp $spef]
set start [string first "*D_NET $port " $text]
if {$start < 0} {
    error "$spef has no net $port"
}
set end [string first "*END" $text $start]
set last_stage "${port}_chain[expr {$count - 1}]"
set net [string range $text $start $end]
set line_start [string first "*I $driver:$pin O" $net]
if {$line_start < 0} {
    error "the net $port in $spef is not driven by $driver/$pin"
}
set line_end [expr {[string first "\n" $net $line_start] - 1}]
set net [string replace $net $line_start $line_end "*I $last_stage:X O"]
set net [string map [list "$driver:$pin " "$last_stage:X "] $net]
set text [string replace $text $start $end $net]

set nets ""
for {set stage 0} {$stage < $count} {incr stage} {
    set name [expr {$stage == 0 ? $early : "${port}_delay$stage"}]
    set source [expr {$stage == 0 ? "$driver:$pin" : "${port}_chain[expr {$stage - 1}]:X"}]
    append nets "\n*D_NET $name 0.002\n*CONN\n*I $source O\n*I ${port}_chain$stage:A I\n"
    append nets "*CAP\n1 $name:1 0.002\n*RES\n1 $source $name:1 0.001\n2 $name:1 ${port}_chain$stage:A 0.001\n*END\n"
}
spill $out_spef "$text$nets"
puts "$port: $driver/$pin now drives $count cells of $cell ahead of the port"

#!/usr/bin/env tclsh
# Chip's copy of one mode's constraints, for fec_top read as a macro
#
#   tclsh flow/handoff_sdc.tcl MODE HANDOFF_DIR

lassign $argv mode handoff
set source_sdc constraints/fec_top.$mode.sdc
set output $handoff/fec_top.$mode.sdc

# Reference arrivals written by the Liberty sessions
# A -max delay takes the late arrival at slow, where setup is signed off, and
# a -min delay the early arrival at fast, where hold is.
foreach {corner side} {slow max fast min} {
    set channel [open $handoff/fec_top_${mode}_$corner.arrivals]
    dict for {clock values} [read $channel] {
        set arrival($clock,$side) [format %.3f [dict get $values $side]]
    }
    close $channel
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# Sourced files inline
# The helper that finds the reference registers stays out, since the chip
# cannot see inside the macro.
set lines {}
foreach line [read_lines $source_sdc] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
        # The environment's title line and the helper's own comment go too
        set environment [lrange [read_lines [file join [file dirname $source_sdc] $name]] 1 end]
        foreach environment_line $environment {
            if {[regexp {^source /opt/signoff/sdc\.tcl$} $environment_line]
                || $environment_line eq "# Port delays count from the mean clock arrival at the registers"} {
                continue
            }
            lappend lines $environment_line
        }
        continue
    }
    lappend lines $line
}

# Variables resolved
set result [list [lindex $lines 0] "# Chip's copy, written by flow/handoff_sdc.tcl from $source_sdc"]
set lines [lrange $lines 1 end]
set clocks {}
set objects {}
foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set clocks $name $clock
        continue
    }
    if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> name value]} {
        dict set objects $name $value
        continue
    }
    dict for {name value} $objects {
        set line [string map [list \$$name $value] $line]
    }
    if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> command direction name side value rest]} {
        set clock [dict get $clocks $name]
        set offset $arrival($clock,$side)
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set value [format %.3f [expr {$value + $sign * $offset}]]
        set line "$command -clock $clock -$side $value $rest"
    }
    if {[string match {*$*} $line] && ![string match #* $line]} {
        error "$source_sdc: unresolved variable in: $line"
    }
    if {$line eq "" && [lindex $result end] eq ""} {
        continue
    }
    lappend result $line

    # Clocks are propagated, as they are at sign-off once the tree is built,
    # so that the chip's tree adds to the model's own insertion delay
    if {[regexp {^create_clock .*-name (\w+)} $line -> clock]} {
        lappend result "set_propagated_clock \[get_clocks $clock\]"
    }
}

# Note on the port delays, ahead of the first of them
set note {}
lappend note "# Port delays count from the clock at the fec_top pins. The budgets count"
lappend note "# from the mean clock arrival at the block's registers, so each delay here"
lappend note "# adds that arrival to an input's budget and subtracts it from an output's."
dict for {name clock} $clocks {
    lappend note "# $clock: $arrival($clock,max) ns late at slow for -max, $arrival($clock,min) ns early at fast for -min."
}
lappend note ""
set first [lsearch -regexp $result {^set_(input|output)_delay -clock \w+ -(max|min) }]
set comment [expr {$first > 0 && [string match #* [lindex $result $first-1]] ? $first - 1 : $first}]
set result [linsert $result $comment {*}$note]

set channel [open $output w]
puts $channel [join $result \n]
close $channel
puts "wrote $output"

#!/usr/bin/env tclsh
# Four-state reset run of one level in Icarus: run.tcl LEVEL OUTPUT FILE...

# A FILE is a Verilog source or an Icarus command file (.f), so the same
# bench takes the RTL, the synthesized netlist or the final netlist.
if {[llength $argv] < 3} {
    puts stderr "usage: run.tcl fec_top|fec_lane OUTPUT FILE..."
    exit 2
}
set files [lassign $argv level output]
set bench [file join [file dirname [info script]] ${level}_fourstate_tb.v]
if {![file exists $bench]} {
    puts "FAIL: no four-state bench for $level"
    exit 1
}
set timeout_s [expr {[info exists env(FOURSTATE_TIMEOUT)] ? $env(FOURSTATE_TIMEOUT) : 600}]
file mkdir $output

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    return $lines
}

# Command file
# Icarus resolves paths in a nested command file from that file's folder, so
# every path is made absolute. Sources without a timescale run in ns.
set channel [open $output/sources.f w]
puts $channel "+timescale+1ns/1ps"
puts $channel "+define+FUNCTIONAL"
puts $channel "+incdir+[file normalize rtl]"
puts $channel [file normalize $bench]
foreach file $files {
    if {![file exists $file]} {
        close $channel
        puts "FAIL: $file does not exist"
        exit 1
    }
    if {[file extension $file] eq ".f"} {
        puts $channel "-f [file normalize $file]"
    } else {
        puts $channel [file normalize $file]
    }
}
close $channel

# Compile
if {[catch {exec iverilog -g2012 -s ${level}_fourstate_tb -o $output/sim.vvp -c $output/sources.f \
        >& $output/compile.log}]} {
    puts [join [lrange [read_lines $output/compile.log] end-19 end] \n]
    puts "FAIL: $level does not compile"
    exit 1
}

# Run
set start [clock milliseconds]
set status [catch {exec timeout $timeout_s vvp -n $output/sim.vvp >& $output/sim.log}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set log [read_lines $output/sim.log]
foreach line $log {
    if {[string match FAIL* $line] || [string match {*samples, *errors} $line]} {
        puts $line
    }
}
if {$status && [string match {CHILDSTATUS * 124} $::errorCode]} {
    puts "FAIL: $level timed out after $timeout_s s"
    exit 1
}
if {[lsearch -all -inline -glob $log {FOURSTATE *}] ne [list "FOURSTATE PASS"]} {
    puts "FAIL: $level four-state run, log in $output/sim.log"
    exit 1
}
puts [format "PASS: %s four-state run in %.1f s" $level $seconds]

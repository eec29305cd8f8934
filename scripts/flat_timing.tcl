# Flat timing of fec_top through its four lanes, one mode and one corner a session

proc setting {name default} {
    global env
    if {[info exists env(FLAT_$name)] && $env(FLAT_$name) ne ""} {
        return $env(FLAT_$name)
    }
    return $default
}

set failures {}
proc fail {item text} {
    global failures
    lappend failures "FAIL $item: $text"
}

proc finish {} {
    global failures
    foreach line $failures {
        puts $line
    }
    if {[llength $failures]} {
        puts "flat timing: [llength $failures] failures"
        exit 1
    }
    puts "PASS: flat timing"
    exit 0
}

# Corner and mode
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$mode ni {func shift}} {
    error "FLAT_MODE must be func or shift, not $mode"
}
switch $corner {
    slow {
        set check max
        set check_name setup
        set signoff_corner slow_1p08V_125C
        set cell_corner slow_1p08V_125C
        set memory_corner slow_1p08V_125C
    }
    fast {
        set check min
        set check_name hold
        set signoff_corner fast_1p32V_m40C
        set cell_corner fast_1p32V_m40C
        # The SRAM views give the fast corner at -55 C, against -40 C for the cells
        set memory_corner fast_1p32V_m55C
    }
    default {
        error "FLAT_CORNER must be slow or fast, not $corner"
    }
}
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
    error "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}

# Inputs
# Liberty: "kit" reads the PDK's own views, which the flow repairs against;
# "platform" reads the copies under the flow platform, which sign-off times
# with, so that the flat figures compare like with like against the levels'
# own. The two differ in the standard cells (revisions 0.1.4 and 0.1.3).
set liberty [setting LIBERTY kit]
switch $liberty {
    kit {
        set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
        set libraries [list \
            $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory_corner.lib \
            $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$memory_corner.lib]
    }
    platform {
        set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
        set libraries [list \
            $platform/sg13g2_stdcell_$cell_corner.lib \
            $platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory_corner.lib \
            $platform/RM_IHPSG13_1P_256x48_c2_bm_bist_$memory_corner.lib]
    }
    default {
        error "FLAT_LIBERTY must be kit or platform, not $liberty"
    }
}
set lane_netlist [setting LANE_NETLIST build/fec_lane/final.v]
set top_netlist [setting TOP_NETLIST build/fec_top/final.v]
# A folder of parasitics holds one SPEF for each of sign-off's corners
set lane_spef [setting LANE_SPEF build/signoff/fec_lane/parasitics]
set top_spef [setting TOP_SPEF build/signoff/fec_top/parasitics]
foreach name {lane_spef top_spef} {
    if {[file isdirectory [set $name]]} {
        set $name [file join [set $name] $signoff_corner.spef]
    }
}
set sdc [setting SDC constraints/fec_top.$mode.sdc]
set lane_figures [setting LANE_FIGURES build/signoff/fec_lane/report.json]
set top_figures [setting TOP_FIGURES build/signoff/fec_top/report.json]
set report [setting REPORT build/flat/${mode}_$corner]
set path_count [setting PATHS 10]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

foreach file [list {*}$libraries $lane_netlist $top_netlist $lane_spef $top_spef $sdc $lane_figures $top_figures] {
    if {$file ne "none" && ![file readable $file]} {
        fail missing "$file does not exist"
    }
}
if {[llength $failures]} {
    finish
}
file mkdir $report
puts "mode $mode, corner $signoff_corner, $check_name, clocks $clocks, liberty $liberty"

# Levels' own figures
# A sign-off report gives the slack of each mode and corner, and a flow summary
# gives the stage's worst slack. "none" leaves a level out of the comparison.
proc own_figure {file level} {
    global check_name mode signoff_corner
    if {$file eq "none"} {
        return ""
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[file extension $file] eq ".json"} {
        set key ${check_name}_slack_${mode}_${signoff_corner}_ns
        set pattern "\"$key\"\\s*:\\s*(?:\[\{\]\\s*\"value\"\\s*:\\s*)?(-?\[0-9.eE+-\]+)"
    } else {
        set key [expr {$check_name eq "setup" ? "wns_ns" : "hold_wns_ns"}]
        set pattern "(?n)^$key\\s+(-?\[0-9.eE+-\]+)\\s*$"
    }
    if {![regexp $pattern $text -> value]} {
        fail figures/$level "$file gives no $key"
        return ""
    }
    return $value
}

set own(fec_lane) [own_figure $lane_figures fec_lane]
set own(fec_top) [own_figure $top_figures fec_top]

# Netlists
foreach library $libraries {
    read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes fec_top} message]} {
    fail link $message
    finish
}

foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {![llength $instance] || [get_property $instance ref_name] ne "fec_lane"} {
        fail link "$lane is not an instance of fec_lane"
    } elseif {![get_property $instance is_hierarchical]} {
        fail link "$lane was linked as a leaf cell, so the lane netlist did not take its place"
    }
}
set copies [get_cells -quiet -filter "ref_name == fec_lane" *]
if {[llength $copies] != [llength $lanes]} {
    fail link "the top holds [llength $copies] lanes, not [llength $lanes]"
}
if {[llength $failures]} {
    finish
}
puts "linked: [llength [get_cells *]] top instances, [llength [get_cells u_lane0/*]] in each lane"

# Parasitics
# Signoff writes a flat layout's SPEF with another divider where names hold
# a slash, so the divider is taken from each file.
proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

read_parasitics $top_spef
foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
}

# Annotation
# Drivers of nets without a load (the memories' unused read bits and the
# clock tree's dummy loads) carry no parasitics and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
        set pins 1
    } else {
        set net [get_nets -quiet $name]
        set pins 0
    }
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] > $pins} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    set channel [open $report/unannotated.txt w]
    puts $channel [join $unannotated \n]
    close $channel
    fail parasitics "[llength $unannotated] loaded nets have no parasitics, listed in $report/unannotated.txt"
}

# Port reference without the lanes
# The top's own run sees each lane as a block, so at_mean_arrival averages the
# top's registers alone. The SDC reads the helper again each time, so its
# register list is narrowed after every source.
proc lane_register {pin} {
    return [regexp {^u_lane[0-3]/} [get_full_name $pin]]
}

proc narrow_port_reference {} {
    if {[info procs ::clock_arrival::latencies] eq ""} {
        return
    }
    if {[string match "*lane_register*" [info body ::clock_arrival::latencies]]} {
        return
    }
    catch {rename ::clock_arrival::all_latencies ""}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [all_latencies $skip] {
            dict filter $pins script {pin corners} {expr {![::lane_register $pin]}}
        }
    }
}

rename source flat_source
proc source {args} {
    set result [uplevel 1 [list flat_source {*}$args]]
    narrow_port_reference
    return $result
}

# Constraints
set ::clock_tree_built [expr {$clocks eq "propagated"}]
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[string match "*not found*" $line]} {
        fail sdc $line
    }
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[array size ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts "port delays of $clock count from $pin"
    }
}

# Slack by region of the endpoint
proc region {name} {
    if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
        return $lane
    }
    return fec_top
}

foreach name [list fec_top {*}$lanes] {
    set endpoints($name) 0
    set failing($name) 0
    set tns($name) 0.0
    set worst($name) ""
}
# Every endpoint's slack goes to slacks.txt, so that two sessions on other
# views or parasitics can be compared endpoint by endpoint
set slack_file [open $report/slacks.txt w]
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
    }
    puts $slack_file "[get_full_name $pin] [format %.4f $slack]"
    set name [region [get_full_name $pin]]
    incr endpoints($name)
    if {$worst($name) eq "" || $slack < $worst($name)} {
        set worst($name) $slack
    }
    if {$slack < 0} {
        incr failing($name)
        set tns($name) [expr {$tns($name) + $slack}]
    }
}

close $slack_file

# Clock arrival at the registers
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set latency_rows {}
if {$clocks eq "propagated" && [info procs ::clock_arrival::all_latencies] eq ""} {
    fail latency "$sdc does not read the port budget helper, so no clock arrival was measured"
} elseif {$clocks eq "propagated"} {
    set arrivals [::clock_arrival::all_latencies]
    if {[dict exists $arrivals clk]} {
        dict for {pin corners} [dict get $arrivals clk] {
            set name [get_full_name $pin]
            set value [sta::time_sta_ui [lindex [dict values $corners] 0]]
            set register_latency([file dirname $name]) $value
            lappend latency([region $name]) $value
        }
    }
    foreach name [list fec_top {*}$lanes] {
        if {![info exists latency($name)]} {
            fail latency "no register of $name is clocked by clk"
            continue
        }
        set values $latency($name)
        lappend latency_rows [list $name [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
            [tcl::mathfunc::max {*}$values]]
    }
}

# Paths across a lane boundary
# An input pin's net inside the lane and an output pin's driver net both carry
# the port's name, so the crossing pin is found on the path.
proc crossing_pin {path_end lane} {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "NULL" && [llength $net] && [regexp "^$lane/(\[^/\]+)\$" [get_full_name $net] -> port]} {
            if {[llength [get_pins -quiet $lane/$port]]} {
                return $port
            }
        }
    }
    return "?"
}

set crossing_rows {}
foreach lane $lanes {
    set inputs [get_pins -filter "direction == input" $lane/*]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $lane/clk]]
    set outputs [get_pins -filter "direction == output" $lane/*]
    foreach {side pins} [list in $inputs out $outputs] {
        set name "$lane $side"
        set paths [find_timing_paths -path_delay $check -through $pins -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            fail crossings "no path is timed across $name"
            continue
        }
        # A later search frees these paths, so everything is read from them first
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set launch ""
        if {[info exists register_latency([file dirname $start])]} {
            set launch $register_latency([file dirname $start])
        }
        set capture [sta::time_sta_ui [$path target_clk_delay]]
        set via [crossing_pin $path $lane]
        set end [get_full_name [get_property $path endpoint]]
        set violating [find_timing_paths -path_delay $check -through $pins -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set total 0.0
        foreach path_end $violating {
            set total [expr {$total + [get_property $path_end slack]}]
        }
        lappend crossing_rows [list $name [llength $violating] $slack $total $launch $capture $via "$start -> $end"]
        if {$slack < 0} {
            fail "slack $name" [format "worst %.3f ns via %s, %s -> %s" $slack $via $start $end]
        }
        report_checks -path_delay $check -through $pins -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report/crossings.rpt
    }
}

# Worst paths
report_checks -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report/paths.rpt
report_checks -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
    -format end > $report/endpoints.rpt
check_setup -verbose > $report/check_setup.txt

# Tables
proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

set lines {}
lappend lines "Flat $check_name timing of fec_top, mode $mode, corner $signoff_corner, clocks $clocks"
lappend lines ""
lappend lines [format "%-9s %9s %7s %9s %9s %9s %9s" region endpoints failing worst_ns tns_ns own_ns flat-own]
set all_worst ""
set all_tns 0.0
set all_failing 0
set all_endpoints 0
foreach name [list fec_top {*}$lanes] {
    set level [expr {$name eq "fec_top" ? "fec_top" : "fec_lane"}]
    set difference ""
    if {$own($level) ne "" && $worst($name) ne ""} {
        set difference [expr {$worst($name) - $own($level)}]
    }
    lappend lines [format "%-9s %9d %7d %9s %9s %9s %9s" $name $endpoints($name) $failing($name) \
        [figure $worst($name)] [figure $tns($name)] [figure $own($level)] [figure $difference]]
    if {$worst($name) eq ""} {
        fail "slack $name" "no endpoint is timed"
    } elseif {$worst($name) < 0} {
        fail "slack $name" [format "worst %.3f ns, %d endpoints fail, TNS %.3f ns" $worst($name) $failing($name) $tns($name)]
    }
    if {$worst($name) ne "" && ($all_worst eq "" || $worst($name) < $all_worst)} {
        set all_worst $worst($name)
    }
    set all_tns [expr {$all_tns + $tns($name)}]
    incr all_failing $failing($name)
    incr all_endpoints $endpoints($name)
}
set own_values [lsearch -all -inline -not -exact [list $own(fec_top) $own(fec_lane)] ""]
set own_worst [expr {[llength $own_values] ? [tcl::mathfunc::min {*}$own_values] : ""}]
set difference [expr {$own_worst ne "" && $all_worst ne "" ? $all_worst - $own_worst : ""}]
lappend lines [format "%-9s %9d %7d %9s %9s %9s %9s" all $all_endpoints $all_failing [figure $all_worst] \
    [figure $all_tns] [figure $own_worst] [figure $difference]]
lappend lines ""
lappend lines [format "%-12s %7s %9s %9s %9s %9s  %-20s %s" crossing failing worst_ns tns_ns launch_ns capture_ns via "worst path"]
foreach row $crossing_rows {
    lassign $row name count slack total launch capture via path
    lappend lines [format "%-12s %7d %9.3f %9.3f %9s %9.3f  %-20s %s" $name $count $slack $total [figure $launch] $capture $via $path]
}
if {[llength $latency_rows]} {
    lappend lines ""
    lappend lines [format "%-9s %9s %9s %9s %9s %9s" "clk at" registers min_ns mean_ns max_ns "mean-top"]
    set top_mean [lindex [lsearch -inline -index 0 $latency_rows fec_top] 3]
    foreach row $latency_rows {
        set offset [expr {$top_mean ne "" ? [lindex $row 3] - $top_mean : ""}]
        lappend lines [format "%-9s %9d %9.3f %9.3f %9.3f %9s" {*}$row [figure $offset]]
    }
}
lappend lines ""
lappend lines "Own figures: fec_top from $top_figures, fec_lane from $lane_figures"

set channel [open $report/table.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "paths in $report"
finish

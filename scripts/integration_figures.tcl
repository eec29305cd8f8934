# Clock and port figures of the routed fec_top for the integration notes, one mode and one corner a session

proc setting {name default} {
    global env
    if {[info exists env(FIGURES_$name)] && $env(FIGURES_$name) ne ""} {
        return $env(FIGURES_$name)
    }
    return $default
}

# Corner and mode
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$mode ni {func shift}} {
    error "FIGURES_MODE must be func or shift, not $mode"
}
switch $corner {
    slow {
        set signoff_corner slow_1p08V_125C
        set memory_corner slow_1p08V_125C
    }
    typ {
        set signoff_corner typ_1p20V_25C
        set memory_corner typ_1p20V_25C
    }
    fast {
        set signoff_corner fast_1p32V_m40C
        # The SRAM views give the fast corner at -55 C, against -40 C for the cells
        set memory_corner fast_1p32V_m55C
    }
    default {
        error "FIGURES_CORNER must be slow, typ or fast, not $corner"
    }
}

# Inputs
# The platform's Liberty copies are the ones sign-off times with
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list \
    $platform/sg13g2_stdcell_$signoff_corner.lib \
    $platform/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory_corner.lib \
    $platform/RM_IHPSG13_1P_256x48_c2_bm_bist_$memory_corner.lib]
set lane_netlist [setting LANE_NETLIST build/fec_lane/final.v]
set top_netlist [setting TOP_NETLIST build/fec_top/final.v]
set lane_spef [setting LANE_SPEF build/signoff/fec_lane/parasitics]
set top_spef [setting TOP_SPEF build/signoff/fec_top/parasitics]
foreach name {lane_spef top_spef} {
    if {[file isdirectory [set $name]]} {
        set $name [file join [set $name] $signoff_corner.spef]
    }
}
set sdc [setting SDC constraints/fec_top.$mode.sdc]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

foreach file [list {*}$libraries $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
    if {![file readable $file]} {
        puts "FAIL missing: $file does not exist"
        exit 1
    }
}

# Netlists
foreach library $libraries {
    read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -no_black_boxes fec_top

foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        puts "FAIL link: $lane is not linked to the lane netlist"
        exit 1
    }
}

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

# Port reference without the lanes
# Sign-off times the top with each lane as a block, so the mean arrival that
# the port budgets count from averages the top's own registers. The SDC reads
# the helper again each time, so its register list is narrowed after every
# source. The full list stays as ::clock_arrival::all_latencies.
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

rename source figures_source
proc source {args} {
    set result [uplevel 1 [list figures_source {*}$args]]
    narrow_port_reference
    return $result
}

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[info procs ::clock_arrival::all_latencies] eq ""} {
    puts "FAIL sdc: $sdc does not read the port budget helper"
    exit 1
}

proc record {args} {
    puts "figure\t[join $args \t]"
}

# Clock arrival at every register
# Each register's latency is midway between its early and late arrival, as
# the helper takes it for the port reference.
set arrivals [::clock_arrival::all_latencies]
foreach clock {clk ring_clk} {
    if {![dict exists $arrivals $clock]} {
        puts "FAIL latency: no register is clocked by $clock"
        exit 1
    }
    dict for {pin corners} [dict get $arrivals $clock] {
        set name [get_full_name $pin]
        set latency($clock,[file dirname $name]) [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
}

# Registers at the ports
# Clocks and resets are left out, the resets because a bound of their own
# times them. Register pins on paths from an input or to an output count,
# macro pins do not.
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n}} {
        lappend inputs $port
    }
}
set outputs [get_ports -filter "direction == output" *]

set port_registers {}
foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set name [file dirname [get_full_name [get_property $end endpoint]]]
    foreach clock {clk ring_clk} {
        if {[info exists latency($clock,$name)]} {
            dict set port_registers $clock $name 1
        }
    }
}
foreach end [find_timing_paths -path_delay max -to $outputs -group_path_count 1000000 \
        -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set name [file dirname [get_full_name [get_property $end startpoint]]]
    foreach clock {clk ring_clk} {
        if {[info exists latency($clock,$name)]} {
            dict set port_registers $clock $name 1
        }
    }
}

# Arrival by register set
proc summary {values} {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [format %.4f $least] [format %.4f $mean] [format %.4f $most] \
        [format %.4f [expr {$most - $least}]]]
}

foreach clock {clk ring_clk} {
    set every {}
    set own {}
    foreach key [array names latency $clock,*] {
        lappend every $latency($key)
        if {![regexp {^[^,]+,u_lane[0-3]/} $key]} {
            lappend own $latency($key)
        }
    }
    set ports {}
    if {[dict exists $port_registers $clock]} {
        foreach name [dict keys [dict get $port_registers $clock]] {
            lappend ports $latency($clock,$name)
        }
    }
    if {![llength $ports]} {
        puts "FAIL ports: no register of $clock is on a port path"
        exit 1
    }
    record clock $mode $corner $clock ports {*}[summary $ports]
    record clock $mode $corner $clock top {*}[summary $own]
    record clock $mode $corner $clock all {*}[summary $every]

    set reference ""
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set reference [file dirname [lindex [split $key ,] 1]]
    }
    if {$reference eq "" || ![info exists latency($clock,$reference)]} {
        puts "FAIL reference: the SDC gives $clock no reference register"
        exit 1
    }
    record reference $mode $corner $clock $reference [format %.4f $latency($clock,$reference)]
}

# Port groups
# Mode, direction and ports, as the port budgets of the integration notes group them
set groups {
    func input {dmd_valid dmd_data* mac_ready}
    func output {dmd_ready mac_valid mac_data* mac_status*}
    func input {ring_si ring_shift ring_update}
    func output {ring_so}
    shift input {scan_in*}
    shift output {scan_out*}
}

# The ports of a row, each pattern matching at least one
proc row_ports {direction patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $matched]} {
            puts "FAIL ports: the row {$patterns} names $pattern, which matches no $direction port"
            exit 1
        }
        lappend ports {*}$matched
    }
    return $ports
}

proc group_ends {direction ports clock check} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $check -from $ports -group_path_count 1000000 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay $check -to $ports -group_path_count 1000000 -endpoint_path_count 1]
    }
    set kept {}
    foreach end $ends {
        set launch [get_property $end startpoint_clock]
        if {$direction eq "input" && $launch ne "NULL" && [get_name $launch] eq $clock} {
            lappend kept $end
        } elseif {$direction eq "output" && [get_name [$end target_clk]] eq $clock} {
            lappend kept $end
        }
    }
    return $kept
}

proc worst_slack {ends} {
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# Budget slack, with the SDC's uncertainty
foreach {group_mode direction patterns} $groups {
    if {$group_mode ne $mode} {
        continue
    }
    set ports [row_ports $direction $patterns]
    # Each port of the row must have a timed path of its own in this mode, so
    # that no row reports another port's figures.
    foreach port $ports {
        if {$direction eq "input"} {
            set timed [find_timing_paths -path_delay min_max -from $port -group_path_count 1 -endpoint_path_count 1]
        } else {
            set timed [find_timing_paths -path_delay min_max -to $port -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $timed]} {
            puts "FAIL ports: [get_full_name $port] of the row {$patterns} has no timed path in $mode"
            exit 1
        }
    }
    foreach clock {clk ring_clk} {
        set setup [worst_slack [group_ends $direction $ports $clock max]]
        set hold [worst_slack [group_ends $direction $ports $clock min]]
        if {$setup ne "none" || $hold ne "none"} {
            set budget($patterns,$clock) [list $setup $hold]
        }
    }
    if {![llength [array names budget $patterns,*]]} {
        puts "FAIL ports: no path is timed from or to $patterns"
        exit 1
    }
}

# Pin timing, without the block's own uncertainty
# The chip adds its own uncertainty for its clocks, so the block's is taken
# out before the times at the pins are read. Setup and hold times count from
# the capturing edge at the clk or ring_clk pin, clock-to-output from the
# launching one. Paths under set_max_delay -ignore_clock_latency have no
# clock reference and are left out of these.
set_clock_uncertainty 0 [all_clocks]

foreach {group_mode direction patterns} $groups {
    if {$group_mode ne $mode} {
        continue
    }
    set ports [row_ports $direction $patterns]
    foreach clock {clk ring_clk} {
        if {![info exists budget($patterns,$clock)]} {
            continue
        }
        set period [get_property [get_clocks $clock] period]
        set early ""
        set late ""
        foreach check {max min} {
            foreach end [group_ends $direction $ports $clock $check] {
                if {[$end is_path_delay]} {
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                if {$direction eq "input"} {
                    set pin_arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
                    if {$check eq "max"} {
                        set value [expr {$period - ($pin_arrival + $slack)}]
                    } else {
                        set value [expr {$pin_arrival - $slack}]
                    }
                } else {
                    set value [sta::time_sta_ui [$end data_arrival_time]]
                }
                if {$check eq "max" && ($late eq "" || $value > $late)} {
                    set late $value
                }
                if {$check eq "min" && $direction eq "input" && ($early eq "" || $value > $early)} {
                    set early $value
                }
                if {$check eq "min" && $direction eq "output" && ($early eq "" || $value < $early)} {
                    set early $value
                }
            }
        }
        set late [expr {$late eq "" ? "none" : [format %.4f $late]}]
        set early [expr {$early eq "" ? "none" : [format %.4f $early]}]
        # Inputs give setup then hold time, outputs the latest then earliest clock-to-output
        record port $mode $corner $patterns $clock $direction {*}$budget($patterns,$clock) $late $early
    }
}

# Scan enable
# Each mode holds scan_en by case analysis, so the port rows above get no path
# from it. Within a test it falls before each capture edge and rises after it,
# so its own timing is measured here, in shift with test_mode still high: the
# case analysis is lifted, and the pin is taken to change at the clock edge at
# the clk or ring_clk pin (input delay 0, the uncertainty already out). Every
# scan enable pin, the SCE of each scan flop and clock gate in the top and the
# lanes, must be reached from the pin or be tied to a constant.
if {$mode eq "shift"} {
    set enable_pins [get_pins -hierarchical */SCE]
    if {![llength $enable_pins]} {
        puts "FAIL enable: the netlists have no scan enable pin"
        exit 1
    }
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay 0 -clock clk $scan_enable
    set_input_delay 0 -clock ring_clk -add_delay $scan_enable
    foreach check {max min} {
        foreach end [find_timing_paths -path_delay $check -from $scan_enable -to $enable_pins \
                -group_path_count 10000000 -endpoint_path_count 2] {
            set pin [get_full_name [get_property $end endpoint]]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            if {$check eq "max"} {
                if {![info exists latest($pin)] || $arrival > $latest($pin)} {
                    set latest($pin) $arrival
                }
            } elseif {![info exists earliest($pin)] || $arrival < $earliest($pin)} {
                set earliest($pin) $arrival
            }
            # Setup and hold times at the pin come from paths within one
            # clock; those between the clocks are bounded by the SDC's
            # maximum delay and give only the arrival.
            set launch [get_property $end startpoint_clock]
            set capture [$end target_clk]
            if {[$end is_path_delay] || $launch eq "NULL" || $capture eq "NULL"
                    || [get_name $launch] ne [get_name $capture]} {
                continue
            }
            set clock [get_name $capture]
            set enable_clock($pin) $clock
            set slack [sta::time_sta_ui [$end slack]]
            if {$check eq "max"} {
                set value [expr {[get_property [get_clocks $clock] period] - $slack}]
                if {![info exists enable_setup($clock)] || $value > $enable_setup($clock)} {
                    set enable_setup($clock) $value
                }
            } else {
                set value [expr {-$slack}]
                if {![info exists enable_hold($clock)] || $value > $enable_hold($clock)} {
                    set enable_hold($clock) $value
                }
            }
        }
    }
    set tied 0
    set missed {}
    foreach pin $enable_pins {
        set name [get_full_name $pin]
        if {[info exists latest($name)] && [info exists earliest($name)] && [info exists enable_clock($name)]} {
            lappend enable_latest($enable_clock($name)) $latest($name)
            lappend enable_earliest($enable_clock($name)) $earliest($name)
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr tied
        } else {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        puts "FAIL enable: [llength $missed] scan enable pins are neither timed from scan_en nor tied, such as [lrange $missed 0 9]"
        exit 1
    }
    foreach clock {clk ring_clk} {
        if {![info exists enable_latest($clock)]} {
            puts "FAIL enable: scan_en reaches no scan enable pin clocked by $clock"
            exit 1
        }
        if {![info exists enable_setup($clock)] || ![info exists enable_hold($clock)]} {
            puts "FAIL enable: no setup or hold check from scan_en at the $clock scan enable pins"
            exit 1
        }
        # Pins, latest and earliest arrival after the pin, setup and hold times
        record enable $mode $corner $clock [llength $enable_latest($clock)] \
            [format %.4f [tcl::mathfunc::max {*}$enable_latest($clock)]] \
            [format %.4f [tcl::mathfunc::min {*}$enable_earliest($clock)]] \
            [format %.4f $enable_setup($clock)] [format %.4f $enable_hold($clock)]
    }
    record enable_tied $mode $corner $tied [llength $enable_pins]
}

puts "figures done: mode $mode, corner $signoff_corner"

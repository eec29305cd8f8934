source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 4_cts {slow fast}

# Diodes at the lane and memory pins
# A diode is placed beside every lane input and beside every gate that a lane
# output drives. They date from lane abstracts without antenna figures, when
# a net that crossed the lane's edge could break the rule in the merged GDS
# while check_antennas passed. The abstract now gives the lane's gate and
# diffusion areas, and the diodes are kept, since the merged layout has been
# read strictly only with them.
if {$route(block_diodes)} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster [lindex $route(antenna_cell) 0]]
    set diode_pin [lindex $route(antenna_cell) 1]
    set diodes 0
    proc place_diode {prefix net x y} {
        global block diode_master diode_pin diodes
        set diode [odb::dbInst_create $block $diode_master ${prefix}_diode_$diodes]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm $diode_pin] connect $net
        incr diodes
    }
    foreach lane [instances_of fec_lane] {
        set lane_box [$lane getBBox]
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set pin [$iterm getBBox]
                # Just north of the lane's edge, where the legalizer finds the nearest row
                place_diode lane $net [$pin xMin] [expr {[$lane_box yMax] + 1000}]
            } else {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
                        place_diode lane $net {*}[$inst getLocation]
                    }
                }
            }
        }
    }
    puts "lane pin diodes: $diodes"

    # The memories' LEF gives their input gates, but check_antennas allows a
    # net with the driver's diffusion on it a far higher ratio on every layer,
    # while the strict reading of the kit's deck counts that diffusion only
    # from the layer where it joins the gate. In the first rebuild for release
    # 1.0.1 an address net shared by two memories read 223 there. A diode is
    # placed below each memory input whose net spans 100 um or more: at the
    # memories' 0.2 um2 gates the limit of 200 is 40 um2 of metal, which a
    # Metal2 or Metal3 wire of 100 to 200 um reaches. Diodes below every
    # memory input (244) stalled the detailed router.
    set lane_diodes $diodes
    foreach memory [instances_of RM_IHPSG13_*] {
        set memory_box [$memory getBBox]
        foreach iterm [$memory getITerms] {
            set net [$iterm getNet]
            set mterm [$iterm getMTerm]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"
                || [string match *CLK [$mterm getName]]} {
                continue
            }
            set xs {}
            set ys {}
            foreach other [$net getITerms] {
                lassign [$other getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span < 100000} {
                continue
            }
            set pin [$iterm getBBox]
            place_diode memory $net [$pin xMin] [expr {[$memory_box yMin] - 1000}]
        }
    }
    puts "memory pin diodes: [expr {$diodes - $lane_diodes}]"

    # Diodes take free sites only
    # Legalizing them among placed cells moved logic of the strip: in the
    # build of release 1.0.1 the flow's own setup slack after its ECO fell
    # from +0.361 to +0.194 ns. Every other cell is LOCKED for the placer
    # and gets its own status back.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $diode_master || ![string match *_diode_* [$inst getName]]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
}

# Global route
dict for {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route(strap_layers)]} {
    source flow/strap_tracks.tcl
    close_strap_tracks $route(strap_layers)
}
global_route -verbose -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_cts

# Repair at global route
# Only where the routed estimate still misses, because every change here
# reroutes the touched nets. A level that sets route(repair_design) also has
# its slew and capacitance repaired on the routed estimate, since routing
# detours lengthen nets after the placement estimate was met.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $route(repair_design)} {
    global_route -start_incremental
    if {$route(repair_design)} {
        repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    }
    repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
    if {[info exists cts(memory_hold_slack)]} {
        delay_memory_inputs memory_hold_route
    }
    repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(hold_setup_margin) \
        -max_buffer_percent $cts(hold_buffer_percent)
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
    estimate_parasitics -global_routing
}
report_stage groute
foreach {check limit} [list max $route(stop_setup_ns) min $route(stop_hold_ns)] {
    set slack [sta::worst_slack -$check]
    if {$slack < $limit} {
        error "worst $check slack [format %.3f $slack] ns at global route is below $limit ns, so detailed routing is not started"
    }
}

# Antennas
repair_antennas [lindex $route(antenna_cell) 0] -iterations $route(antenna_iterations) \
    -ratio_margin $route(antenna_margin)
check_placement -verbose
global_connect

# Detailed route
# The run stops at the iteration limit, and a database with markers left is
# an error, so a route that does not converge never reaches the fill stage.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
save_checkpoint 5_route

set markers [drt::detailed_route_num_drvs]
tee -file $reports/route_antenna.txt -quiet {check_antennas -report_file $reports/route_antenna.rpt}
set channel [open $reports/route.txt w]
puts $channel "router_markers $markers"
puts $channel "antenna_violations [ant::antenna_violation_count]"
close $channel
if {$markers > 0} {
    error "detailed route left $markers markers, see $reports/route_drc.rpt"
}

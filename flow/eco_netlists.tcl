# Netlists of the ECO's comparison as JSON: RTL before technology mapping, or
# a gate-level netlist
yosys -import
source build/kit/kit.tcl

read_liberty -lib $kit(cell_lib,slow)
foreach library $kit(memory_lib,slow) {
    read_liberty -lib $library
}
set input $env(ECO_NETLIST_INPUT)

switch $env(ECO_NETLIST_KIND) {
    rtl {
        # The top's synthesis up to its mapping, without ABC, so that logic
        # that the patch leaves alone keeps its structure, and with the same
        # register names
        read_slang --top fec_top -I$input --ignore-assertions --blackboxed-module fec_lane \
            {*}[lsort [glob $input/*.v]]
        hierarchy -check -top fec_top
        synth -top fec_top -flatten -run :fine
        opt -fast -full
        memory_map
        opt -full
        techmap
        opt -fast
        chformal -remove
        opt -purge
        splitnets
        yosys rename -wire t:*DFF*
    }
    netlist {
        read_liberty -lib build/fec_lane/fec_lane_slow.lib
        read_verilog $input
        hierarchy -top fec_top
    }
    default {
        error "unknown kind $env(ECO_NETLIST_KIND)"
    }
}
write_json $env(ECO_NETLIST_OUTPUT)

yosys -import
package require json

set level $::env(FLOW_LEVEL)
set build build/$level
set reports $build/reports
file mkdir $reports
source build/kit/kit.tcl
source flow/$level.settings.tcl
set top $synth(top)
set liberty $kit(cell_lib,slow)

# Cells and memories as black boxes
read_liberty -lib $liberty
foreach library $kit(memory_lib,slow) {
    read_liberty -lib $library
}

# RTL
set blackbox_args {}
foreach module $synth(blackboxes) {
    lappend blackbox_args --blackboxed-module $module
}
read_slang --top $top -Irtl --ignore-assertions {*}$blackbox_args {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
opt -purge

# Flops keep their register names so that equivalence can pair them
splitnets
yosys rename -wire t:*DFF*

# Mapping
set dont_use_args {}
foreach cell $kit(dont_use) {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# The default ABC script gives slow logic on this kit, so map for delay
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $liberty {*}$dont_use_args -constr $constraints \
    -D $synth(clock_period_ps)
setundef -zero
splitnets
opt_clean -purge

# Ties and feed-through buffers
hilomap -singleton -hicell {*}$kit(tie_high) -locell {*}$kit(tie_low)
insbuf -buf {*}$kit(buffer)

# Parameters on a black-box instance would stop the netlist reader in OpenROAD
if {[llength $synth(blackboxes)] > 0} {
    write_json $build/synth_cells.json
    set channel [open $build/synth_cells.json]
    set cells [dict get [json::json2dict [read $channel]] modules $top cells]
    close $channel
    dict for {name cell} $cells {
        if {[dict get $cell type] in $synth(blackboxes)} {
            foreach parameter [dict keys [dict get $cell parameters]] {
                setparam -unset $parameter c:$name
            }
        }
    }
}

check -assert -mapped
tee -o $reports/synth_check.txt check
set stat_args [list -liberty $liberty]
foreach library $kit(memory_lib,slow) {
    lappend stat_args -liberty $library
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build/synth_stat.json stat -json {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# Cell summary
set channel [open $build/synth_stat.json]
set statistics [json::json2dict [read $channel]]
close $channel
set counts [dict get $statistics modules \\$top num_cells_by_type]
array set total {all 0 buffers 0 ties 0 flops 0 memories 0 clock_gates 0}
dict for {cell count} $counts {
    incr total(all) $count
    switch -glob $cell {
        sg13g2_buf_* {incr total(buffers) $count}
        sg13g2_tie* {incr total(ties) $count}
        sg13g2_df* - sg13g2_sdf* {incr total(flops) $count}
        sg13g2_slgcp_* - sg13g2_lgcp_* {incr total(clock_gates) $count}
        RM_IHPSG13_* {incr total(memories) $count}
    }
}
set channel [open $reports/synth_summary.txt w]
puts $channel "cells_all $total(all)"
puts $channel "cells_logic [expr {$total(all) - $total(buffers) - $total(ties) - $total(memories)}]"
puts $channel "buffers $total(buffers)"
puts $channel "ties $total(ties)"
puts $channel "flops $total(flops)"
puts $channel "clock_gates $total(clock_gates)"
puts $channel "memories $total(memories)"
puts $channel "area_um2 [format %.1f [dict get $statistics modules \\$top area]]"
close $channel

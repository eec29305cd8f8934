# Copy of a database with one spare removed, or one spare input joined to the logic

read_db $env(FAULT_SOURCE)
set block [ord::get_db_block]
set kind $env(FAULT_KIND)
set pattern $env(FAULT_SPARE)

set names {}
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    error "no instance matches $pattern in $env(FAULT_SOURCE)"
}
set spare [$block findInst [lindex [lsort -dictionary $names] 0]]
set name [$spare getName]

# The spare stage marks spares and their tie nets dont_touch, which odb enforces on every edit
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

switch $kind {
    removed {
        # Its tie pins are freed first, so the tie nets lose one load each
        foreach iterm [$spare getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $spare
        set done "removed $name"
    }
    joined {
        set pin [expr {[info exists env(FAULT_PIN)] ? $env(FAULT_PIN) : "A"}]
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name has no pin $pin"
        }

        # Output net of the nearest logic cell
        lassign [centre $spare] x y
        set nearest ""
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [$master isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
                    continue
                }
                lassign [centre $inst] cell_x cell_y
                set length [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
                if {$nearest eq "" || $length < [lindex $nearest 0]} {
                    set nearest [list $length $net $inst]
                }
            }
        }
        if {$nearest eq ""} {
            error "no logic output net near $name"
        }
        lassign $nearest length net inst
        set tie_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        set done [format "moved %s/%s from %s to %s, the output of %s %.1f um away" $name $pin \
            [expr {$tie_net eq "NULL" ? "no net" : [$tie_net getName]}] [$net getName] [$inst getName] [expr {$length / 1000.0}]]
    }
    default {
        error "FAULT_KIND is $kind, not removed or joined"
    }
}

write_db $env(FAULT_TARGET)
puts "$done in $env(FAULT_TARGET)"

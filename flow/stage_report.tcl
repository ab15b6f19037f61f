# One line of figures after a layout stage: cells, utilization, setup at SS and hold at FF

proc stage_report {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set buffers 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
    }
    set core [$block getCoreArea]
    set fill_area 0.0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            set master [$inst getMaster]
            set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set utilization [expr {100.0 * ($area - $fill_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
    puts [format "%s: cells %d, buffers %d, utilization %.1f%%, setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
        $label $cells $buffers $utilization \
        [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
        [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

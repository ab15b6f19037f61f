# Static drop of one supply rail fed from given pads, an estimate for the grid's design

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Another grid in place of the database's own
if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
    lassign $::env(GRID) top_width top_spacing m7_width m7_pitch
    set margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set halo [expr {[[$inst getHalo] xMin] / double($dbu)}]
            break
        }
    }
    pdngen -ripup
    pdngen -reset
    source [file dirname [info script]]/power_grid.tcl
}

# Sheet resistance and cut resistance of the kit's layers, in ohms
# The technology LEF gives none. M8 and M9 take the value of M7.
foreach {layer ohms} {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power of a workload run, the macros at a fixed estimate
set macro_watts [expr {$::env(MACRO_MW) * 1e-3}]
set report [open $::env(POWER_TSV)]
gets $report
while {[gets $report line] >= 0} {
    set fields [split $line "\t"]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst eq ""} {
        error "grid_estimate: no instance [lindex $fields 0]"
    }
    set watts [lindex $fields 5]
    if {[[$inst getMaster] isBlock]} {
        set watts $macro_watts
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
close $report

analyze_power_grid -net $::env(NET) -vsrc $::env(SOURCES)

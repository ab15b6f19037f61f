# Detailed route of vireo_fprf

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

# No drops onto the macro pins from above
# Wires that cross a macro on M6 and drop to its pins at the edge jam there,
# at a pitch of three M4 tracks a pin. V5 is closed to signals on a strip
# along each pin edge, so the drops land in the channel and the wires
# enter the pins on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip 1.0
set standing [$block getObstructions]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set region [list $x_min $y_min [expr {$x_min + $strip}] $y_max]
    } else {
        set region [list [expr {$x_max - $strip}] $y_min $x_max $y_max]
    }
    create_obstruction -region $region -layer V5 -except_pg
}

# Route
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

# The strips go before the markers are mended. The last markers sit at the
# pin edges, and mending them with the strips in place had left 58 in a
# trial of layout R8; without the strips it closed every one.
foreach obstruction [$block getObstructions] {
    if {[lsearch -exact $standing $obstruction] < 0} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Markers left by the router
# The router stops where markers sit at fixed pins and straps. Rounds of
# mending reroute the wires around them, and a further route goes on from
# the wires that stand, which closed the last few in trials.
proc mend {} {
    set markers [mend_markers]
    for {set round 1} {$round < 6 && $markers > 0} {incr round} {
        set left [mend_markers]
        if {$left >= $markers} {
            return $left
        }
        set markers $left
    }
    return $markers
}
set markers [mend]
for {set pass 0} {$pass < 2 && $markers > 0} {incr pass} {
    puts "route: $markers markers left, routing on"
    detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
    set markers [mend]
}

# Timing on extracted wires
# Short scan and input paths that met hold on the global routes can miss it
# once extracted. The repair routes its changes and extracts again.
set rules $platform_dir/rcx_patterns.rules
set_wire_rc -clock -layer M5
if {$markers == 0} {
    extract_for_timing $rules
    stage_report "route: routed"
    allow_slvt 1
    repair_on_routes $rules $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
    allow_slvt 0
    set markers [mend]
} else {
    puts "route: no repair on extracted wires, $markers markers left"
}

detailed_route -check_only -output_drc $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $markers router violations"

# Checkpoint
# Extraction drops the router's patches, so the database and DEF are
# written first.
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

extract_for_timing $rules
stage_report "route: repaired, extracted"

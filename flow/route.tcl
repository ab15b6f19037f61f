# Detailed route of vireo_fprf

read_db $::env(IN_ODB)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

# Route
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

# Markers left by the router
# The router stops where markers sit at fixed pins and straps. Each round
# of mending reroutes the wires around them.
set markers [finish_route]
for {set round 1} {$round < 3 && $markers > 0} {incr round} {
    set left [finish_route]
    if {$left >= $markers} {
        set markers $left
        break
    }
    set markers $left
}
detailed_route -check_only -output_drc $::env(DRC_REPORT)
puts "route: $markers router violations"

# Checkpoint
# Extraction drops the router's patches, so the database and DEF are
# written first.
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

# The extractor refuses a layout with shorts. The figures then come from
# the global routes, and the stage line says so.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "route: extraction refused ($message), figures from global-route estimates"
    estimate_parasitics -global_routing
    set parasitics estimated
} else {
    set parasitics extracted
}
stage_report "route: $parasitics"

# Global route of vireo_fprf, with timing repaired on the routed wires

read_db $::env(IN_ODB)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

# Route
# Part of each layer's capacity is held back for what detailed routing
# needs around pins and vias.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# Without -allow_congestion the router stops on any overflow, so a route
# that ends has none.
global_route -congestion_report_file $::env(CONGESTION_REPORT)
puts "global route: no overflow"
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
stage_report "global route: routed"

# Repair on the routed wires
global_route -start_incremental
# Hold misses that the routes bring are mended first: a setup repair that
# costs any hold slack is taken back whole, even where hold missed before.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin 0
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
puts "global route: no overflow after repair"
check_placement
estimate_parasitics -global_routing
stage_report "global route: repaired"

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

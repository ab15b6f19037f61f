# Global route of vireo_fprf, with timing repaired on the routed wires

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)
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

# Estimates from the extraction rules
# From the platform's wire values the global routes read the clock nets 20
# to 30 ps slow at FF, unevenly across branches, and hold endpoints a median
# 13 ps worse than extracted. From the rules they read within 2 ps. The
# rules must come after set_wire_rc, which would replace them.
set_wire_rc -clock -layer M5
estimate_from_rules $platform_dir/rcx_patterns.rules
estimate_parasitics -global_routing
stage_report "global route: routed"

# Repair on the routed wires
global_route -start_incremental

# Test trees
# test_mode and scan_en reach their loads through buffer trees that the
# placement built with the case analysis lifted and then kept as built.
# Routed, their clock-gate SE pins read 322 ps at sign-off against 320, so
# the trees are repaired once more on the global routes, with the case
# analysis lifted, and kept again.
proc test_tree {port} {
    set cells {}
    set nets [get_nets -of_objects [get_ports $port]]
    set tree_nets $nets
    while {[llength $nets] > 0} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                lappend cells $cell
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next
        lappend tree_nets {*}$next
    }
    return [list $cells $tree_nets]
}
set test_ports {test_mode scan_en}
unset_case_analysis [get_ports $test_ports]
foreach port $test_ports {
    lassign [test_tree $port] cells nets
    unset_dont_touch $cells
    unset_dont_touch $nets
}
repair_design -slew_margin $::env(SLEW_MARGIN)
foreach port $test_ports {
    lassign [test_tree $port] cells nets
    set_dont_touch $cells
    set_dont_touch $nets
}
read_sdc $::env(SDC)

# Slew, then hold, setup and hold again
# Hold misses that the routes bring are mended before setup: a setup
# repair that costs any hold slack is taken back whole, even where hold
# missed before. Hold repair pads only the ends that miss its margin.
# Left to itself it also pads ends that meet the margin narrowly, which
# took 950 buffers for 195 failing ends in layout R6.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_hold_missed 0
allow_slvt 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
allow_slvt 0
repair_hold_missed $::env(HOLD_SLACK_MARGIN)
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

# Timing repair of vireo_fprf after the clock tree: setup at SS, hold at FF

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement
stage_report "repair: before"

# Slew, load and fanout
repair_design -slew_margin $::env(SLEW_MARGIN)

# Setup, then hold
# Both corners are loaded, so setup is judged at SS and hold at FF, where
# each binds. Hold repair pads only the ends that miss the margin; the
# repairs on the routes take up what the wires change.
allow_slvt 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
allow_slvt 0
repair_hold_missed $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
stage_report "repair: functional mode"

# Scan shift hold
# The chains run from QN straight into the next SI. The shift constraints
# are read over the functional ones and hold is repaired once more, so that
# the chains also meet hold with scan_en high and both clocks at 10 ns.
read_sdc $::env(SDC_SHIFT)
repair_hold_missed $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
stage_report "repair: shift mode"

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

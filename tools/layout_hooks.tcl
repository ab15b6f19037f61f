# Steps that laypnr runs with commands of its own; the flow scripts call these procedures

# Undoable trial
proc trial_begin {} {
    begin_trial
}

proc trial_undo {} {
    end_trial -undo
}

# Extracted wires go to the timer only with -for_timing; a plain extraction
# leaves every net unannotated.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Global-route estimates from the extraction rules; must follow set_wire_rc,
# which would replace them.
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}

# Hold repair of the ends that miss the margin only
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Mending of the markers left on a routed design; returns the count left
proc mend_markers {} {
    return [finish_route]
}

# Setup and hold repair on routed wires, which routes its changes and
# extracts again
proc repair_on_routes {rules setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules -for_timing] \
        -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only
}

# Setup repair that moves no cell of the layout, for an ECO on a routed
# database
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves
}

# Timing, cell counts and utilization of the placed design at the slow corner

read_db $::env(IN_ODB)
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORT)
set summary [open $::env(SUMMARY) w]

# Cell counts and utilization
# Taps count toward utilization, not toward the cell count.
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 taps 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match SDFH* $name]} {
        dict incr counts scan_flops
        dict incr counts flops
    } elseif {[string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
puts $summary [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Trial clock tree
# The tree is built in this session only and not saved, so that the paths
# see insertion delay, clock-gate delay and skew. The constraints are read
# again with the tree built, which ties the port budgets to the mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Whole design
set handle [open $report w]
puts $handle "Placed design at SS with a trial clock tree and placement parasitics"
close $handle
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"

# Path classes
# A class whose start or end points match nothing is an error, since the
# query no longer fits the design. A class whose points exist but reach no
# timed path is reported as such: the RTL may keep them off every path (the
# raw issue and L2 valids reach no clock-gate enable, for example).
set classes 0
proc report_class {title args} {
    global report summary classes
    incr classes
    foreach {option objects} $args {
        if {[llength $objects] == 0} {
            error "report_timing: the $option points of $title match nothing"
        }
    }
    set handle [open $report a]
    puts $handle "\n==== $title"
    close $handle
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $summary [format "class %-28s %8s  %s" [string map {" " _} $title] none "no timed path"]
        set handle [open $report a]
        puts $handle "No timed path."
        close $handle
        return
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $summary [format "class %-28s %8.1f  %s" [string map {" " _} $title] [get_property $path slack] $endpoint]
    report_checks {*}$args -path_delay max -fields {slew cap fanout} -digits 1 >> $report
}

set gate_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]

report_class "stage I" -from [get_ports {iss_rrb* iss_s0_* iss_s1_*}]
report_class "stage O" -to [get_ports opd_*]
report_class "iss_stall" -to [get_ports iss_stall]
report_class "macro address" -to [get_pins u_rf_b*_c*/raddr_in*]
report_class "macro read enable" -to [get_pins u_rf_b*_c*/ren_in]
report_class "macro write address" -to [get_pins u_rf_b*_c*/waddr_in*]
report_class "macro read data" -from [get_pins u_rf_b*_c*/rdata_out*]
report_class "macro write data" -to [get_pins u_rf_b*_c*/wdata_in*]
report_class "from issue valids" -from [get_ports {iss_s0_valid iss_s1_valid}]
report_class "from L2 valids/targets" -from [get_ports {l2_h0_valid l2_h1_valid l2_h0_tgt* l2_h1_tgt*}]
report_class "from result pins" -from [get_ports {res_w0_* res_w1_*}]
report_class "any clock-gate enable" -to $gate_enables

close $summary

# Every section of the summary must be there
set handle [open $::env(SUMMARY)]
set written [read $handle]
close $handle
foreach key {die_um utilization_pct cells flops clock_gates slvt_share_pct wns_ps tns_ps} {
    if {![regexp -line "^$key " $written]} {
        error "report_timing: the summary has no $key line"
    }
}
if {[regexp -all -line {^class } $written] != $classes} {
    error "report_timing: the summary lists [regexp -all -line {^class } $written] of $classes path classes"
}

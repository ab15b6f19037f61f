# Fill, supplies and the final database of vireo_fprf

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

# Filler cells in every gap of every row, taps kept
# Each threshold voltage needs fillers of its own flavour.
set fillers {}
foreach vt $::env(VT_FLAVORS) {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# Final database
# The DEF and database are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_NETLIST)
report_design_area

# Final timing on extracted wires
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
stage_report "finish: extracted"

set report $::env(TIMING_REPORT)
set handle [open $report w]
puts $handle "Final layout on extracted wires, setup at SS and hold at FF"
close $handle
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Clock arrivals
# Each register, clock gate and macro clock pin with its rising-edge arrival
# at each corner, midway between early and late, for the skew and insertion
# report.
set sinks [list \
    register [all_registers -edge_triggered -clock_pins] \
    gate [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] \
    macro [get_pins {u_rf_b*_c*/rclk u_rf_b*_c*/wclk}]]
set handle [open $::env(CLOCK_REPORT) w]
puts $handle "clock\tcorner\tkind\tpin\tarrival_ps"
foreach {kind pins} $sinks {
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$kind eq "register" && [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            continue
        }
        foreach corner {ss ff} {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            set found 0
            foreach clock {clk pclk} {
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    puts $handle [format "%s\t%s\t%s\t%s\t%.3f" $clock $corner $kind $name [expr {($early + $late) / 2.0}]]
                    set found 1
                }
            }
            if {!$found} {
                puts $handle [format "-\t%s\t%s\t%s\tnone" $corner $kind $name]
            }
        }
    }
}
close $handle

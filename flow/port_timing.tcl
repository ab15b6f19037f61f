# Port timing of the routed vireo_fprf under one constraint file at one corner

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $::env(CORNER)]
foreach vt $::env(VT_FLAVORS) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $::env(MACRO_LIB)
set_thread_count $::env(THREADS)
extract_for_timing $platform_dir/rcx_patterns.rules

# Reference register of the mode files' helper
# The helper picks the register nearest the mean arrival anew in each
# session, and two registers within 0.1 ps of the mean can differ by a
# picosecond in their early arrival (layout R8). For the comparison the
# pick is pinned to the register that the standalone file names, so that
# the rest of the constraints is compared exactly.
if {[info exists ::env(REFERENCE_PINS)] && $::env(REFERENCE_PINS) ne ""} {
    proc pin_reference {args} {
        if {[info procs at_mean_arrival] eq "" || [info procs helper_mean_arrival] ne ""} {
            return
        }
        rename at_mean_arrival helper_mean_arrival
        proc at_mean_arrival {clock args} {
            set words [helper_mean_arrival $clock {*}$args]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0 || ![dict exists $::env(REFERENCE_PINS) $clock]} {
                error "port_timing: no reference register to pin for $clock"
            }
            lset words [expr {$at + 1}] [get_pins [dict get $::env(REFERENCE_PINS) $clock]]
            return $words
        }
    }
    trace add execution source leave pin_reference
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(REFERENCE_PINS)] && $::env(REFERENCE_PINS) ne "" && [info procs helper_mean_arrival] eq ""} {
    error "port_timing: the constraints never defined the helper whose pick was to be pinned"
}

# Arrival at each input, required time at each output, slack at both
# The check compares these with clock reconvergence credit off, because the
# credit depends on which register is the reference pin, and the helper
# picks that register anew for each corner. The slacks with the credit are
# written too, for the record.
proc port_reports {channel suffix} {
    foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        foreach {kind command} {arrival report_arrival required report_required slack report_slack} {
            if {($kind eq "arrival" && $direction ne "input") || ($kind eq "required" && $direction ne "output")
                    || ($suffix ne "" && $kind ne "slack")} {
                continue
            }
            with_output_to_variable text [list $command -digits 3 $object]
            puts $channel [join [list $port $kind$suffix [string trim [string map {\n " "} $text]]] \t]
        }
    }
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 3]
        puts $channel [join [list design worst_$side$suffix [string trim $text]] \t]
    }
}

set channel [open $::env(OUT_TSV) w]
set ::sta_crpr_enabled 0
port_reports $channel ""
set ::sta_crpr_enabled 1
port_reports $channel _crpr
close $channel
puts "port timing: $::env(OUT_TSV)"

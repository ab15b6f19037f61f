# Worst hold path of every endpoint and through every hold buffer, at one corner

source $::env(LAYOUT_HOOKS)

foreach name {HOLD_DB HOLD_SDC HOLD_OUT} {
    if {![info exists ::env($name)]} {
        error "hold_paths: $name is not set"
    }
}
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

# Libraries and layout
if {[info exists ::env(HOLD_LIBS)]} {
    foreach lib $::env(HOLD_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HOLD_DB)
    set scene {}
} else {
    read_db $::env(HOLD_DB)
    source $flow_dir/corners.tcl
    set scene [list -scene [expr {[info exists ::env(HOLD_SCENE)] ? $::env(HOLD_SCENE) : "ff"}]]
}

# Parasitics, then constraints
# The port budgets count from the register clock pin nearest the mean
# arrival, which the constraints pick when they are read, so they are read
# once the parasitics are in place.
if {[info exists ::env(HOLD_SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
    read_spef $::env(HOLD_SPEF)
    sta::set_path_divider /
} else {
    source $flow_dir/settings.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(HOLD_RULES)]} {
        estimate_from_rules $platform_dir/rcx_patterns.rules
    }
    switch $::env(HOLD_PARASITICS) {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extract { extract_for_timing $platform_dir/rcx_patterns.rules }
        default { error "hold_paths: unknown HOLD_PARASITICS $::env(HOLD_PARASITICS)" }
    }
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

set block [ord::get_db_block]

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

proc name_of {object} {
    if {$object in {NULL {}}} {
        return -
    }
    return [get_full_name $object]
}

# Clock branch of an instance: the first clock gate on the way back from its
# clock pin, the macro clock tree, or the clock port itself
set branch_cache [dict create]
proc branch_of {inst_name} {
    global block branch_cache
    if {[dict exists $branch_cache $inst_name]} {
        return [dict get $branch_cache $inst_name]
    }
    set inst [$block findInst $inst_name]
    set branch -
    if {$inst ne "NULL"} {
        set iterm ""
        foreach pin {CLK rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                break
            }
        }
        for {set depth 0} {$depth < 40 && $iterm ni {NULL {}}} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                break
            }
            if {[string match macro_clock* [$net getName]]} {
                set branch macro_clock
                break
            }
            set port ""
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            if {$port ne ""} {
                set branch $port
                break
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                    break
                }
            }
            if {$driver eq ""} {
                break
            }
            set source [$driver getInst]
            if {[string match ICG* [[$source getMaster] getName]]} {
                set branch [$source getName]
                break
            }
            set iterm [$source findITerm A]
        }
    }
    dict set branch_cache $inst_name $branch
    return $branch
}

proc inst_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return $pin_name
    }
    return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc path_row {tag path_end} {
    set start [name_of [get_property $path_end startpoint]]
    set end [name_of [get_property $path_end endpoint]]
    set start_clock [name_of [get_property $path_end startpoint_clock]]
    set end_clock [name_of [$path_end target_clk]]
    # The first point of a register's path is its clock pin, at the launch
    # clock's arrival; a port's first point carries its input delay.
    set first [lindex [get_property $path_end points] 0]
    set launch [format %.2f [get_property $first arrival]]
    set capture [ps [$path_end target_clk_delay]]
    list $tag $end $start $start_clock $end_clock [ps [$path_end slack]] \
        [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
        $launch $capture [ps [$path_end margin]] \
        [branch_of [inst_of $start]] [branch_of [inst_of $end]]
}

set out [open $::env(HOLD_OUT) w]
puts $out [join {kind endpoint startpoint start_clock end_clock slack arrival required launch_latency capture_latency hold_time start_branch end_branch buffer master} \t]

# Every hold endpoint, its worst path
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 1e6 {*}$scene] {
    puts $out [join [concat [path_row endpoint $path_end] - -] \t]
}

# Every hold buffer, the worst path through it
set buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr buffers
    set input [get_pins [$inst getName]/A]
    set paths [sta::find_timing_paths -path_delay min -through $input -group_path_count 1 {*}$scene]
    if {[llength $paths] == 0} {
        puts $out [join [list buffer - - - - - - - - - - - - [$inst getName] [[$inst getMaster] getName]] \t]
        continue
    }
    puts $out [join [concat [path_row buffer [lindex $paths 0]] [$inst getName] [[$inst getMaster] getName]] \t]
}
close $out
puts "hold_paths: $buffers hold buffers, table $::env(HOLD_OUT)"

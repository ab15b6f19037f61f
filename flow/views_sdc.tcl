# Standalone constraints of the routed vireo_fprf, one file a mode

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)

# Three corners, clock gates free
# The reference register must be the one nearest the mean arrival at every
# corner at which the block is timed. The sequential views come from copies
# in which a clock gate with SE held high still passes the clock, so that
# the test modes see every register clocked.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners {ss tt ff}

define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $::env(VT_FLAVORS) {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
}
set_thread_count $::env(THREADS)
extract_for_timing $platform_dir/rcx_patterns.rules

# Reference registers
# The mode files take their port budgets from the mean clock arrival, which
# only a timer on this layout can resolve. It is resolved once here, on the
# functional constraints, and the register nearest that mean is written into
# every mode as the delays' reference pin.
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

set references {}
set notes {}
foreach clock {clk pclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "views_sdc: no reference register for $clock, the clock is not propagated"
    }
    set pin [lindex $words $at+1]
    dict set references $clock [get_full_name $pin]
    set means {}
    set offsets {}
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "views_sdc: no rising arrival of $clock at [get_full_name $pin] at $corner"
        }
        set offset [expr {($early + $late) / 2 - $mean}]
        lappend means [format %.1f $mean]
        lappend offsets [format %+.2f $offset]
        puts [format "views_sdc: %s at %s, mean arrival %.3f, reference register %+.3f" $clock $corner $mean $offset]
    }
    lappend notes "$clock: mean arrival at [join $corners {, }] [join $means {, }] ps, reference register [join $offsets {, }] ps from it"
}

# Recorder
# Each mode file is run in an interpreter of its own in which the
# constraint commands only print themselves, with every variable, loop and
# sourced file resolved, and the comment block above each command kept.
proc object_words {kind names} {
    if {[llength $names] == 1 && [regexp {^[A-Za-z_]\w*$} [lindex $names 0]]} {
        return "\[$kind [lindex $names 0]\]"
    }
    return "\[$kind {[join $names { }]}\]"
}

# Collections that a file built with lappend arrive nested, as the timer
# accepts them. They are flattened into one query a kind.
proc object_items {word} {
    set items {}
    foreach item $word {
        if {[string index $item 0] eq "\x01"} {
            lappend items $item
        } elseif {[string first \x01 $item] >= 0 && $item ne [lindex $item 0]} {
            lappend items {*}[object_items $item]
        } else {
            return {}
        }
    }
    return $items
}

proc format_word {word} {
    set objects {}
    set kind ""
    foreach item [object_items $word] {
        regexp {^\x01(\w+):(.*)$} $item -> item_kind name
        if {$kind ne "" && $item_kind ne $kind} {
            error "views_sdc: one argument mixes $kind and $item_kind"
        }
        set kind $item_kind
        lappend objects $name
    }
    if {[llength $objects]} {
        if {$kind eq "all"} {
            return "\[[lindex $objects 0]\]"
        }
        return [object_words $kind $objects]
    }
    if {[string match *\x01* $word]} {
        error "views_sdc: an object is joined into the word '$word'"
    }
    if {[regexp {^[-A-Za-z0-9_.*+]+$} $word]} {
        return $word
    }
    return "{$word}"
}

proc record {file line command arguments} {
    upvar #0 output output commented commented constraint_commands constraint_commands
    if {$file ne ""} {
        set block [comment_above [split [read_file $file] \n] [expr {$line - 2}] $constraint_commands]
        lassign $block first lines
        if {[llength $lines] && ![info exists commented($file:$first)]} {
            set commented($file:$first) 1
            append output \n [join $lines \n] \n
        }
    }
    append output [join [concat $command [lmap word $arguments { format_word $word }]] " "] \n
}

# The comment block that heads the group of a command, found by walking up
# over the group's own variables and loops. A blank line or another
# constraint command ends the search.
proc comment_above {source at constraint_commands} {
    while {$at >= 0} {
        set text [string trim [lindex $source $at]]
        if {$text eq "" || [lindex [split $text] 0] in $constraint_commands} {
            return {}
        }
        if {[string match #* $text]} {
            break
        }
        incr at -1
    }
    set lines {}
    while {$at >= 0 && [string match #* [string trim [lindex $source $at]]]} {
        set lines [linsert $lines 0 [string trim [lindex $source $at]]]
        incr at -1
    }
    return [list $at $lines]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc is_helper {path} {
    regexp -line {^\s*proc\s+at_mean_arrival\s} [read_file $path]
}

proc reference {clock} {
    upvar #0 references references
    if {![dict exists $references $clock]} {
        error "views_sdc: no reference register for clock $clock"
    }
    return [list -clock $clock -reference_pin \x01get_pins:[dict get $references $clock]]
}

set constraint_commands {
    create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
    set_max_fanout set_max_capacitance
}
set object_commands {get_ports get_pins get_clocks get_lib_cells get_cells get_nets}

proc standalone {mode_sdc} {
    upvar #0 output output commented commented constraint_commands constraint_commands \
        object_commands object_commands
    set output ""
    array unset commented
    set recorder [interp create]
    $recorder alias record record
    $recorder alias at_mean_arrival reference
    $recorder eval [list set ::clock_tree_built 1]
    $recorder eval [list set constraint_commands $constraint_commands]
    $recorder eval [list set object_commands $object_commands]
    $recorder eval {
        foreach command $constraint_commands {
            proc $command {args} [format {
                set frame [info frame -1]
                set file ""
                set line 0
                if {[dict get $frame type] eq "source"} {
                    set file [dict get $frame file]
                    set line [dict get $frame line]
                }
                record $file $line %s $args
            } $command]
        }
        foreach command $object_commands {
            proc $command {args} [format {
                if {[llength $args] != 1} { error "%1$s takes one list of names here: $args" }
                lmap name [lindex $args 0] { string cat \x01%1$s: $name }
            } $command]
        }
        foreach command {all_inputs all_outputs all_clocks all_registers} {
            proc $command {} [list return \x01all:$command]
        }
        rename source real_source
        set project_dir ""
    }
    # Only the project's own constraint files are read: those beside the
    # mode's file and, for a speed grade's folder, the shared ones one level
    # up. The helper that they source defines at_mean_arrival, which the
    # recorder already answers.
    $recorder alias is_helper is_helper
    $recorder eval [list set project_dir [file dirname [file normalize $mode_sdc]]]
    $recorder eval {
        proc source {path} {
            global project_dir
            set path [file normalize $path]
            set folder [file dirname $path]
            if {($folder eq $project_dir || $folder eq [file dirname $project_dir]) && [file extension $path] eq ".sdc"} {
                uplevel #0 [list real_source $path]
            } elseif {![is_helper $path]} {
                error "views_sdc: $path is neither a constraint file of the mode nor the port budget helper"
            }
        }
    }
    $recorder eval [list source $mode_sdc]
    interp delete $recorder
    return $output
}

# One file a mode
set modes $::env(MODE_SDCS)
file mkdir $::env(OUT_DIR)
foreach mode_sdc $modes {
    set name [file tail $mode_sdc]
    set body [standalone $mode_sdc]
    set channel [open $::env(OUT_DIR)/$name w]
    puts $channel "# Generated by make views (flow/views_sdc.tcl) from $mode_sdc for the routed layout $::env(LAYOUT)"
    puts $channel "# Times in ps, capacitances in fF. Port delays count from the clock arrival at a"
    puts $channel "# reference register, the one nearest the mean arrival of its clock."
    foreach note $notes {
        puts $channel "# $note"
    }
    puts $channel "set_units -time ps -capacitance fF"
    puts -nonewline $channel $body
    close $channel
    puts "views_sdc: $::env(OUT_DIR)/$name"
}

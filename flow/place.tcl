# Timing-driven global placement of vireo_fprf

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# Clock gates on raw issue valids
# The gates of the issue capture registers take their enables from the issue
# valids within the cycle, so they are held beside those pins while the rest
# is spread, and only then legalized with the rest. The LRB entry gates are
# left to the placer: their enables also need the LRB's own state, and held
# at the L2 pins they ended on a long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gates_fed_by {ports depth} {
    global block
    set gates {}
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "ENA" && [lsearch -exact $gates $inst] < 0} {
                        lappend gates $inst
                    }
                } elseif {![$master isSequential] && ![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return $gates
}

proc hold_beside_pins {gates ports} {
    global block dbu
    set core [$block getCoreArea]
    set x 0
    set y 0
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    set x [expr {$x / [llength $ports]}]
    set y [expr {$y / [llength $ports]}]
    set inset [expr {4 * $dbu}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    set step [expr {round(1.5 * $dbu)}]
    set index 0
    foreach gate $gates {
        set offset [expr {($index - ([llength $gates] - 1) / 2.0) * $step}]
        if {[$core yMax] - $y < $inset + 1 || $y - [$core yMin] < $inset + 1} {
            $gate setLocation [expr {round($x + $offset)}] [expr {round($y)}]
        } else {
            $gate setLocation [expr {round($x)}] [expr {round($y + $offset)}]
        }
        $gate setPlacementStatus FIRM
        incr index
    }
    puts "place: [llength $gates] clock gates held beside [join $ports]"
}

# The RTL may keep the issue valids off every gate enable, and then there
# is nothing to hold.
set issue_valids {iss_s0_valid iss_s1_valid}
set issue_gates [gates_fed_by $issue_valids 10]
if {[llength $issue_gates] > 0} {
    hold_beside_pins $issue_gates $issue_valids
} else {
    puts "place: no clock gate behind the issue valids"
}

# Ports are timed against the latency that the clock tree will have.
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

foreach gate $issue_gates {
    $gate setPlacementStatus PLACED
}

# Port buffers
# Every port that switches gets a buffer beside its pin, and later repairs
# keep it. Scan ports are buffered when the chains are stitched.
set_opt_config -keep_port_buffers 1

# Slew, load and fanout
# test_mode and scan_en are held by case analysis in the functional mode,
# which hides their nets from the buffering commands. The case analysis is
# lifted for their port buffers and the scan_en tree (about 6,200 flop and
# clock-gate loads), and comes back when the constraints are read again.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# The test trees are constant under case analysis, so later repairs would
# size them for area alone; that left clock-gate SE pins at 354 ps on a
# routed layout. Their buffers and nets are kept as built here.
proc buffer_tree {port} {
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
foreach port {test_mode scan_en} {
    lassign [buffer_tree $port] cells nets
    set_dont_touch $cells
    set_dont_touch $nets
    puts "place: $port reaches its loads through [llength $cells] buffers"
}

# Setup at the slow corner
read_sdc $::env(SDC)
estimate_parasitics -placement
allow_slvt 1
repair_timing -setup -verbose
allow_slvt 0

# Clock-gate enables against a trial tree
# A gate's clock pin lies high in the tree, often 250 ps ahead of the
# registers, which ideal clocks do not show. A trial tree, taken back
# afterwards, gives each late gate's slack; the gate's clock pin then gets
# the latency that brings its ideal slack down to that, and setup is
# repaired once more.
set gate_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "name == ENA"]
proc gate_slacks {enables} {
    set slacks [dict create]
    foreach path [find_timing_paths -to $enables -path_delay max -group_path_count [llength $enables] \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}
set ideal_slacks [gate_slacks $gate_enables]
trial_begin
set_wire_rc -clock -layer M5
clock_tree_synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set tree_slacks [gate_slacks $gate_enables]
trial_undo
set ::clock_tree_built 0
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
# A latency on a gate's clock pin passes down its branch, so the registers'
# clock pins are held at the ideal edge.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_clocks $pin
    }
}
set_clock_latency 0 $register_clocks
set early_gates 0
dict for {pin slack} $tree_slacks {
    if {[dict exists $ideal_slacks $pin]} {
        set shift [expr {$slack - [dict get $ideal_slacks $pin]}]
        if {$shift < 0} {
            regsub {/ENA$} $pin /CLK clock_pin
            set_clock_latency $shift [get_pins $clock_pin]
            incr early_gates
        }
    }
}
puts "place: $early_gates clock gates timed at their trial-tree clock"
if {$early_gates > 0} {
    estimate_parasitics -placement
    allow_slvt 1
    repair_timing -setup -verbose
    allow_slvt 0
}

# Input buffers back at their pins
# Setup repair rebuffers some wide input buses and leaves the buffer that
# the port now meets up to 80 um inside. Such a buffer goes back beside its
# pin, and setup is repaired without moving cells.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$pin xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$pin yCenter]))}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > 10 * $dbu} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "place: $moved input buffers moved back to their pins"
if {$moved > 0} {
    estimate_parasitics -placement
    allow_slvt 1
    repair_timing -setup -skip_cell_moves -verbose
    allow_slvt 0
}

# Legal sites, clear of the macros' halos
detailed_placement
check_placement

# Supplies
# Every supply pin of every cell and macro must be on its net, and each net's
# grid must reach every one of them.
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    error "place: [llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
report_design_area

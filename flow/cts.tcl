# Clock trees of vireo_fprf, with the macro clocks hung on the clk tree early

read_db $::env(IN_ODB)
source [file dirname [info script]]/corners.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The tree builder would balance the macros' clock pins against the
# registers. They are taken off here and hung on the tree afterwards, early
# by the macro inputs' hold requirement, so that about a thousand macro
# inputs need no hold buffers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getNet] getName] ne "clk"} {
            error "cts: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# Trees
# Clock wires are estimated on M5, where the tree is routed, and the tree is
# built from large buffers, which keeps insertion delay short. The skew limit
# keeps the tree builder from spending skew on data paths beyond what the
# port budgets allow.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -max_skew $::env(CTS_MAX_SKEW)
set ::clock_tree_built 1
estimate_parasitics -placement

# Clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc centre_of {boxes} {
    set x 0
    set y 0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

proc add_buffer {name master x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Macro clock buffers
# One leaf buffer for each channel drives the four clock pins that face each
# other across it, and one root buffer in the middle of the macro block
# drives the leaves.
set channels [dict create]
foreach iterm $macro_clock_pins {
    lassign [centre_of [list [$iterm getBBox]]] x y
    set key ""
    dict for {other members} $channels {
        lassign [centre_of [list [[lindex $members 0] getBBox]]] other_x other_y
        if {abs($x - $other_x) < 15 * $dbu && abs($y - $other_y) < 5 * $dbu} {
            set key $other
            break
        }
    }
    if {$key eq ""} {
        set key [dict size $channels]
    }
    dict lappend channels $key $iterm
}
set leaf_master BUFx6f_ASAP7_75t_L
set root_master BUFx12_ASAP7_75t_L
set root_net [add_net macro_clock_root]
set leaves {}
set index 0
dict for {key iterms} $channels {
    lassign [centre_of [lmap iterm $iterms {$iterm getBBox}]] x y
    set leaf [add_buffer macro_clock_leaf_$index $leaf_master $x $y]
    set net [add_net macro_clock_$index]
    [$leaf findITerm Y] connect $net
    [$leaf findITerm A] connect $root_net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend leaves $leaf
    incr index
}
lassign [centre_of [lmap leaf $leaves {$leaf getBBox}]] root_x root_y
set root [add_buffer macro_clock_root $root_master $root_x $root_y]
[$root findITerm Y] connect $root_net
puts "cts: [llength $leaves] macro clock leaf buffers"
global_connect

# Candidate taps: nets of the clk tree driven by its buffers, ahead of any
# clock gate
proc tree_nets {} {
    global block
    set found {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]]} {
                    continue
                }
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend found $output
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Tap choice
# The target is the registers' mean arrival less the macro hold
# requirement. A tap near the macro block is taken whose arrival leaves room
# for the two macro buffers, and the choice is then corrected by what the
# macro pins really see.
set register_mean [mean_clock_arrival clk ss]
set target [expr {$register_mean - $::env(MACRO_CLOCK_ADVANCE)}]
set macro_delay 170.0
set candidates {}
foreach output [tree_nets] {
    set name [[$output getInst] getName]/[[$output getMTerm] getName]
    set arrival [clock_arrival $name]
    lassign [centre_of [list [[$output getInst] getBBox]]] x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / $dbu}]
    lappend candidates [list $output $arrival $distance]
}
if {[llength $candidates] == 0} {
    error "cts: no buffer found in the clk tree"
}

proc macro_mean {} {
    global macro_clock_pins
    set total 0.0
    foreach iterm $macro_clock_pins {
        set total [expr {$total + [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    }
    return [expr {$total / [llength $macro_clock_pins]}]
}

set tried {}
set best ""
for {set round 0} {$round < 6} {incr round} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate output arrival distance
        if {[lsearch -exact $tried $output] >= 0} {
            continue
        }
        # A micron of wire to the root counts as 0.1 ps.
        set cost [expr {abs($arrival + $macro_delay + 0.1 * $distance - $target) + 0.2 * $distance}]
        lappend ranked [list $cost $output $arrival $distance]
    }
    if {[llength $ranked] == 0} {
        break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] cost output arrival distance
    lappend tried $output
    [$root findITerm A] connect [$output getNet]
    set mean [macro_mean]
    set miss [expr {$mean - $target}]
    puts [format "cts: tap %s at %.1f ps, %.0f um away: macro clock %.1f ps, target %.1f ps" \
        [[$output getNet] getName] $arrival $distance $mean $target]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
        set best [list $output $miss]
    }
    if {abs($miss) < 8.0} {
        break
    }
    set macro_delay [expr {$macro_delay + $miss}]
    [$root findITerm A] disconnect
}
lassign $best output miss
[$root findITerm A] connect [$output getNet]
set_dont_touch [get_cells macro_clock_*]
set_dont_touch [get_nets macro_clock_*]

# Constraints again with the tree built
# The port budgets now count from the registers' mean arrival.
read_sdc $::env(SDC)

# Legal sites for the new buffers
detailed_placement
check_placement

# Tree figures
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk ss]
set macro_clock [macro_mean]
puts [format "cts: clk registers %.1f ps, macros %.1f ps, advance %.1f ps" \
    $register_mean $macro_clock [expr {$register_mean - $macro_clock}]]
puts [format "cts: pclk registers %.1f ps" [mean_clock_arrival pclk ss]]
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

# Clock trees of vireo_fprf, with the macro clocks hung on the clk tree early

read_db $::env(IN_ODB)
source [file dirname [info script]]/corners.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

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

# Clock gates in LVT
# The clock gate wrapper names the RVT gate. Its LVT twin has the same
# footprint, a 16 ps shorter enable setup at SS and a faster clock arc, and
# the tree is built in LVT anyway.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} $name -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        incr swapped
    }
}
puts "cts: $swapped clock gates swapped to LVT"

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
set root_net [add_net macro_clock_trunk]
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
# requirement. The tree's buffers near the macro block that arrive early
# enough for the two macro buffers are tried as taps, each with the root
# buffer in several sizes, and the pair whose macro pins come nearest the
# target is kept.
set register_mean [mean_clock_arrival clk ss]
set target [expr {$register_mean - $::env(MACRO_CLOCK_ADVANCE)}]
set candidates {}
foreach output [tree_nets] {
    set name [[$output getInst] getName]/[[$output getMTerm] getName]
    set arrival [clock_arrival $name]
    lassign [centre_of [list [[$output getInst] getBBox]]] x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / $dbu}]
    if {$arrival < $target - 100.0} {
        lappend candidates [list $output $arrival $distance]
    }
}
set candidates [lrange [lsort -real -index 2 $candidates] 0 11]
if {[llength $candidates] == 0} {
    error "cts: no buffer in the clk tree arrives early enough for the macro clock"
}

proc macro_mean {} {
    global macro_clock_pins
    set total 0.0
    foreach iterm $macro_clock_pins {
        set total [expr {$total + [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
    }
    return [expr {$total / [llength $macro_clock_pins]}]
}

set root_masters {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set best ""
foreach candidate $candidates {
    lassign $candidate output arrival distance
    [$root findITerm A] connect [$output getNet]
    foreach master $root_masters {
        $root swapMaster [[ord::get_db] findMaster $master]
        set miss [expr {[macro_mean] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 2])} {
            set best [list $output $master $miss $arrival $distance]
        }
    }
    [$root findITerm A] disconnect
}
lassign $best output master miss arrival distance
[$root findITerm A] connect [$output getNet]
$root swapMaster [[ord::get_db] findMaster $master]
puts [format "cts: macro clock tap %s at %.1f ps, %.0f um away, root %s: %.1f ps from the target of %.1f ps" \
    [[$output getNet] getName] $arrival $distance $master $miss $target]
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
stage_report "cts: tree built"

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

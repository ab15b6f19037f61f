# Scan chains stitched by location after global placement
# Chains 0 to 15 hold the clk flops and chain 16 the pclk flops.

read_db $::env(IN_ODB)
source [file dirname [info script]]/libraries.tcl

set block [ord::get_db_block]
set clk_chains 16

# Clock domain of a register and its branch: follow its clock pin back
# through buffers, inverters and clock gates to a clock port. The branch is
# the first clock gate on the way, or the port for an ungated register.
proc clock_source {iterm} {
    set branch ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$branch eq ""} {
                    set branch [$bterm getName]
                }
                return [list [$bterm getName] $branch]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {$branch eq "" && [string match ICG* [[$inst getMaster] getName]]} {
            set branch [$inst getName]
        }
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Spare flops for metal-only ECOs (spare_*) stay off the chains.
set domains [dict create clk {} pclk {}]
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] port gate
    if {![dict exists $domains $port]} {
        error "stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
    }
    dict lappend domains $port $inst
    dict set branches [$inst getName] $gate
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of registers into count groups of nearly equal size along one
# axis (0 for x, 1 for y).
proc split_by {insts count axis} {
    set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] $axis]}]]
    set groups {}
    set total [llength $sorted]
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * $total / $count}]
        set last [expr {($group + 1) * $total / $count - 1}]
        lappend groups [lmap pair [lrange $sorted $first $last] {lindex $pair 0}]
    }
    return $groups
}

# Place along the snake: rows of about 5 um, alternately west to east and back
proc snake_key {x y} {
    global block
    set band [expr {5 * [$block getDbUnitsPerMicron]}]
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc snake {insts} {
    set keyed [lmap inst $insts {list $inst {*}[snake_key {*}[centre $inst]]}]
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# Order within a chain by clock branch
# Neighbours under different clock gates see their clocks up to 100 ps apart
# after the tree, and shift-mode hold repair then pads the link between them.
# The chain's registers are therefore grouped by branch, the groups follow
# the snake by their centres, and each group is snaked on its own.
proc by_branch {insts} {
    global branches
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [dict get $branches [$inst getName]] $inst
    }
    set keyed {}
    dict for {branch members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [centre $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set count [llength $members]
        lappend keyed [list $members {*}[snake_key [expr {$x / $count}] [expr {$y / $count}]]]
    }
    set chain {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend chain {*}[snake [lindex $item 0]]
    }
    return $chain
}

# The chain must not end on a synchronizer's first stage (the registers named
# meta in the synchronizer wrappers), so such a register is moved off the end.
proc safe_end {chain} {
    set last [lindex $chain end]
    if {![string match *meta* [$last getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *meta* [[lindex $chain $index] getName]]} {
            set swap [lindex $chain $index]
            lset chain $index $last
            lset chain end $swap
            return $chain
        }
    }
    error "stitch: a chain holds only synchronizer first stages"
}

# Scan port buffers
# Every scan port gets a buffer of its own beside its pin. A chain that ends
# far from its scan_out pin also gets a driver beside its last flop, so that
# the flop's output sees no long wire; unbuffered, such an end carried 29 to
# 41 fF and took about 200 ps.
set pin_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set end_driver [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set far_end [expr {20 * $dbu}]

proc add_buffer {master name location input output} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc beside_pin {bterm} {
    global block
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$box xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yCenter]))}]
    return [list $x $y]
}

# The tie cell that held scan_out low goes once nothing else reads it.
proc stitch {chain index} {
    global block pin_buffer end_driver far_end branches
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
    add_buffer $pin_buffer "scan_in_${index}_buffer" [beside_pin $scan_in] $net $buffered
    set net $buffered
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    set pin [beside_pin $scan_out]
    lassign [centre [lindex $chain end]] x y
    set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
    if {$distance > $far_end} {
        set driven [odb::dbNet_create $block "scan_out_${index}_end"]
        add_buffer $end_driver "scan_out_${index}_driver" [list $x $y] $net $driven
        set net $driven
    }
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
    add_buffer $pin_buffer "scan_out_${index}_buffer" $pin $net $port_net
    $scan_out connect $port_net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        odb::dbInst_destroy $tie
    }
    set changes 0
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
        if {[dict get $branches [$previous getName]] ne [dict get $branches [$next getName]]} {
            incr changes
        }
    }
    puts [format "stitch: chain %d, %d flops, %d branch changes, last flop %.0f um from scan_out" $index \
        [llength $chain] $changes [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Sixteen clk chains over four columns of four bands; pclk in one chain
set chains {}
foreach column [split_by [dict get $domains clk] 4 0] {
    foreach band [split_by $column [expr {$clk_chains / 4}] 1] {
        lappend chains [safe_end [by_branch $band]]
    }
}
lappend chains [safe_end [by_branch [dict get $domains pclk]]]

set index 0
foreach chain $chains {
    stitch $chain $index
    incr index
}

# Supplies of the new buffers
global_connect

# Long scan wires
# A chain's first and last hops can cross the die, so their slew and load
# are repaired before the buffers are legalized.
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

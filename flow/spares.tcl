# Spare cells for metal-only ECOs, placed and locked before global placement

read_db $::env(IN_ODB)
source [file dirname [info script]]/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters
# Sites on a grid over the core, chosen from the grade's trial placement.
# Each cluster serves one clock, since a scan chain or a clock tree never
# mixes clocks.
source [file dirname [info script]]/spare_sites.tcl

# Contents
# Each kind lists its instance name part, master and count. The flops of a
# cluster sit side by side in one row, so that a synchronizer pair fits in
# one cluster.
set clk_cells {
    flop  SDFHx1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_R   7
    invx2 INVx2_ASAP7_75t_R   2
    invx4 INVx4_ASAP7_75t_R   1
    buf   BUFx2_ASAP7_75t_R   2
    bufx4 BUFx4_ASAP7_75t_R   2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    and2  AND2x2_ASAP7_75t_R  2
    and4  AND4x1_ASAP7_75t_R  2
    or2   OR2x2_ASAP7_75t_R   1
    or5   OR5x1_ASAP7_75t_R   1
    xor2  XOR2x1_ASAP7_75t_R  1
    ao221 AO221x1_ASAP7_75t_R 1
    ao32  AO32x1_ASAP7_75t_R  1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oa21  OA21x2_ASAP7_75t_R  1
    oa33  OA33x2_ASAP7_75t_R  1
    oa331 OA331x1_ASAP7_75t_R 1
}
set pclk_cells {
    flop  SDFHx1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_R   2
    and4  AND4x1_ASAP7_75t_R  2
    or2   OR2x2_ASAP7_75t_R   1
    ao221 AO221x1_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2  NOR2x1_ASAP7_75t_R  1
    buf   BUFx2_ASAP7_75t_R   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
    error "spares: no master TIELOx1_ASAP7_75t_R"
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the design already holds [$inst getName]"
    }
}

# Keep-outs
# Every placed object (taps, endcaps, macros with their halos) is taken as
# occupied, and a cluster must stay out of the pin channel between the two
# copies of each read port, over the whole height of the macro block.
set placed {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend placed [list $x0 $y0 $x1 $y1]
}

set block_bottom {}
set block_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_bottom [$box yMin]
        lappend block_top [$box yMax]
    }
}
set channels {}
for {set copy 0} {$copy < 6} {incr copy} {
    set west [$block findInst u_rf_b0_c$copy]
    set east [$block findInst u_rf_b1_c$copy]
    if {$west eq "NULL" || $east eq "NULL"} {
        error "spares: no macro pair for read port $copy"
    }
    lappend channels [list [[$west getBBox] xMax] [tcl::mathfunc::min {*}$block_bottom] \
        [[$east getBBox] xMin] [tcl::mathfunc::max {*}$block_top]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Free stretches of one row between its origin and limit, as x intervals
proc free_stretches {row x_from x_to} {
    global placed
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set busy {}
    foreach item $placed {
        if {[overlaps $item $row_box]} {
            lappend busy [list [lindex $item 0] [lindex $item 2]]
        }
    }
    set stretches {}
    set start [expr {max($x_from, [$box xMin])}]
    set end [expr {min($x_to, [$box xMax])}]
    foreach interval [lsort -integer -index 0 $busy] {
        lassign $interval busy_from busy_to
        if {$busy_to <= $start} {
            continue
        }
        if {$busy_from >= $end} {
            break
        }
        if {$busy_from > $start} {
            lappend stretches [list $start $busy_from]
        }
        set start [expr {max($start, $busy_to)}]
    }
    if {$start < $end} {
        lappend stretches [list $start $end]
    }
    return $stretches
}

# Rows at or above a height that span a cluster's width, lowest first
proc rows_from {y x_from x_to} {
    global block
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y && [$box xMin] <= $x_from && [$box xMax] >= $x_to} {
            lappend found [list $row [$box yMin]]
        }
    }
    return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Cells go in as groups, a group's cells side by side. Two empty sites
# between groups keep every pin reachable for a later rewiring.
proc insert_cluster {cluster clock x y contents} {
    global db block dbu cluster_width cluster_rows tie_master placed channels
    set x_from [expr {round($x * $dbu)}]
    set x_to [expr {round(($x + $cluster_width) * $dbu)}]
    set y_from [expr {round($y * $dbu)}]
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
        error "spares: port $clock has no net"
    }

    set cells {}
    foreach {kind master_name count} $contents {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        # A kind that ends in a digit takes an underscore before the index.
        set stem [expr {[string is digit [string index $kind end]] ? "${kind}_" : $kind}]
        set group {}
        for {set index 0} {$index < $count} {incr index} {
            set member [list spare_${cluster}_$stem$index $master]
            if {$kind eq "flop"} {
                lappend group $member
            } else {
                lappend cells [list $member]
            }
        }
        if {[llength $group] > 0} {
            lappend cells $group
        }
    }

    set rows [rows_from $y_from $x_from $x_to]
    if {[llength $rows] == 0 || [[[lindex $rows 0] getBBox] yMin] != $y_from} {
        error "spares: no row spans cluster $cluster at ($x, $y)"
    }
    set row_count 0
    set ties 0
    set flops 0
    set buffers 0
    set gates 0
    set area 0.0
    set top $y_from
    while {[llength $cells] > 0} {
        if {$row_count >= [llength $rows] || $row_count >= $cluster_rows} {
            error "spares: cluster $cluster does not fit in $cluster_rows rows of $cluster_width um from ($x, $y);\
                [llength [concat {*}$cells]] cells left"
        }
        set row [lindex $rows $row_count]
        incr row_count
        set site [$row getSpacing]
        set row_x [[$row getBBox] xMin]
        set row_y [[$row getBBox] yMin]
        set orient [$row getOrient]

        # The row's tie cell first, then as many cells as fit
        set queue [concat [list [list [list spare_${cluster}_tie$ties $tie_master]]] $cells]
        set tie_net ""
        set loads 0
        foreach stretch [free_stretches $row $x_from $x_to] {
            lassign $stretch free_from free_to
            set cursor [expr {$row_x + (($free_from - $row_x + $site - 1) / $site) * $site}]
            while {[llength $queue] > 0} {
                set group [lindex $queue 0]
                set width 0
                foreach member $group {
                    incr width [[lindex $member 1] getWidth]
                }
                if {$cursor + $width > $free_to} {
                    break
                }
                set queue [lrange $queue 1 end]
                foreach member $group {
                    lassign $member name master
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient $orient
                    $inst setLocation $cursor $row_y
                    $inst setPlacementStatus LOCKED
                    set box [$inst getBBox]
                    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                    set top [expr {max($top, [$box yMax])}]
                    set cursor [$box xMax]

                    if {[$master getName] eq [$tie_master getName]} {
                        set tie_net [odb::dbNet_create $block "${name}_low"]
                        [$inst findITerm L] connect $tie_net
                        incr ties
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                            continue
                        }
                        if {[[$iterm getMTerm] getName] eq "CLK"} {
                            $iterm connect $clock_net
                        } else {
                            $iterm connect $tie_net
                            incr loads
                        }
                    }
                    if {[$master isSequential]} {
                        incr flops
                    } elseif {[string match BUF* [$master getName]]} {
                        incr buffers
                    } else {
                        incr gates
                    }
                }
                set cursor [expr {$cursor + 2 * $site}]
            }
        }

        # A row that took no cell besides its tie keeps nothing.
        if {$tie_net eq ""} {
            set cells [lrange $queue 1 end]
        } else {
            set cells $queue
            if {$loads == 0} {
                odb::dbNet_destroy $tie_net
                odb::dbInst_destroy [$block findInst spare_${cluster}_tie[expr {$ties - 1}]]
                set placed [lrange $placed 0 end-1]
                set area [expr {$area - [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
                incr ties -1
            }
        }
    }

    set row_height [[[lindex $rows 0] getSite] getHeight]
    if {$top > $y_from + $cluster_rows * $row_height} {
        error "spares: cluster $cluster spreads over more than $cluster_rows rows from ($x, $y)"
    }
    set cluster_box [list $x_from $y_from $x_to $top]
    foreach channel $channels {
        if {[overlaps $cluster_box $channel]} {
            error [format "spares: cluster %s lies in a macro pin channel (x %.2f to %.2f um)" $cluster \
                [expr {[lindex $channel 0] / double($dbu)}] [expr {[lindex $channel 2] / double($dbu)}]]
        }
    }
    puts [format "spares: %s on %s at (%.2f, %.2f) to (%.2f, %.2f) in %d rows, flops %d, gates %d, buffers %d, ties %d, %.1f um2" \
        $cluster $clock $x $y [expr {$x_to / double($dbu)}] [expr {$top / double($dbu)}] $row_count \
        $flops $gates $buffers $ties $area]
    return [list $flops $gates $buffers $ties $area]
}

set totals {0 0 0 0 0.0}
foreach {cluster clock x y} $clusters {
    set contents [expr {$clock eq "clk" ? $clk_cells : $pclk_cells}]
    set counts [insert_cluster $cluster $clock $x $y $contents]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
}

# Supplies of the new cells
global_connect

# Repair would give every tied pin a tie cell of its own, scattered round
# the cluster, so the tie nets are held whole.
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Legality
# Each spare sits on a site of a row of its own orientation and overlaps no
# other placed object.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
set faults {}
foreach inst $spares {
    set box [$inst getBBox]
    set legal 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]
                && [$row getOrient] eq [$inst getOrient]
                && ([$box xMin] - [$row_box xMin]) % [$row getSpacing] == 0} {
            set legal 1
            break
        }
    }
    if {!$legal} {
        lappend faults "[$inst getName] off the rows' sites"
    }
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set touching 0
    foreach item $placed {
        incr touching [overlaps $item $own]
    }
    if {$touching != 1} {
        lappend faults "[$inst getName] overlaps another placed object"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults, such as [lrange $faults 0 4]"
}

lassign $totals flops gates buffers ties area
puts [format "spares: %d clusters, %d cells (flops %d, gates %d, buffers %d, ties %d), %.1f um2, fixed" \
    [expr {[llength $clusters] / 4}] [llength $spares] $flops $gates $buffers $ties $area]

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)

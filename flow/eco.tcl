# Functional ECO on a routed release layout: the patch of the changed RTL

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/stage_report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules
set eco $::env(ECO_NAME)
set prefix ${eco}_

# Worst setup at SS and hold at FF in each mode, one line each
proc mode_timing {label} {
    foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] {
        read_mode $sdc
        puts [format "${::eco}: %s %s setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
            $label $mode [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
            [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
    }
    read_mode $::env(SDC)
}

# Setup at SS and hold at FF from each port that the ECO's constraints time
# anew in the test modes
set test_ports [expr {[info exists ::env(ECO_TEST_PORTS)] ? $::env(ECO_TEST_PORTS) : {}}]
# Constraints of one mode
# Reading an SDC adds to the exceptions already loaded, so those from the
# test-mode ports, which differ between the modes, are reset first.
proc read_mode {sdc} {
    if {[llength $::test_ports] > 0} {
        unset_path_exceptions -from [get_ports $::test_ports]
    }
    read_sdc $sdc
}

proc port_timing {label} {
    if {[llength $::test_ports] == 0} {
        return
    }
    foreach {mode sdc} [list shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] {
        read_mode $sdc
        foreach name $::test_ports {
            foreach {check scene} {max ss min ff} {
                set path [find_timing_paths -from [get_ports $name] -path_delay $check -scene $scene]
                if {$path eq ""} {
                    error "${::eco}: no $check path from $name in $mode mode"
                }
                puts [format "${::eco}: %s %s from %s %s slack %.1f ps at %s to %s" $label $mode $name $check \
                    [get_property $path slack] $scene [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    read_mode $::env(SDC)
}

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Release timing on extracted wires
set_wire_rc -clock -layer M5
extract_for_timing $rules
mode_timing before
port_timing before

# State of the release
# New cells and the nets whose pins change are told from these names.
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [pins_of $net]
    }
}

# Registers by name, without the escapes and the synthesis suffix
proc plain_name {name} {
    regsub {\$_\w+_$} [string map {\\ ""} $name] "" name
    return $name
}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}

global_route -start_incremental

# Patch
# The patch file holds the new cells, the new registers and the endpoints
# that change. A net of the patch is one of the patch's own, an existing
# net of the layout, a register's output or an input port. A port that
# drives only its own input buffer is read behind that buffer.
set new_insts {}
set new_nets [dict create]
set old_endpoint_nets {}
set port_buffers {}

proc port_net {name} {
    global block db prefix new_insts port_buffers
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "${::eco}: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]

    # An input that nothing read gets its own buffer beside the pin, as
    # every other input has.
    if {[llength $loads] == 0} {
        set label [string map {[ _ ] _} $name]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}${label}_buffer]
        set buffered [odb::dbNet_create $block ${prefix}${label}_buffered]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        lappend new_insts $buffer
        lappend port_buffers [list $buffer $bterm]
        return $buffered
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc patch_net {kind name} {
    global block registers new_nets prefix
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $prefix$name]
            }
            return [dict get $new_nets $name]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "${::eco}: no net $name in the layout"
            }
            return $net
        }
        register {
            if {![dict exists $registers $name]} {
                error "${::eco}: no register $name in the layout"
            }
            set iterm [[dict get $registers $name] findITerm QN]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "$prefix[string map {[ _ ] _ . _} $name]_qn"]
            }
            return [$iterm getNet]
        }
        port {
            return [port_net $name]
        }
    }
    error "${::eco}: unknown net kind $kind"
}

proc reconnect {iterm net} {
    global old_endpoint_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_endpoint_nets $old
        $iterm disconnect
    }
    $iterm connect $net
}

set handle [open $::env(PATCH)]
set records [split [string trim [read $handle]] "\n"]
close $handle

# New registers first, so that the cells can read them
set new_registers {}
foreach record $records {
    if {[lindex $record 0] ne "register"} {
        continue
    }
    lassign $record - name master clock - -
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "${::eco}: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    dict set registers [plain_name $name] $inst
    lappend new_insts $inst
    lappend new_registers [list $inst $clock]
}
foreach record $records {
    switch [lindex $record 0] {
        cell {
            lassign $record - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
            lappend new_insts $inst
        }
        pin {
            lassign $record - name pin kind net_name
            [[$block findInst $prefix$name] findITerm $pin] connect [patch_net $kind $net_name]
        }
    }
}
foreach record $records {
    switch [lindex $record 0] {
        register {
            lassign $record - name - - kind net_name
            set inst [dict get $registers [plain_name $name]]
            [$inst findITerm D] connect [patch_net $kind $net_name]
            patch_net register [plain_name $name]
        }
        endpoint {
            lassign $record - endpoint name kind net_name
            set net [patch_net $kind $net_name]
            switch $endpoint {
                register {
                    reconnect [[dict get $registers $name] findITerm D] $net
                }
                gate {
                    reconnect [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm ENA] $net
                }
                port {
                    # The port keeps its own output buffer.
                    set driver ""
                    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set driver [$iterm getInst]
                        }
                    }
                    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                        error "${::eco}: port $name has no output buffer to take the patch"
                    }
                    reconnect [$driver findITerm A] $net
                }
            }
        }
    }
}
puts "${::eco}: [llength $new_insts] cells and registers added, [dict size $new_nets] new nets"

# Dead logic
# The old cones of the changed endpoints are removed where nothing reads
# them any more, back to the registers and ports.
set removed {}
set dead_nets [lmap net $old_endpoint_nets {$net getName}]
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAP|FILLER)} [$master getName]]} {
        continue
    }
    set loaded 0
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net && [llength [$output getITerms]] > 1} {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead_nets [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "${::eco}: [llength $removed] cells left dead and removed: [join $removed]"

# First places
# A new cell starts at the mean of the pins on its nets, with the cells of
# the layout fixed and the new ones relaxed in turn. Clock, scan-enable
# and scan-in pins do not count.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc relax {insts positions} {
    global block
    set movable [dict create]
    foreach inst $insts {
        dict set movable $inst 1
    }
    if {[dict size $positions] == 0} {
        set core [$block getCoreArea]
        foreach inst $insts {
            dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
        }
    }
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $insts {
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [[$other getMTerm] getName] eq "SI"} {
                        continue
                    }
                    if {[dict exists $movable $other_inst]} {
                        if {![dict exists $positions $other_inst]} {
                            continue
                        }
                        lassign [dict get $positions $other_inst] other_x other_y
                    } else {
                        lassign [centre $other_inst] other_x other_y
                    }
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    lassign [bterm_centre $bterm] other_x other_y
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set positions $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
            }
        }
    }
    return $positions
}

# Input buffers stay beside their pins.
proc at_pins {positions} {
    global port_buffers
    foreach entry $port_buffers {
        lassign $entry buffer bterm
        dict set positions $buffer [bterm_centre $bterm]
    }
    return $positions
}
set positions [at_pins [relax $new_insts [dict create]]]

# Scan
# Each new register joins a chain of its own clock between two neighbours,
# where the detour is shortest. A clk register goes to one of the shortest
# clk chains, so the chains stay within one register of each other, and it
# is never placed last, where it could end a chain on a synchronizer's
# first stage.
proc clock_root {iterm} {
    set free 1
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" 0]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $free]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" 0]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set free 0
            set iterm [$driver findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [$driver findITerm A]
        } else {
            return [list "" 0]
        }
    }
    return [list "" 0]
}

# Chains from scan_in, through any buffers on the links
proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    return $iterm
                }
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# The chains are traced only for a patch with new registers.
set chains [dict create]
for {set index 0} {[llength $new_registers] > 0 && [$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set si [next_flop $net]] ne ""} {
        set inst [$si getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    set root [lindex [clock_root [[lindex $flops 0] findITerm CLK]] 0]
    dict set chains $index [list $root $flops]
    puts "${::eco}: chain $index, $root, [llength $flops] registers"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cheapest link of one register in one chain
proc best_link {inst place index} {
    global chains dbu
    set best ""
    set flops [lindex [dict get $chains $index] 1]
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        set cost [expr {[distance [centre $previous] $place] + [distance $place [centre $next]] \
            - [distance [centre $previous] [centre $next]]}]
        # Neighbours on the free clock tree keep the link's clocks close.
        if {[lindex [clock_root [$previous findITerm CLK]] 1] != 1 || [lindex [clock_root [$next findITerm CLK]] 1] != 1} {
            set cost [expr {$cost + 100 * $dbu}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $previous $next]
        }
    }
    return $best
}

# The cheapest pair of register and chain goes first, until all are linked.
set linked {}
set waiting $new_registers
while {[llength $waiting] > 0} {
    set best ""
    foreach entry $waiting {
        lassign $entry inst clock
        set lengths [dict create]
        dict for {index chain} $chains {
            if {[lindex $chain 0] eq $clock} {
                dict set lengths $index [llength [lindex $chain 1]]
            }
        }
        set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
        dict for {index length} $lengths {
            if {$length == $shortest} {
                set link [best_link $inst [dict get $positions $inst] $index]
                if {$best eq "" || [lindex $link 0] < [lindex $best 0]} {
                    set best [list {*}$link $entry]
                }
            }
        }
    }
    lassign $best cost index previous next entry
    set waiting [lsearch -all -inline -not -exact $waiting $entry]
    lassign $entry inst clock
    set next_si [$next findITerm SI]
    set link [$next_si getNet]
    [$inst findITerm SI] connect $link
    $next_si disconnect
    $next_si connect [[$inst findITerm QN] getNet]

    # Scan enable from the same leaf of the enable tree as the neighbour
    set enable [[$previous findITerm SE] getNet]
    set held [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$inst findITerm SE] connect $enable
    $enable setDoNotTouch $held

    set flops [lindex [dict get $chains $index] 1]
    set position [lsearch -exact $flops $next]
    dict set chains $index [list $clock [linsert $flops $position $inst]]
    lappend linked [list [$inst getName] $index [$previous getName] [$next getName] [expr {$cost / double($dbu)}]]
}
foreach entry $linked {
    puts [format "${::eco}: %s joins chain %d between %s and %s, %.1f um longer" {*}$entry]
}

# Clock
# Each new register hangs on the nearest leaf buffer of the free tree of its
# clock: a buffer that drives registers and is reached from the clock port
# through buffers alone.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set drives_registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_registers 1
        }
    }
    lassign [clock_root [$inst findITerm A]] root free
    if {$drives_registers && $root ne "" && $free} {
        dict lappend leaves $root [list $inst $output]
    }
}
set positions [at_pins [relax $new_insts $positions]]
foreach entry $new_registers {
    lassign $entry inst clock
    set place [dict get $positions $inst]
    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf buffer net
        set gap [distance [centre $buffer] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $buffer $net]
        }
    }
    lassign $best gap buffer net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm CLK] connect $net
    $net setDoNotTouch $held
    puts [format "${::eco}: %s on %s, %.1f um from its buffer" [$inst getName] [$net getName] [expr {$gap / double($dbu)}]]
}
global_connect

# Placement
# Fill is taken out and put back afterwards wherever no new cell covers it.
# Every cell of the layout is locked, so only the new cells move.
set core [$block getCoreArea]
foreach inst $new_insts {
    lassign [dict get $positions $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "${::eco}: [llength $fillers] fillers taken out"

proc lock_layout {lock} {
    global block new_insts locked
    if {!$lock} {
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        return
    }
    set new [dict create]
    foreach inst $new_insts {
        dict set new $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
lock_layout 1
detailed_placement
lock_layout 0

global_route -end_incremental

# Repair
# Only the new cells and the nets that they touch may change: every other
# cell and net is held for the repair, so that it mends what the patch
# broke and nothing of the release.
set_wire_rc -clock -layer M5
estimate_from_rules $rules
estimate_parasitics -global_routing
stage_report "${::eco}: patched"
mode_timing patched

proc hold_layout {hold} {
    global block new_insts held_insts held_nets
    if {!$hold} {
        foreach object [concat $held_insts $held_nets] {
            $object setDoNotTouch 0
        }
        return
    }
    set new [dict create]
    foreach inst $new_insts {
        dict set new $inst 1
    }
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set free_nets [$iterm getNet] 1
                }
            }
        }
    }
    set held_insts {}
    set held_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $new $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}

set patch_cells [llength $new_insts]
hold_layout 1

# The test-mode ports' nets and input buffers, up to the first cell that is
# not a buffer, are free for the repair, which then also runs in capture mode.
foreach name $test_ports {
    set nets [list [[$block findBTerm $name] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 0
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}

global_route -start_incremental
lock_layout 1
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_setup_in_place $::env(SETUP_SLACK_MARGIN)
repair_hold_missed $::env(HOLD_SLACK_MARGIN)
read_mode $::env(SDC_SHIFT)
repair_hold_missed $::env(HOLD_SLACK_MARGIN)
if {[llength $test_ports] > 0} {
    read_mode $::env(SDC_CAPTURE)
    repair_hold_missed $::env(HOLD_SLACK_MARGIN)
}
read_mode $::env(SDC)
# The repair's cells and nets take the ECO's prefix too.
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        lappend new_insts $inst
        if {![string match $prefix* $name] && ![dict exists $registers [plain_name $name]]} {
            $inst rename $prefix$name
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $start_pins $name] && ![string match $prefix* $name]} {
        $net rename $prefix$name
    }
}
detailed_placement
lock_layout 0
hold_layout 0
puts "${::eco}: [expr {[llength $new_insts] - $patch_cells}] cells added by the repair"

# Fill again
# The fillers that no new cell covers return under their own names, and the
# gaps left beside the new cells get fillers of their own.
set covered [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set replaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {$x < [lindex $span 1] && $x_max > [lindex $span 0]} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend replaced $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ${prefix}FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement
puts "${::eco}: $restored fillers restored, [llength $replaced] under new cells: [join $replaced]"

# Wires of the nets whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pins_of $net]} {
        lappend touched $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "${::eco}: [llength $touched] nets with changed pins: [join [lmap net $touched {$net getName}]]"
global_route -end_incremental
puts "${::eco}: global route, no overflow"

# Detailed route
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set markers [mend_markers]
detailed_route -check_only -output_drc $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "${::eco}: $markers router violations"

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
global_connect
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_NETLIST)

# Timing on extracted wires
extract_for_timing $rules
stage_report "${::eco}: routed, extracted"
mode_timing after

# Slack at the patch's own ends: data and scan inputs of the new registers,
# the changed endpoints, and the scan inputs behind the new links
set patch_pins {}
foreach record $records {
    lassign $record kind name - - - -
    if {$kind eq "register"} {
        set inst [[dict get $registers [plain_name $name]] getName]
        lappend patch_pins $inst/D $inst/SI
    } elseif {$kind eq "endpoint"} {
        switch [lindex $record 1] {
            register {
                lappend patch_pins [[dict get $registers [lindex $record 2]] getName]/D
            }
            gate {
                lappend patch_pins [string map {[ \\[ ] \\]} [lindex $record 2]]/ENA
            }
            port {
                lappend patch_pins [lindex $record 2]
            }
        }
    }
}
foreach entry $linked {
    lappend patch_pins [lindex $entry 3]/SI
}
foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT)] {
    read_mode $sdc
    foreach name $patch_pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        puts [format "${::eco}: %s %s setup %s ps, hold %s ps" $mode $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
read_mode $::env(SDC)

port_timing after
if {$markers > 0} {
    error "${::eco}: $markers router violations left"
}

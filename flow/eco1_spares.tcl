# ECO 1's change on the routed grade layout in metal only, on its spare cells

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
set prefix eco1_
set report_lines {}

proc note {line} {
    global report_lines
    puts "eco1 spares: $line"
    lappend report_lines $line
}

# Worst setup at SS and hold at FF in each mode, one line each
proc mode_timing {label} {
    foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] {
        read_sdc $sdc
        note [format "%s %s setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
            $label $mode [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
            [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
    }
    read_sdc $::env(SDC)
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Base layers of the layout
# Every instance with its master, place, orientation and status, to be held
# against the result. A metal-only change may differ in none of them.
proc base_layers {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

proc check_base_layers {label} {
    global start_state start_floating
    set now [base_layers]
    set added {}
    foreach name [dict keys $now] {
        if {![dict exists $start_state $name]} {
            lappend added $name
        }
    }
    set removed {}
    set resized {}
    set moved {}
    dict for {name entry} $start_state {
        if {![dict exists $now $name]} {
            lappend removed $name
            continue
        }
        set other [dict get $now $name]
        if {[lindex $other 0] ne [lindex $entry 0]} {
            lappend resized "$name ([lindex $entry 0] to [lindex $other 0])"
        } elseif {[lrange $other 1 end] ne [lrange $entry 1 end]} {
            lappend moved "$name ([lrange $entry 1 end] to [lrange $other 1 end])"
        }
    }
    note [format "%s: instances %d against %d in the base, %d added, %d removed, %d resized, %d moved or turned" \
        $label [dict size $now] [dict size $start_state] [llength $added] [llength $removed] [llength $resized] [llength $moved]]
    set floating {}
    foreach pin [dict keys [floating_inputs]] {
        if {![dict exists $start_floating $pin]} {
            lappend floating $pin
        }
    }
    note [format "%s: %d inputs without a driver (%d in the base)" $label \
        [expr {[dict size $start_floating] + [llength $floating]}] [dict size $start_floating]]
    set faults [concat $added $removed $resized $moved $floating]
    if {[llength $faults] > 0} {
        error "eco1 spares: FAIL $label: base layers changed or inputs left floating: [lrange $faults 0 9]"
    }
}

set start_state [base_layers]

# Inputs without a driver
# Every signal input that is open or on a net with no driver, to be held
# against the result, so that no input of a dead gate or a spare floats.
proc floating_inputs {} {
    global block
    set found [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            set driven 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driven 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set driven 1
                    }
                }
            }
            if {!$driven} {
                dict set found [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    return $found
}
set start_floating [floating_inputs]

# Release timing on extracted wires
set_wire_rc -clock -layer M5
extract_for_timing $rules
mode_timing before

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
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}

# Clock port of a clock pin, and whether only buffers lie between them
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

# Free spares
# A spare is free while every input sits on its tie net and no output is
# connected. Its kind is its function, and a flop's also its clock.
proc function_of {master} {
    regsub {x\d+(p\d+)?f?_ASAP7_75t_\w+$} $master "" function
    return $function
}

set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match spare_* $name] || [string match TIELO* $master]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        } elseif {[$iterm isInputSignal] && $pin ne "CLK" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    set kind [function_of $master]
    if {[[$inst getMaster] isSequential]} {
        lassign [clock_root [$inst findITerm CLK]] root tree_free
        if {$root eq "" || !$tree_free} {
            note "$name is not on a free clock tree, left out"
            continue
        }
        set kind flop/$root
    }
    dict set spares $inst $kind
}
note "[dict size $spares] free spares"

global_route -start_incremental

# Patch
# The patch names its cells by spare function. A pin of kind low stays on
# the spare's tie net. A register of the patch takes a spare flop of its
# clock, and an input port that nothing read yet takes a spare buffer.
set handle [open $::env(PATCH)]
set records [split [string trim [read $handle]] "\n"]
close $handle

set nodes [dict create]
set node_order {}
set endpoints {}
foreach record $records {
    switch [lindex $record 0] {
        cell {
            lassign $record - name master
            dict set nodes $name [dict create kind [function_of $master] pins {}]
            lappend node_order $name
        }
        pin {
            lassign $record - name pin kind net_name
            dict set nodes $name pins $pin [list $kind $net_name]
        }
        register {
            lassign $record - name master clock kind net_name
            set key register:[plain_name $name]
            dict set nodes $key [dict create kind flop/$clock pins [list D [list $kind $net_name] QN [list register [plain_name $name]]]]
            lappend node_order $key
        }
        endpoint {
            lappend endpoints $record
        }
    }
}
foreach name $node_order {
    dict for {pin ref} [dict get $nodes $name pins] {
        lassign $ref kind net_name
        if {$kind ne "port"} {
            continue
        }
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            error "eco1 spares: no port $net_name"
        }
        set net [$bterm getNet]
        if {($net eq "NULL" || [llength [$net getITerms]] == 0) && ![dict exists $nodes port:$net_name]} {
            dict set nodes port:$net_name [dict create kind BUF pins [list A [list pin $net_name] Y [list port $net_name]]]
            lappend node_order port:$net_name
        }
    }
}
note "[llength $node_order] cells to place on spares, [llength $endpoints] endpoints to move"

# Places
# Each patch cell wants the mean place of what it connects to: the driver
# of a net of the layout, a register, a port, a moved endpoint or another
# patch cell. Clock, scan and tie pins do not count.
proc fixed_place {kind net_name} {
    global block registers
    switch $kind {
        net {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco1 spares: no net $net_name in the layout"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [centre [$iterm getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                return [bterm_centre $bterm]
            }
            error "eco1 spares: net $net_name has no driver"
        }
        register {
            if {[dict exists $registers $net_name]} {
                return [centre [dict get $registers $net_name]]
            }
            return ""
        }
        port - pin {
            return [bterm_centre [$block findBTerm $net_name]]
        }
    }
    return ""
}

proc endpoint_inst {record} {
    global block registers
    lassign $record - endpoint name
    switch $endpoint {
        register {
            if {![dict exists $registers $name]} {
                error "eco1 spares: no register $name in the layout"
            }
            return [list [dict get $registers $name] D]
        }
        gate {
            return [list [$block findInst [string map {[ \\[ ] \\]} $name]] ENA]
        }
        port {
            foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    return [list [$iterm getInst] A]
                }
            }
            error "eco1 spares: port $name has no output buffer to take the patch"
        }
    }
    error "eco1 spares: unknown endpoint $endpoint"
}

# Slack at each moved endpoint in the functional mode, setup at SS and hold at FF
proc endpoint_slacks {label} {
    global endpoints
    foreach record $endpoints {
        lassign [endpoint_inst $record] inst pin
        set sta_pin [get_pins "[$inst getName]/$pin"]
        note [format "%s endpoint %s %s (%s): setup %.1f ps, hold %.1f ps" $label [lindex $record 1] [lindex $record 2] \
            "[$inst getName]/$pin" [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
    }
}
endpoint_slacks before

# Members of each new net: patch cells and fixed points
set members [dict create]
foreach name $node_order {
    dict for {pin ref} [dict get $nodes $name pins] {
        lassign $ref kind net_name
        if {$kind eq "new"} {
            dict lappend members new:$net_name [list node $name]
        } elseif {$kind eq "register" && [dict exists $nodes register:$net_name]} {
            if {"register:$net_name" ne $name} {
                dict lappend members reg:$net_name [list node $name]
            }
        }
    }
}
foreach record $endpoints {
    lassign $record - - - kind net_name
    if {$kind eq "new"} {
        dict lappend members new:$net_name [list point [centre [lindex [endpoint_inst $record] 0]]]
    }
}

proc connection_points {name places} {
    global nodes members
    set points {}
    dict for {pin ref} [dict get $nodes $name pins] {
        lassign $ref kind net_name
        if {$kind eq "low"} {
            continue
        }
        set key [expr {$kind eq "new" ? "new:$net_name" : ($kind eq "register" && [dict exists $nodes register:$net_name] ? "reg:$net_name" : "")}]
        if {$key eq ""} {
            set place [fixed_place $kind $net_name]
            if {$place ne ""} {
                lappend points $place
            }
            continue
        }
        if {$kind eq "register" && "register:$net_name" ne $name && [dict exists $places register:$net_name]} {
            lappend points [dict get $places register:$net_name]
        }
        if {![dict exists $members $key]} {
            continue
        }
        foreach member [dict get $members $key] {
            lassign $member type value
            if {$type eq "point"} {
                lappend points $value
            } elseif {$value ne $name && [dict exists $places $value]} {
                lappend points [dict get $places $value]
            }
        }
    }
    return $points
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Pairs of cell and free spare of its kind, nearest first, each taken once
proc nearest_spares {positions} {
    global nodes node_order spares
    set pairs {}
    foreach name $node_order {
        if {![dict exists $positions $name]} {
            error "eco1 spares: no place for $name"
        }
        set kind [dict get $nodes $name kind]
        dict for {spare spare_kind} $spares {
            if {$spare_kind eq $kind} {
                lappend pairs [list [distance [dict get $positions $name] [centre $spare]] $name $spare]
            }
        }
    }
    set taken [dict create]
    set used [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair gap name spare
        if {[dict exists $taken $name] || [dict exists $used $spare]} {
            continue
        }
        dict set taken $name [list $spare $gap]
        dict set used $spare $name
    }
    foreach name $node_order {
        if {![dict exists $taken $name]} {
            error "eco1 spares: no free spare of kind [dict get $nodes $name kind] for $name"
        }
    }
    return $taken
}

proc spare_places {taken} {
    set places [dict create]
    dict for {name entry} $taken {
        dict set places $name [centre [lindex $entry 0]]
    }
    return $places
}

# Wire of a mapping, each pin counted straight to what it connects to
proc star_wire {taken} {
    global node_order links
    set places [spare_places $taken]
    set total 0
    foreach name $node_order {
        lassign [dict get $links $name] points neighbours
        set place [dict get $places $name]
        foreach point $points {
            incr total [distance $place $point]
        }
        foreach neighbour $neighbours {
            incr total [distance $place [dict get $places $neighbour]]
        }
    }
    return $total
}

# First places
# Each cell starts at the mean of what it connects to, with the other patch
# cells relaxed in turn, and takes the nearest free spare of its kind.
set positions [dict create]
for {set round 0} {$round < 40} {incr round} {
    foreach name $node_order {
        set points [connection_points $name $positions]
        if {[llength $points] > 0} {
            dict set positions $name [mean $points]
        }
    }
}
set taken [nearest_spares $positions]

# Fixed points and patch neighbours of each cell, for the wire estimate
set links [dict create]
foreach name $node_order {
    set marked [dict create]
    foreach other $node_order {
        if {$other ne $name} {
            dict set marked $other [list marked $other]
        }
    }
    set points {}
    set neighbours {}
    foreach point [connection_points $name $marked] {
        if {[lindex $point 0] eq "marked"} {
            lappend neighbours [lindex $point 1]
        } else {
            lappend points $point
        }
    }
    dict set links $name [list $points $neighbours]
}

note [format "nearest spares: star wire %.1f um" [microns [star_wire $taken]]]

# Synchronizer pairs
# A register whose D comes from a register of another clock, directly or
# through one inverter of the patch, is a synchronizer's first stage. It and
# the register that it feeds take both flops of one cluster, which sit side
# by side, so that the pair keeps its resolution time. A pair moves as one.
proc driver_register {name} {
    global nodes node_order
    set ref [dict get $nodes $name pins D]
    if {[lindex $ref 0] eq "register"} {
        return [lindex $ref 1]
    }
    if {[lindex $ref 0] ne "new"} {
        return ""
    }
    foreach other $node_order {
        if {[dict get $nodes $other kind] eq "INV" && [dict get $nodes $other pins Y] eq $ref} {
            set input [dict get $nodes $other pins A]
            if {[lindex $input 0] eq "register"} {
                return [lindex $input 1]
            }
        }
    }
    return ""
}

proc register_clock {name} {
    global nodes registers
    if {[dict exists $nodes register:$name]} {
        return [string range [dict get $nodes register:$name kind] 5 end]
    }
    if {[dict exists $registers $name]} {
        return [lindex [clock_root [[dict get $registers $name] findITerm CLK]] 0]
    }
    return ""
}

proc cluster_of {inst} {
    regexp {^spare_([^_]+)_} [$inst getName] - cluster
    return $cluster
}

set pairs {}
set paired [dict create]
set flop_nodes [lsearch -all -inline $node_order register:*]
foreach first $flop_nodes {
    set source [driver_register $first]
    set clock [string range [dict get $nodes $first kind] 5 end]
    if {$source eq "" || [register_clock $source] in [list "" $clock]} {
        continue
    }
    foreach second $flop_nodes {
        if {$second ne $first && ![dict exists $paired $second] && [driver_register $second] eq [string range $first 9 end]} {
            lappend pairs [list $first $second]
            dict set paired $first 1
            dict set paired $second 1
            note "synchronizer pair [string range $first 9 end] and [string range $second 9 end] on $clock,\
                first stage fed from [register_clock $source]"
            break
        }
    }
}

set cluster_flops [dict create]
dict for {spare kind} $spares {
    if {[string match flop/* $kind]} {
        dict lappend cluster_flops [list [cluster_of $spare] $kind] $spare
    }
}

# Best cluster for a pair, both its flops free or the pair's own, with the
# wire of that mapping
proc best_pair_place {pair taken} {
    global cluster_flops nodes
    lassign $pair first second
    set kind [dict get $nodes $first kind]
    set holders [dict create]
    dict for {other entry} $taken {
        dict set holders [lindex $entry 0] $other
    }
    set best ""
    dict for {key flops} $cluster_flops {
        if {[lindex $key 1] ne $kind} {
            continue
        }
        set free {}
        foreach flop $flops {
            if {![dict exists $holders $flop] || [dict get $holders $flop] in $pair} {
                lappend free $flop
            }
        }
        if {[llength $free] < 2} {
            continue
        }
        lassign $free one two
        foreach {a b} [list $one $two $two $one] {
            set trial [dict replace $taken $first [list $a 0] $second [list $b 0]]
            set trial_wire [star_wire $trial]
            if {$best eq "" || $trial_wire < [lindex $best 0]} {
                set best [list $trial_wire $trial]
            }
        }
    }
    if {$best eq ""} {
        error "eco1 spares: no cluster with two free flops of $kind for [join $pair { and }]"
    }
    return $best
}

foreach pair $pairs {
    set taken [lindex [best_pair_place $pair $taken] 1]
}
if {[llength $pairs] > 0} {
    note [format "synchronizer pairs in one cluster each: star wire %.1f um" [microns [star_wire $taken]]]
}

# Better spares
# The nearest spare of each kind on its own can send a cone from one cluster
# to another and back. Each cell in turn moves to a free spare of its kind,
# or swaps with a cell of its kind, and each synchronizer pair to another
# cluster, wherever that shortens the wire, until no move does.
# SPARE_CHOICE=nearest keeps the nearest spares, as the spare map chose
# them, with the pairs joined.
set wire [star_wire $taken]
set passes [expr {[info exists ::env(SPARE_CHOICE)] && $::env(SPARE_CHOICE) eq "nearest" ? 0 : 20}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set improved 0
    foreach name $node_order {
        if {[dict exists $paired $name]} {
            continue
        }
        set kind [dict get $nodes $name kind]
        set own [lindex [dict get $taken $name] 0]
        set holders [dict create]
        dict for {other entry} $taken {
            dict set holders [lindex $entry 0] $other
        }
        set best_wire $wire
        set best_taken ""
        dict for {spare spare_kind} $spares {
            if {$spare_kind ne $kind || $spare eq $own
                    || ([dict exists $holders $spare] && [dict exists $paired [dict get $holders $spare]])} {
                continue
            }
            set trial [dict replace $taken $name [list $spare 0]]
            if {[dict exists $holders $spare]} {
                dict set trial [dict get $holders $spare] [list $own 0]
            }
            set trial_wire [star_wire $trial]
            if {$trial_wire < $best_wire} {
                set best_wire $trial_wire
                set best_taken $trial
            }
        }
        if {$best_taken ne ""} {
            set taken $best_taken
            set wire $best_wire
            set improved 1
        }
    }
    foreach pair $pairs {
        lassign [best_pair_place $pair $taken] pair_wire pair_taken
        if {$pair_wire < $wire} {
            set taken $pair_taken
            set wire $pair_wire
            set improved 1
        }
    }
    note [format "pass %d: star wire %.1f um" $pass [microns $wire]]
    if {!$improved} {
        break
    }
}

# Drive strength
# Inverters and buffers come in several drives, which the wire search can't
# tell apart. A cell whose output net runs further than 15 um, half the
# cluster pitch, takes the strongest free spare of its function in its own
# cluster, and any other cell the weakest, so that a short net keeps a small
# input on the net before it.
proc drive_of {inst} {
    if {![regexp {x(\d+)_ASAP7} [[$inst getMaster] getName] - drive]} {
        return 0
    }
    return $drive
}

proc output_length {name places} {
    global nodes node_order endpoints
    set output [dict get $nodes $name pins Y]
    set place [dict get $places $name]
    set length 0
    foreach other $node_order {
        if {$other eq $name} {
            continue
        }
        dict for {pin ref} [dict get $nodes $other pins] {
            if {$ref eq $output} {
                incr length [distance $place [dict get $places $other]]
            }
        }
    }
    foreach record $endpoints {
        if {[lrange $record 3 4] eq $output} {
            incr length [distance $place [centre [lindex [endpoint_inst $record] 0]]]
        }
    }
    return $length
}

set long_net [expr {15 * $dbu}]
set places [spare_places $taken]
set holders [dict create]
dict for {name entry} $taken {
    dict set holders [lindex $entry 0] $name
}
foreach name $node_order {
    set kind [dict get $nodes $name kind]
    if {$kind ni {INV BUF}} {
        continue
    }
    set own [lindex [dict get $taken $name] 0]
    set length [output_length $name $places]
    set long [expr {$length > $long_net}]
    set best $own
    dict for {spare spare_kind} $spares {
        if {$spare_kind ne $kind || [cluster_of $spare] ne [cluster_of $own] || [dict exists $holders $spare]} {
            continue
        }
        set better [expr {$long ? [drive_of $spare] > [drive_of $best] : [drive_of $spare] < [drive_of $best]}]
        if {$better} {
            set best $spare
        }
    }
    if {$best ne $own} {
        dict unset holders $own
        dict set holders $best $name
        dict set taken $name [list $best 0]
        dict set places $name [centre $best]
    }
    note [format "%s output net %.1f um, %s (%s)" $name [microns $length] [$best getName] [[$best getMaster] getName]]
}

# Each cell's place is then the mean of what it connects to, its neighbours
# on their spares, and its distance is measured from there.
set places [spare_places $taken]
set positions [dict create]
foreach name $node_order {
    set position [mean [connection_points $name $places]]
    dict set positions $name $position
    set spare [lindex [dict get $taken $name] 0]
    dict set taken $name [list $spare [distance $position [centre $spare]]]
}
foreach name $node_order {
    lassign [dict get $taken $name] spare gap
    lassign [dict get $positions $name] x y
    note [format "%s (%s) near (%.1f, %.1f) takes %s at (%.1f, %.1f), %.1f um" $name [dict get $nodes $name kind] \
        [microns $x] [microns $y] [$spare getName] {*}[lmap value [centre $spare] {microns $value}] [microns $gap]]
}

# Rewiring
# A tie net is don't-touch, so the mark is lifted while a pin leaves it.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
    }
}

set new_nets [dict create]
proc new_net {name} {
    global block new_nets prefix
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $prefix$name]
    }
    return [dict get $new_nets $name]
}

proc register_net {name} {
    global block registers prefix
    if {![dict exists $registers $name]} {
        error "eco1 spares: no register $name"
    }
    set iterm [[dict get $registers $name] findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        move_pin $iterm [odb::dbNet_create $block "$prefix[string map {[ _ ] _ . _} $name]_qn"]
    }
    return [$iterm getNet]
}

proc port_net {name} {
    global block taken
    set net [[$block findBTerm $name] getNet]
    if {[dict exists $taken port:$name]} {
        set buffer [lindex [dict get $taken port:$name] 0]
        return [[$buffer findITerm Y] getNet]
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc patch_net {kind name} {
    global block
    switch $kind {
        new {
            return [new_net $name]
        }
        net {
            return [$block findNet $name]
        }
        register {
            return [register_net $name]
        }
        port {
            return [port_net $name]
        }
        pin {
            set bterm [$block findBTerm $name]
            if {[$bterm getNet] eq "NULL"} {
                $bterm connect [odb::dbNet_create $block $name]
            }
            return [$bterm getNet]
        }
    }
    error "eco1 spares: unknown net kind $kind"
}

# Registers first, so that the cells can read them
foreach name $node_order {
    if {[string match register:* $name]} {
        dict set registers [string range $name 9 end] [lindex [dict get $taken $name] 0]
    }
}
foreach name [concat [lsearch -all -inline $node_order port:*] [lsearch -all -inline -not $node_order port:*]] {
    set spare [lindex [dict get $taken $name] 0]
    dict for {pin ref} [dict get $nodes $name pins] {
        lassign $ref kind net_name
        if {$kind eq "low" || ($kind eq "register" && $pin eq "QN")} {
            continue
        }
        if {[string match port:* $name] && $pin eq "Y"} {
            move_pin [$spare findITerm Y] [odb::dbNet_create $block ${prefix}[string map {[ _ ] _} $net_name]_buffered]
            continue
        }
        move_pin [$spare findITerm $pin] [patch_net $kind $net_name]
    }
    if {[string match register:* $name]} {
        register_net [string range $name 9 end]
    }
}

set old_endpoint_nets {}
foreach record $endpoints {
    lassign $record - - - kind net_name
    lassign [endpoint_inst $record] inst pin
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_endpoint_nets [[$iterm getNet] getName]
    }
    move_pin $iterm [patch_net $kind $net_name]
}

# Dead logic
# A gate is dead once nothing live reads any of its outputs. Dead gates stay
# where they are, and each output is taken off its net. An input whose net
# thereby loses its driver moves onto a live net that the same gate already
# reads on another pin, so that no input floats. A dead gate with no live
# input keeps its driver instead.
set dead [dict create]
set queue $old_endpoint_nets
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![dict exists $dead [[$iterm getInst] getName]]} {
            set live 1
        }
    }
    if {$live || $driver eq "" || [dict exists $dead [$driver getName]]} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAP|FILLER|TIE)} [$master getName]]} {
        continue
    }
    set loaded 0
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net} {
            foreach other [$output getITerms] {
                if {![$other isOutputSignal] && ![dict exists $dead [[$other getInst] getName]]} {
                    set loaded 1
                }
            }
        }
    }
    if {$loaded} {
        continue
    }
    dict set dead [$driver getName] $driver
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
}

proc driven_by_dead {iterm} {
    global dead
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $dead [[$other getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set kept [dict create]
dict for {name inst} $dead {
    set live_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![driven_by_dead $iterm]} {
            set live_net [$iterm getNet]
            break
        }
    }
    if {$live_net eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [driven_by_dead $iterm]} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        dict set kept [[$other getInst] getName] 1
                    }
                }
            }
        }
    }
}
set dead_lines {}
dict for {name inst} $dead {
    set moves {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || ![driven_by_dead $iterm]} {
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        if {[dict exists $kept $driver]} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && ![driven_by_dead $other]} {
                lappend moves [list $iterm [$other getNet]]
                break
            }
        }
    }
    set text {}
    foreach move $moves {
        lassign $move iterm net
        lappend text "[[$iterm getMTerm] getName] to [$net getName]"
    }
    lappend dead_lines [list $inst $moves $text]
}
foreach entry $dead_lines {
    lassign $entry inst moves text
    foreach move $moves {
        move_pin {*}$move
    }
}
foreach entry $dead_lines {
    lassign $entry inst moves text
    set name [$inst getName]
    if {[dict exists $kept $name]} {
        note "dead $name ([[$inst getMaster] getName]) keeps its output, since a dead gate with no live input reads it"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            move_pin $iterm NULL
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    note "dead $name ([[$inst getMaster] getName]) output open, inputs moved: [expr {[llength $text] ? [join $text {, }] : {none}}]"
}
note "[dict size $dead] gates left dead in place"

# Scan
# Each new register joins a chain of its own clock between two neighbours,
# where the detour is shortest, among the shortest chains of that clock.
# Its scan enable comes from the neighbour's leaf of the enable tree. All of
# it is wiring, so it is done in metal. Repair put inverter pairs on some
# links, so a chain is followed through inverters as well as buffers.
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
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

set chains [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set si [next_flop $net]] ne ""} {
        set inst [$si getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    set root [lindex [clock_root [[lindex $flops 0] findITerm CLK]] 0]
    dict set chains $index [list $root $flops]
}

proc best_link {place index} {
    global chains dbu
    set best ""
    set flops [lindex [dict get $chains $index] 1]
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        set cost [expr {[distance [centre $previous] $place] + [distance $place [centre $next]] \
            - [distance [centre $previous] [centre $next]]}]
        if {[lindex [clock_root [$previous findITerm CLK]] 1] != 1 || [lindex [clock_root [$next findITerm CLK]] 1] != 1} {
            set cost [expr {$cost + 100 * $dbu}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $previous $next]
        }
    }
    return $best
}

set linked {}
set waiting [lsearch -all -inline $node_order register:*]
while {[llength $waiting] > 0} {
    set best ""
    foreach name $waiting {
        set spare [lindex [dict get $taken $name] 0]
        set clock [string range [dict get $nodes $name kind] 5 end]
        set lengths [dict create]
        dict for {index chain} $chains {
            if {[lindex $chain 0] eq $clock} {
                dict set lengths $index [llength [lindex $chain 1]]
            }
        }
        if {[dict size $lengths] == 0} {
            error "eco1 spares: no scan chain on $clock"
        }
        set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
        dict for {index length} $lengths {
            if {$length == $shortest} {
                set link [best_link [centre $spare] $index]
                if {$best eq "" || [lindex $link 0] < [lindex $best 0]} {
                    set best [list {*}$link $name]
                }
            }
        }
    }
    lassign $best cost index previous next name
    set waiting [lsearch -all -inline -not -exact $waiting $name]
    set spare [lindex [dict get $taken $name] 0]
    set clock [string range [dict get $nodes $name kind] 5 end]
    set next_si [$next findITerm SI]
    move_pin [$spare findITerm SI] [$next_si getNet]
    move_pin $next_si [[$spare findITerm QN] getNet]
    move_pin [$spare findITerm SE] [[$previous findITerm SE] getNet]
    set flops [lindex [dict get $chains $index] 1]
    dict set chains $index [list $clock [linsert $flops [lsearch -exact $flops $next] $spare]]
    lappend linked [list [$spare getName] $index [$previous getName] [$next getName] [microns $cost]]
}
foreach entry $linked {
    note [format "%s joins chain %d between %s and %s, %.1f um longer" {*}$entry]
}
dict for {index chain} $chains {
    lassign $chain clock flops
    note "chain $index on $clock, [llength $flops] registers"
}

# Check of the base layers
# SELFTEST_MOVE (an instance) or SELFTEST_OPEN (instance/pin) spoils the
# layout here on purpose, and the check must then stop the stage.
global_connect
check_base_layers "after the rewiring"
if {[info exists ::env(SELFTEST_MOVE)]} {
    set inst [$block findInst $::env(SELFTEST_MOVE)]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus $status
    note "self-test: [$inst getName] moved by its own width"
    check_base_layers "self-test"
    error "eco1 spares: self-test: the moved cell was not found"
}
if {[info exists ::env(SELFTEST_OPEN)]} {
    lassign [split $::env(SELFTEST_OPEN) /] name pin
    move_pin [[$block findInst $name] findITerm $pin] NULL
    note "self-test: $name/$pin left open"
    check_base_layers "self-test"
    error "eco1 spares: self-test: the open input was not found"
}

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
set gone 0
dict for {name pins} $start_pins {
    if {[$block findNet $name] eq "NULL"} {
        incr gone
    }
}
note "[llength $touched] nets with changed pins rerouted, $gone nets removed with their wires: [join [lmap net $touched {$net getName}]]"
global_route -end_incremental
note "global route, no overflow"

# Hold on the new scan links
# A new register's scan output reaches a flop of the chain whose clock can
# come later than the spare's own. Each such link that misses the flow's
# hold margin at FF on the global routes, in func or shift, takes the
# nearest free spare buffer in series, which is wiring too.
set_wire_rc -clock -layer M5
estimate_from_rules $rules
estimate_parasitics -global_routing
set link_slacks [dict create]
foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT)] {
    read_sdc $sdc
    foreach entry $linked {
        set next [lindex $entry 3]
        set slack [get_property [get_pins "$next/SI"] slack_min]
        if {![dict exists $link_slacks $next] || $slack < [dict get $link_slacks $next]} {
            dict set link_slacks $next $slack
        }
    }
}
read_sdc $::env(SDC)

set taken_spares [dict create]
dict for {name entry} $taken {
    dict set taken_spares [lindex $entry 0] 1
}
set link_buffers {}
foreach entry $linked {
    lassign $entry spare_name index previous next
    set slack [dict get $link_slacks $next]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
        continue
    }
    set spare [$block findInst $spare_name]
    set best ""
    dict for {candidate kind} $spares {
        if {$kind ne "BUF" || [dict exists $taken_spares $candidate]} {
            continue
        }
        set gap [distance [centre $candidate] [centre $spare]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $candidate]
        }
    }
    if {$best eq ""} {
        note [format "scan link %s to %s: hold %.1f ps on the global routes, no free spare buffer" $spare_name $next $slack]
        continue
    }
    lassign $best gap buffer
    dict set taken_spares $buffer 1
    lappend link_buffers [list $buffer $spare_name $next $slack [microns $gap]]
}
if {[llength $link_buffers] > 0} {
    global_route -start_incremental
    foreach entry $link_buffers {
        lassign $entry buffer spare_name next slack gap
        set next_si [[$block findInst $next] findITerm SI]
        set link [$next_si getNet]
        set tie [[$buffer findITerm A] getNet]
        if {[$tie getWire] ne "NULL"} {
            odb::dbWire_destroy [$tie getWire]
        }
        move_pin [$buffer findITerm A] $link
        set delayed [odb::dbNet_create $block ${prefix}${spare_name}_scan_delayed]
        move_pin [$buffer findITerm Y] $delayed
        move_pin $next_si $delayed
        note [format "scan link %s to %s: hold %.1f ps on the global routes, %s in series, %.1f um away" \
            $spare_name $next $slack [$buffer getName] $gap]
    }
    global_connect
    global_route -end_incremental
    check_base_layers "after the link buffers"
}

# Detailed route
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set markers [mend_markers]
detailed_route -check_only -output_drc $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
note "$markers router violations"

check_base_layers "routed"

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
global_connect
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_NETLIST)

# Layers of a net's routed wire
proc net_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                dict set layers [[$via getBottomLayer] getName] 1
                dict set layers [[$via getTopLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort -dictionary [lsearch -all -inline -regexp [dict keys $layers] {^M\d$}]]
}

# Timing on extracted wires
extract_for_timing $rules
stage_report "eco1 spares: routed, extracted"
mode_timing after

endpoint_slacks after

# Ends that miss setup at SS in the functional mode
foreach end [find_timing_paths -path_delay max -scene ss -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    note [format "setup miss %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}

# Worst path through each spare of the fix, and by class
proc worst_through {pins min_max scene} {
    set ends [find_timing_paths -through $pins -path_delay $min_max -scene $scene -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return [list "" "" ""]
    }
    set end [lindex $ends 0]
    set clock [expr {[$end target_clk] eq "NULL" ? "unclocked" : [get_name [$end target_clk]]}]
    return [list [expr {[$end slack] * 1e12}] $clock [get_full_name [$end pin]]]
}

set spare_pins [dict create]
set spare_layers [dict create]
foreach name $node_order {
    set spare [lindex [dict get $taken $name] 0]
    set pins {}
    set layers {}
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin eq "CLK" || [string match spare_*_low [$net getName]]} {
            continue
        }
        lappend pins [get_pins [string map {[ \\[ ] \\]} [$spare getName]]/$pin]
        set layers [lsort -unique -dictionary [concat $layers [net_layers $net]]]
    }
    dict set spare_pins $name $pins
    dict set spare_layers $name $layers
}

set worst [dict create]
set slacks [dict create]
foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] {
    read_sdc $sdc
    foreach name $node_order {
        set spare [lindex [dict get $taken $name] 0]
        foreach {check scene} {max ss min ff} {
            lassign [worst_through [dict get $spare_pins $name] $check $scene] slack clock endpoint
            if {$slack eq ""} {
                continue
            }
            set class "$clock [expr {$check eq {max} ? {setup} : {hold}}]"
            if {$mode eq "func"} {
                dict set slacks $name $check $slack
            }
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $mode [$spare getName] $endpoint]
            }
        }
    }
}
read_sdc $::env(SDC)

set rows {}
foreach name $node_order {
    lassign [dict get $taken $name] spare gap
    set layers [dict get $spare_layers $name]
    set figures {}
    foreach check {max min} {
        lappend figures [expr {[dict exists $slacks $name $check] ? [format %.1f [dict get $slacks $name $check]] : "none"}]
    }
    lappend rows [format "%-40s %-9s %-22s %6.1f um  %-6s  setup %7s  hold %7s" $name [dict get $nodes $name kind] \
        [$spare getName] [microns $gap] [expr {[llength $layers] ? "[lindex $layers 0]-[lindex $layers end]" : "none"}] {*}$figures]
}
foreach row $rows {
    note "cell $row"
}
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack mode spare endpoint
    note [format "worst through the fix, %s: %.1f ps in %s, through %s to %s" $class $slack $mode $spare $endpoint]
}

# Paths beside the report
# The worst clk setup and hold paths through the fix and the worst setup
# path of the layout, in the functional mode
set path_report [file rootname $::env(REPORT)]_paths.txt
set handle [open $path_report w]
puts $handle "Functional mode on extracted wires, setup at SS and hold at FF"
close $handle
foreach {check class} {max "clk setup" min "clk hold"} {
    if {![dict exists $worst $class]} {
        continue
    }
    set spare_name [lindex [dict get $worst $class] 2]
    foreach name $node_order {
        if {[[lindex [dict get $taken $name] 0] getName] eq $spare_name} {
            report_checks -through [dict get $spare_pins $name] -path_delay $check -fields {slew cap fanout} -digits 1 >> $path_report
        }
    }
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $path_report
set gaps [lmap name $node_order {microns [lindex [dict get $taken $name] 1]}]
note [format "%d spares taken, distance median %.1f um, largest %.1f um" [llength $gaps] \
    [lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]] [tcl::mathfunc::max {*}$gaps]]

set handle [open $::env(REPORT) w]
puts $handle [join $report_lines "\n"]
close $handle
if {$markers > 0} {
    error "eco1 spares: $markers router violations left"
}

# Floorplan of vireo_fprf: outline, macros, pins, taps and power grid

source [file dirname [info script]]/libraries.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVORS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area of the scan netlist
# Every DFFHQN becomes the SDFH of the same drive after the floorplan, so
# the outline is sized with the scan flop's footprint.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 12} {
    error "floorplan: expected 12 register-file macros, found [llength $macros]"
}

# Outline
# The die is W by 2W. Core margin and W are whole rows, so rows and the M2
# tracks stay in step.
set utilization $::env(CORE_UTILIZATION)
set row_height 0.27
set margin [expr {8 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set width [expr {round($width / $row_height) * $row_height}]

# The outline was fixed at RTL freeze, so a later netlist keeps the die and
# the floorplan check judges its utilization.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
    set width $::env(DIE_WIDTH)
}
set height [expr {2.0 * $width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source [file dirname [info script]]/settings.tcl
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro rows
# Read port k = 3 * slot + source owns copy k of both banks. Each row holds
# two ports; a port's bank 0 copy is mirrored (pins east) and its bank 1 copy
# is R0 (pins west), so their pins face each other across the channel. The
# block sits a little west of centre, since the exponent array and operand
# registers on the east side take more room than the load-return buffer.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set halo 1.08
set channel 10.0
set row_gap 12.96
set x_grid 0.432
set y_grid 2.16
set west_share 0.4
set north_share 0.55
# An R0 macro is shifted 16 nm off the grid, so that an M5 track passes 4 nm
# outside its pin edge as it does at a mirrored macro. With a track over the
# middle of its pins, the router left about 2,400 shorts and spacing faults
# at them.
set pin_phase 0.016

set block_width [expr {4 * $macro_width + 2 * $channel + 2 * $halo}]
set block_height [expr {3 * $macro_height + 2 * $row_gap}]
set block_x [expr {$margin + $west_share * ($core_width - $block_width)}]
set block_top [expr {$height - $margin - $north_share * ($core_height - $block_height)}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set row_bottoms {}
for {set row 0} {$row < 3} {incr row} {
    set y [snap [expr {$block_top - ($row + 1) * $macro_height - $row * $row_gap}] $y_grid]
    lappend row_bottoms $y
    for {set pair 0} {$pair < 2} {incr pair} {
        set port [expr {2 * $row + $pair}]
        set pair_x [expr {$block_x + $pair * (2 * $macro_width + $channel + 2 * $halo)}]
        set bank0_x [snap $pair_x $x_grid]
        set bank1_x [expr {[snap [expr {$pair_x + $macro_width + $channel}] $x_grid] + $pin_phase}]
        place_macro -macro_name u_rf_b0_c$port -location [list $bank0_x $y] -orientation MY -exact
        place_macro -macro_name u_rf_b1_c$port -location [list $bank1_x $y] -orientation R0 -exact
    }
}

# Keep-outs
# A halo on every side of each macro; the rows under it are cut by tapcell.
# The instance halo holds the margin on each side, not a box.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus LOCKED
}

# Pins
# East edge, north to south: slot 0 operand tags, then for each macro row
# the operands of its two read ports level with the row, with a result port
# in each gap between rows, and slot 1 operand tags at the bottom.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc interleave {first second} {
    set bits {}
    foreach a $first b $second {
        lappend bits $a $b
    }
    return $bits
}

# Pins of one group spread evenly from one end of a stretch of an edge to
# the other, alternating between two layers, each on a track of its layer
proc spread_pins {edge from to names} {
    global width height
    if {$edge eq "left" || $edge eq "right"} {
        set layers {M4 M6}
    } else {
        set layers {M5 M7}
    }
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            left   { set location [list 0 $along] }
            right  { set location [list $width $along] }
            top    { set location [list $along $height] }
            bottom { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set corner 3.0
set east_top [expr {$height - $corner}]
set row_tops {}
foreach y $row_bottoms {
    lappend row_tops [expr {$y + $macro_height}]
}

set tags0 [concat opd_s0_valid [bus opd_s0_op 2] [bus opd_s0_pdst 7] [bus opd_s0_pdst2 7]]
set tags1 [concat opd_s1_valid [bus opd_s1_op 2] [bus opd_s1_pdst 7] [bus opd_s1_pdst2 7]]
spread_pins right [lindex $row_tops 0] $east_top $tags0
spread_pins right $corner [lindex $row_bottoms 2] $tags1
for {set row 0} {$row < 3} {incr row} {
    set ports {}
    foreach port [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        set slot [expr {$port / 3}]
        set source [expr {$port % 3}]
        lappend ports [bus opd_s${slot}_src$source 82]
    }
    spread_pins right [lindex $row_bottoms $row] [lindex $row_tops $row] [interleave {*}$ports]
}
for {set write 0} {$write < 2} {incr write} {
    set names [concat res_w${write}_valid [bus res_w${write}_dst 7] [bus res_w${write}_data 82]]
    spread_pins right [lindex $row_tops [expr {$write + 1}]] [lindex $row_bottoms $write] $names
}

# North edge: slot 0 and the rotating base west of the clock, the stall and
# slot 1 east of it
set middle [expr {$width / 2.0}]
set issue0 [concat iss_s0_valid [bus iss_s0_op 2] [bus iss_s0_src0 7] [bus iss_s0_src1 7] \
    [bus iss_s0_src2 7] [bus iss_s0_dst 7] [bus iss_rrb 7]]
set issue1 [concat iss_stall iss_s1_valid [bus iss_s1_op 2] [bus iss_s1_src0 7] [bus iss_s1_src1 7] \
    [bus iss_s1_src2 7] [bus iss_s1_dst 7]]
spread_pins top $corner [expr {$middle - 1.0}] $issue0
spread_pins top [expr {$middle + 1.0}] [expr {$width - $corner}] $issue1
place_pin -pin_name clk -layer M7 -location [list [snap $middle 0.064] $height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [snap [expr {$middle + 0.5}] 0.048] $height] -force_to_die_boundary

# West edge: the L2 link beside the load-return buffer. Data bits come
# first from the south; targets, valids and the link handshake end the
# group at its north end, nearest the pending table.
set link [concat [interleave [bus l2_h0_data 82] [bus l2_h1_data 82]] \
    [interleave [concat [bus l2_h0_tgt 7] l2_h0_valid] [concat [bus l2_h1_tgt 7] l2_h1_valid]] \
    l2_link_up l2_ready l2_credit]
spread_pins left [lindex $row_bottoms 2] [lindex $row_tops 0] $link

# South edge: APB west of the middle, test east of it
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set test [concat test_mode scan_en test_bist_start test_bist_done test_bist_fail \
    [interleave [bus scan_in 17] [bus scan_out 17]]]
spread_pins bottom $corner [expr {$middle - 1.0}] $apb
spread_pins bottom [expr {$middle + 1.0}] [expr {$width - $corner}] $test

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Power grid
source [file dirname [info script]]/power_grid.tcl

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
report_design_area

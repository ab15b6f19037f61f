# Power grid of vireo_fprf, sourced by the floorplan with $margin (core
# margin) and $halo (macro keep-out) set

# VDD and VSS bumps alternate on one 50 um array as a checkerboard, at
# (25 + 50i, 25 + 50j) um, and the chip may put the block at any offset to
# it. The worst placement leaves one rail a single pad near the middle of
# the block, so the whole rail current spreads from one 16 um pad. M8 and M9
# are therefore as dense as the kit allows (2 um straps, the widest, with the
# 1 um spacing that wide straps need): VDD and VSS alternate every 3 um with
# VDD first at 2.5 um. M7 carries the long north-south spread under them,
# with straps at the layer's widest (0.64 um) every 1.8 um.
# pdngen counts the offset from the core's corner to the strap's centre line.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap sizes may be set ahead of this script to estimate another grid.
foreach {name value} {top_width 2.0 top_spacing 1.0 m7_width 0.64 m7_pitch 3.6} {
    if {![info exists $name]} {
        set $name $value
    }
}
set top_pitch [expr {2 * ($top_width + $top_spacing)}]
set top_offset [expr {2.5 - $margin}]
define_pdn_grid -name core -pins {M9} -starts_with POWER
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.5
add_pdn_stripe -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 0.5
add_pdn_stripe -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_stripe -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# Vias above M6 get explicit cut pitches, as the stock arrays break the
# kit's via spacing there.
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across the M4 supply stripes, with via arrays on each
# The macro grid's halo is half the rows' keep-out, so the core straps still
# reach the rails at the edge of the cut rows.
set grid_halo [expr {$halo / 2.0}]
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

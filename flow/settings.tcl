# Repair and wire settings shared by the layout stages

source $platform_dir/setRC.tcl

# Registers keep a scan twin, and repair stays off the cells that crowd
# the lower layers.
set ::barred_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R SDFH*_ASAP7_75t_R SDFL*
}
set_dont_use $::barred_cells

# SLVT in setup repair only
# Where the layout may use SLVT, every other command is kept off it, so that
# it goes only where a path misses. Its leakage counts in idle power.
proc allow_slvt {allowed} {
    if {"SLVT" ni $::env(VT_FLAVORS)} {
        return
    }
    if {$allowed} {
        unset_dont_use *_ASAP7_75t_SL
        set_dont_use $::barred_cells
    } else {
        set_dont_use *_ASAP7_75t_SL
    }
}
allow_slvt 0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

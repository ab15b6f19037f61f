# Repair and wire settings shared by the layout stages

source $platform_dir/setRC.tcl

# Registers keep a scan twin, and repair stays off the cells that crowd
# the lower layers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R SDFH*_ASAP7_75t_R SDFL*
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Abstract, parasitics and physical netlist of the routed vireo_fprf

read_db $::env(IN_ODB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes no wire across it, and M8 and M9 stay the block's own supply.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# Parasitics
# The platform has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# Netlist with fill, taps and supplies, for layout-versus-schematic at the chip
write_verilog -include_pwr_gnd $::env(OUT_NETLIST)

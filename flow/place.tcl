# Timing-driven global placement of vireo_fprf

read_db $::env(IN_ODB)
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# Ports are timed against the latency that the clock tree will have.
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

# Slew, load and fanout, scan_en included
# scan_en is held by case analysis in the functional mode, so its net is
# buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports

# Legal sites, clear of the macros' halos
detailed_placement
check_placement

# Checkpoint
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
report_design_area

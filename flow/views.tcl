# Timing model of the routed vireo_fprf at one corner

read_db $::env(IN_ODB)
source $::env(LAYOUT_HOOKS)

# One corner a session
# With several corners loaded, the fast model can take the slow corner's
# clock-to-output delays, so each corner's model gets a session of its own.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set tag [string toupper $corner]

define_corners $corner
foreach vt $::env(VT_FLAVORS) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $::env(MACRO_LIB)

# Constraints without port drivers
# A driving cell on the clock ports would be counted into every arc of the
# model, and the chip's own driver would then be counted twice.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# Routed wires
extract_for_timing $platform_dir/rcx_patterns.rules

write_timing_model -library_name vireo_fprf_$corner -cell_name vireo_fprf $::env(OUT_LIB)
puts "views: $corner model written"

# Synthesis of vireo_fprf with gatesyn at the slow corner
# Words: RTL_LIST SDC MACRO_LIB OUT_NETLIST REPORT_DIR THREADS

lassign $argv rtl_list sdc_file macro_lib out_netlist report_dir threads
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $report_dir
set_thread_count $threads

# Libraries
# LVT and RVT at SS only. The cell libraries come first so that their time
# unit (ps) holds; the macro view in ns is read last.
set libs {}
foreach vt {LVT RVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
read_liberty {*}$libs
read_liberty $macro_lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef]

# Barred cells
# Scan flops are swapped in after the floorplan, so only DFFHQN, which has an
# SDFH twin, may hold a register. Registers are LVT. The RVT library also
# serves the RTL's own ICGx1_ASAP7_75t_R, which synthesis never adds itself.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Design
set files {}
set list_dir [file dirname $rtl_list]
set handle [open $rtl_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[file pathtype $line] eq "relative"} {
        set line [file join [pwd] $line]
    }
    lappend files $line
}
close $handle
read_rtl -top vireo_fprf {*}$files
link_design vireo_fprf

read_sdc -read_dir /opt/signoff $sdc_file

# The stages and hints guide the equivalence check of the flow's netlists.
synthesize -effort medium -stages $report_dir/stages

write_netlist $out_netlist

report_cell_usage > $report_dir/cell_usage.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/checks.rpt
report_wns > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt
report_results

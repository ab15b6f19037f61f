# Port slacks of the routed vireo_fprf, or of its timing model, at one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set tag [string toupper $corner]
set ports {iss_s0_src0[*] res_w0_data[*] opd_s0_src0[*] iss_stall}

foreach vt $::env(VT_FLAVORS) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $::env(MACRO_LIB)
set channel [open $::env(OUT_TSV) w]

if {$::env(KIND) eq "block"} {
    # Routed netlist with its parasitics, under the standalone view constraints
    read_db $::env(IN_ODB)
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)

    # The port delays count from the clock at the reference register. Its
    # early and late arrival go to the model's session, which has no tree.
    set text [read [set sdc [open $::env(SDC)]]]
    close $sdc
    if {![regexp {set_input_delay -clock clk -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
        error "compare_views: no reference register of clk in $::env(SDC)"
    }
    with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $reference]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "compare_views: no rising clk arrival at $reference"
    }
    puts $channel [join [list reference latency "$early $late"] \t]
} else {
    # Timing model as one cell, its ports wired straight to the top's
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)

    # Same budgets as the block's, counted from the reference register's
    # clock arrival, which the model's arcs already hold
    lassign $::env(REFERENCE_LATENCY) early late
    lassign $::env(COMPARE_BUDGETS) period issue_budget result_budget operand_budget stall_budget
    create_clock -name clk -period $period [get_ports clk]
    set_clock_uncertainty -setup 40 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_propagated_clock [get_clocks clk]
    set_load 4 [all_outputs]
    foreach {port budget} [list iss_s0_src0\[*\] $issue_budget res_w0_data\[*\] $result_budget] {
        set_input_delay -clock clk -max [expr {$budget + $late}] [get_ports $port]
        set_input_delay -clock clk -min $early [get_ports $port]
    }
    foreach {port budget} [list opd_s0_src0\[*\] $operand_budget iss_stall $stall_budget] {
        set_output_delay -clock clk -max [expr {$budget - $early}] [get_ports $port]
        set_output_delay -clock clk -min [expr {-$late}] [get_ports $port]
    }
}

# Setup and hold slack at each bit
proc port_slacks {channel ports kind} {
    foreach port [lmap object [get_ports $ports] { get_full_name $object }] {
        with_output_to_variable text [list report_slack -digits 3 [get_ports $port]]
        puts $channel [join [list $port $kind [string trim [string map {\n " "} $text]]] \t]
    }
}

port_slacks $channel $ports slack

# The model's clock-to-output arcs carry no on-chip variation, so its delay
# arcs are timed a second time with the constraints' 5% on its instance.
# Setup and hold checks take no cell delay derate.
if {$::env(KIND) eq "model"} {
    set_timing_derate -early -cell_delay 0.95 [get_cells u_model]
    set_timing_derate -late -cell_delay 1.05 [get_cells u_model]
    port_slacks $channel $ports derated
}
close $channel
puts "compare views: $::env(OUT_TSV)"

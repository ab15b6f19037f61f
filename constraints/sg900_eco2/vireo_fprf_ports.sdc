# Port drive, load and budgets of vireo_fprf at the 900 MHz grade, in ps and fF

# Drive and load
# Every port, clocks included, sees the same driver and load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Issue
set issue_inputs [get_ports {iss_rrb* iss_s0_* iss_s1_*}]
set_input_delay {*}$core_clock -max 723 $issue_inputs
set_input_delay {*}$core_clock -min 0 $issue_inputs
set_output_delay {*}$core_clock -max 556 [get_ports iss_stall]
set_output_delay {*}$core_clock -min 0 [get_ports iss_stall]

# Operands
set_output_delay {*}$core_clock -max 723 [get_ports opd_*]
set_output_delay {*}$core_clock -min 0 [get_ports opd_*]

# Results
set_input_delay {*}$core_clock -max 501 [get_ports res_*]
set_input_delay {*}$core_clock -min 0 [get_ports res_*]

# L2 link
set l2_inputs [get_ports {l2_link_up l2_h0_* l2_h1_*}]
set_input_delay {*}$core_clock -max 556 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 556 [get_ports {l2_credit l2_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {l2_credit l2_ready}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Test
# The tester gets half of each clock's period on either side. Chain 16 is the
# pclk chain, all others run on clk.
set core_test_budget [expr {int(ceil($clk_period / 2.0))}]
set apb_test_budget [expr {$pclk_period / 2}]
set core_test_inputs [get_ports {test_mode scan_en}]
set core_test_outputs [get_ports {test_bist_done test_bist_fail}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs
set_input_delay {*}$apb_clock -max $apb_test_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_clock -max $apb_test_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]

# Asynchronous inputs
# Their bound stands in the crossings file. The delay of 0 only gives the
# timer a start point.
set_input_delay {*}$core_clock 0 [get_ports test_bist_start]

# Resets
# In shift and capture the first stages of the reset synchronizers are scan
# flops, and the tester drives the reset pins like any other pattern input.
# In normal operation the pins are asynchronous, like the inputs above.
if {$test_session} {
    set_input_delay {*}$core_clock -max $core_test_budget [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock -max $apb_test_budget [get_ports presetn]
    set_input_delay {*}$apb_clock -min 0 [get_ports presetn]
} else {
    set_input_delay {*}$core_clock 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock 0 [get_ports presetn]
}

# At-speed capture mode of vireo_fprf at the 900 MHz grade with ECO 2, which also covers BIST started from the test pins
set clk_period 1111
set constraints_dir [file dirname [info script]]
set common_dir [file dirname $constraints_dir]
source $common_dir/vireo_fprf_clocks.sdc

# Reset pins driven by the tester with the patterns
set test_session 1

# Test mode held for the whole test session
set_case_analysis 1 [get_ports test_mode]
# Scan flops capture their functional data at speed
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/vireo_fprf_ports.sdc
source $constraints_dir/vireo_fprf_crossings.sdc

# Scan shift mode of vireo_fprf at the 900 MHz grade with ECO 2
set clk_period 10000
set constraints_dir [file dirname [info script]]
set common_dir [file dirname $constraints_dir]
source $common_dir/vireo_fprf_clocks.sdc

# Reset pins driven by the tester with the patterns
set test_session 1

# Test mode held for the whole test session
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift along their chains
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/vireo_fprf_ports.sdc
source $constraints_dir/vireo_fprf_crossings.sdc

# Functional mode of vireo_fprf at the 900 MHz grade with ECO 2
set clk_period 1111
set constraints_dir [file dirname [info script]]
set common_dir [file dirname $constraints_dir]
source $common_dir/vireo_fprf_clocks.sdc

# Reset pins asynchronous, as in normal operation
set test_session 0

# Test logic off in normal operation
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data in normal operation
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/vireo_fprf_ports.sdc
source $constraints_dir/vireo_fprf_crossings.sdc

# Asynchronous inputs and crossings between clk and pclk at the 900 MHz grade, in ps
# Every crossing ends in a two-flop synchronizer or in data held still while
# a synchronized level qualifies it, so its delay is bounded by one core
# period instead of being timed against the other clock's edges.
set crossing_bound 1111

# BIST start
# test_bist_start enters a two-flop synchronizer on clk in every mode, also in
# capture, where the BIST runs from the test pins: bound the wire to the first stage.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports test_bist_start]
# Its synchronizer accepts any arrival, so no hold check applies.
set_false_path -hold -from [get_ports test_bist_start]

# Resets
# In shift and capture the reset pins are pattern inputs, timed by their budgets
# in the ports file, so these exceptions hold in normal operation only.
if {!$test_session} {
    # rst_n enters a two-flop synchronizer on clk: bound the wire to the first stage.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
    # presetn enters a two-flop synchronizer on pclk: bound the wire to the first stage.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports presetn]
    # Their synchronizers accept any arrival, so no hold check applies.
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# APB to core
# Override bits and the BIST request are levels that cross through two-flop synchronizers on clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB
# BIST done, status levels and the core's reset level cross through two-flop
# synchronizers on pclk. The APB copy of the BIST result is loaded no later
# than the edge at which done rises and holds until the next start that APB
# takes part in, also across a core reset, and pclk samples it on the
# synchronized done.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

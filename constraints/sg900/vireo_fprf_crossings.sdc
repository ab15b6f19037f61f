# Asynchronous inputs and crossings between clk and pclk at the 900 MHz grade, in ps
# Every crossing ends in a two-flop synchronizer or in data held still while
# a synchronized level qualifies it, so its delay is bounded by one core
# period instead of being timed against the other clock's edges.
set crossing_bound 1111

# Resets and BIST start
# rst_n and test_bist_start enter two-flop synchronizers on clk: bound the wire to the first stage.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n test_bist_start}]
# Their synchronizers accept any arrival, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n test_bist_start}]
# presetn enters a two-flop synchronizer on pclk: bound the wire to the first stage.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports presetn]
# Its synchronizer accepts any arrival, so no hold check applies.
set_false_path -hold -from [get_ports presetn]

# APB to core
# Override bits and the BIST request are levels that cross through two-flop synchronizers on clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB
# BIST done, status levels and the core's reset level cross through two-flop
# synchronizers on pclk, and the fail bits are stable before done rises.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

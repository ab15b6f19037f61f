# vireo_fprf_sg900: the 900 MHz speed grade of vireo_fprf, the specification's limits at that grade.
# Same function (release 1.1, revision 0x02), outline, pins, layers, supply and limits as the block; what changes:
# - clk in func and capture: 1.111 ns (900 MHz); uncertainty kept at 8 ps hold and 40 ps setup; shift and pclk at 10 ns.
# - Core-clock port budgets keep their share of the period: issue and operands 65% (0.723), results 45% (0.501),
#   stall, L2 inputs, credit and ready 50% (0.556), each rounded up; APB stays 4 ns on its own clock.
# - Each fakeregfile_128x64 estimate scales with frequency: 2.5 mW at 800 MHz is 2.82 mW at 900 MHz (rounded up).
# Static IR: 3% at 1.25 times full-load power is 2.4% at the workload's power.
# Port budgets count from the mean clock arrival, in func and capture; test ports are the project's.
# Every port, clocks included, in every mode: driven by a BUFx2 and loaded with 4 fF.
# Outline as the block's, so that the grade drops in: 96.12 x 192.24 um, twice as tall as wide, derived at 54%
# utilization from release 1.0's netlist. The grade's own starting utilization is the project's figure, reported beside 54%.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of 50,000 cells

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.82

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "iss_stall"
modes = ["func", "capture"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "iss_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.723]

[[timing.port]]
name = "opd_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.723]

[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.501]

[[timing.port]]
name = "l2_credit"
modes = ["func", "capture"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "l2_ready"
modes = ["func", "capture"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "l2_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "apb_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_operands_per_cycle_x100"
min = 600

[[goal]]
figure = "bench_writes_per_cycle_x100"
min = 200

[[goal]]
figure = "bench_load_pairs_per_cycle_x100"
min = 100

[[goal]]
figure = "bench_max_operand_latency_cycles"
max = 5

[[goal]]
figure = "macro_area_um2"
min = 3370

[[goal]]
figure = "die_area_um2"
min = 18470
max = 18490

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01

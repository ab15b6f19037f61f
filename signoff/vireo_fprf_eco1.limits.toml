# vireo_fprf_eco1: the specification's limits for the functional ECO on release 1.0, the same as the block's.
# Its own targets (what the ECO may change) stand in its configuration, beside [frozen].
# Static IR: 3% at 1.25 times full-load power is 2.4% at the workload's power.
# Each fakeregfile_128x64 is taken at its estimated 2.5 mW (all twelve are enabled at full load).
# Port budgets count from the mean clock arrival, in func and capture; test ports are the project's.
# Every port, clocks included, in every mode: driven by a BUFx2 and loaded with 4 fF.
# Outline, fixed at RTL freeze: 96.12 x 192.24 um, twice as tall as wide, 54% utilization at the floorplan.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of 50,000 cells

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.25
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
output_ns = [0.0, 0.625]

[[timing.port]]
name = "iss_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.813]

[[timing.port]]
name = "opd_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.813]

[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.563]

[[timing.port]]
name = "l2_credit"
modes = ["func", "capture"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "l2_ready"
modes = ["func", "capture"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "l2_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.625]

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

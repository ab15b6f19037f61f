# Sign-off configuration of vireo_fprf_sg900_eco2, functional ECO 2 on the
# 900 MHz grade's layout R10 (BIST result bits kept through a core reset,
# declarations ahead of their use, reset pins timed as pattern inputs in shift
# and capture). The design is the grade's design file on ECO 2's sources.
include = ["signoff/vireo_fprf_sg900.limits.toml", "signoff/vireo_fprf.power.toml"]
design = "$eco/src/design.json"

# Folder of the ECO's sources and synthesis, layout folder of the grade (the
# ECO's start), the ECO's layout folder, the folder of its hand-off views,
# and the workload of the power check: workload (full load), partial or idle
[vars]
eco = "build/sg900_eco2"
base = "build/sg900"
build = "build/sg900_eco2/layout"
views = "build/sg900_eco2/views"
workload = "workload"

# The bench's own clock default is release 1.0's 1.25 ns. Every run gets the
# design file's clk period appended, and the power run names the grade's
# period here as well, ahead of it, so that its activity is taken at 1.111 ns.
[power]
workload = "+test=$workload +period_ns=1.111"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "$eco/synth/vireo_fprf_synth.v"
def = "$build/vireo_fprf_eco2.def"
gds = "$build/vireo_fprf_eco2.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sg900_eco2/vireo_fprf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sg900_eco2/vireo_fprf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sg900_eco2/vireo_fprf_capture.sdc"]

# Port budgets in scan shift
# The functional ports keep the grade's func budgets while the chains shift
# at 10 ns.
[[timing.port]]
name = "iss_stall"
modes = ["shift"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.723]

[[timing.port]]
name = "opd_*"
modes = ["shift"]
output_ns = [0.0, 0.723]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.501]

[[timing.port]]
name = "l2_credit"
modes = ["shift"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "l2_ready"
modes = ["shift"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test port budgets
# The tester gets half of the core period, rounded up to the picosecond
# (556 ps at 1.111 ns), and the pclk chain half of the APB period.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_bist_done"
modes = ["func", "capture"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "test_bist_fail"
modes = ["func", "capture"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "test_bist_done"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_bist_fail"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Reset pins in the test modes
# The tester drives them with the patterns, within the budgets of the scan
# inputs of their clocks.
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "presetn"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

# Register-file macro
# The run-time Liberty copy has the power tables removed, so that each macro
# is counted once, at the specification's estimate.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
    "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and no register takes written data above bit 5 except the clears of BIST_STATUS bits 9 and 10"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]",
    "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[28]",
    "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "read-data bits that no register drives and that are zero in the identification word"

# Spare cells
# The layout inserts spare_* clusters with inputs tied low and outputs open.
# Their flops hang on the clk and pclk trees and stay out of the chains. The
# logic checks took them as they are on R9 (S13), so none is listed.

# Crossings
# In shift and capture the reset pins are pattern inputs with budgets in the
# constraints, so the check takes them as synchronous there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized by two flops on clk and used synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, synchronized by two flops on pclk and used synchronously"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "mode pin, low in normal operation and held high for a whole test session"

[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
reason = "test pin level, synchronized by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cg_override*", "u_apb.bist_request*"]
reason = "clock-gate override bits and the BIST request are APB register levels, each synchronized by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_level*", "u_bist.aborted_level*", "u_reset_sync.rst_out*", "u_link.dropped_transfer*", "u_pending.load_lost*"]
reason = "BIST done and aborted, the core's reset and the sticky status bits are levels, each synchronized by two flops on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_clear_request*"]
reason = "the sticky-status clear requests are APB levels held for a whole access phase, each synchronized by two flops on clk; clk acts on the rising edge of the synchronized level, and neither reset moves a request (interface specification, Clearing the sticky bits)"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail*", "u_bist.refused*"]
reason = "the APB copy of the BIST result is loaded no later than the clk edge at which done rises and holds until the next start that APB takes part in, also across a core reset, which clears done but not the copy; pclk samples it when the synchronized done rises, two pclk edges after the first synchronizer flop takes done"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ECO size
# Bounds as for ECO 2 on release 1.1 (configuration vireo_fprf_eco2). The
# grade's patch holds the same 13 registers in reset with 27 gates and
# removes none (eco/sg900_eco2.mk).
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 220

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 220

# ECO
[frozen]
start = "$base/vireo_fprf_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 2 (BIST result bits kept through a core reset) adds a gate pair before the D input of each of u_bist.fail_bits and u_bist.refused, a buffer of the reset and the repair's buffers, and removes and moves no cell"

# Hand-off views of the ECO layout
# The committed abstract, timing models and standalone constraints must be
# the ones that make sg900-eco2-views writes for the ECO layout being signed off.
[[rebuilt]]
committed = "views/sg900_eco2/vireo_fprf.lef"
built = "$views/handoff/vireo_fprf.lef"

[[rebuilt]]
committed = "views/sg900_eco2/vireo_fprf_*.lib"
built = "$views/handoff/vireo_fprf_*.lib"

[[rebuilt]]
committed = "views/sg900_eco2/vireo_fprf_*.sdc"
built = "$views/handoff/sdc/modes/vireo_fprf_*.sdc"

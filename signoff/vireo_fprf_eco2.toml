# Sign-off configuration of vireo_fprf_eco2, the functional ECO on release 1.1
# (BIST result bits kept through a core reset, declarations ahead of their use,
# reset pins timed as pattern inputs in shift and capture). The design is the
# patched copy of the sources that make eco2-source writes.
include = ["signoff/vireo_fprf.limits.toml", "signoff/vireo_fprf.power.toml"]
design = "$eco/src/design.json"

# Folder of the patched sources and their synthesis, layout folder of release
# 1.1 (the ECO's start), the ECO's layout folder, the folder of its hand-off
# views, and the workload of the power check
[vars]
eco = "build/eco2"
base = "build/eco1/layout"
build = "build/eco2/layout"
views = "build/eco2/views"
workload = "workload"

[power]
workload = "+test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "$eco/synth/vireo_fprf_synth.v"
def = "$build/vireo_fprf_eco2.def"
gds = "$build/vireo_fprf_eco2.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eco2/vireo_fprf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco2/vireo_fprf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eco2/vireo_fprf_capture.sdc"]

# Port budgets in scan shift
# The functional ports keep their func budgets while the chains shift at 10 ns.
[[timing.port]]
name = "iss_stall"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.813]

[[timing.port]]
name = "opd_*"
modes = ["shift"]
output_ns = [0.0, 0.813]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.563]

[[timing.port]]
name = "l2_credit"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "l2_ready"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test port budgets
# The tester gets half of the core period, and the pclk chain half of the
# APB period.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.625]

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
output_ns = [0.0, 0.625]

[[timing.port]]
name = "test_bist_fail"
modes = ["func", "capture"]
output_ns = [0.0, 0.625]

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
input_ns = [0.0, 0.625]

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
lib = { typical = "build/views/fakeregfile_128x64.lib" }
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
# Bounds from the patch's estimate (scripts/eco_cones.py on E1's synthesized
# and final netlists against the synthesis of the patched RTL): 15 gates to
# add, 15 left dead, 28 nets of E1 reused and 15 new nets. On top of that, 36
# repair and hold buffers at most (two for each of the 13 changed endpoints
# and five on each reset pin's path). Fillers come out under the new cells, up
# to four for each, and go back beside them and in the old cells' sites, up to
# two for each cell added or removed. Every unchanged cell is locked, so none
# moves. Routing redoes the patch's 43 nets, two nets for each buffer and two
# neighbours for each cell.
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
start = "$base/vireo_fprf_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the old cones that the ECO left dead and removed. It adds no
# register, and its added gates change nothing that is kept here.
except = ["_45374_", "_45375_", "_45491_", "_45599_", "_45707_", "_45817_", "_45925_", "_46033_",
    "_46141_", "_46250_", "_46358_", "_46466_", "_46574_", "_46682_", "_69417_"]
reason = "functional ECO 2 (BIST result bits kept through a core reset) removes the 15 gates of the old cones of u_bist.fail_bits and u_bist.refused that nothing reads any more"

# Hand-off views of the ECO layout
# The committed abstract, timing models and standalone constraints must be
# the ones that make eco2-views writes for the ECO layout being signed off.
[[rebuilt]]
committed = "views/eco2/vireo_fprf.lef"
built = "$views/handoff/vireo_fprf.lef"

[[rebuilt]]
committed = "views/eco2/vireo_fprf_*.lib"
built = "$views/handoff/vireo_fprf_*.lib"

[[rebuilt]]
committed = "views/eco2/vireo_fprf_*.sdc"
built = "$views/handoff/sdc/modes/vireo_fprf_*.sdc"

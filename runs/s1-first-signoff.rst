S1: first whole sign-off
========================

The whole sign-off command on the first routed layout (R1), which was built
from the RTL and scripts of commit b8571b3 with the back-end stages of that
time. The RTL had moved on by the time the run started (the LRB depth, the
reset outputs and the test-pin start had changed), so the checks that compare
the layout with the RTL or the bench were expected to fail. The run took 56
minutes on six cores.

Passed: lock, size, placement, design, grid, macros, bench, corners,
coverage, mutants, exceptions, clocks, constrained, sdc, goals.

=============== ====================================================================
check           what failed, and why
=============== ====================================================================
rtl, structure, the final netlist could not be read back: a cell and a net were both
crossings,      named ``macro_clock_root`` by the clock-tree stage. Fixed in
equiv, power,   f120b96.
ir, parasitics
gatesim         the synthesized netlist of b8571b3 against the newer bench (reset
                outputs, LRB depth 10), as expected
slack           setup at SS -51.8 ps, one endpoint: ``iss_s1_valid`` into the issue
                capture gate, which the RTL no longer has; hold +2.7 ps
electrical      scan_en slew at 15 clock-gate SE pins (0.354 ns against 0.32), and
                93 ports with no buffer between the pin and the logic
routing, drc    router markers at the macro pin edges (x = 62.2 um): end-of-line
                keep-out and cut spacing on M4 to V6, the same places in the DRC
                deck (M5.S.2, V5.S.1-2-3)
lvs             24 shorts, the same places as the router's markers
record          no row in runs/signoff.csv yet
=============== ====================================================================

What followed: the net was renamed, every port got a buffer at the
placement stage, scan_en a buffer tree, and the route stage closes V5 along
the macro pin edges and repeats the router until no marker is left.

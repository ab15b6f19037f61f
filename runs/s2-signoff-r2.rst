S2: sign-off of the first clean route
=====================================

The whole sign-off command on R2 (commit 90178d5), six to eight cores. It was
stopped after 38 minutes, once every check but the constraint audit (sdc,
constrained, exceptions, clocks) and the goals had reported, because its one
miss was already mended in the flow and S3 was to run on the mended layout.

Passed: lock, placement, size, structure, design, grid, crossings, lvs,
equiv, rtl, bench, macros, coverage, routing, gatesim, drc, parasitics,
slack (54 of 54 items), corners, mutants, power, ir.

Static drop at the workload's power, fed at the 72 feed points of each rail
under the checkerboard bumps: 0.96% on VDD (6.70 mV) and 0.98% on VSS
(6.88 mV), against the specification's 2.4%.

The one failure, in ``electrical``::

  fail slew/func/SS: 3 pins over; worst u_read.g_port[0].u_port.u_o_gate.u_icg/SE
       0.3224 ns (at most 0.32), u_read.opd_valid[0]$_DFF_P_/SE 0.3211 ns (at most 0.32)

The scan_en tree was buffered and held at placement, and the wires of global
routing added about 2 ps to its slowest branches. Commit 0fc91ac repairs the
test_mode and scan_en trees once more on the global routes and holds them
again (R3).

R8 and S9: hold repair at its causes, on the new grid
=====================================================

R8 is ``make layout BUILD=build/r8`` at commit 3423dc6. It joins the grid of
R7 with the two hold fixes of the hold record (``h-hold-classes.rst``):
estimates from the extraction rules at global route, and hold repair of the
ends that miss the margin only. The layout tool's own commands now sit
behind ``tools/layout_hooks.tcl``. Synthesis is R6's (37,977 cells).

Routing
-------

The first route of R8 left 58 markers after mending, 24 of them V4 cut
spacing on the last M5 track along the pin edges of the macros at
x = 35.0 and 63.96 um. R7 and R6 had the same markers after the router's
first pass, and mending had closed them there. Two trials on R8's global
routes:

========================================== ========================
trial                                      markers left
========================================== ========================
routing on from the standing wires (R8's   58
first route)
nets at the markers ripped up and routed   88, 97, 111, then 185
again, three rounds
V4 closed on the pin-edge strips as well   7 (wires forced into the
as V5                                      strips at wdata pins)
V5 strips removed before mending           0
========================================== ========================

The V5 strips along each pin edge make the first route drop into the
channel and enter the pins on M4, but they also keep the mending from
moving a drop onto a pin from above. They now go before mending
(commit 3423dc6), and R8 closed every marker. A layout process that an
earlier trial had left running wrote its database over R8's route stage
once; the route stage was run again from its global routes, and gave the
same final DEF (SHA-256 e2f6b38cfc43) as the first clean run.

Hold buffers
------------

Classes from ``scripts/hold_paths.tcl`` on R8's final database with the
flow's extraction (which agreed with sign-off within about 1 ps on trial
h3), FF, func mode, and the stage at which each buffer came in::

  class                        buffers  ends per end  slack   skew   data    repair global_route    route
  input port                       681   447     1.5   20.1   24.1   58.7       418      159      104
  output port                        0     0       -      -      -      -         0        0        0
  macro output                       0     0       -      -      -      -         0        0        0
  macro input                        0     0       -      -      -      -         0        0        0
  clock crossing                     0     0       -      -      -      -         0        0        0
  scan link, one branch             10    10     1.0   23.6   -0.6   14.6         7        2        1
  scan link, across branches        34    33     1.0   25.8   -9.9   19.5        27        5        2
  register, one branch               0     0       -      -      -      -         0        0        0
  register, across branches          6     6     1.0   26.3   -3.5   27.1         5        1        0

=================================== ============== ==============
figure                              R6 (S6)        R8 (S9)
=================================== ============== ==============
hold buffers                        2,250          731
  input ports                       1,607          681
  output ports                      512            0
  scan links                        118            44
  registers                         13             6
cells after routing                 46,086         44,594
hold at FF, func / shift / capture  +9.6 ps each   +9.8 ps each
setup at SS, all modes              +74.1 ps       +38.3 ps
clock power, workload run           2.49 mW        2.56 mW
leakage power, workload run         0.028 mW       0.026 mW
total power, workload run           44.2 mW        43.9 mW
=================================== ============== ==============

The input-port class stays. The port budgets count from the early arrival
of the register pin nearest the mean, and the capture registers are timed
at their late arrival, 28 ps later at FF from the 5% derate on 183 ps of
insertion delay alone. Setup fell by 36 ps: R6's repair at global route
had sped paths up against clocks that its estimate read 20 to 30 ps slow,
and R8's estimate reads them as sign-off does. The worst setup path at SS
is ``u_lrb.newest[5]`` into a macro's write address (+38.3 ps); the worst
hold path at FF is a scan link into ``u_write.g_port[0].data[76]``
(+9.8 ps).

S9
--

S9 is ``make signoff BUILD=build/r8 SIGNOFF_FLAGS=--record`` in the
working checkout, after ``make views-update`` and ``make power-sources``
had committed R8's views and feed points::

  SIGNOFF PASS vireo_fprf: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== =========================================
figure                              value
=================================== =========================================
worst setup slack, all modes        +38.3 ps (SS)
worst hold slack, all modes         +9.8 ps (FF)
clock skew / port skew / slew       35.6 ps / 24.8 ps / 31.8 ps
router markers, DRC markers         0, 0
power, workload run                 43.9 mW, 30.1 mW of it macros
                                    (estimate)
static IR drop, planned offset      0.63% (4.4 mV)
static IR drop, worst offsets       2.07% VSS at (38.2, 34.3), 1.84% VDD
                                    at (7.9, 34.3) (``make ir-offsets``
                                    targets of those two offsets on R8)
mutants caught                      29 of 30, 20 of 20 in control logic
coverage                            100% of lines and branches
hand-off views                      equal to the committed ones (rebuilt)
=================================== =========================================

The own checks that ``make signoff`` runs after the command passed but one:
the scan flush on all 17 chains, the four-state reset (six runs), the
gating share (98.6%), the SLVT share (0%), the floorplan check, the power
ratios (idle 10.7%, partial 57.2%), the views check, and every self-test
but that of the standalone constraints. ``views-sdc-check`` failed: about
2,000 port figures of each mode and corner differed by up to 1.1 ps
between the mode files and the standalone files. The helper had picked
another register in the check's single-corner sessions than in the
three-corner session that wrote the standalone files; both lie within
0.1 ps of the mean arrival but differ by 1.1 ps in early arrival. The check
now pins the helper's pick to the standalone file's register (commit
88c1398), and then all 12 pairs agree to 0.001 ps; its self-test rejects
its three broken inputs again. Both were run again by hand on R8.

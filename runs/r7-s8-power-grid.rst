R7 and S8: a power grid for every bump placement
================================================

The grid of R6 met the IR limit only where the chip put the block at the
planned offset to its bump array, and the integration notes asked the chip
to keep the grid's x offset between 12.5 and 38 um. A chip of 32 cores
should not have to do that, so the grid was designed again for the worst
placement: one column and three rows of whole pads over the block, which
leaves one rail a single pad near the middle (specification, section Power
grid).

Sizing
------

``make grid-estimate`` solves each rail with the router's power-grid solver
on a routed database, with the instance power of a sign-off power run and
each macro at 2.5 mW, fed at the whole pads of a given offset.
``GRID="..."`` rebuilds the grid from ``flow/power_grid.tcl`` with other
strap sizes first. On R6's cells and power (``build/r6est``, a folder with
links to R6's final database and its power report), the worst of eleven
offsets, in % of 0.7 V:

=============================================== ======= ============
grid                                            planned worst offset
=============================================== ======= ============
R6: M8/M9 1.6 um every 10 um a rail,            1.21    5.91
M7 0.544 um every 5.4 um
M8/M9 2.0 um every 6.0 um a rail                0.81    2.60
M8/M9 as above, M7 0.64 um every 5.4 um         0.80    2.54
M8/M9 as above, M7 0.64 um every 3.6 um         0.76    2.35
=============================================== ======= ============

M8 and M9 cannot go further: the kit allows straps of 2 um at most
(M8.W.5, M9.W.5) and wants 1 um between straps that long (M8.S.8, M9.S.8).
M7 straps can be 0.64 um wide at most (M7.W.2). The solver reads about 15%
above sign-off (1.21% against 1.00% on R6 at the planned offset), so the
last grid was expected near 2.0% at the worst offset. The old grid was
worse than its own offset table had shown: its sixteen offsets on R3 never
took the single-pad range at its corners.

R7
--

R7 is ``make layout BUILD=build/r7`` at commit 2942a7e: R6's synthesis
and flow with the new grid. It routed with no overflow and, after mending,
0 router markers. Setup at SS in the flow was +43.3 ps against +47.8 ps in
R6, and 46,111 cells against 46,086. M7 now carries 39% supply metal in
place of 20%, and its signal wire fell from 77 to 65 mm.

S8 is ``make signoff BUILD=build/r7``. The sign-off command passed every
check but the record, which lacked the new figure ``die_aspect_ratio``
(``--record`` was not given)::

  SIGNOFF FAIL vireo_fprf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +60.0 ps at SS, hold +13.5 ps at FF, IR 0.62% (4.4 mV) at the
planned offset against 1.00% in S6. Of the own checks, the floorplan check
failed: it wanted straps at the fixed offsets of the old 10 um pitch. It now
requires every planned pad to cover at least two straps of its own rail on
M8 and on M9, and its self-test removes the VDD M9 straps under one pad
(commit 2f079e9).

Offsets
-------

``make ir-offsets BUILD=build/r7 IR_OFFSET_BUILD=build/ir_offsets_r7`` ran
the sign-off power and IR checks at fifteen offsets, among them the four
corners of the single-pad range with either rail on the pad. Every run met
2.4%; the worst was VSS with its single pad at (38.2, 84.3) um::

  offset               origin     VDD on pads  sites VDD sites VSS  VDD % VDD mV  VSS % VSS mV
  x25_y25              25, 25     even   whole         4         4  0.571   4.00  0.623   4.36
  x38.2_y34.3          38.2, 34.3 even   whole         2         1  0.917   6.42  2.081  14.60
  x38.2_y34.3_swapped  38.2, 34.3 odd    whole         1         2  1.792  12.50  1.041   7.29
  x7.9_y34.3           7.9, 34.3  even   whole         1         2  1.852  13.00  0.966   6.76
  ir_offsets: 15 of 15 offsets within 2.4%

The whole table is in the integration notes. Thirteen runs used the
sign-off configuration of commit 2942a7e. A later commit added the
hand-off views' ``[[rebuilt]]`` entries to it, which made the next
``make ir-offsets`` regenerate every offset's configuration and start the
runs again; it was stopped after emptying two of them (x38.2_y34.3_swapped
and x7.9_y7.9), which were then run alone. Their figures equal those of
their first runs, and the power and IR checks read none of the added
entries.

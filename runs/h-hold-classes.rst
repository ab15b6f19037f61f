Hold buffers by path class
==========================

Layout R6 carries 2,250 hold buffers (the cells named ``hold*``, all
``BUFx2`` and ``BUFx4`` in RVT). To find out why, we took the worst hold
path at FF through every hold buffer and the worst hold path of every
endpoint, on the sign-off extraction of R6 and on each stage database with
the flow's own estimate, and sorted the buffers by the start and end of
their path. ``scripts/hold_paths.tcl`` writes the tables (run as a layout
stage on a stage database, or in openroad on the sign-off database with
its SPEF and the FF Liberty files), and ``scripts/hold_classes.py`` sums
them up. The clock branch of a register is the first clock gate behind
its clock pin.

Classes in R6
-------------

Sign-off extraction at FF, func mode. Slack is the median hold slack at
the buffer's worst path, skew the capture clock less the launch clock
(for a port, less the clock pin that its budget counts from)::

  class                        buffers  ends per end  slack   skew   data    repair global_route    route
  input port                      1607   627     2.6   51.3   36.5  100.9       578     1029        0
  output port                      512   490     1.0   58.5  -27.9   36.8         0      512        0
  macro output                       0     0       -      -      -      -         0        0        0
  macro input                        0     0       -      -      -      -         0        0        0
  clock crossing                     0     0       -      -      -      -         0        0        0
  scan link, one branch              8     8     1.0   24.9   -5.4   16.1         3        5        0
  scan link, across branches       110    77     1.4   36.9  -10.7   29.5        42       68        0
  register, one branch               0     0       -      -      -      -         0        0        0
  register, across branches         13    13     1.0   27.6  -10.4   20.6         6        7        0

Nearly every buffer sits on a port path, and the buffered endpoints end
with far more slack than the 10 ps margin: a median of 51 ps on the inputs
and 58 ps on the outputs. The macro classes hold none. With the macro
clock pins 40 ps ahead at FF, the worst macro input meets hold by 62 ps
and the macro's read data arrive 196 ps after its clock, so the advance of
50 ps costs no hold buffers either way. The crossings have none. Of the
2,250, 631 came from the repair after the clock tree and 1,621 from the
repair on the global routes.

Causes
------

*Global-route estimates.* From the platform's wire values, the global
routes read the clock nets 20 to 30 ps slow at FF, and unevenly across
branches: an input's capture register read 235 ps against 205 ps after
extraction, and its port budget's reference pin 197 ps against 176 ps.
Hold slack at the buffered endpoints read a median 12.8 ps worse than at
sign-off (10% of them 27 ps worse). Set to the extraction rules, the
same estimate reads the clocks within 1 ps and the endpoints within a
median of 0.7 ps of sign-off (table below). The repair on the global
routes thus padded 1,621 paths, 512 of them output ports, that the
extraction finds met.

*Padding beyond the margin.* The hold repair also pads endpoints that
already meet its margin narrowly, unless it is told to pad only those
that miss. On the global routes of R6 it found 195 failing endpoints and
added 950 buffers, then 5 and added 671. With the estimates from the
rules alone (trial h2), the repair after detailed routing saw a worst
hold slack of 9.8 ps against the margin of 10 ps and added 498 buffers.

*Input ports.* The port budgets count from the clock pin nearest the
registers' mean arrival, with a minimum input delay of 0. At FF the
budget starts from that pin's early arrival (169 ps at sign-off in R6),
while the capturing register is timed at its late arrival (205 ps,
median). About 28 ps of that gap is the spread between early and late
arrival on an insertion delay of 183 ps (the 5% derate, and slews), and
8 ps is the capture registers' place in the tree. With 8 ps of uncertainty, a
hold time of about 4 ps and the margin, an unbuffered path of 25 to 60 ps
from the pin (median 38 ps) needs one or two buffers. This class is
set by the budgets and the insertion delay, so it stays.

*Scan links.* The links that still cross clock branches (R6 ordered the
chains by branch) carry most of the scan buffers. They fell with the two
fixes above and were not looked into further.

Correlation
-----------

Hold slack at FF of each endpoint from the flow's estimate, less its
sign-off slack, by sign-off slack (median, 10th and 90th percentile, ps).
R6 for the platform values and for the rules, since both read the same
global-route database; trial h3 for the routed extraction:

============================== ====== ===================== ======================
estimate                       ends   all ends              buffered ends
============================== ====== ===================== ======================
global routes, platform values  7,157 +0.5 / -1.5 / +2.1    -2.1 / -9.1 / +2.6
  (ends under 100 ps)          10,274 +0.3 / -10.4 / +2.5   -12.8 / -27.2 / -0.3
global routes, rules            7,157 +0.7 / -0.3 / +2.5    +2.0 / -0.4 / +5.1
  (ends under 100 ps)          10,274 +0.5 / -3.2 / +2.7    -1.2 / -19.6 / +3.8
detailed routes, extracted      9,037 +0.7 / -0.1 / +1.5    +0.5 / -0.5 / +2.0
============================== ====== ===================== ======================

The first line of each estimate takes the endpoints under 50 ps. The tail
of -19.6 ps under the rules is the output ports: for an output with a
reference pin, the flow's timer takes that pin's late arrival and
sign-off its early one (27 ps apart at FF), so the flow reads their hold
slack about 20 ps lower. The extraction after detailed routing agrees with
sign-off within about 1 ps, so the 10 ps margin is not spent on
correlation, and reaches sign-off nearly whole (+9.3 ps in h3).

Fix
---

Two changes to the flow scripts, with the margin left at 10 ps:

- The global-route stage estimates from the extraction rules
  (commit 7398a88).
- Every hold repair pads only the endpoints that miss its margin, after
  the clock tree, on the global routes and after detailed routing
  (commit 4277207).

Trial h3 is ``make layout BUILD=build/h3`` of those scripts (their
comments were reworded before the commit), and its sign-off timing
``signoff run signoff/vireo_fprf.toml --only timing -D build=build/h3
--out build/h3-timing``. Trial h4, ``make layout BUILD=build/h4`` at
commit 4277207, gave the same final DEF byte for byte. Synthesis,
floorplan, scan, placement, stitching and the clock tree are the same as
R6's.

Classes in h3, sign-off extraction at FF, func mode::

  class                        buffers  ends per end  slack   skew   data    repair global_route    route
  input port                       747   530     1.4   17.6   36.5   66.1       495      214       38
  output port                        0     0       -      -      -      -         0        0        0
  macro output                       0     0       -      -      -      -         0        0        0
  macro input                        0     0       -      -      -      -         0        0        0
  clock crossing                     0     0       -      -      -      -         0        0        0
  scan link, one branch              5     5     1.0   21.9   -3.4   15.4         3        2        0
  scan link, across branches        35    32     1.1   20.8   -5.6   19.9        27        3        5
  register, one branch               0     0       -      -      -      -         0        0        0
  register, across branches          0     0       -      -      -      -         0        0        0

Without their buffers, the output ports meet hold at sign-off by 34.8 ps
at worst.

=================================== ============ ============
figure                              R6           h3
=================================== ============ ============
hold buffers                        2,250        787
  after the clock tree              631          525
  on the global routes              1,621        219
  after detailed routing            0            43
cells after routing                 46,086       44,499
utilization after routing           59.3%        58.5%
flow, setup at SS / hold at FF      +47.8 / +10.1 +11.5 / +10.0
router markers, overflow            0, none      0, none
=================================== ============ ============

Sign-off timing, worst slack by mode, setup at SS / hold at FF, ps:

======= ============== ==============
mode    R6 (S6)        h3
======= ============== ==============
func    +74.1 / +9.6   +42.4 / +9.3
shift   +786.2 / +9.6  +780.4 / +9.3
capture +74.1 / +9.6   +42.4 / +9.3
======= ============== ==============

At FF the worst hold path of h3 is ``l2_h0_data[73]`` into
``u_lrb.g_store[3].data[73]``, and at SS the worst setup path is
``u_read.g_port[1].u_port.m_half[11]`` into ``operand[73]``. Setup at SS
lost 32 ps at sign-off. On the slow global-route clocks of R6 the setup
repair overshot, and with estimates that match the extraction it stops
nearer its margin of 0 (the flow read -0.5 ps on the global routes of h3
and +11.5 ps after routing). Setup is still met, by less than before.

Trials that did not help
------------------------

- h1: no hold repair on the global routes, all of it left to the repair
  after detailed routing. 1,011 buffers and 44,776 cells; sign-off hold
  +8.2 ps and setup +48.6 ps in every mode. The setup repair on the
  global routes, still on the platform values, added 344 hold buffers of
  its own on the slow clocks.
- h2: the estimates from the rules with the repair padding as before.
  The global-route stage added 858 buffers in place of 1,621, but the
  repair after detailed routing added 498 for a miss of 0.2 ps: 1,995 in
  all.
- h1 and h2 also read the constraints again once the parasitics were in
  place, so that the port budgets' reference pin is picked on them, as
  sign-off picks it on its extraction. The pin picked before any
  parasitics turned out within about 1 ps of the right one, so that change
  was dropped.

Not done
--------

The classes above are from func mode, in which the scan links are timed
too; in shift mode the same buffers fall into the same classes, in R6 and
in h3. Capture mode was judged by sign-off's worst slacks only. Power, DRC, LVS and the rest of sign-off were not run on h3. Its clock
check (``--only clocks``, own ``--out``) passed 24 of 24 items, with a
clock skew of 49.4 ps (45.0 ps in S6) and a port skew of 27.8 ps (25.6 ps,
limit 62.5 ps). The input-port class was not
changed: registers that capture inputs would need an earlier clock, or
the tree a shorter insertion delay, and the port skew limit leaves room
for the first (25.6 ps of 62.5 ps used in S6). The flow still reads the
output ports' hold slack about 20 ps lower than sign-off.

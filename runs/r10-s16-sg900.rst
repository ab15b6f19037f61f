R10 and S16: the grade with its spare cells on a grid
=====================================================

R10 lays the grade out again with the spare cells on a grid over the core
(specification, section Spare cells) and R9's flow otherwise. It is
``make sg900 THREADS=8`` with the flow of commit a6610a1, into
``build/sg900`` (final DEF SHA-256 622e17597539). Both layouts start from
the same synthesized netlist (f4e6a392135a), floorplan and scan databases,
so the spare stage is the first step at which they differ::

  spares: 24 clusters, 887 cells (flops 48, gates 629, buffers 93, ties 117), 86.4 um2, fixed
  finish: extracted: cells 44916, buffers 4546, utilization 58.9%, setup WNS 26.9 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF

R9 had five clusters in the corners (197 cells, 22.4 um2). The router left
no violation and global routing no overflow. The hand-off views were
written again (``make sg900-views``, committed in a894c6a), and the
abstract's pins equal release 1.0's::

  PASS lef pins: 1085 pins equal in name, order, direction, use and shape

S16 is ``make sg900-signoff SIGNOFF_FLAGS=--record THREADS=8``, run on the
tree of commit a894c6a: R10 with its views, and the grade's bench with
bench correction 1 (run record "Bench correction 1 for the 900 MHz
grade"), with the grade's pending rows removed. The command ended::

  SIGNOFF PASS vireo_fprf_sg900: 29 passed; not applicable: frozen, antenna, levels, faults, record

so the grade is signed off on R10 in func, shift and capture at SS, TT
and FF. ``--record`` wrote the grade's 20 figures into
``runs/signoff.csv`` (the record check is not applicable in a run that
writes them). The picture ``r10-layout.png`` draws R10 with its SLVT cells
in red and the spare clusters in green, and ``r10-congestion.png`` its
global-route congestion.

.. image:: r10-layout.png

Sign-off
--------

The bench passed 16 of 16 items, with the corrected handshake steps and
the corrected issue-distance check, and the gate-level simulation 24 of 24
on the synthesized and final netlists. Coverage and mutation reached
release 1.1's figures of S11, 100% of lines and branches, 29 of 30 mutants
(the survivor is again mutant 15, a stage M clock-gate enable stuck at 1,
which only costs power) and 20 of 20 control mutants. The figures against
S13 on R9:

================================== ================ ================
figure                             S13 (R9)         S16 (R10)
================================== ================ ================
verdict                            OPEN, 25 passed  PASS, 29 passed
setup at SS, worst mode            +30.2 ps         +40.0 ps
hold at FF, worst mode             +9.9 ps          +9.1 ps
hold at SS / TT                    -                +23.2 / +15.7 ps
setup at TT / FF                   -                +147.6 / +197.6 ps
shift mode setup at SS             -                +650.1 ps
clock skew, clk                    -                33.8 ps
port skew                          -                21.9 ps
full-load power (macros estimated) 49.97 mW         50.13 mW
macros, clock, leakage             34.09, 2.80,     34.07, 2.91,
                                   0.054 mW         0.037 mW
static IR drop, planned bumps      0.75% (5.2 mV)   0.70% (4.87 mV)
placed cells                       44,094           44,916
wire length                        568,836 um       580,835 um
DRC violations judged              0                0
================================== ================ ================

R10 gains 9.8 ps of setup at sign-off and gives 0.8 ps of hold at FF, which
the flow's own extraction read as +10.1 ps on both layouts. The power is
0.16 mW higher. The clock's part rose by 0.11 mW, with 22 more spare flops
on ``clk`` and 796 um more ``clk`` wire (section Clock tree), which we did
not split further. The leakage fell with the SLVT cells.

Setup by path class
-------------------

The classes use the queries of the placed timing report
(``flow/report_timing.tcl``) with the operand flops
(``u_read.g_port[*].u_port.operand``) and the link's credit count
(``u_link.owed``) added, as in the run record of the grade's layouts
(section Timing). The routed columns come from the final databases with the
flow's own extraction, read in the finish stage's order
(a scratch query script run by the layout tool with the stage environment
of ``flow/sg900.mk``, not kept in the repository). They give exactly the
finish stage's figures (+26.9 / +10.1 ps on R10, +20.1 / +10.1 ps on R9),
and R9's column equals the one in that record. The placed columns are
``flow/report_timing.tcl`` on each placed database, with a trial clock tree
and placement parasitics, plus the two added classes in the same session
(a scratch script, not kept). R9's placed report reads
-27.0 ps and a TNS of -73 ps, as recorded. Worst setup slack at SS in func
mode, ps:

====================================== ========= ========= ========= =========
path class                             R9 placed R10       R9 routed R10
                                                 placed              routed
====================================== ========= ========= ========= =========
issue sources into the capture flops   +56.6     +58.2     +38.3     +46.1
issue valids into the read stage       +80.0     +98.4     +80.8     +135.6
stage M into the operand flops         +3.2      +14.9     +58.6     +46.4
operand flops to pins                  +102.3    +71.7     +74.0     +107.2
``iss_stall``                          +154.4    +205.8    +79.6     +227.0
macro read address                     +235.8    +208.3    +206.3    +179.5
macro read enable                      +14.8     +34.1     +53.2     +36.6
macro write address                    +64.0     +97.9     +72.5     +47.7
macro write data                       +14.5     +56.9     +36.7     +27.6
macro read data into flops             +147.8    +163.1    +130.6    +119.3
L2 valids and targets                  +24.1     +39.6     +64.6     +30.1
result pins                            +46.1     +67.0     +53.4     +26.9
clock-gate enables                     +9.4      +70.4     +41.4     +37.3
LRB into the link's credit count       -5.6      +19.9     +20.1     +52.6
whole layout (WNS)                     -27.0     -0.2      +20.1     +26.9
SLVT cells                             592       879       1,987     594
====================================== ========= ========= ========= =========

R10's placement is better than R9's in every class but the operand outputs
and the read address, and its placed WNS is -0.2 ps at ``u_read.m_read[0]``
(R9's -27.0 ps was at ``u_pending.set_bits[17]``). Routed, the class that
held R9's worst path, the LRB drain into the credit count, gained 32.5 ps,
and its worst path now starts at ``u_lrb.accepted`` rather than at the drain
pointer ``u_lrb.newest``. Nine classes lost between 4 and 35 ps, all of
them still above the layout's WNS. The largest losses are the two capture
classes of the LRB, whose registers sit in the south-west corner, far from
their pins. The worst endpoints of R10's final timing report::

  u_lrb.stored_upper[22]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1333.80 1306.85   26.95 (MET)
  u_rf_b1_c1/wdata_in[62] (fakeregfile_128x64) 1286.56 1258.92   27.65 (MET)
  u_lrb.stored_upper[26]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1334.30 1306.17   28.12 (MET)
  u_rf_b0_c1/wdata_in[42] (fakeregfile_128x64) 1286.37 1257.64   28.73 (MET)
  u_pending.set_bits[116]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1376.16 1346.54   29.62 (MET)
  u_bank_select.bank_table[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1353.85 1324.11   29.74 (MET)
  u_pending.set_bits[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1375.74 1346.00   29.74 (MET)
  u_lrb.arrival_upper[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1348.15 1318.07   30.08 (MET)

The worst path runs from ``res_w0_dst[5]`` on the east edge (96.1, 110.2 um)
to ``u_lrb.stored_upper[22]`` at (11.3, 16.7 um). Its input buffer drives
an 81 um wire west, and the destination is decoded in an RVT tree of
inverters and buffers of fanout 20 to 25::

  1   20.9  118.4   69.8  936.3 ^ input5844/Y (BUFx3_ASAP7_75t_R)
  20  22.6   69.8   96.2 1032.6 ^ rebuffer4999/Y (BUFx6f_ASAP7_75t_R)
  25  19.3   75.3   64.2 1096.8 v rebuffer579/Y (INVx4_ASAP7_75t_R)
  24  12.2   75.3   72.8 1169.6 ^ rebuffer578/Y (INVx3_ASAP7_75t_R)

In R9 the same trees on the result and L2 target paths were SLVT
(``input5739``, ``rebuffer7145`` and ``rebuffer580`` on R9's worst result
path). The worst hold path of R10 at FF is ``res_w1_data[67]`` into
``u_write.g_port[1].data[67]`` through two hold buffers, at +10.1 ps (R9:
``iss_s0_src2[4]`` into ``u_issue.skid_slot[11]``, +10.1 ps).

Where the capture classes lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same class queries were run on the stage databases of both layouts, with
their stage's parasitics. The column before the global-route repair runs the
first half of ``flow/global_route.tcl`` (route, then the estimate from the
extraction rules) on the repair database, which gives the stage lines
exactly (-80.8 ps on R9, -104.0 ps on R10). The global-route database read
back gives +8.7 ps on R9, as its stage line, but +6.1 ps on R10 against its
stage line's +8.0 ps, so R10's figures in that row may be a few ps off.

============================= ======= ======= ======= ======= ======= ======= =======
stage                         L2, R9  L2, R10 result, result, credit, credit, SLVT
                                              R9      R10     R9      R10     R9 / R10
============================= ======= ======= ======= ======= ======= ======= =======
clock tree, placement         +46.6   +62.8   +73.2   +90.7   +3.8    +27.4   592 /
estimate                                                                      879
repair, placement estimate    +53.7   +26.3   +58.7   +81.6   +61.9   +52.9   1,057 /
                                                                              1,734
global routes, before repair  +63.7   +24.7   +49.5   +47.9   +39.2   +39.8
global routes, after repair   +52.5   +22.9   +62.9   +6.1    +8.7    +53.8   1,987 /
                                                                              593
final, extracted              +64.6   +30.1   +53.4   +26.9   +20.1   +52.6   1,987 /
                                                                              594
============================= ======= ======= ======= ======= ======= ======= =======

Two things moved these classes.

*The setup repair on the global routes.* In both layouts it sizes every cell
together, for slack and for area, and stops at its margin of 0 (run record
of the grade's layouts, section Two differences traced). On R10 it started
from -104.0 ps on the operand flops with 16 failing ends (R9: -80.8 ps, 42
ends) and ended at +8.3 ps on ``u_pending.set_bits[63]``::

  [INFO RSZ-0051] Resized 8336 instances: 2916 up, 0 up match, 467 down, 4953 VT

R9's repair raised the SLVT count from 1,057 to 1,987. R10's lowered it from
1,734 to 593, and the fanout trees of the result destinations came out RVT:
the result class went from +47.9 to +6.1 ps in that step, while R9's went
from +49.5 to +62.9 ps. The credit count went the other way in R10
(+39.8 to +53.8 ps, against +39.2 to +8.7 ps in R9). As in R9, the
difference is where this whole-layout sizing stopped. We did not trace why
it removed SLVT cells on R10 and added them on R9.

*The clock at the LRB.* From the global routes on, R10 clocks the LRB's
capture registers 10 ps earlier than R9 (295 against 305 ps at SS), while
the port budgets' reference pin arrives 2 to 4 ps later (347 to 349 against
345 ps). The two capture classes thus get about 12 ps less skew credit than
in R9 (-52.6 against -40.8 ps on the L2 path). Under the placement estimate
the two layouts were within 2 ps of each other. The L2 class lost its
slack earlier, in the repair at placement, where its worst path took three
hold buffers on ``l2_h0_tgt[0]`` (86 ps), and it never got it back. In R9
the L2 targets also carry hold buffers (53 against R10's 30), but R9's
repair left that class at +53.7 ps.

The constraints pick the reference pin when they are read, which the finish
stage does before extraction. Read again once the wires are extracted, as
sign-off reads its parasitics, they give R10 +32.9 ps on L2 and +29.8 ps on
results, and R9 +56.9 and +45.7 ps, so part of the gap is in the flow's
pick of the reference pin and may not show at sign-off.

Threshold voltages
------------------

``python3 scripts/vt_share.py --max-slvt 25`` on the final DEFs, and
``scripts/vt_leakage.py`` with the settings of ``make sg900-leakage`` on the
final netlists. R9's figures equal those of the run record of the
grade's layouts. The kinds of SLVT cell come from the final DEFs by instance
name.

========================================= ============ ============
figure                                    R9           R10
========================================= ============ ============
logic cells                               44,094       44,916
SLVT                                      1,987 (4.5%) 594 (1.3%)
LVT                                       10,835       10,054
RVT                                       31,272       34,268
SLVT scan flops                           67           46
SLVT synthesized gates                    1,040        399
SLVT repair buffers (``rebuffer*``)       766          73
SLVT remapped gates (``remap*``)          96           71
SLVT input-port buffers                   15           3
other SLVT (slew buffer, scan-out driver) 3            2
leakage at SS, as built                   0.480 mW     0.352 mW
leakage at TT, as built                   0.059 mW     0.037 mW
SLVT's part against LVT, SS / TT          0.155 /      0.045 /
                                          0.027 mW     0.008 mW
========================================= ============ ============

Both pass the share check (``PASS SLVT share: 1.3% of logic cells, 0.9%
with physical-only cells, limit 25% at most`` on R10). Of R10's 2,996 more
RVT cells, 668 are the added spares. R10's SLVT scan flops are issue capture (25
``u_issue.slot`` and 7 ``u_issue.rrb``), 13 of the LRB's arrival and
acceptance registers and the BIST's ``expect_even``. The drain pointer
``u_lrb.newest``, the stage M address registers and the pending table's
arrived targets, which were SLVT in R9, are not.

The worst setup path through each SLVT cell, on the same sessions as the
class table (a scratch script, not kept), sorted by its endpoint
as in the record of R9:

======================================= ========= =========
endpoint of the worst path through it   R9        R10
======================================= ========= =========
macro write data                        706       352
operand flops                           597       32
pending table (``u_pending``)           55        35
L2 and result capture (``u_lrb``)       100       10
other read-stage registers              98        24
macro write address                     75        17
macro read enable                       72        17
link (``u_link``)                       91        8
issue capture (``u_issue``)             40        21
clock-gate enables                      68        4
exponent, BIST, bank select, write      85        74
enables, ports
total                                   1,987     594
======================================= ========= =========

The operand flops, which R9 reached with 597 SLVT cells (162 of them in the
pin channel between the two west macros of the top row), hold 32 in R10.

Hold buffers
------------

``scripts/hold_paths.tcl`` on each final database with the flow's
extraction at FF in func mode, and on the repair (placement estimate) and
global-route (estimate from the rules) databases for the stage of each
buffer, classed by ``scripts/hold_classes.py`` as in the run record "Hold
buffers by path class". R9's table equals the one in the record of R9. R10::

  class                        buffers  ends per end  slack   skew   data    repair global_route    route
  input port                       500   320     1.6   18.4   28.0   58.7       384       95       21
  output port                        0     0       -      -      -      -         0        0        0
  macro output                       0     0       -      -      -      -         0        0        0
  macro input                        0     0       -      -      -      -         0        0        0
  clock crossing                     0     0       -      -      -      -         0        0        0
  scan link, one branch             21    21     1.0   23.5    1.3   14.3        16        4        1
  scan link, across branches        33    33     1.0   24.2   -8.0   21.1        26        6        1
  register, one branch               0     0       -      -      -      -         0        0        0
  register, across branches          3     3     1.0   24.2   -4.6   22.3         3        0        0

========================== ======= ======= =======
hold buffers               R8      R9      R10
========================== ======= ======= =======
input ports                681     644     500
  after the clock tree     -       454     384
  on the global routes     -       42      95
  after detailed routing   -       148     21
scan links                 44      44      54
registers                  6       2       3
total                      731     690     557
========================== ======= ======= =======

R10 pads as many input ends as R9 (320 against 319) with 144 fewer
buffers. By the clock gate of the capture register, the input-port buffers
are 158 at write port 1 (R9 223), 93 at the issue skid gate (148), 127 at
write port 0 (127) and 30 at the pending table (49). The three gates that
R9's tree hung deeper (run record of the grade's layouts, section Two
differences traced) sit higher in R10's tree. Their clock pins at FF are at
124.7 ps for the skid gate (R9 149.2 ps), 126.7 ps for the pending table's
gate (144.4 ps) and 126.7 ps for write port 1's (136.6 ps). Against the
median of the reference pin, the skid and pending registers are clocked a
median 14.6 and 19.7 ps later (R9 30.4 and 31.7 ps), and write port 1's
28.7 ps later, as in R9 (28.2 ps), since the reference pin moved up too. The repair after detailed
routing added 21 input-port buffers against R9's 148. The scan links carry
10 more buffers than in R9, which we did not trace.

Clock tree
----------

The clock tree stage's lines:

============================== ================ ================
tree at the clock tree stage   R9               R10
============================== ================ ================
``clk`` sinks                  6,143            6,165
``clk`` buffers                446              449
leaf buffers                   387              399
path depth                     7 to 10          6 to 9
latency                        292.3 to 319.9   284.2 to 312.1
skew, largest slew             27.6, 43.0 ps    28.0, 42.4 ps
wire                           19,207 um        19,945 um
``pclk`` buffers, depth        6, 3             6, 2
``pclk`` latency               116.5 to 119.2   103.3 to 106.3
============================== ================ ================

R10's ``vireo_fprf_clocks.txt`` (arrivals midway between early and late,
from the finish stage)::

  clock  corner sinks      count   min_ps  mean_ps   max_ps  skew_ps
  clk    ff     gate         178     66.0    144.0    163.6     97.7
  clk    ff     macro         24    136.7    143.8    150.5     13.8
  clk    ff     register    6165    174.5    184.0    202.4     27.9
  clk    ss     gate         178    115.1    246.6    283.1    168.0
  clk    ss     macro         24    265.6    272.7    279.5     13.8
  clk    ss     register    6165    306.2    318.3    339.5     33.4
  pclk   ff     register      47     61.5     62.2     66.4      4.9
  pclk   ss     register      47    118.0    118.6    121.3      3.4
  clk ff: macro clock pins 40.2 ps ahead of the registers' mean
  clk ss: macro clock pins 45.6 ps ahead of the registers' mean

Against R9, the registers' mean insertion at SS is 9.2 ps shorter (318.3
against 327.5 ps) and their skew 2.4 ps smaller (33.4 against 35.8 ps; at
FF 27.9 against 29.6 ps). The macro clock pins lead by 45.6 ps at SS and
40.2 ps at FF (R9 47.5 and 45.4 ps), still without a macro-input hold
buffer. The ``pclk`` tree is one level shallower, and its skew grew from 1.8
to 3.4 ps at SS and from 1.9 to 4.9 ps at FF, from a non-spare register.

The register counts include the 46 spare flops on ``clk`` and the 2 on
``pclk``. They take their clocks from 15 leaf nets, and lie within the
spread of the other registers (from the clock arrivals):

=================== ========================= =========================
``clk`` at SS       other registers (6,119)   spare flops (46)
=================== ========================= =========================
min, mean, max      306.2, 318.3, 339.5 ps    310.9, 321.2, 336.2 ps
at FF               174.5, 183.9, 202.0 ps    178.0, 188.7, 202.4 ps
=================== ========================= =========================

Five leaf nets drive spare flops alone (20 flops, 2 to 7 on each), against
three in R9. To see what the spares cost the tree, we took the 48 spare
clock pins off their nets in a copy of R10's placed database and ran the
clock tree stage on it (a scratch copy, not kept). That
tree has 454 ``clk`` buffers, 399 leaf buffers, a depth of 7 to 9, a latency
of 280.9 to 307.0 ps and 19,149 um of wire, and the ``pclk`` tree 8
buffers. The spare flops thus add no clock buffer: the tree builder used 5
fewer on ``clk`` and 2 fewer on ``pclk`` with them. They add 796 um of
``clk`` wire (4.2%) and 3.3 to 5.1 ps of latency.

Congestion and routing
----------------------

Neither layout overflowed at global route (``global route: no overflow
after repair``). The edges over adjusted capacity are counted from the
congestion report of the global-route stage, as the picture draws them
(a scratch script, not kept):

================================ ======= =======
figure                           R9      R10
================================ ======= =======
gcell edges over adjusted        2,752   3,509
capacity (congestion report)
router's count before / after    3,491 / 4,632 /
the repair (``GRT-9010``)        3,317   4,139
router markers after mending,    11      50
before routing on
router violations at the end     0       0
wire length                      568,835 580,835
                                 um      um
================================ ======= =======

The two pictures differ in three places. A new band runs east of the east
macro column in the gap between the bottom and middle macro rows, from
x = 72 um to the east edge at y = 56 to 72 um (190 edges against 37). It is
where the clusters g05, g06 and g08 stand. Of the 1,151 nets over its
edges, about 200 end at operand flops and 195 start at the LRB's store
registers or their buffers. Over the two
middle macro columns (x = 40 to 56 um) R10 has 1,859 edges against 1,430,
and north of the top row above them (y above 157 um) 156 against 28, beside
the clusters g19 and g20. Along the east pin channel R10 has fewer
(474 against 536 at x = 54 to 64 um).
The router's note at the end of the first pass names ``u_rf_b0_c3``, in the
middle row, as the block under most of its markers. All 50 markers closed by
routing on, and R10's router report is empty.

Cells, area and utilization by stage
------------------------------------

The stage lines, setup WNS at SS and hold WNS at FF in ps, with cells,
buffers and utilization where the line gives them:

=============================== ============================== ==============================
stage line                      R9                             R10
=============================== ============================== ==============================
``cts: tree built``             -33.8 / -35.1, 43,281, 3,781,  -6.2 / -31.9, 44,235, 3,850,
                                57.8%                          58.3%
``repair: functional mode``     +41.8 / +10.0, 43,877, 4,323,  +26.3 / +9.5, 44,799, 4,354,
                                58.1%                          58.6%
``repair: shift mode``          +635.3 / +10.0, 43,877, 4,323  +645.0 / +10.0, 44,801, 4,356
``global route: routed``        -80.8 / -9.7                   -104.0 / -1.6
``global route: repaired``      +8.7 / +10.1, 43,943, 4,389,   +8.0 / +10.1, 44,893, 4,523,
                                58.1%                          58.8%
``route: routed``               +20.1 / -0.7                   +26.9 / +6.4
``route: repaired, extracted``  +20.1 / +10.1, 44,094, 4,540,  +26.9 / +10.1, 44,916, 4,546,
                                58.2%                          58.9%
=============================== ============================== ==============================

The design area at the end of each stage (the stage's area report, macros
included) and the placed counts of the placed timing report:

=============================== ============== ==============
stage                           R9             R10
=============================== ============== ==============
placed: cells, buffers, SLVT    42,822, 3,322, 43,773, 3,388,
                                592            879
placement                       9,860 um2      9,946 um2
clock tree                      9,971 um2      10,057 um2
repair                          10,017 um2     10,102 um2
global route                    10,026 um2     10,152 um2
detailed route and finish       10,038 um2     10,154 um2
=============================== ============== ==============

R10 carries 822 more cells after routing, 690 of them spares, and 116 um2
more area (the spares 64 um2). Its placement took 66 more buffers and 287
more SLVT cells than R9's.

Against R9
----------

========================================= ============ ============
figure                                    R9           R10
========================================= ============ ============
spare cells                               197          887
starting utilization (floorplan check)    54.0%        54.4%
cells after routing                       44,094       44,916
utilization after routing                 58.2%        58.9%
setup at SS, flow / sign-off              +20.1 /      +26.9 /
                                          +30.2 ps     +40.0 ps
hold at FF, flow / sign-off               +10.1 /      +10.1 /
                                          +9.9 ps      +9.1 ps
SLVT cells                                4.5%         1.3%
leakage at TT, sign-off power run         0.054 mW     0.037 mW
hold buffers                              690          557
``clk`` registers' insertion / skew, SS   327.5 /      318.3 /
                                          35.8 ps      33.4 ps
gcell edges over adjusted capacity        2,752        3,509
global-route overflow                     none         none
router violations                         0            0
ECO 1 mapped on the spares, median /      20.5 /       11.4 /
largest distance                          76 um        42.8 um
========================================= ============ ============

Own checks
----------

``make sg900-signoff`` ran the project's own checks on R10 after the
command, in the same log. Each passed, and each self-test rejected its
broken input::

  scan flush: 48 spare flops off the chains, D, SI and SE tied low
  scan flush: PASS
  four-state reset: PASS (6 runs in the verdict)
  PASS gating share: 97.7% of flops behind a clock gate, limit 90% at least
  PASS SLVT share: 1.3% of logic cells, 0.9% with physical-only cells, limit 25% at most
  PASS utilization: floorplan with scan flops and spares: cells 6013.6 um2, macros 3370.8 um2, core 17251.1 um2, 54.4% (55.1% with taps), target 54% within 1 point
  INFO utilization excess: 0.40 points over 54%; spare cells 86.4 um2 (0.50 points), 53.90% without them
  PASS scan chains: 17 chains, clk 382 to 383 flops, pclk 45; 48 spare flops off the chains, tied low (clk 46, pclk 2)
  BIST on the netlist: PASS, the failure reported in all 4 runs
  PASS idle 10.9% (limit 15%): standard-cell power, idle / full load
  PASS partial 57.2% (limit 60%): total with macros by duty, partial / full load
  PASS lef pins: 1085 pins equal in name, order, direction, use and shape

The four-state run that releases ``rst_n`` before ``presetn`` has acted at
power-up left ``iss_stall`` unknown, as on R8 and R9. The specification
forbids that order, and the check prints the run outside its verdict.

The power of the three workloads at 1.111 ns, from the sign-off power
check (macros at 2.82 mW enabled and 0.1 mW disabled, an estimate):

============= ======= ======= ======= ======== =======
workload      total   macros  clock   leakage  cells
============= ======= ======= ======= ======== =======
full load     50.13   34.07   2.91    0.037    16.07
partial load  44.89   34.00   2.32    0.038    10.88
idle          35.59   33.84   1.01    0.040    1.75
============= ======= ======= ======= ======== =======

The IR sweep (``make ir-offsets``) ran the sign-off power and IR checks
with the bumps of each of release 1.0's fifteen placements. All of them met
2.4%. The worst is again x38.2_y34.3, where VSS keeps a single pad, at
2.34% (16.4 mV), against 2.31% on R9, so 0.06 points of margin remain. The
worst VDD drop is 2.08% at x7.9_y34.3 (R9 2.04%)::

  Static IR drop per rail against 2.4%, layout vireo_fprf_final.def
  offset               origin     VDD on pads  sites VDD sites VSS  VDD % VDD mV  VSS % VSS mV    worst at (um)  min  verdict
  ---------------------------------------------------------------------------------------------------------------------------
  x25_y25              25, 25     even   whole         4         4  0.594   4.16  0.696   4.87 VSS 59.508, 62.1   33  meets (exit 0, 50.1 mW)
  x38.2_y34.3          38.2, 34.3 even   whole         2         1  1.043   7.30  2.339  16.40 VSS 58.698, 154.98   33  meets (exit 0, 50.1 mW)
  x38.2_y34.3_swapped  38.2, 34.3 odd    whole         1         2  1.968  13.80  1.138   7.97 VDD 58.698, 155.25   33  meets (exit 0, 50.1 mW)
  x7.9_y7.9            7.9, 7.9   even   whole         2         1  1.074   7.52  2.077  14.50 VSS 15.228, 48.06   33  meets (exit 0, 50.1 mW)
  x7.9_y7.9_swapped    7.9, 7.9   odd    whole         1         2  1.993  14.00  1.202   8.41 VDD 15.228, 47.79   33  meets (exit 0, 50.1 mW)
  x38.2_y7.9           38.2, 7.9  even   whole         1         2  1.913  13.40  1.175   8.22 VDD 73.98, 38.07   30  meets (exit 0, 50.1 mW)
  x38.2_y7.9_swapped   38.2, 7.9  odd    whole         2         1  1.013   7.09  2.218  15.50 VSS 91.098, 37.26   30  meets (exit 0, 50.1 mW)
  x7.9_y34.3           7.9, 34.3  even   whole         1         2  2.079  14.50  1.198   8.38 VDD 30.78, 155.25   31  meets (exit 0, 50.1 mW)
  x7.9_y34.3_swapped   7.9, 34.3  odd    whole         2         1  1.083   7.58  2.138  15.00 VSS 30.78, 154.98   30  meets (exit 0, 50.1 mW)
  x0_y0                0, 0       even   whole         2         1  0.959   6.71  2.053  14.40 VSS 62.667, 41.04   30  meets (exit 0, 50.1 mW)
  x0_y0_swapped        0, 0       odd    whole         1         2  1.832  12.80  1.147   8.03 VDD 15.228, 47.79   32  meets (exit 0, 50.1 mW)
  x7.9_y25             7.9, 25    even   whole         2         2  1.300   9.10  1.227   8.59 VDD 15.228, 47.79   32  meets (exit 0, 50.1 mW)
  x41_y25              41, 25     even   whole         2         2  1.080   7.56  1.030   7.21 VDD 93.771, 93.15   31  meets (exit 0, 50.1 mW)
  x8_y8                8, 8       even   whole         4         4  0.662   4.64  0.845   5.91 VSS 58.698, 154.98   31  meets (exit 0, 50.1 mW)
  x38.1_y34.2          38.1, 34.2 even   whole         4         4  0.707   4.95  0.861   6.03 VSS 15.228, 48.06   31  meets (exit 0, 50.1 mW)
  origin: grid origin from the die's lower-left corner, um; (Np): N of the sites have pads only partly on the die;
  pads whole: sites with a pad partly off the die left out; min: run time in minutes
  ir_offsets: 15 of 15 offsets within 2.4%

The drops rose by up to 0.16 points against S13 (x7.9_y7.9_swapped, 1.83 to
1.99% on VDD) and fell at others (x7.9_y7.9 on VSS, 2.13 to 2.08%), with
0.16 mW more power and the cells placed differently. ``make power-summary``
with the planned and the two worst placements wrote the grade's power and
IR summary again from S16's runs.

Rebuild
-------

``make sg900-layout THREADS=8`` on a fresh clone of commit d64a3dd with an
empty build folder gave R10's final DEF byte for byte (622e17597539), so
the layout follows from the committed files, the generated spare sites
included.

Releases 1.0 and 1.1
--------------------

The spare stage runs only where the layout has spares, so R8 and E1 should
not move. ``make layout BUILD=build/r8_check THREADS=8`` and then ``make
eco1-layout BUILD=build/r8_check ECO1=build/e1_check THREADS=8``, with the
flow of commit e7a0c9e, gave both final DEFs byte for byte (e2f6b38cfc43
and 7f6090a25ad4). They were not signed off again.

Not run or not checked
----------------------

* The classes were timed in func mode only, with scratch query scripts
  that are not kept. Shift and capture modes are covered only by S16's
  slack check.
* Why the setup repair on the global routes removed SLVT cells on R10 and
  added them on R9 was not traced, nor why R10's tree clocks the LRB's
  capture registers 10 ps earlier.
* R10's global-route database reads back +6.1 ps against its stage line's
  +8.0 ps, so the figures of that row are from a read-back that is a few ps
  off.
* The 10 more scan-link hold buffers of R10 and the pclk skew of 4.9 ps at
  FF were not traced to their paths.
* ECO 1's fix was made in metal on the grid spares of T4 (release 1.0's RTL
  laid out like the grade), not on R10, and F2 had no sign-off run (run
  record T4 and F2).

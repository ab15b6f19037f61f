Layouts of the 900 MHz grade: T1, T2 and R9
===========================================

The 900 MHz grade lays out release 1.1's RTL (the patched copy in
``build/eco1/src``) again with ``clk`` at 1.111 ns and the grade's
constraints in ``constraints/sg900``. All three runs below start from the
same synthesized netlist (SHA-256 f4e6a392135a, 37,446 standard cells and
the 12 macros), which release 1.0's synthesis script made at 1,111 ps with
LVT and RVT cells only.

=== ================ ==================================================
run flow scripts     reached
=== ================ ==================================================
T1  before 6fb2a02   placement and the placed timing report, LVT and
                     RVT only, no spares
T2  6fb2a02          GDS, SLVT allowed in the timing repairs, no spares
R9  e74b702          GDS and hand-off views, with the spare cells
=== ================ ==================================================

T1 is the placement trial whose placed timing report gave the
specification its path classes (section Path classes). T2 is the grade's
first whole layout. R9 later reused T2's build folder, so T2 keeps only
its final DEF and netlist, a sign-off run of that layout (in
``build/sg900_t2``) and the logs of its stages. R9 is ``make sg900`` with
the spare stage of commit e74b702, and the stage scripts have not changed
since. A second run of the same targets from synthesis on, into
``build/sg900_l1``, gave the same synthesized netlist and the same final
DEF byte for byte (SHA-256 a44c7486d705). R9's sign-off, S13, was still
running when this record was written, so no sign-off figure of R9 is given
here.

What changed for the grade
--------------------------

Four changes to release 1.0's flow make the grade.

* The constraints. The grade's files set ``clk`` to 1.111 ns in the func
  and capture modes, scale each port budget with the period (723, 556 and
  501 ps) and bound the crossings by 1,111 ps. ``flow/sg900.mk`` passes
  them, with release 1.1's sources and the grade's configuration, to the
  block's own stage targets in ``build/sg900``.
* SLVT in the timing repairs only. The stages read the libraries of every
  threshold voltage in ``VT_FLAVORS``, and ``flow/settings.tcl`` keeps the
  SLVT cells on the don't-use list except around the setup repairs at
  placement, after the clock tree and on the global routes, and the repair
  on the routed wires, which repairs hold too. SLVT leaks about 6.4 times
  as much as LVT at SS, so we want it only where a path misses. Clock tree
  synthesis and the earlier hold repairs never see it.
* Spare cells. A stage before global placement (``flow/spares.tcl``)
  places and fixes five clusters of spares for metal-only ECOs, as listed
  in the specification's section Spare cells. T1 and T2 have none.
* Fillers of each threshold voltage. The finish stage takes the two
  fillers of every threshold voltage in ``VT_FLAVORS``. With LVT and RVT
  fillers only, the filler step stopped on T2's SLVT cells.

Timing
------

Setup by path class uses the queries of T1's placed timing report
(``flow/report_timing.tcl``), with two more classes: the operand flops
(``u_read.g_port[*].u_port.operand``, stage M into the operand register)
and the link's credit count (``u_link.owed``), which holds R9's worst path.
T1 is timed on placement parasitics with a trial clock tree. T2 and R9 are
timed on their final databases with the flow's own extraction, read in the
finish stage's order, which gives exactly the finish stage's figures
(+20.1 and +10.1 ps on R9, +42.1 and +10.0 ps on T2). T2's own final
database was overwritten, so it was read back from T2's final DEF. All
figures are worst setup slack at SS in func mode, in ps.

====================================== ========== ========== ==========
path class                             T1 placed  T2 routed  R9 routed
====================================== ========== ========== ==========
issue sources into the capture flops   +22.5      +42.1      +38.3
issue valids into the read stage       +79.7      +137.6     +80.8
stage M into the operand flops         -56.2      +69.0      +58.6
operand flops to pins                  +94.2      +117.1     +74.0
``iss_stall``                          +194.0     +216.4     +79.6
macro read address                     +254.0     +167.9     +206.3
macro read enable                      -7.1       +53.5      +53.2
macro write address                    +17.4      +70.8      +72.5
macro write data                       +0.7       +58.3      +36.7
macro read data into flops             +119.5     +181.3     +130.6
L2 valids and targets                  +25.7      +42.7      +64.6
result pins                            +46.7      +51.7      +53.4
clock-gate enables                     +11.8      +59.5      +41.4
LRB into the link's credit count       +9.6       +64.9      +20.1
====================================== ========== ========== ==========

R9's own placed timing report (``make sg900-timing``, run on R9's placed
database after the layout) reads -27.0 ps with a TNS of -73 ps, 2.4% of the
period, with 592 SLVT cells (1.4%) from the setup repairs at placement. Its
classes there: issue capture +56.6, operand outputs +102.3, ``iss_stall``
+154.4, read enable +14.8, write address +64.0, write data +14.5, L2 valids
and targets +24.1, clock-gate enables +9.4 ps.

T1's misses at read port 2's operand flops and at the read enable of
``u_rf_b0_c2`` closed in both routed layouts. R9 ends 22 ps below T2, on
two classes that both start at the LRB's drain pointer ``u_lrb.newest``.
The worst endpoints of R9's final timing report::

  u_link.owed[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1366.77 1346.71   20.06 (MET)
  u_link.owed[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1371.01 1350.54   20.47 (MET)
  u_rf_b0_c1/wdata_in[38] (fakeregfile_128x64) 1294.34 1257.60   36.74 (MET)
  u_rf_b1_c1/wdata_in[11] (fakeregfile_128x64) 1293.25 1255.91   37.34 (MET)
  u_issue.slot[49]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1338.22 1299.94   38.28 (MET)
  u_link.owed[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1371.89 1331.95   39.95 (MET)
  u_rf_b0_c1/wdata_in[2] (fakeregfile_128x64) 1294.34 1254.22   40.12 (MET)
  u_issue.u_read_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1257.10 1215.68   41.42 (MET)

The worst path launches from ``u_lrb.newest[9]`` (an SLVT flop) with a
clock arrival of 353.3 ps and is captured at ``u_link.owed[1]`` at
305.7 ps. It thus starts 47.6 ps behind, gets 13.3 ps of reconvergence
credit back, and has 993 ps of logic. In T2 the same class ended at
+64.9 ps and T2's worst path was issue capture (``u_issue.slot[42]``,
+42.1 ps). Both classes lost their slack in the setup repair on the
global routes, not at placement or in the clock tree (section Two
differences traced). The worst hold path of R9 at FF is
``iss_s0_src2[4]`` into ``u_issue.skid_slot[11]`` through two hold
buffers, at +10.1 ps.

The stage lines of both routed layouts, setup WNS at SS and hold WNS at FF
in ps, with the cell count where the line gives it:

=============================== ======================= =======================
stage line                      T2                      R9
=============================== ======================= =======================
``cts: tree built``             -33.4 / -25.1, 43,269   -33.8 / -35.1, 43,281
``repair: functional mode``     +6.8 / +10.1, 43,701    +41.8 / +10.0, 43,877
``global route: routed``        -85.5 / -2.1            -80.8 / -9.7
``global route: repaired``      +19.5 / +10.0, 43,786   +8.7 / +10.1, 43,943
``route: routed``               +42.1 / +2.9            +20.1 / -0.7
``route: repaired, extracted``  +42.1 / +10.0, 43,797   +20.1 / +10.1, 44,094
=============================== ======================= =======================

T2's sign-off run gave +40.0 ps of setup and +9.3 ps of hold (from its
figures line, ``setup_slack_ns=0.039974 hold_slack_ns=0.009289``).

Threshold voltages
------------------

``python3 scripts/vt_share.py --max-slvt 25`` on the final DEFs, and
``make sg900-leakage`` on the final netlists (Liberty leakage of each cell,
the mean over its states, macros left out). R8 is release 1.0's layout,
measured the same way.

========================================= ============ ============ ============
figure                                    R8           T2           R9
========================================= ============ ============ ============
logic cells                               44,594       43,797       44,094
SLVT                                      0            2,426 (5.5%) 1,987 (4.5%)
LVT                                       8,048        10,650       10,835
RVT                                       36,546       30,721       31,272
SLVT scan flops                           0            65           67
SLVT synthesized gates                    0            1,214        1,040
SLVT repair buffers (``rebuffer*``)       0            967          766
SLVT remapped gates (``remap*``)          0            159          96
SLVT input-port buffers                   0            21           15
other SLVT (slew buffers, scan-out        0            0            3
driver)
leakage at SS, as built                   0.276 mW     0.520 mW     0.480 mW
leakage at TT, as built                   0.026 mW     0.065 mW     0.059 mW
SLVT's part against LVT, SS / TT          0            0.187 /      0.155 /
                                                       0.033 mW     0.027 mW
========================================= ============ ============ ============

Both pass the share check (``PASS SLVT share: 4.5% of logic cells, 3.2%
with physical-only cells, limit 25% at most`` on R9). At TT, R9's SLVT adds
0.027 mW, against the 0.79 mW of leakage that the idle limit leaves
(specification, section Threshold voltages). Besides its SLVT cells, R9
holds 2,787 more LVT cells than R8 and 5,274 fewer RVT cells.

R9's 67 SLVT scan flops are the LRB's drain pointer, arrival and
acceptance registers (23 in ``u_lrb``: ``newest``, ``arriving_lower`` and
``arriving_upper``, ``arrived_valid``, ``same_lower``, ``same_upper`` and
``accepted``), issue capture (13 ``u_issue.slot`` and 7 ``u_issue.rrb``),
stage M registers of the read ports (11, mostly ``m_address``), 8 arrived
targets of the pending table, the BIST's ``run`` and ``expect_even``, the
two write ports' ``valid`` and the core reset synchronizer's output flop.
T2's 65 are nearly the same registers.

To see where the SLVT cells sit, we took the worst setup path through each
SLVT cell on the final databases (same sessions as the class table) and
sorted the cells by its endpoint. This is the path as it ends, which need
not be the one the repair worked on.

======================================= ========= =========
endpoint of the worst path through it   T2        R9
======================================= ========= =========
macro write data                        889       706
operand flops                           729       597
pending table (``u_pending``)           165       55
L2 and result capture (``u_lrb``)       113       100
other read-stage registers              102       98
macro write address                     96        75
macro read enable                       79        72
link (``u_link``)                       68        91
issue capture (``u_issue``)             25        40
clock-gate enables                      7         68
exponent, BIST, bank select, write      153       85
enables, ports
total                                   2,426     1,987
======================================= ========= =========

Nearly two thirds lie on the two sides of the macros that were tightest in
T1, the LRB's drain into the write data and stage M into the operand
flops.

Hold buffers
------------

``scripts/hold_paths.tcl`` on each final database with the flow's
extraction at FF in func mode, classed by ``scripts/hold_classes.py`` as in
the hold record (``h-hold-classes.rst``). For R9 the tables of its repair
and global-route databases give the stage at which each buffer came in.
T2's stage databases are gone, so its buffers have no stage. Every hold
buffer is an RVT ``BUFx2`` or ``BUFx4``. R9::

  class                        buffers  ends per end  slack   skew   data    repair global_route    route
  input port                       644   319     2.0   22.2   28.5   64.2       454       42      148
  output port                        0     0       -      -      -      -         0        0        0
  macro output                       0     0       -      -      -      -         0        0        0
  macro input                        0     0       -      -      -      -         0        0        0
  clock crossing                     0     0       -      -      -      -         0        0        0
  scan link, one branch             13    13     1.0   23.9    1.8   14.3        10        1        2
  scan link, across branches        31    30     1.0   24.6   -7.7   18.8        25        5        1
  register, one branch               0     0       -      -      -      -         0        0        0
  register, across branches          2     2     1.0   19.9    0.5   22.2         2        0        0

========================== ======= ======= =======
hold buffers               R8      T2      R9
========================== ======= ======= =======
input ports                681     390     644
scan links                 44      61      44
registers                  6       7       2
total                      731     458     690
========================== ======= ======= =======

The input-port class stays the largest, as in R8, since it comes from the
port budgets and the insertion delay. R9 has 254 more of them than T2. At
R9's buffered input ends the capture register's clock comes a median of
22.2 ps after the budget's reference pin, against 15.5 ps in T2, and R9's
register skew at FF is 29.6 ps against T2's 23.7 ps. The extra buffers
come from three clock gates of input-capture registers that the tree hangs
deeper in R9 (section Two differences traced).

Routing and congestion
----------------------

Neither layout overflowed at global route (``global route: no overflow
after repair``). The congestion report of the global routes counts the
gcell edges over their adjusted capacity:

================================ ======= ======= =======
figure                           R8      T2      R9
================================ ======= ======= =======
gcell edges over adjusted        2,400   3,399   2,752
capacity (``congestion_map``)
router markers after mending,    21      9       11
before routing on
router violations at the end     0       0       0
================================ ======= ======= =======

R9's edges lie where R8's do, over the two middle macro columns and in the
gaps between the macro rows, with more of them along the east column. All
three layouts closed the markers left after mending by routing on, and
R9's router report is empty.

Clock tree
----------

R9's ``vireo_fprf_clocks.txt`` (arrivals at each sink, midway between
early and late, from the finish stage)::

  clock  corner sinks      count   min_ps  mean_ps   max_ps  skew_ps
  clk    ff     gate         178     65.4    148.7    171.6    106.2
  clk    ff     macro         24    136.5    144.0    150.1     13.5
  clk    ff     register    6143    178.4    189.5    207.9     29.6
  clk    ss     gate         178    111.6    256.0    291.8    180.2
  clk    ss     macro         24    272.3    280.0    286.5     14.2
  clk    ss     register    6143    314.2    327.5    350.1     35.8
  pclk   ff     register      47     76.4     77.8     78.3      1.9
  pclk   ss     register      47    135.3    136.6    137.2      1.8
  clk ff: macro clock pins 45.4 ps ahead of the registers' mean
  clk ss: macro clock pins 47.5 ps ahead of the registers' mean

The register counts include the 24 spare flops on ``clk`` and the 2 on
``pclk``. The spread of the clock gates is that of their places in the
tree, as in R8. The macro clock pins stay early by 47.5 ps at SS and 45.4 ps
at FF, close to the 50 ps that the specification keeps (section Early macro
clock). T2 had 45.9 and 40.2 ps, and R8 46.1 and 41.0 ps. R9's registers
see 12.8 ps more mean insertion at SS than T2's (327.5 against 314.7 ps)
and 7.5 ps more skew (35.8 against 28.3 ps). R8 had 315.5 ps and 33.1 ps.

Spare cells
-----------

The spare stage's lines on R9::

  spares: q0 on clk at (6.48, 5.40) to (10.80, 7.29) in 7 rows, flops 6, gates 29, buffers 4, ties 7, 5.2 um2
  spares: q1 on clk at (82.08, 8.10) to (86.40, 9.99) in 7 rows, flops 6, gates 29, buffers 4, ties 7, 5.2 um2
  spares: q2 on clk at (4.32, 170.10) to (8.64, 171.99) in 7 rows, flops 6, gates 29, buffers 4, ties 7, 5.2 um2
  spares: q3 on clk at (87.48, 176.04) to (91.80, 177.93) in 7 rows, flops 6, gates 29, buffers 4, ties 7, 5.2 um2
  spares: apb on pclk at (15.12, 5.40) to (19.44, 5.94) in 2 rows, flops 2, gates 8, buffers 1, ties 2, 1.6 um2
  spares: 5 clusters, 197 cells (flops 26, gates 124, buffers 17, ties 30), 22.4 um2, fixed

In R9's final netlist all 197 spares are still there. Each of the 26 spare
flops takes its clock from a leaf net of its own tree (``clknet_leaf_7_clk``
in q0, ``clknet_leaf_8_clk`` in q1, ``clknet_leaf_12_clk``, ``_13_`` and
``_17_`` in q2, ``clknet_leaf_14_clk`` in q3 and ``clknet_leaf_3_pclk`` in
the ``pclk`` cluster), and D, SI and SE from its row's tie net. Each of the
30 tie nets has its own tie cell and only spare pins on it, and no spare
output is connected.

``make sg900`` does not run the floorplan check, so we ran
``scripts/check_floorplan.py`` with the Makefile's settings on R9's spare
and placed DEFs. It passed every item::

  PASS utilization: floorplan with scan flops: cells 5949.6 um2, macros 3370.8 um2, core 17251.1 um2, 54.0% (54.7% with taps), target 54% within 1 point
  INFO utilization placed: cells 6369.7 um2, macros 3370.8 um2, core 17251.1 um2, 56.5% (57.2% with taps)
  PASS scan flops: 6190 SDFH (26 spare), 0 flops without scan
  PASS scan chains: 17 chains, clk 382 to 383 flops, pclk 45; 26 spare flops off the chains, tied low (clk 24, pclk 2)

The spares add exactly their 22.4 um2 to T1's 5,927.2 um2 at the start.
``make sg900-spare-map`` puts each of ECO 1's 37 cells on the nearest free
spare of the same function and clock in R9. All 37 find one, at a median
of 20.5 um and at most 76.0 um from the logic they would join. They take
26 of q0's 39 spares, 8 of the ``pclk`` cluster's 11 and 3 of q2's.

.. image:: sg900-layout.png
   :width: 180

The picture (``make sg900-picture``, generated from R9's final DEF) dots
R9's SLVT cells in red and marks the spare clusters in green, in the four
corners and on the south edge. The SLVT cells gather most densely below
the bottom macro row west of x = 40 um (500 of them, 391 on paths into the
write data or the link's credit count), and in the pin channel between the
two west macros of the top row (162, all but one on paths into the operand
flops).

Against release 1.0
-------------------

Flow figures are the finish stage's, on the flow's extraction. T2's
sign-off figures come from a sign-off run of the layout, timing and logic
groups only, which is not a sign-off (last section).

========================================= ============ ============ ============
figure                                    R8           T2           R9
========================================= ============ ============ ============
``clk`` period                            1.25 ns      1.111 ns     1.111 ns
spare cells                               none         none         197
cells after routing                       44,594       43,797       44,094
starting utilization (floorplan check)    54.0%        53.9% (T1)   54.0%
setup at SS, flow                         +28.0 ps     +42.1 ps     +20.1 ps
hold at FF, flow                          +10.1 ps     +10.0 ps     +10.1 ps
setup at SS, sign-off                     +38.3 ps     +40.0 ps     S13 running
                                          (S9)
hold at FF, sign-off                      +9.8 ps (S9) +9.3 ps      S13 running
power, sign-off workload run              43.9 mW (S9) 50.1 mW      S13 running
SLVT cells                                0%           5.5%         4.5%
SLVT scan flops                           0            65           67
leakage at TT, Liberty estimate           0.026 mW     0.065 mW     0.059 mW
hold buffers                              731          458          690
gcell edges over adjusted capacity        2,400        3,399        2,752
global-route overflow                     none         none         none
router violations                         0            0            0
========================================= ============ ============ ============

T2 starts from T1's floorplan, since both read the same netlist and T2 has
no spares. Its 50.1 mW is close to the 49.4 mW that the specification
estimated before any power run (section Power and IR at the grade).

Two differences traced
----------------------

To compare the stages, we ran T2 again from its scan database with today's
stage scripts, ``SPARES=0`` and 4 threads, into ``build/sg900_trace/t2``.
Every stage line came out as T2's and the final DEF is T2's byte for byte
(SHA-256 b538bab4ec0c), so the spare stage is the only difference between
the two layouts, and T2's stage databases are back. The scripts and logs
below are in ``build/sg900_trace``.

The spare flops are not the cause as clock sinks. We took the clock pins of
R9's 26 spare flops off their nets in a copy of R9's placed database and ran
the clock tree stage on it. The tree came out as R9's, or longer (latency
295.4 to 328.3 ps against R9's 292.3 to 319.9 ps), and the input ports
missed hold by more (below). Both differences come from where global
placement put the logic around the fixed spare clusters.

Setup on the LRB's drain
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS of the paths from ``u_lrb.newest``, in ps. The
stage databases are timed with their stage's parasitics. The column before
the global-route repair comes from running the first half of
``flow/global_route.tcl`` again on copies of the repair databases, which
gives the stage lines exactly (-80.8 and -85.5 ps).

================================== ========= ========= ========= =========
stage                              T2, to    R9, to    T2, to    R9, to
                                   ``owed``  ``owed``  write     write
                                                       data      data
================================== ========= ========= ========= =========
clock tree, placement estimate     +4.3      +3.8      -33.4     -26.1
repair, placement estimate         +46.7     +68.2     +54.0     +58.1
global routes, before the repair   +20.3     +43.8     -60.0     -14.6
global routes, after the repair    +58.8     +8.7      +34.2     +18.8
final, extracted                   +68.3     +20.1     +58.7     +36.7
================================== ========= ========= ========= =========

R9 reached the global routes with more slack than T2 on both classes. It
lost them in the setup repair on the global routes, which sizes every cell
of the layout together, for slack and for area::

  [INFO RSZ-0051] Resized 5071 instances: 656 up, 0 up match, 504 down, 3911 VT
  [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

Its table ends on the credit count in R9 (``3r ... 7.939 ... u_link.owed\[1\]$_DFF_P_/D``,
``final ... 8.750``) and at +26.6 ps on ``u_lrb.arrival_upper[28]`` in T2.
Timed on the same global routes, R9's final worst path
(``u_lrb.newest[9]`` to ``u_link.owed[1]``) went from +93.9 ps before that
repair to +8.7 ps after it. Its required time stayed at 1,363.7 ps and its
arrival grew by 85.2 ps, because the repair made eight of its cells smaller
or slower:

======================== ========================== =========================
cell                     before                     after
======================== ========================== =========================
``u_lrb.newest[9]``      SDFHx4 LVT, 67.0 ps        SDFHx2 SLVT, 68.4 ps
``rebuffer1046``         INVx5 SLVT, 24.2 ps        INVx4 SLVT, 31.6 ps
``_38282_``              NOR2x1 LVT, 20.2 ps        NOR2x1 RVT, 29.3 ps
``_38285_``              AND2x4 SLVT, 25.5 ps       AND2x2 SLVT, 30.9 ps
``_38700_``              AO221x1 LVT, 35.3 ps       AO221x1 RVT, 48.0 ps
``_54961_``              OAI21x1 LVT, 14.5 ps       OAI21x1 RVT, 20.3 ps
``_67573_`` (CON and SN) FAx1 LVT, 60.4 ps          FAx1 RVT, 83.8 ps
``_67574_``              OA33x2 LVT, 47.7 ps        OA33x2 RVT, 65.4 ps
======================== ========================== =========================

Detailed routing then gave the path back 11.4 ps. In T2 the same repair
left +58.8 ps on the paths from the drain pointer into the credit count.
Read back from T2's global-route database, T2's WNS is +11.3 ps against its
stage line's +19.5 ps, so T2's figures in that row may be a few ps off
(R9's database reads back its stage line's +8.7 ps).

The clocks do not explain the class. R9's drain registers are clocked
13.0 ps later than T2's at SS (353.3 against 340.3 ps on the worst paths),
but the credit count's registers are 17.9 ps later too (305.7 against
287.8 ps), which leaves R9 4.9 ps ahead on the clocks. The difference lies
in the logic, 993.4 ps in R9 against 938.6 ps in T2. Nor is it distance,
since the worst path's two registers lie 6.2 um apart in R9 and 11.9 um
apart in T2. The 22 ps between the two layouts is thus where this
whole-layout sizing stopped. Its margin is 0, and nothing in the flow
decides how far above 0 it stops. We did not look into why it stopped at
+8.8 ps in R9 and +26.6 ps in T2.

Input-port hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

With T2's stage databases, ``scripts/hold_classes.py`` gives T2's
input-port buffers a stage too:

=============================== ======= =======
input-port hold buffers         T2      R9
=============================== ======= =======
repair after the clock tree     338     454
global routes                   47      42
after detailed routing          5       148
total                           390     644
=============================== ======= =======

On the clock tree databases (``scripts/hold_paths.tcl``, placement
estimate, FF), 292 input-port ends of T2 miss the 10 ps margin by 3,691 ps
in all, and 274 ends of R9 by 4,523 ps. The extra shortfall comes from three
clock gates whose registers capture inputs. Skew is the capture clock less
the budget's reference pin, as a median over the ends that miss:

====================================== ============ ============== ============
clock gate of the capture registers    ends, T2/R9  shortfall, ps  skew, ps
====================================== ============ ============== ============
``u_write.g_port[1].u_capture_gate``   73 / 85      1,132 / 1,867  15.4 / 23.8
``u_issue.u_skid_gate``                49 / 60      449 / 883      15.2 / 26.6
``u_pending.u_gate``                   15 / 16      380 / 526      23.1 / 29.6
``u_write.g_port[0].u_capture_gate``   75 / 53      1,330 / 895    28.0 / 19.2
====================================== ============ ============== ============

The capture registers we looked at sit within a few um of the same place in
both layouts, next to their pins. The tree does not. In R9 the first three
gates hang one or two buffers deeper in the ungated trunk. The clock path
at FF to ``u_issue.skid_slot[25]`` reads, in R9::

  clk 9.2, clkbuf_0_clk 28.9, clkbuf_leaf_0_clk 62.8, clkbuf_leaf_1_clk 83.7,
  clkbuf_leaf_3_clk 103.8, clkbuf_leaf_4_clk 135.4, u_issue.u_skid_gate GCLK 165.3, ... CLK 203.8

and in T2::

  clk 9.2, clkbuf_0_clk 28.9, clkbuf_leaf_0_clk 61.4, clkbuf_leaf_1_clk 87.2,
  clkbuf_leaf_2_clk 115.7, u_issue.u_skid_gate GCLK 140.6, ... CLK 184.2

The write port 1 capture gate has six trunk buffers ahead of it in R9 and
four in T2 (its output at 152.0 against 130.1 ps), and the pending table's
gate ``u_table_gate`` four against three (127.1 against 106.0 ps). Their
registers arrive 15 to 20 ps later than in T2, while the reference pin moved
only 8.6 ps (177.4 against 168.8 ps at FF). Write port 0's gate went the
other way. The clock tree stage's own lines show the same tree shape:

============================== ================ ================
``clk`` tree at the clock tree T2               R9
stage
============================== ================ ================
clock buffers                  532              446
leaf buffers                   448              387
path depth                     7 to 9           7 to 10
latency                        280.2 to 307.8   292.3 to 319.9
largest slew at a register     34.0 ps          43.0 ps
============================== ================ ================

Without the spare flops' clocks on R9's placement, the skid gate hangs six
buffers deep and 303 input-port ends miss by 4,729 ps, so the tree builder
makes this choice from the placement of the logic.

After detailed routing R9's repair found 188 ends under the margin (T2 18)
and added 151 buffers, 119 of them at these gates (43 at write port 1, 41
at the skid gate, 35 at write port 0). On the skid branch the routed clock
came out 4.3 ps later against the reference pin than the global-route
estimate had it, against 1.5 ps earlier in T2, and on write port 0 1.7 ps
later against 1.8 ps earlier. The 43 buffers at write port 1, where the
shift was 0.8 ps in both layouts, are not explained by this, and we did not
trace why the tree builder hung these gates deeper on R9's placement.

What failed or went unchecked
-----------------------------

* The hand-off views of R9 first stopped in the constraint recorder,
  which refused the block's clock file that the grade's constraints read
  from the folder above theirs::

    views_sdc: constraints/vireo_fprf_clocks.sdc is neither a constraint file of the mode nor the port budget helper

  Once the recorder learnt to accept that file (commit d53d917), the views
  were written from the same database.
* T2's finish stage first stopped in the filler step, which found no
  filler for the rows' SLVT cells, because the filler list held LVT and RVT
  fillers only. With the fillers of each threshold voltage it ran again
  from T2's routed database.
* The first sites of the spare clusters lay in the column of the operand
  registers and cost the operand paths slack at placement, so the clusters
  moved to the corners of the core. No report of that placement is kept.
* Repair first split the spares' tie nets, giving tied pins tie cells of
  their own around the clusters. The spare stage now marks the tie nets
  don't-touch, and R9's 30 tie nets are whole.
* T2 was not signed off. Its sign-off run took the groups size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power,
  ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions and goals. It passed 21 of them, antenna was not
  applicable, and goals failed only because the bench figures were not part
  of the run. The lock, design, bench, coverage, mutants, gatesim, frozen,
  rebuilt, levels, faults and record groups did not run.
* R9 has no sign-off figure yet. S13 was running and was not looked at.
  R9's power, IR, DRC and LVS are therefore unmeasured here, and its
  leakage is the Liberty estimate above, not a power run.
* T2's class figures, SLVT classes and hold buffers come from a database
  read back from its final DEF, because its own was overwritten. That
  database gives the flow's +42.1 and +10.0 ps, but T2's hold buffers have
  no stage there (the rerun in section Two differences traced gives its
  input-port buffers one).
* Two causes stay open: why the tree builder hangs three input-capture
  clock gates deeper on R9's placement, and why the setup repair on the
  global routes stopped at +8.8 ps in R9 and at +26.6 ps in T2. The 43
  route-stage hold buffers at write port 1 were not explained either.
* The floorplan check file in ``build/sg900`` is still T1's, because
  ``make sg900`` does not run the check. R9's figures above come from the
  check run by hand.

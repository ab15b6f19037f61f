T3 and F1: ECO 1 in metal only on the grade's spares
====================================================

The 900 MHz grade carries spare cells for metal-only ECOs (specification,
section Spare cells), but no metal fix had been laid out on them, so
design review row V8 stayed open for timing. T3 and F1 measure one. T3 is a
base for the fix: release 1.0's RTL laid out like the grade, spares
included. F1 is ECO 1's change made on T3's routed database in metal only.
Both are built by the scripts of commit bc39abc, in
``build/sg900_metal``::

  make sg900-metal THREADS=4

which runs ``sg900-metal-base`` (T3), ``sg900-metal-release-synth`` (release
1.1's RTL synthesized at the grade, in a folder of its own) and
``sg900-metal-fix`` (F1) in turn. A second run of the same target from an
empty folder (``SG900_METAL=build/sg900_metal/rerun``) gave both
synthesized netlists and the final DEFs of T3 and F1 byte for byte.

The base T3
-----------

T3 runs the grade's stage scripts and settings (1.111 ns constraints in
``constraints/sg900``, LVT, RVT and SLVT, spares on) on ``rtl/rtl.f``. Its
design file is release 1.0's, edited and checked as the grade edits
release 1.1's. The synthesized netlist (SHA-256 5fd2ff0511d2) has 37,231
cells against 37,458 for release 1.1 at the grade, which is R9's netlist
byte for byte (f4e6a392135a). The scan stage swapped 6,156 registers (R9:
6,164), and the spare stage placed the same five clusters as in R9::

  spares: 5 clusters, 197 cells (flops 26, gates 124, buffers 17, ties 30), 22.4 um2, fixed
  finish: extracted: cells 43947, buffers 4478, utilization 58.3%, setup WNS 7.8 ps TNS 0.0 ps at SS, hold WNS 10.0 ps TNS 0.0 ps at FF

The router left no violations, and the final DEF is db01c9089915. T3 closes
with 12 ps less setup slack than R9 (+20.1 ps), on its own placement.

The patch on the spares
-----------------------

``scripts/eco_cones.py`` compares T3's synthesized netlist with release
1.1's at the grade, as for E1, and finds the same change: 8 new registers
and 6 changed endpoints (``u_link.dropped_transfer``,
``u_pending.load_lost``, the enables of ``u_table_gate`` and
``u_pending.u_gate``, ``apb_prdata[8]`` and ``[9]``). On T3's nets the
patch is 28 gates and the 8 registers, with 16 nets of T3 reused and 9
gates of T3 left dead. ``scripts/spare_patch.py`` then rewrites the patch
onto the functions that the spares have, by truth table:

* OA22 becomes an OA33 with A3 and B3 left on the tie.
* AND3 becomes an AND4 whose A and B pins share one input.
* AND5 becomes an AND2 that drives one input of an AND4.

``flow/eco1_spares.tcl`` lays the patch out on T3's routed database. Each
patch cell takes a free spare of its function, and each register a spare
flop of its clock, which is already on a leaf of its tree. The two inputs
that release 1.0 never read (``apb_pwdata[9]`` and ``[10]``) take a spare
buffer each. The tie nets keep their don't-touch mark except while a pin
leaves them. The nearest spare of each function alone sends a cone from one
cluster to another and back, so the stage then moves or swaps cells among
spares of their function while that shortens the sum of the straight
distances to what each pin connects to (6,755 um down to 5,413 um).

The 9 dead gates stay in place. Eight of them have their outputs taken off
their nets. Two of those had inputs driven by another dead gate, and these
inputs were moved onto a live net that the same gate already reads (A1 and
B1 of ``_67982_`` to ``net406``, A1 and B1 of ``_67981_`` to ``net8296``).
The AND5 ``_44493_`` keeps its output, because its only load, the dead
inverter ``_44494_``, has no other input. The stage fails when any input is
left without a driver, and reports none.

The 6 new ``clk`` registers join chains 0, 1, 3, 4, 5 and 8 and the two
``pclk`` registers the ``pclk`` chain, by moving SI and SE off the tie onto
the neighbours' link and scan-enable nets. The chains come to 382 or 383
flops on ``clk`` and 45 on ``pclk``, and the new links are up to 213 um
longer than the ones they replace, because the chains kept within one
flop of each other run far from the corner clusters. Two links missed the
flow's 10 ps hold margin on the global routes (+0.2 and +5.5 ps), and each
took a spare buffer of its own cluster in series.

Then the changed nets are routed again incrementally: 100 nets with changed
pins, 8 nets removed with their wires, no global-route overflow and no
router violation. The stage compares every instance's name, master, place,
orientation and status with T3 before and after routing, and stops on any
difference::

  routed: instances 262038 against 262038 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned
  routed: 0 inputs without a driver (0 in the base)

The COMPONENTS section of F1's DEF (26768db44bb3) is T3's byte for byte.
``make sg900-metal-fix-selftest`` spoils the layout on purpose at that
point, once by moving an unused spare by its own width and once by leaving
the first scan-in buffer's input open, and the stage stopped both times::

  eco1 spares: FAIL self-test: base layers changed or inputs left floating: {spare_q3_buf0 (90936 177390 MX LOCKED to 91206 177390 MX LOCKED)}
  eco1 spares: FAIL self-test: base layers changed or inputs left floating: scan_in_0_buffer/A

Timing
------

The stage's own extraction, setup at SS and hold at FF:

========= =============================== ===============================
mode      T3                              F1
========= =============================== ===============================
func      +7.8 / +10.2 ps                 -279.0 ps (TNS -691.1) / +8.5 ps
shift     +646.6 / +10.2 ps               +614.3 / +8.5 ps
capture   +7.8 / +10.2 ps                 -279.0 ps (TNS -691.1) / +8.5 ps
========= =============================== ===============================

Setup fails at seven ends. Four are the patch's own endpoints. The enable of
``u_table_gate`` goes from +134.8 ps in T3 to -279.0 ps, ``load_lost``
from +215.9 to -233.2, the enable of ``u_pending.u_gate`` from +249.1 to
-58.1 and ``dropped_transfer`` from +193.4 to -19.0 ps. The other three are
paths of T3 that run through a reused net: ``_36374_`` now also reaches a
spare in a corner, so its INVx2 drives 37.8 fF with a 223 ps slew, and
``u_bist.state[0]`` misses by 64.5 ps, ``u_bist.refused`` by 35.8 ps and
``u_lrb.stored_upper[17]`` by 1.5 ps. The worst path::

  Startpoint: spare_q0_flop2 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_table_gate.u_icg (rising clock gating-check end-point clocked by clk)
  Fanout    Cap   Slew  Delay   Time   Description
                        332.3  332.3   clock network delay (propagated)
       2   37.8  488.0  237.6  569.9 ^ spare_q0_flop2/QN (SDFHx1_ASAP7_75t_L)
       2    1.8  111.5  157.2  727.1 v spare_q2_inv0/Y (INVx1_ASAP7_75t_R)
       3   53.1  826.2  385.9 1113.0 ^ spare_q2_nand2_0/Y (NAND2x1_ASAP7_75t_R)
       1    0.6   41.7  224.9 1337.8 ^ spare_q0_and4_0/Y (AND4x1_ASAP7_75t_R)
       1   18.9  213.5  105.7 1443.5 v spare_q0_inv3/Y (INVx1_ASAP7_75t_R)
                 218.3   18.6 1462.1 v u_table_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                        159.9 1270.9   clock network delay (propagated)
                       -279.0   slack (VIOLATED)

The clock-gate enables and the pending and link logic that the patch
changes lie on the west edge between y = 65 and 135 um, and the clusters
lie at y = 6 and 171 um. The clear pulse of ``clear_sync[1]`` and
``clear_seen[1]`` feeds three of the cones, so whichever cluster holds it,
one of them crosses the die. Each crossing is 60 to 165 um of wire driven
by an x1 RVT gate or the LVT spare flop, with slews of 490 to 830 ps at SS.
The spare flop's clock also arrives 172 ps after the clock gate's, which a
register-to-gate path pays in full.

The fix's cells, from the stage's report (distance from the mean place of
what each cell connects to, with its neighbours on their spares; layers of
every net on the spare's pins, whole reused nets of T3 included; worst
slack through the spare in the functional mode):

=======================================================  =====================  =============  ========  ==========  =========
patch cell                                               spare                  distance (um)  layers    setup (ps)  hold (ps)
=======================================================  =====================  =============  ========  ==========  =========
AO32, apb_prdata[8]                                      ``spare_q0_ao32_0``    20.4           M1 to M6  5621.3      77.7
AO221, apb_prdata[9]                                     ``spare_apb_ao221_0``  15.0           M1 to M5  5625.5      90.7
OA22 as OA33, pending gate                               ``spare_q2_oa33_0``    33.2           M1 to M7  528.3       163.1
AND2, table gate                                         ``spare_q0_and2_3``    77.5           M1 to M7  255.3       254.9
INV, clear_seen[1], load_lost, pending gate, table gate  ``spare_q2_inv0``      55.2           M1 to M7  -279.0      139.1
NAND2, load_lost, pending gate, table gate               ``spare_q2_nand2_0``   41.9           M1 to M7  -279.0      233.0
AND4, pending gate                                       ``spare_q2_and4_0``    53.2           M1 to M7  -58.1       163.1
INV, pending gate                                        ``spare_q2_inv3``      21.0           M1 to M7  -58.1       163.1
AND5 (first half), table gate                            ``spare_q0_and2_2``    63.4           M1 to M7  -256.9      301.7
AND5 (second half), table gate                           ``spare_q0_and4_0``    87.4           M1 to M7  -279.0      241.1
INV, table gate                                          ``spare_q0_inv3``      52.1           M1 to M7  -279.0      241.1
INV, clear request                                       ``spare_q0_inv4``      3.7            M1 to M5  5580.9      58.5
INV, clear request                                       ``spare_q0_inv5``      3.4            M1 to M4  5703.8      45.3
AND4, clear request                                      ``spare_q0_and4_1``    6.2            M1 to M5  5580.9      40.8
INV, clear request                                       ``spare_apb_inv0``     4.1            M1 to M4  5690.9      49.5
AND4, clear request                                      ``spare_apb_and4_1``   2.7            M1 to M4  5586.1      14.5
AND4, clear request                                      ``spare_apb_and4_0``   6.5            M1 to M4  5580.9      12.1
INV, clear_meta[0]                                       ``spare_q0_inv2``      2.5            M1 to M4  988.2       -
INV, clear_meta[1]                                       ``spare_q0_inv0``      3.9            M1 to M4  980.4       -
INV, clear_seen[0], dropped_transfer                     ``spare_q0_inv6``      0.3            M1 to M6  227.1       51.9
INV, clear_sync[0]                                       ``spare_q0_inv10``     0.8            M1 to M4  958.2       25.1
INV, clear_sync[1]                                       ``spare_q0_inv7``      1.1            M1 to M4  925.8       38.3
AOI21, dropped_transfer                                  ``spare_q0_aoi21_0``   47.1           M1 to M7  227.1       250.4
AO221, dropped_transfer                                  ``spare_q2_ao221_1``   111.6          M1 to M7  -19.0       143.5
OR2, dropped_transfer                                    ``spare_q2_or2_0``     8.7            M1 to M7  -2.1        100.6
AND3 as AND4, dropped_transfer                           ``spare_q2_and4_1``    13.3           M1 to M7  -2.1        101.0
INV, dropped_transfer                                    ``spare_q2_inv5``      1.7            M1 to M3  -2.1        101.0
AO32, dropped_transfer                                   ``spare_q2_ao32_0``    29.9           M1 to M7  -19.0       100.6
AO32, load_lost                                          ``spare_q3_ao32_0``    152.9          M1 to M7  -233.2      203.2
``clear_meta[0]`` (flop, clk)                            ``spare_q0_flop5``     0.6            M1 to M5  988.2       8.5
``clear_meta[1]`` (flop, clk)                            ``spare_q0_flop3``     0.6            M1 to M7  980.4       20.5
``clear_seen[0]`` (flop, clk)                            ``spare_q0_flop4``     1.0            M1 to M7  227.1       39.7
``clear_seen[1]`` (flop, clk)                            ``spare_q2_flop5``     1.1            M1 to M7  79.9        16.8
``clear_sync[0]`` (flop, clk)                            ``spare_q0_flop0``     1.3            M1 to M6  227.1       15.4
``clear_sync[1]`` (flop, clk)                            ``spare_q0_flop2``     82.9           M1 to M7  -279.0      38.3
``u_apb.status_clear_request[0]`` (flop, pclk)           ``spare_apb_flop0``    3.5            M1 to M4  988.2       14.5
``u_apb.status_clear_request[1]`` (flop, pclk)           ``spare_apb_flop1``    3.4            M1 to M4  980.4       12.1
buffer of ``apb_pwdata[9]``                              ``spare_q0_buf1``      13.4           M1 to M5  5811.3      14.5
buffer of ``apb_pwdata[10]``                             ``spare_apb_buf0``     6.1            M1 to M7  5814.9      12.1
=======================================================  =====================  =============  ========  ==========  =========

The two scan-link buffers (``spare_q0_buf0`` and ``spare_q2_buf0``) come on
top. By class, the worst path through the fix in any mode is::

  worst through the fix, clk hold: 8.5 ps in func, through spare_q0_flop5 to u_link.owed[0]$_DFF_P_/SI
  worst through the fix, clk setup: -279.0 ps in func, through spare_q2_inv0 to u_table_gate.u_icg/ENA
  worst through the fix, pclk hold: 12.1 ps in func, through spare_apb_and4_0 to spare_apb_flop1/D
  worst through the fix, pclk setup: 5580.9 ps in func, through spare_q0_inv4 to spare_apb_flop1/D

The same stage with each cell left on its nearest spare
(``make sg900-metal-fix-nearest``, the choice that the spare map makes)
did worse:

================================== ===================== =====================
figure                             nearest spares        F1
================================== ===================== =====================
straight-line wire of the pins     6,755 um              5,413 um
distance, median and largest       10.0 and 152.3 um     6.5 and 152.9 um
func setup at SS, WNS and TNS      -887.1 / -1,586.0 ps  -279.0 / -691.1 ps
func hold at FF                    +10.2 ps              +8.5 ps
``u_table_gate`` enable            -887.1 ps             -279.0 ps
``load_lost``                      -378.3 ps             -233.2 ps
``u_pending.u_gate`` enable        -203.0 ps             -58.1 ps
``dropped_transfer``               +19.3 ps              -19.0 ps
router violations                  0                     0
================================== ===================== =====================

Four other choices were tried on the way and dropped from the stage: taking
the nearest spares again from where the neighbours had landed (-974.8 ps),
and three searches on an estimate of the wire along the paths
(-351.6 to -419.7 ps). None came near closing, so ECO 1's change cannot be
made in metal alone on the grade at 1,111 ps with the spares where they are.
Its logic sits in the middle of the west edge, 60 to 100 um from the
nearest cluster, and all its paths end at clock-gate enables or registers
with a single cycle.

Equivalence
-----------

The equivalence check pairs registers by name, and on F1's netlist as
written it found no pairing for the 8 spare flops that hold the new
registers and ended undecided (exit 2). ``make sg900-metal-equivalence``
therefore runs it on a copy of the netlist in which those 8 spare
instances carry the names of the registers they hold, against release
1.1's RTL with the hints of its synthesis at the grade::

  Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ... control_rule: off ...; boxes, compared at their pins alone: 12

``make sg900-metal-equivalence-selftest`` found both mutants different
(exit 1): the block's own self-test, which turns the netlist's first AND2
(``_37511_``, not in the fix) into an OR2, and the first spare AND2 that
the fix took (``spare_q0_and2_3``) turned into an OR2.

Not done or not checked
-----------------------

* F1 misses setup by 279 ps, so the spares cannot take ECO 1's change. The stage makes no
  timing repair, and no spare-aware repair (spare buffers on the long
  crossings, or the dead gates reused) was tried.
* No sign-off run was made on T3 or F1, so DRC rests on the router's own
  check, and LVS, antennas, crosstalk, IR drop and power were not run. No
  GDS was written.
* The bench, the scan flush and the four-state reset were not run on F1's
  netlist. The chain order changed in seven chains, which changes the
  tester's patterns.
* The router also rewired 89 nets that the fix did not touch, two clock
  nets among them (``clknet_leaf_0_clk`` and ``clknet_0__07088_``), so 150
  nets differ from T3's DEF in all. The slack figures come from the flow's
  extraction only.
* The dead gates still switch with their live inputs, so they still draw
  some power.
* The equivalence holds for the renamed copy, with scan held off and the
  clock and reset glitch rule off, as in the block's own check.
* The spare choice is a search on wire length, not on timing, and no
  bound on what the best choice could reach was computed.

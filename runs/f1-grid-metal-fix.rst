T4 and F2: ECO 1 in metal only on the grid spares
==================================================

The grade's spare cells now stand on a grid of 24 clusters at a pitch of
about 30 um (specification, section Spare cells), in place of R9's five
corner clusters, on which ECO 1's change made in metal alone missed setup
at SS by 279 ps (run record "T3 and F1: ECO 1 in metal only on the grade's
spares"). The test of the grid is that same fix made again on it. T4 is
the base, release 1.0's RTL laid out with the grade's flow and the grid
spares, as T3 was with the corner clusters. F2 is ECO 1's change made on
T4's routed database in metal only. Both are built in
``build/sg900_metal_grid`` by::

  make sg900-metal SG900_METAL=build/sg900_metal_grid THREADS=4

which runs ``sg900-metal-base`` (T4), ``sg900-metal-release-synth`` and
``sg900-metal-fix`` (F2) in turn. A second run of the same target from an
empty folder (``SG900_METAL=build/sg900_metal_grid/rerun``) gave both
synthesized netlists, the final DEFs of T4 and F2 and F2's netlist byte
for byte. F2 meets setup at SS and hold at FF in every mode, with no cell
of T4 added, moved or resized.

The base T4
-----------

T4 runs the same stages and settings as T3, with the grid spares. Its
synthesized netlist is T3's byte for byte (5fd2ff0511d2), and so is the
synthesis of release 1.1 at the grade that the patch is taken against
(f4e6a392135a). The scan stage swapped 6,156 registers, as in T3::

  spares: 24 clusters, 887 cells (flops 48, gates 629, buffers 93, ties 117), 86.4 um2, fixed
  finish: extracted: cells 44684, buffers 4578, utilization 58.5%, setup WNS 37.7 ps TNS 0.0 ps at SS, hold WNS 10.3 ps TNS 0.0 ps at FF

The router left no violations, and the final DEF is 7e0ce2296e6a. T4 closes
with 30 ps more setup slack than T3 (+7.8 ps) on its own placement. Its
worst path runs from ``u_lrb.accepted`` into a macro's write data, outside
any logic that ECO 1 changes.

The patch on the spares
-----------------------

``scripts/eco_cones.py`` finds the same change as for F1: 8 new registers
and 6 changed endpoints, 28 gates on T4's nets with 16 nets of T4 reused,
and 8 gates of T4 left dead. ``scripts/spare_patch.py`` rewrites it onto
the spares' functions as before (OA22 as an OA33, AND3 as an AND4, AND5 as
an AND2 into an AND4). It reads the functions from the DEF with the drive
stripped, so the x2 and x4 inverters and buffers count as spares of their
function and the script needed no change. No patch cell computes an XOR, so
the XOR2 spares stay free.

``flow/eco1_spares.tcl`` takes the spares as for F1 (nearest spare of each
function, then moves and swaps while they shorten the straight wire to
what each pin connects to) with two additions that the grid needs.

* A register fed from another clock, directly or through one inverter of
  the patch, is a synchronizer's first stage, and it and the register that
  it feeds take both flops of one cluster, which sit side by side. The
  search moves such a pair as one. Without this rule the stage put
  ``clear_meta[0]`` and ``clear_sync[0]`` 75.2 um apart and
  ``clear_meta[1]`` and ``clear_sync[1]`` 56.1 um apart, because each flop
  went toward its own loads, while the layout's setup and hold came out
  within 0.2 ps of F2's.
* The wire search can't tell INVx1 from INVx4, or BUFx2 from BUFx4. An
  inverter or buffer whose output net runs further than 15 um (half the
  cluster pitch) takes the strongest free spare of its function in its own
  cluster, and any other the weakest. That gave INVx4 to the enable of
  ``u_pending.u_gate`` (38.2 um) and to the pclk-to-clk crossing into
  ``clear_meta[1]`` (76.7 um), BUFx4 to the two ``apb_pwdata`` inputs, and
  INVx1 to the other ten inverters.

The stage also writes the worst setup and hold paths through the fix, and
the layout's worst setup path, beside its report.

The 6 new ``clk`` registers join chains 0, 1, 2, 4, 5 and 9, and the two
``pclk`` registers chain 16. The chains come to 382 or 383 flops on ``clk``
and 45 on ``pclk``. The stage keeps the chains within one flop of each
other, so two links run far: ``clear_sync[1]`` joins chain 2 with a link
200.0 um longer than the one it replaces, and ``clear_meta[1]`` chain 9
with one 204.4 um longer. Every link met the flow's hold margin on the
global routes, so no link buffer was taken.

The changed nets were routed again incrementally: 108 nets with changed
pins, 7 nets removed with their wires, no global-route overflow and no
router violation. The router also rewired 110 nets whose pins did not
change, none of them a clock net, so 225 nets differ from T4's DEF. The
COMPONENTS section of F2's DEF (389c22e1fb19) is T4's byte for byte::

  routed: instances 261530 against 261530 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned
  routed: 0 inputs without a driver (0 in the base)

``make sg900-metal-fix-selftest SG900_METAL=build/sg900_metal_grid``
moves an unused spare of the north-east cluster by its own width, and then
leaves the first scan-in buffer's input open, and the stage stopped both
times::

  eco1 spares: FAIL self-test: base layers changed or inputs left floating: {spare_g22_buf0 (89370 182250 MX LOCKED to 89640 182250 MX LOCKED)}
  eco1 spares: FAIL self-test: base layers changed or inputs left floating: scan_in_0_buffer/A

Timing
------

The stage's own extraction, setup at SS and hold at FF, with T3 and F1 on
the corner clusters:

========= ================== ================================ ================== ==================
mode      T3                 F1                               T4                 F2
========= ================== ================================ ================== ==================
func      +7.8 / +10.2 ps    -279.0 (TNS -691.1) / +8.5 ps    +37.7 / +7.0 ps    +37.6 / +7.5 ps
shift     +646.6 / +10.2 ps  +614.3 / +8.5 ps                 +599.7 / +7.0 ps   +601.5 / +7.5 ps
capture   +7.8 / +10.2 ps    -279.0 (TNS -691.1) / +8.5 ps    +37.7 / +7.0 ps    +37.6 / +7.5 ps
========= ================== ================================ ================== ==================

TNS is zero in every mode of T4 and F2. The worst setup and hold paths of
F2 are T4's own. The stage reads T4's hold at +7.0 ps, where the flow's
finish stage read +10.3 ps on its own extraction. The endpoints that the
patch moves, in the functional mode:

============================ ============ ============ ============ ============
endpoint, setup at SS        T3           F1           T4           F2
============================ ============ ============ ============ ============
``u_table_gate`` enable      +134.8 ps    -279.0 ps    +158.9 ps    +139.1 ps
``u_pending.load_lost``      +215.9 ps    -233.2 ps    +255.5 ps    +189.6 ps
``u_pending.u_gate`` enable  +249.1 ps    -58.1 ps     +303.9 ps    +217.7 ps
``u_link.dropped_transfer``  +193.4 ps    -19.0 ps     +149.7 ps    +88.9 ps
============================ ============ ============ ============ ============

By class, the worst path through the fix in any mode::

  worst through the fix, clk hold: 16.1 ps in func, through spare_g09_flop1 to u_write.g_port[0].hold[54]$_DFF_P_/SI
  worst through the fix, clk setup: 88.9 ps in func, through spare_g13_or2_0 to u_link.dropped_transfer$_DFF_P_/D
  worst through the fix, pclk hold: 15.6 ps in func, through spare_apb_flop1 to spare_apb_flop1/SI
  worst through the fix, pclk setup: 5521.9 ps in func, through spare_g00_inv1 to spare_apb_flop0/D

The worst setup path through the fix starts at an L2 input port and ends
at the link's new flag, through four spares of cluster g13::

  Startpoint: l2_h1_valid (input port clocked by clk)
  Endpoint: u_link.dropped_transfer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
  Fanout    Cap   Slew  Delay   Time   Description
                        556.0  903.2 ^ input external delay
       1    6.4   52.6   23.5  926.7 ^ l2_h1_valid (in)
       3   16.5  133.8   89.3 1016.0 ^ rebuffer511/Y (BUFx2_ASAP7_75t_R)
       3    1.9   24.5   74.2 1090.2 ^ spare_g13_or2_0/Y (OR2x2_ASAP7_75t_R)
       1    0.7   24.7   52.7 1142.9 ^ spare_g13_and4_0/Y (AND4x1_ASAP7_75t_R)
       1    0.9   15.5   16.3 1159.2 v spare_g13_inv0/Y (INVx1_ASAP7_75t_R)
       1    7.8   94.2   89.8 1249.0 v spare_g13_ao32_0/Y (AO32x1_ASAP7_75t_R)
                 94.6    3.4 1252.4 v u_link.dropped_transfer$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             1341.3   data required time
                               88.9   slack (MET)

The grid removed F1's cause. The cones of both clock-gate enables and of
``load_lost`` now sit in cluster g11 at (11.3, 95.3) um, beside the west-edge
logic, and the inverters that drive the two enables run 11.1 and 38.2 um
of wire to their gates. On the worst path above the slowest spare, the
AO32, drives 7.8 fF with a 94 ps slew at SS, where F1's crossings of the
die slewed 490 to 830 ps. The largest distance of a patch cell from the
place that it wants is 45.8 um (F1: 152.9 um).

The fix's cells, from the stage's report (distance from the mean place of
what each cell connects to, with its neighbours on their spares; distance
in F1 for comparison; layers of every net on the spare's pins; worst slack
through the spare in the functional mode):

==================================================  =====================  =====  ===========  ===========  ========  ======  ======
patch cell                                          spare                  drive  distance     F1 (um)      layers    setup   hold
                                                                                  (um)                                (ps)    (ps)
==================================================  =====================  =====  ===========  ===========  ========  ======  ======
AO32, apb_prdata[8]                                 ``spare_g00_ao32_0``          8.2          20.4         M1 to M5  5680.3  61.1
AO221, apb_prdata[9]                                ``spare_apb_ao221_0``         1.8          15.0         M1 to M7  5694.2  72.1
OA22 as OA33, pending gate                          ``spare_g11_oa33_0``          34.0         33.2         M1 to M7  574.5   151.1
AND2, table gate                                    ``spare_g11_and2_0``          15.5         77.5         M1 to M7  492.2   155.1
INV, clear_seen[1], load_lost, both gates           ``spare_g11_inv1``     x1     11.5         55.2         M1 to M7  550.6   55.3
NAND2, load_lost, both gates                        ``spare_g11_nand2_0``         1.2          41.9         M1 to M7  550.6   65.4
AND4, pending gate                                  ``spare_g11_and4_1``          5.9          53.2         M1 to M7  217.7   113.8
INV, pending gate                                   ``spare_g11_invx4_0``  x4     17.6         21.0         M1 to M7  217.7   113.8
AND5 (first half), table gate                       ``spare_g11_and2_1``          7.5          63.4         M1 to M7  139.1   251.3
AND5 (second half), table gate                      ``spare_g11_and4_0``          11.7         87.4         M1 to M6  139.1   155.1
INV, table gate                                     ``spare_g11_inv0``     x1     7.2          52.1         M1 to M5  139.1   155.1
INV, clear request                                  ``spare_g00_inv1``     x1     10.9         3.7          M1 to M4  5521.9  76.4
INV, clear request                                  ``spare_g00_inv2``     x1     13.4         3.4          M1 to M4  5650.2  62.1
AND4, clear request                                 ``spare_g00_and4_0``          12.9         6.2          M1 to M6  5521.9  54.2
INV, clear request                                  ``spare_g02_inv0``     x1     2.5          4.1          M1 to M3  5661.6  55.2
AND4, clear request                                 ``spare_g02_and4_0``          10.5         2.7          M1 to M5  5521.9  30.6
AND4, clear request                                 ``spare_g02_and4_1``          10.2         6.5          M1 to M5  5527.9  28.8
INV, clear_meta[0]                                  ``spare_g02_inv3``     x1     11.4         2.5          M1 to M4  971.7   none
INV, clear_meta[1]                                  ``spare_g00_invx4_0``  x4     31.7         3.9          M1 to M7  936.4   none
INV, clear_seen[0], dropped_transfer                ``spare_g09_inv0``     x1     30.4         0.3          M1 to M7  525.8   78.6
INV, clear_sync[0]                                  ``spare_g02_inv1``     x1     1.8          0.8          M1 to M4  937.2   33.2
INV, clear_sync[1]                                  ``spare_g07_inv0``     x1     1.5          1.1          M1 to M7  843.5   66.0
AOI21, dropped_transfer                             ``spare_g09_aoi21_0``         5.6          47.1         M1 to M6  525.8   110.8
AO221, dropped_transfer                             ``spare_g09_ao221_0``         14.9         111.6        M1 to M7  103.4   104.2
OR2, dropped_transfer                               ``spare_g13_or2_0``           27.3         8.7          M1 to M7  88.9    66.7
AND3 as AND4, dropped_transfer                      ``spare_g13_and4_0``          4.8          13.3         M1 to M7  88.9    64.0
INV, dropped_transfer                               ``spare_g13_inv0``     x1     1.6          1.7          M1 to M3  88.9    64.0
AO32, dropped_transfer                              ``spare_g13_ao32_0``          11.7         29.9         M1 to M7  88.9    46.1
AO32, load_lost                                     ``spare_g11_ao32_0``          7.2          152.9        M1 to M7  189.6   41.7
``clear_meta[0]`` (flop, clk)                       ``spare_g02_flop0``           2.8          0.6          M1 to M6  971.7   21.1
``clear_meta[1]`` (flop, clk)                       ``spare_g07_flop0``           38.6         0.6          M1 to M7  936.4   61.5
``clear_seen[0]`` (flop, clk)                       ``spare_g09_flop1``           0.9          1.0          M1 to M7  655.5   16.1
``clear_seen[1]`` (flop, clk)                       ``spare_g11_flop1``           1.5          1.1          M1 to M7  661.7   26.7
``clear_sync[0]`` (flop, clk)                       ``spare_g02_flop1``           45.8         1.3          M1 to M7  525.8   25.2
``clear_sync[1]`` (flop, clk)                       ``spare_g07_flop1``           17.5         82.9         M1 to M7  550.6   22.8
``u_apb.status_clear_request[0]`` (flop, pclk)      ``spare_apb_flop0``           26.8         3.5          M1 to M6  971.7   20.9
``u_apb.status_clear_request[1]`` (flop, pclk)      ``spare_apb_flop1``           20.0         3.4          M1 to M7  936.4   15.6
buffer of ``apb_pwdata[9]``                         ``spare_g00_bufx4_0``  x4     16.7         13.4         M1 to M5  5753.8  33.3
buffer of ``apb_pwdata[10]``                        ``spare_g00_bufx4_1``  x4     16.6         6.1          M1 to M7  5759.1  31.8
==================================================  =====================  =====  ===========  ===========  ========  ======  ======

The two inverters into ``clear_meta`` have no hold figure, because the
crossing from ``pclk`` is bounded by a maximum delay alone (constraints of
the grade, APB to core). The spares of the clear request sit farther from
their logic than in F1, whose south-west corner cluster lay beside it, but
their paths keep more than 5.5 ns.

Equivalence
-----------

``make sg900-metal-equivalence SG900_METAL=build/sg900_metal_grid`` runs
the check on the copy of F2's netlist whose 8 spare flops carry the names
of the registers they hold, against release 1.1's RTL with the hints of
its synthesis at the grade, as for F1::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ... control_rule: off ...; boxes, compared at their pins alone: 12

``make sg900-metal-equivalence-selftest SG900_METAL=build/sg900_metal_grid``
found both mutants different (exit 1): the block's own self-test, which
turns the netlist's first AND2 (``_37511_``, not in the fix) into an OR2,
and the first spare AND2 that the fix took (``spare_g11_and2_0``, in the
table gate's cone) turned into an OR2.

Scan flush
----------

``make sg900-metal-scan-flush SG900_METAL=build/sg900_metal_grid`` runs the
block's own scan flush (the chain trace and the flush simulation with the
bench of release 1.1, judged by the same report) on the renamed copy of
F2's netlist. The trace counts a spare flop on a chain as a fault, and in
the copy the 8 spare flops that the fix put on chains carry their
registers' names, which changes no connection. All 17 chains traced and
shifted, the rewired ones among them::

  chain clock length parity  observed  bits  trace  simulation
      0   clk    383      1     383/1   407  pass   pass
      1   clk    383      1     383/1   407  pass   pass
      2   clk    383      1     383/1   407  pass   pass
      4   clk    383      1     383/1   407  pass   pass
      5   clk    383      1     383/1   407  pass   pass
      9   clk    383      1     383/1   407  pass   pass
     16  pclk     45      1      45/1   745  pass   pass
  scan flush: 40 spare flops off the chains, D, SI and SE tied low
  scan flush: PASS
  sg900-metal-scan-flush: chains that the fix rewired, all traced and flushed above: 0 1 2 4 5 9 16

``make sg900-metal-scan-flush-selftest SG900_METAL=build/sg900_metal_grid``
runs the block's self-test on the same copy, with the cut in chain 0, the
lowest-numbered chain that the fix rewired::

  cut link in chain 0: self-test: pass, the check failed as expected (trace [0], simulation [0])
  test enable of u_bist.u_gate.u_icg low: self-test: pass, the check failed as expected (trace none, simulation [0, 1, 4, 5])

Not done or not checked
-----------------------

* No sign-off run was made on T4 or F2, so DRC rests on the router's own
  check, and LVS, antennas, crosstalk, IR drop and power were not run. No
  GDS was written. The slack figures come from the flow's extraction only.
* The bench and the four-state reset runs were not run on F2's netlist.
  The scan flush ran on the renamed copy, not on the netlist as written.
* Seven chains changed order, which changes the tester's patterns, and two
  new links are about 200 um longer than the links they replace.
* The scan self-test cuts the middle flop of chain 0, not one of the links
  that the fix made. Those links are covered only by the flush passing.
* The spare choice is a search on straight wire length, and the drive rule
  a fixed 15 um threshold, not a choice on timing. No bound on the best
  choice was computed.
* No XOR2 spare was used, because ECO 1's patch has no XOR function.
* The 8 dead gates of T4 still switch with their live inputs, so they
  still draw some power.
* The equivalence holds for the renamed copy, with scan held off and the
  clock and reset glitch rule off, as in the block's own check.

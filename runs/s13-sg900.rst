S13: sign-off of the 900 MHz grade on R9
========================================

S13 is ``make sg900-signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
00fdab1. It signs off R9, the grade's layout with spare cells (flow scripts
of commit e74b702, final DEF SHA-256 a44c7486d705), with the hand-off views
of commit d53d917. The target runs the sign-off command with the grade's
configuration and then the block's own checks on R9, and both write into
one log. The command ended::

  SIGNOFF OPEN vireo_fprf_sg900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

The grade is therefore not signed off. Every check of the layout, the
logic, the timing, power and IR passed. The four open checks fail only on
the rotation and resets runs of the locked bench, which are on the grade's
pending list, and ``--record`` wrote the grade's 20 figures into
``runs/signoff.csv``. Of the own checks, the power ratios with their
self-test and the four-state reset's self-test failed in S13 and passed
after a fix (commit 47c6ffb). The self-test of the standalone constraints
check failed too and passed after a fix of its case (see Failed on the
way).

The open checks
---------------

The bench passed 14 of its 16 items. The two failures are the ones that
the run record "Bench failures of the 900 MHz grade" traced, at the same
cycles::

  fail run/test=rotation: BENCH FAIL rotation cycle 6214: group 4745 slot 0 reads f65 before the FMA result taken 7 groups earlier
  fail run/test=resets: BENCH FAIL resets cycle 2909: iss_stall 1, expected 0, after: NOTE cycle 2841: Core reset inside the handshake, before the run

In rotation the bench checks the random group that it presents in m0 of a
core reset against producers left open by the replayed case. In resets it
expects an aborted BIST start, which needs eight ``clk`` periods and the
phase to outlast the 10 ns ``pclk`` period. That never holds at 1.111 ns,
and at the bench's 1.112 ns only in 5 of 40 seeds, not in the default one.
In both runs the block does what the specifications require. Gate-level
simulation fails the same two runs on the synthesized and on the final
netlist, in all four of its variants (three seeds and all ones), and passed
its other 20 items. Coverage and mutation first need every bench run
to pass on the unmutated RTL, so both stopped at rotation and measured
nothing. Each open item carries its reason from the grade's pending list.
With the same RTL at 1.25 ns, S11 measured 100% of lines and branches and
caught 29 of 30 mutants and 20 of 20 in control logic. Neither figure has
been measured at the grade's clock.

The figures
-----------

From the report of S13 (``build/sg900/signoff/report.json``):

=================================== =========================================
figure                              S13 on R9
=================================== =========================================
worst setup slack at SS             +30.2 ps in func and capture
                                    (``u_lrb.newest[9]`` to
                                    ``u_link.owed[3]``), +634.9 ps in shift
worst hold slack at FF              +9.9 ps in every mode (scan link
                                    ``u_pending.table_bits[17]`` to
                                    ``u_pending.table_bits[111]``)
clock skew, port skew, clock slew   38.5 ps, 25.6 ps (limit 55.6 ps), 32.0 ps
power, workload run at TT           49.97 mW, of which macros 34.09 mW
                                    (estimate at 2.82 mW each), clock
                                    2.80 mW and leakage 0.054 mW
static IR drop, planned placement   0.75% (5.23 mV) on VSS, 0.64% (4.45 mV)
                                    on VDD
cells                               44,094 placed, 37,446 synthesized
                                    (37,248 without buffers and ties), 6,164
                                    registers and 197 spare cells
SLVT cells                          1,987 (4.5% of logic cells)
wire length, vias                   568,836 um, 696,761
router violations, DRC markers      0, 0 (deck on 40 of the die's 200
                                    windows)
equivalence                         6,164 registers and 1,752 macro inputs
                                    equal to the synthesized netlist and to
                                    the RTL
hand-off views                      equal to the committed ones (rebuilt)
=================================== =========================================

Worst slack by mode and corner, in ps:

========= ========= ========= ========= ======== ======== ========
mode      setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
========= ========= ========= ========= ======== ======== ========
func      +30.2     +140.4    +197.5    +23.7    +16.1    +9.9
shift     +634.9    +774.0    +848.8    +23.7    +16.1    +9.9
capture   +30.2     +140.4    +197.5    +23.7    +16.1    +9.9
========= ========= ========= ========= ======== ======== ========

The worst setup path at SS lies in the class that also held R9's worst
path in the flow, the LRB's drain pointer into the link's credit count, and
has 10.1 ps more than the flow's +20.1 ps. At TT and FF the worst path is issue capture
(``iss_s1_src1[5]`` into ``u_issue.slot[49]``), and in shift it is the input
of the ``test_bist_start`` synchronizer. The crossings bounded at 1,111 ps
all meet their bound in func and capture at SS. The least slack is
+634.9 ps from ``test_bist_start``, +854.6 ps between the two clocks
(``u_apb.cg_override[2]`` into its synchronizer) and +996.0 ps on the
sticky-bit clear requests.

The power check took the workload at ``+period_ns=1.111``, which runs
``clk`` at 1.112 ns, and reported 49.97 mW against the specification's
estimate of about 49.4 mW. Leakage at TT is 0.054 mW, a little under the
Liberty estimate of 0.059 mW for R9's netlist.

The configuration lists no entry for the spares, and the checks needed
none. Equivalence and the RTL check proved 6,164 registers, the number of
the synthesized netlist, and no file of either check names a spare. The
structure check passed with only the port entries (13 constant outputs, 26
unread inputs), and crossings passed 13 of 13 items. The spare flops are
timed as clock sinks, and the worst pulse width at SS is at
``spare_q2_flop1``. The frozen check was not applicable, because no metal
ECO has been made on R9.

The own checks
--------------

``make sg900-signoff`` ran the own checks on R9 after the command, with
``make -k`` so that one failure did not stop the others.

====================================== ======================================
check                                  result on R9
====================================== ======================================
scan flush                             PASS, 16 chains of 382 or 383 flops on
                                       ``clk`` and 45 on ``pclk``, the 26
                                       spare flops off the chains with D, SI
                                       and SE tied low. Its self-test caught
                                       a cut link and a low test enable.
four-state reset                       PASS in the six runs of the
                                       specification's order. Its self-test
                                       failed and passed after a fix.
gating share                           98.0% of 6,190 flops (98.5% of 6,164
                                       without the spares), limit 90%
SLVT share                             4.5% of logic cells (3.2% with
                                       physical-only cells), limit 25%
floorplan check                        PASS, 54.0% at the start with the
                                       spares (54.7% with taps), 56.5% placed
checks self-test                       five broken inputs rejected
BIST on the routed netlist             PASS, the failure reported in all four
                                       runs (two faulty macro models, from
                                       APB and from the test pins). Its
                                       self-test, with the fail-bit registers
                                       tied low, reported none.
power workloads                        three runs (full load, partial, idle),
                                       13 min each
power ratios                           idle 11.0%, partial 57.2%, after a fix
views check                            13 passed, and its self-test rejected
                                       four broken inputs
standalone constraints check           12 pairs, largest difference 0.000 ps.
                                       Its self-test failed and passed after
                                       a fix.
IR offsets                             15 of 15 placements within 2.4%,
                                       worst 2.31% (see Bump placements). Its
                                       self-test rejected four broken inputs.
abstract pins against release 1.0      PASS, 1,085 pins equal in name, order,
                                       direction, use and shape. Its
                                       self-test caught a moved pin.
====================================== ======================================

The target's last line is ``sg900 signoff: a check failed, see above``,
for the power ratios and three self-tests described below.

The seventh four-state run, with the core's reset released before the APB
reset, lies outside the specification's power-up order and is not in the
verdict. It leaves ``iss_stall`` unknown in 332 of 338 cycles.

The power ratios as run again after commit 47c6ffb::

  workload        total   macro   clock  leakage   cells   duty  macro by duty  total by duty
  full load       49.97   34.09    2.80    0.055   15.88 100.0%          33.84          49.72
  partial load    44.78   34.00    2.26    0.058   10.77  50.4%          17.65          28.42
  idle            35.59   33.84    1.01    0.061    1.75   0.0%           1.20           2.95
  PASS idle 11.0% (limit 15%): standard-cell power, idle / full load
  PASS partial 57.2% (limit 60%): total with macros by duty, partial / full load

The spare flops clock in every cycle, so their clock power is part of the
1.01 mW of clock power at idle. Partial load matches the specification's
estimate of about 57%.

Bump placements
---------------

``make ir-offsets`` ran sign-off's power and IR checks on R9 at the fifteen
placements of release 1.0's sweep, three at a time. Each run reports under
the level name ``vireo_fprf``, because the configuration made for each
placement is named after the design, but it includes the grade's limits
and took the same workload at 49.97 mW. The planned placement gave the
same drops as S13 itself.

All fifteen placements met 2.4%. The worst is x38.2_y34.3, where VSS has a
single pad, at 2.31% (16.2 mV), 0.09 points under the limit::

  Static IR drop per rail against 2.4%, layout vireo_fprf_final.def
  offset               origin     VDD on pads  sites VDD sites VSS  VDD % VDD mV  VSS % VSS mV    worst at (um)  min  verdict
  ---------------------------------------------------------------------------------------------------------------------------
  x25_y25              25, 25     even   whole         4         4  0.635   4.45  0.747   5.23 VSS 62.316, 61.56   15  meets (exit 0, 50.0 mW)
  x38.2_y34.3          38.2, 34.3 even   whole         2         1  1.057   7.40  2.310  16.20 VSS 59.265, 154.98   15  meets (exit 0, 50.0 mW)
  x38.2_y34.3_swapped  38.2, 34.3 odd    whole         1         2  1.925  13.50  1.179   8.25 VDD 59.238, 154.71   15  meets (exit 0, 50.0 mW)
  x7.9_y7.9            7.9, 7.9   even   whole         2         1  1.075   7.53  2.126  14.90 VSS 26.865, 36.72   14  meets (exit 0, 50.0 mW)
  x7.9_y7.9_swapped    7.9, 7.9   odd    whole         1         2  1.834  12.80  1.122   7.85 VDD 15.228, 50.49   14  meets (exit 0, 50.0 mW)
  x38.2_y7.9           38.2, 7.9  even   whole         1         2  1.911  13.40  1.190   8.33 VDD 73.98, 39.69   14  meets (exit 0, 50.0 mW)
  x38.2_y7.9_swapped   38.2, 7.9  odd    whole         2         1  1.029   7.20  2.235  15.60 VSS 62.154, 37.26   13  meets (exit 0, 50.0 mW)
  x7.9_y34.3           7.9, 34.3  even   whole         1         2  2.038  14.30  1.121   7.85 VDD 30.402, 155.25   13  meets (exit 0, 50.0 mW)
  x7.9_y34.3_swapped   7.9, 34.3  odd    whole         2         1  1.086   7.60  2.147  15.00 VSS 30.402, 154.98   13  meets (exit 0, 50.0 mW)
  x0_y0                0, 0       even   whole         2         1  0.962   6.74  2.112  14.80 VSS 26.865, 36.72   13  meets (exit 0, 50.0 mW)
  x0_y0_swapped        0, 0       odd    whole         1         2  1.731  12.10  1.066   7.46 VDD 54.999, 41.85   12  meets (exit 0, 50.0 mW)
  x7.9_y25             7.9, 25    even   whole         2         2  1.150   8.05  1.152   8.06    VSS 27, 88.56   12  meets (exit 0, 50.0 mW)
  x41_y25              41, 25     even   whole         2         2  1.090   7.63  0.998   6.98 VDD 91.044, 100.17   14  meets (exit 0, 50.0 mW)
  x8_y8                8, 8       even   whole         4         4  0.655   4.58  0.822   5.75 VSS 59.265, 154.98   14  meets (exit 0, 50.0 mW)
  x38.1_y34.2          38.1, 34.2 even   whole         4         4  0.707   4.95  0.900   6.30 VSS 26.865, 36.72   14  meets (exit 0, 50.0 mW)
  origin: grid origin from the die's lower-left corner, um; (Np): N of the sites have pads only partly on the die;
  pads whole: sites with a pad partly off the die left out; min: run time in minutes
  ir_offsets: 15 of 15 offsets within 2.4%

That placement read 2.07% on R8 at 43.9 mW, and the specification had
scaled it to about 2.33% at the grade's estimated 49.4 mW. The worst VDD
drop is 2.04% at x7.9_y34.3, where VDD has the single pad.

Grid estimate
-------------

Before the sweep, ``make sg900-grid-estimate`` ran the router's grid solver
on R9 with the instance power of S13's power check and each macro at
2.82 mW (commit 00fdab1). On R9's grid (M7 straps 0.64 um wide every
3.6 um) it read 0.92% at the planned placement and 2.71% at the worst of
its eleven placements, VSS on a single pad at offset (38.2, 34.3). Two
tighter M7 pitches were estimated on the same database:

======================================= ======= =================
grid                                    planned worst placement
======================================= ======= =================
R9, M7 0.64 um every 3.6 um             0.92    2.71
M7 0.64 um every 2.7 um                 0.88    2.54
M7 0.64 um every 2.4 um                 0.87    2.47
======================================= ======= =================

The tighter pitches were estimated at six of the eleven placements, the
planned one among them. The sweep then read 2.31% at (38.2, 34.3), so the
solver reads about 17% above sign-off on R9, as it read 14% above on R8
(2.35% against 2.07%). Scaled by the same ratio, the tighter pitches would
bring the worst placement to about 2.2% and 2.1%. Since every placement
met 2.4% in the sweep, R9 keeps its grid, and no lever of the
specification's section Power and IR at the grade was tried.

Against release 1.1
-------------------

S11 signed off release 1.1 (R8 with ECO 1) at 800 MHz. Its power and IR
figures come from S11 and the power summary of the ECO layout.

===================================== =================== ===================
figure                                S11, 800 MHz        S13, 900 MHz
===================================== =================== ===================
``clk`` period                        1.25 ns             1.111 ns
verdict                               SIGNOFF PASS        SIGNOFF OPEN (bench,
                                                          coverage, mutants,
                                                          gatesim)
cells after routing                   44,623              44,094
spare cells                           none                197
setup at SS                           +36.7 ps            +30.2 ps
hold at FF                            +9.7 ps             +9.9 ps
power, workload run                   43.9 mW             49.97 mW
macros (estimate)                     30.12 mW            34.09 mW
clock power                           2.57 mW             2.80 mW
leakage                               0.026 mW            0.054 mW
static IR drop, planned placement     0.63%               0.75%
static IR drop, worst placement       2.07%               2.31%
idle ratio                            10.7%               11.0%
partial-load ratio                    57.2%               57.2%
gating share                          98.5%               98.0% (98.5%
                                                          without spares)
SLVT share                            0%                  4.5%
wire length                           607,708 um          568,836 um
===================================== =================== ===================

Setup lost 6.5 ps at a clock 139 ps shorter. Power rose 14%, a little more
than the 12.5% that the shorter period gives alone. The macros' estimate
rose 13% (2.82 mW each in place of 2.5 mW) and the standard cells 15%. Leakage doubled with the SLVT cells and the extra LVT cells, and is
still 0.1% of the total.

Failed on the way
-----------------

* The power ratios could not read the grade's power runs. The script
  expected the run to name only the workload, and the grade's runs also name
  the bench's period::

    ERROR build/sg900/power/workload/report.json: unparsed power total: '49.97 mW on the run +test=workload +period_ns=1.111, mode func, corner TT'

  Its self-test failed on the same line. The script now accepts the period
  and takes the grade's macro estimate of 2.82 mW for the duty figures
  (commit 47c6ffb). Run again (``build/sg900_rechecks.log``), both ratios
  passed and the self-test rejected all six of its broken inputs.
* The four-state reset's self-test could not break the reset of the BIST
  state register::

    reset_break: no reset pin found in the logic that feeds \u_bist.state[0]$_DFF_P_ alone

  Synthesis shares that register's reset gating with ``u_bist.state[1]``,
  ``u_bist.apb_member`` and ``u_bist.test_member``. The break now ties the
  shared gating and names the registers that it also breaks (commit
  47c6ffb). Run again, the self-test passed in all three cases, and the
  BIST case was caught on ``iss_stall``.
* The self-test of the standalone constraints check failed. Its first case
  shortens the operand budget by editing the line with release 1.0's
  813 ps, but the grade's mode file gives 723 ps, so the edit changed
  nothing and the guard that wants a changed file stopped the self-test
  before any timing ran. The check itself passed. The case now takes 13 ps
  off whatever operand budget the file gives (813 to 800 ps on release 1.0,
  as before, and 723 to 710 ps on the grade; commit 417f7af). Run again
  (``build/sg900_rechecks2.log``), the self-test rejected the short operand
  budget, the lost ``presetn`` bound and the shortened timing dump.

Not run or not checked
----------------------

* The comparison of the timing models with the block was run on the
  flow's parasitics only (``build/sg900/views/views_compare_flow.rst``).
  There the inputs agree to 0.05 ps at every corner, and the outputs as
  written are optimistic by up to 24.5 ps (``iss_stall``) and 13.8 ps
  (operands) in setup at SS, while the derated model is 5.5 to 9.3 ps
  pessimistic. The comparison on the sign-off parasitics
  (``COMPARE_PARASITICS=signoff``) was not run.
* No corrected bench was run at 1.111 ns, because the bench is locked, and
  so coverage and mutation at the grade's clock are unmeasured.
* The DRC deck ran on 40 of the die's 200 windows at the default seed. The
  extra seeds that D1 and D2 ran on R8 were not run on R9.
* ECO 1's fix was mapped onto R9's spares by distance only (run record of
  the grade's layouts). No metal fix was laid out, so its timing and the
  frozen check with spares are unseen.
* The tighter M7 grids were estimated and not laid out.
* S13 ran in the working checkout, not in a fresh one, and is not a
  release run. It did not write the grade's power and IR summary or the
  README's part for the grade.
* We counted the spare cells of R9's final DEF by cluster, type and
  threshold voltage for this record. Each ``clk`` cluster holds the 46
  cells of the specification's table and the ``pclk`` cluster its 13, the
  26 flops LVT and the other 171 spares RVT.

Runs
====

Every run that decided something. Slack is at SS for setup and FF for hold,
in func mode, in ps. Placement runs are timed with a trial clock tree on
placement parasitics; routed runs and ECO layouts (E) on the flow's own
extraction; sign-off runs by the sign-off command.

=== ======= ============= ====== ====== ===== ======== === ====== =======================================
run commit  stage reached WNS    TNS ns hold  overflow DRC cells  result
=== ======= ============= ====== ====== ===== ======== === ====== =======================================
P1  9f92bcf placement     -581.3 -18.6                     34,398 first full RTL; L2 gate enables
P2  71d2a34 placement     -345.9 -21.0                     35,905 shorter L2 and rename paths
P3  b8571b3 placement     -444.8 -28.1                     36,142 credit logic on the L2 pins
R1  b8571b3 GDS                                        61  39,264 first route, router markers left
S1  on R1   sign-off      -51.8         +2.7           61         15 checks passed, see record
P4  de8293f placement     -103.9 -1.0                      43,573 registered pin compares, depth 10
P5  90178d5 placement     +0.6   0                         43,986 repair at placement, chain ends
R2  90178d5 GDS           +30.2  0      +10.0 none     0   47,396 first clean route
S2  on R2   sign-off                                   0          stopped after its only miss, see record
R3  0fc91ac GDS           +31.6  0      +10.2 none     0   47,358 scan-enable trees repaired again
S3  on R3   sign-off      +34.2         +10.0 none     0   47,358 SIGNOFF PASS
R4  317045b GDS           +31.6  0      +10.2 none     0   47,358 R3 rebuilt on a new machine, the same
W1  on R4   power                                                 idle 10.3%, partial 57.3%
N1  on R4   own checks                                            four-state run fails: reset order
R5  81a8d00 GDS           +34.4  0      +12.5 none     0   47,684 two-cycle link rule, new outline
S4  on R5   sign-off      +55.0         +12.3 none     0   47,684 all but record, whose figures moved
S5  40b6273 sign-off      +55.0         +12.3 none     0   47,684 fresh checkout: PASS, a self-test crashed
R6  3471702 GDS           +47.8  0      +10.1 none     0   46,086 scan chains by clock branch
S6  on R6   sign-off      +74.1         +9.6  none     0   46,086 SIGNOFF PASS, own checks pass
S7  4703480 sign-off      +74.1         +9.6  none     0   46,086 fresh checkout: PASS, every own check
R7  2942a7e GDS           +43.3  0      +13.7 none     0   46,111 grid for every bump placement
S8  on R7   sign-off      +60.0         +13.5 none     0   46,111 all but record; IR 0.62%
I1  on R7   IR offsets                                            15 offsets, worst 2.08%
M1  2716161 bench                                                 control mutants 20 of 20
H1  trial   sign-off      +48.6         +8.2  none     0   44,776 no hold repair on global routes
H3  trial   sign-off      +42.4         +9.3  none     0   44,499 hold fixes: 787 hold buffers
R8  3423dc6 GDS           +28.0  0      +10.1 none     0   44,594 grid and hold fixes; 731 hold buffers
S9  on R8   sign-off      +38.3         +9.8  none     0   44,594 SIGNOFF PASS; SDC check mended after
D1  on R8   DRC                                        0          deck on 40 more windows, seed 1
D2  on R8   DRC                                        0          deck on 40 more windows, seed 2
S10 f50db8a sign-off      +38.3         +9.8  none     0   44,594 release 1.0: fresh checkout, --release
E1  d912f47 ECO on R8     +26.4  0      +10.4          0   44,623 functional ECO 1: 37 cells in, 8 out
S11 on E1   sign-off      +36.7         +9.7  none     0   44,623 SIGNOFF PASS; floorplan check mended
S12 fcd68cf sign-off      +36.7         +9.7  none     0   44,623 release 1.1: R8 and E1, --release
T1  trial   placement     -56.2  -0.3                      43,227 900 MHz grade at 1.111 ns, LVT and RVT
T2  6fb2a02 GDS           +42.1  0      +10.0 none     0   43,797 grade, SLVT in the repairs, no spares
R9  e74b702 GDS           +20.1  0      +10.1 none     0   44,094 grade with 197 spares, SLVT 4.5%
S13 00fdab1 sign-off      +30.2         +9.9  none     0   44,094 grade on R9: OPEN, locked bench fails two
B1  b666b21 GDS           +28.0  0      +10.1 none     0   44,594 R8 and E1 rebuilt byte for byte
S14 b666b21 sign-off      +30.2         +9.9  none     0   44,094 grade, fresh clone, --release: as S13
S15 8e76ca5 sign-off      +30.2         +9.9  none     0   44,094 release run: R8, E1 PASS; grade FAIL
T3  bc39abc routed        +7.8   0      +10.0 none     0   43,947 release 1.0's RTL with the grade's flow
F1  bc39abc ECO on T3     -279.0 -0.7   +8.5  none     0   43,947 ECO 1 in metal on spares: setup misses
T4  85bdcef routed        +37.7  0      +10.3 none     0   44,684 as T3, with the spares on a grid
F2  85bdcef ECO on T4     +37.6  0      +7.5  none     0   44,684 ECO 1 in metal on the grid: met
R10 a6610a1 GDS           +26.9  0      +10.1 none     0   44,916 grade, 887 spares on a grid, SLVT 1.3%
S16 a894c6a sign-off      +40.0         +9.1  none     0   44,916 grade on R10, corrected bench: PASS
S17 ca3867d sign-off      +38.3         +9.8  none     0   44,594 release run: R8, E1 PASS; grade no bench
S18 8576c12 sign-off      +40.0         +9.1  none     0   44,916 grade, fresh clone, --release: PASS
E2  750f148 ECO on E1     +26.4  0      +10.5          0   44,627 functional ECO 2: 19 cells in, 15 out
E2G 95ecc83 ECO on R10    +27.6  0      +9.8           0   44,946 ECO 2 on the grade: 30 cells in, none out
S19 af91ac4 sign-off      +36.7         +8.8  none     0   44,627 release 1.2 on E2: PASS, own checks pass
S20 af91ac4 sign-off      +40.0         +9.1  none     0   44,946 grade with ECO 2 (E2G): PASS, own checks pass
=== ======= ============= ====== ====== ===== ======== === ====== =======================================

Records: ``p3-credit-logic-on-l2-pins.rst``, ``s1-first-signoff.rst``,
``p4-registered-pin-compares.rst``, ``p5-placement-repair.rst``,
``r2-first-clean-route.rst``, ``s2-signoff-r2.rst``,
``r3-scan-enable-repair.rst``, ``s3-signoff-r3.rst``,
``r4-w1-n1-rebuild-power-netlist.rst``, ``r5-s4-s5-two-cycle-link.rst``,
``r6-s6-scan-order.rst``, ``r7-s8-power-grid.rst`` (with I1),
``m-mutants.rst`` (M1), ``h-hold-classes.rst`` (H1 and H3, trial layouts of
the hold fixes on R6's grid, whose sign-off ran the timing group only) and
``r8-s9-hold-repair.rst``, ``s10-release.rst`` (with D1 and D2) and
``e1-s11-eco1.rst`` (the ECO layout and its sign-off) and
``s12-release.rst``, and for the 900 MHz grade ``t1-t2-r9-sg900.rst``,
``sg900-bench-failures.rst``, ``s13-sg900.rst``, ``b1-rebuild.rst``
(R8 and E1 rebuilt from the grade's commit) and ``s14-sg900-fresh.rst``
(the grade alone from a fresh checkout under the release bars) and
``s15-release.rst`` (the release run of R8, E1 and the grade) and
``v8-metal-fix.rst`` (T3 and F1, ECO 1 made in metal alone on the
grade's spares), and for release 2.0 ``bench1-correction.rst``,
``f1-grid-metal-fix.rst`` (T4 and F2), ``r10-s16-sg900.rst`` (R10 and
S16), ``s17-release.rst`` (the release run of R8, E1 and R10, stopped
at the grade) and ``s18-sg900-release.rst`` (the grade alone from a fresh
checkout of the mended target under the release bars), and for functional
ECO 2 ``e2-s19-s20-eco2.rst`` (E2, E2G and their sign-offs, with the trial
sign-offs before them). P1 and
P2 were trial runs
on RTL that was still changing; their figures come from the flow's timing
summary and no report is kept. R1's DRC count is the sign-off DRC check of
S1; its cells are the sign-off placement figure. W1 and N1 are the power
workloads and the own netlist checks on R4; S5 and S6 ran them too, with the
hand-off views, as part of ``make signoff``.

The grade's rows are timed at 1.111 ns. T1 is the grade's placement trial
(flow scripts before 6fb2a02), and its cells are those of its placed
summary. T2's DRC count comes from a sign-off run of its layout, timing and
logic groups only, which is not a sign-off. The bench failures record has no
row of its own. It ran the grade's bench item alone and the bench outside
sign-off at several periods and seeds, and found that the locked bench fails
rotation and resets at 1.111 ns on its own expectations, which is why S13
stays open. S15's row gives the grade's figures; R8's and E1's equal S10's
and S12's. T3 and F1, and T4 and F2, had no sign-off run. Their DRC counts are the
router's own check, and the slack of F1 and F2 is the ECO stage's own
extraction. S17's row gives R8's figures (E1's equal S12's); the grade's
sign-off in S17 could not run its bench items and was stopped. The bench
correction of release 2.0 has no row of its own: its
record gives the seed sweeps, the self-tests and the function checks that
it ran outside a whole sign-off, and S16 ran the corrected bench in the
grade's sign-off.

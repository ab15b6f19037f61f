R5, S4 and S5: the two-cycle link rule
======================================

R5 is ``make layout`` of the RTL with the two-cycle rule for drops of
``l2_link_up`` (commit 8c05251, design review T1), built at commit 81a8d00.
The change adds one flop (6,156 in all). Synthesis came out 2.2% smaller in
cell area than R4 (5,950 against 6,147 um2 with scan flops), so the outline
that the floorplan derives at 54% shrank from 97.20 x 194.40 um to 96.12 x
192.24 um. The outline was then fixed at that size with the RTL freeze.

================================ =============== ===============
figure                           R4              R5
================================ =============== ===============
die                              97.20 x 194.40  96.12 x 192.24
synthesized cells (sign-off)     38,992          37,977
cells after routing              47,358          47,684
utilization after routing        59.2%           60.0%
global route                     no overflow     no overflow
router markers                   0               0
setup at SS, flow extraction     +31.6 ps        +34.4 ps
hold at FF, flow extraction      +10.2 ps        +12.5 ps
macro clock pins ahead, SS / FF  59.0 / 43.7 ps  50.0 / 43.5 ps
================================ =============== ===============

The congestion map at global route is ``r5-congestion.png``: the hot spots
are the macro pin edges of the middle column and the two channels between
the macro rows, where the read ports' operands leave, and global routing
ends with no overflow.

S4 is the whole sign-off command on R5, started at 11:14 with the feed
points of R4's die. Every check passed but ``record``, which failed because
the main figures had moved past 2% of ``signoff.csv`` (synthesized cells,
die, core and wire length). The feed points of the new die turned out the
same as R4's, since both dies hold the same eight sites and their straps
sit at the same offsets; only the file's header line changed.

S5 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh checkout of commit
40b6273 (with the bench step for the APB mutant). It rebuilt R5 exactly
(the same figures at every stage) and gave::

  SIGNOFF PASS vireo_fprf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the fresh checkout had no lock folder
beside it; in the working checkout ``signoff run --only lock`` passes. Main
figures, recorded into ``signoff.csv``:

=================================== =========================================
figure                              value
=================================== =========================================
worst setup slack, all modes        +55.0 ps (l2_h0_tgt[4] to
                                    u_lrb.arrival_upper[32], func, SS)
worst hold slack, all modes         +12.3 ps (u_lrb.arrived_valid[1] to
                                    u_lrb.arrival_upper[18], FF)
clock skew / port skew / slew       43.9 ps / 24.3 ps / 33.9 ps
router markers, DRC markers         0, 0
power, workload run                 44.2 mW, 30.1 mW of it macros
                                    (estimate), 2.48 mW clock
static IR drop, worst rail          1.03% (7.2 mV)
mutants caught                      29 of 30, 19 of 20 in control logic
coverage                            100% of lines and branches
=================================== =========================================

The next setup paths are the LRB's accepted flag into the credit count
(+57.5 ps) and read port 1's operand bits (+61.1 ps). The own checks that
followed passed: scan flush of all 17 chains, four-state reset in the
specification's order, gating share 98.6%, SLVT 0%, the floorplan check, the
views check, and the power ratios (idle 10.5%, partial 57.1%)::

  full load       44.23   30.12    2.48    0.027   14.11 100.0%          30.00          44.11
  partial load    39.53   30.06    2.02    0.028    9.48  50.4%          15.71          25.18
  idle            31.48   30.00    0.89    0.029    1.48   0.0%           1.20           2.68

One own self-test crashed, so ``make signoff`` ended with an error: the
four-state reset self-test looked for ``u_bist.state[0]$_DFFE_PP_``, and
synthesis of this RTL named the register ``u_bist.state[0]$_DFF_P_``. The
self-test now selects the register by its RTL name (commit 992b966) and ran
again in S6.

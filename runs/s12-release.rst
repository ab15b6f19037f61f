S12: release 1.1 from a fresh checkout
======================================

S12 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
fcd68cf, with an empty build folder and the lock folder beside the
checkout. It built release 1.0's layout R8 from the RTL, its views and power
runs, signed it off with the release bars and ran every own check on it,
then built functional ECO 1 on that R8 (the patched copy of the sources,
its synthesis, the ECO stage, the views and power runs of the ECO layout)
and signed that off the same way.

Both layouts came out byte for byte as before: R8's final DEF has SHA-256
e2f6b38cfc43, as in S9 and S10, and the ECO layout's 7f6090a25ad4, as in
S11. The ECO patch added a procedure to the layout tool's hook file, which
R8's stages read but never call, and R8 did not change with it. Every
figure of both sign-off runs equals S10's and S11's, except the time the
bench took::

  SIGNOFF PASS vireo_fprf: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS vireo_fprf_eco1: 31 passed; not applicable: antenna, levels, faults

In both runs the lock, the committed views against the rebuilt ones, the
goals and the recorded figures passed, and nothing was on a pending list.
For the ECO the frozen check against R8's DEF passed too, with the 37
cells added, 8 removed, none moved and 140 nets rerouted within its
bounds.

=================================== ===================== =====================
figure                              R8 (equal to S10)     E1 (equal to S11)
=================================== ===================== =====================
worst setup slack, all modes        +38.3 ps (SS)         +36.7 ps (SS)
worst hold slack, all modes         +9.8 ps (FF)          +9.7 ps (FF)
cells after routing                 44,594                44,623
power, workload run                 43.9 mW, 30.1 mW of   43.9 mW, 30.1 mW of
                                    it macros (estimate)  it macros (estimate)
static IR drop, planned offset      0.63%                 0.63%
mutants caught                      29 of 30, 20 of 20    29 of 30, 20 of 20
=================================== ===================== =====================

Every own check then passed with its self-test on both layouts. On R8:
the scan flush of all 17 chains, the four-state reset (six runs in the
specification's order), gating share 98.6% and SLVT share 0%, the
floorplan check, the clock report, the power ratios (idle 10.7%, partial
57.2%), the views check (13 passed) and the standalone constraints check
(12 pairs, 0.000 ps). On E1, with the ECO's patched benches: the scan flush
of all 17 chains (45 flops on ``pclk``), the four-state reset with the new
flops, gating share 98.5% and SLVT share 0%, the floorplan check (17
chains, 382 to 383 flops on ``clk``), the power ratios (10.7% and 57.2%),
the views and standalone constraints checks, and the abstract's 1,085 pins
against release 1.0's::

  eco1 signoff: the command and every own check passed
  signoff: the command and every own check passed on both layouts
  exit 0 after 5932 s

The whole run took 99 minutes on eight cores, 50 of them for release 1.0
as in S10. The floorplan check's self-test, which ``make ci`` runs, was
also run on the same checkout and rejected its three broken designs.

``make ci`` on a fresh clone of commit 1ba77f2, with an empty home folder,
passed in about 24 minutes while S11 ran beside it, and on a fresh clone of
commit 6d8d18a, the last before this record, in 14 minutes on an otherwise
idle machine (the lock, design, bench, coverage and mutant checks on the
block and on the ECO's patched copy, the flow through global placement with
the floorplan check and its self-test, equivalence with its self-test, and
the early sign-off).

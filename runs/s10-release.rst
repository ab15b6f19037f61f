S10: release 1.0 from a fresh checkout
======================================

S10 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
f50db8a, with an empty build folder and the lock folder beside the
checkout. It built synthesis through GDS, the hand-off views and the power
runs, ran the sign-off command with the release bars, and then every own
check. The final DEF equals R8's byte for byte (SHA-256 e2f6b38cfc43), and
so do the figures::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS vireo_fprf: 30 passed; not applicable: frozen, antenna, levels, faults

=================================== =========================================
figure                              S10 (equal to S9)
=================================== =========================================
worst setup slack, all modes        +38.3 ps (SS)
worst hold slack, all modes         +9.8 ps (FF)
cells after routing                 44,594
power, workload run                 43.9 mW, 30.1 mW of it macros
                                    (estimate)
static IR drop, planned offset      0.63%
mutants caught                      29 of 30, 20 of 20 in control logic
=================================== =========================================

Every own check then passed with its self-test: the scan flush on all 17
chains, the four-state reset (six runs in the specification's order), the
gating share (98.6%) and SLVT share (0%), the floorplan check, the power
ratios (idle 10.7%, partial 57.2%), the views check (13 passed) and the
standalone constraints check (12 pairs, 0.000 ps)::

  signoff: the command and every own check passed
  exit 0 after 2986 s

The whole run took 50 minutes on eight cores.

DRC beyond the command's draw
-----------------------------

The sign-off DRC runs the kit's deck on 40 of the die's 200 windows, drawn
by the command. On R8 the decks group was run twice more with other draws
(``signoff run signoff/vireo_fprf.toml --only drc --seed N -D build=build/r8``,
each with its own ``--out``):

======== ======== ============= ==================================
draw     windows  markers       markers in rules that stock blocks
                  judged        break too, not judged
======== ======== ============= ==================================
S9       40       0             122,791
seed 1   40       0             121,889
seed 2   40       0             120,937
======== ======== ============= ==================================

Which windows the three draws share was not worked out, so they cover
between 40 and 120 of the 200 windows. The router's own check covers the
whole die, with 0 markers.

``make ci`` on a fresh clone of f50db8a, with an empty home folder, passed
in 11 minutes (the lock, design, bench, coverage and mutant checks, the
flow through global placement with the floorplan check and its self-test,
equivalence with its self-test, and the early sign-off).

S14: the grade from a fresh checkout under the release bars
===========================================================

S14 builds and signs off the 900 MHz grade alone from a fresh clone of
commit b666b21 (in ``/work/s14``, with an empty build folder and the lock
folder beside it), as the grade's part of a release run would::

  make sg900-signoff SIGNOFF_FLAGS=--release THREADS=8

It is not the release run, which also signs off R8 and E1 from the same
checkout (``make signoff SIGNOFF_FLAGS=--release``) and has not been made.

Layout
------

Synthesis, the stages and the views came out as in S13. The final DEF is
R9's byte for byte (SHA-256 a44c7486d705), with the same stage lines::

  finish: extracted: cells 44094, buffers 4540, utilization 58.2%, setup WNS 20.1 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF

Sign-off
--------

Under the release bars nothing may stay open, so the four checks that S13
left open on the pending list fail here::

  SIGNOFF FAIL vireo_fprf_sg900 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Their only failures are again the locked bench's rotation and resets runs
(run record Bench failures of the 900 MHz grade). Every other check passed,
the lock among them, and the record check found the main figures within 2%
of S13's recorded ones (22 of 22): setup +30.2 ps at SS, hold +9.9 ps at FF,
49.97 mW at full load, the same figures as S13.

Own checks
----------

The own checks ran after the command, as in S13, and this time from the
committed scripts without a fix between runs. Scan flush, four-state reset
(six runs in the specification's order) and their self-tests, the gating
share (98.0%), the SLVT share (4.5%), the floorplan check (54.0% at the
start), the BIST on the routed netlist with its self-test, the power ratios
(idle 11.0%, partial 57.2%) with their self-test, the views check and the
standalone-constraints check with their self-tests all passed.

The IR sweep ran its fifteen placements five at a time and found every
one within 2.4%, with the same drops as S13 (the table's worst rows)::

  x38.2_y34.3   38.2, 34.3 even whole 2 1  1.057  7.40  2.310 16.20 VSS 59.265, 154.98  15  meets (exit 0, 50.0 mW)
  x38.2_y7.9_swapped  38.2, 7.9 odd whole 2 1  1.029  7.20  2.235 15.60 VSS 62.154, 37.26  15  meets (exit 0, 50.0 mW)
  x7.9_y34.3    7.9, 34.3  even whole 1 2  2.038 14.30  1.121  7.85 VDD 30.402, 155.25  15  meets (exit 0, 50.0 mW)
  ir_offsets: 15 of 15 offsets within 2.4%

The placements' configurations now carry the level's name, so their runs
report ``vireo_fprf_sg900`` (S13's reported ``vireo_fprf``). The sweep's
self-test rejected every bad input, and the abstract's pins equal release
1.0's (``PASS lef pins: 1085 pins equal in name, order, direction, use and
shape``). No own check failed. The target ended with ``sg900 signoff: a
check failed, see above`` for the sign-off command's verdict alone.

Run time
--------

The whole target took 6,018 s (100 minutes) on eight cores, of which the
IR sweep took about 45 minutes (three rounds of five placements, 15 minutes each).

S17: the release run of R8, E1 and R10, stopped at the grade
=============================================================

S17 is the release run of release 2.0's tree: a fresh clone of commit
ca3867d, with an empty build folder and the lock folder beside the
checkout::

  make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

It built R8 and the grade's layout R10 side by side, then signed off R8 and
E1 one after the other under the release bars, each followed by every own
check on its layout. The grade's sign-off run then started without the
grade's corrected bench copy and its bench items could not run. The run was
stopped there, and the grade was signed off alone in S18 after the fault
was mended (run record S18).

Layouts
-------

All three layouts came out byte for byte. R8's final DEF has SHA-256
e2f6b38cfc43 (as in S9 to S12, B1 and S15), E1's 7f6090a25ad4 (as in S11,
S12, B1 and S15) and R10's 622e17597539 (as in S16 and the rebuild from a
fresh clone of d64a3dd). The finish lines of R10 and R8::

  finish: extracted: cells 44916, buffers 4546, utilization 58.9%, setup WNS 26.9 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF
  finish: extracted: cells 44594, buffers 5098, utilization 58.6%, setup WNS 28.0 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF

Sign-off of R8 and E1
---------------------

::

  SIGNOFF PASS vireo_fprf: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS vireo_fprf_eco1: 31 passed; not applicable: antenna, levels, faults

Both passed under the release bars with nothing open, and the record check
found every main figure within its bound of the recorded ones (22 of 22
items for each). E1's frozen check against R8's DEF passed. The figures
equal S15's:

================================= ============= =============
figure (sign-off report)          R8            E1
================================= ============= =============
worst setup slack, all modes (SS) +38.3 ps      +36.7 ps
worst hold slack, all modes (FF)  +9.8 ps       +9.7 ps
power at full load (estimate)     43.93 mW      43.94 mW
static IR drop, planned placement 0.63%         0.63%
verdict                           PASS          PASS
================================= ============= =============

The own checks ran after each sign-off run from the committed scripts, and
each self-test rejected its broken input: on R8 the scan flush of all 17
chains, four-state reset (six runs in the specification's order), gating
share 98.6%, SLVT share 0%, the floorplan check, the power ratios (idle
10.7%, partial 57.2%), the views check (13 passed) and the standalone
constraints against the mode files in func, shift and capture at SS, TT and
FF (1,085 ports, largest difference 0.000 ps); on E1 the same checks with
the ECO's patched benches (gating share 98.5%, power ratios 10.7% and
57.2%) and the abstract's pins against release 1.0's (``PASS lef pins:
1085 pins equal in name, order, direction, use and shape``), ending with
``eco1 signoff: the command and every own check passed``. As in every run
since R8, the four-state run that releases ``rst_n`` before ``presetn`` at
power-up, an order the specification forbids, left ``iss_stall`` unknown
and was printed outside the verdict.

The grade
---------

The grade's sign-off run started at 23:29 UTC and reported, among its
first results::

  ERROR bench        0 of 1 items passed, 0 s
          error run: the design's bench: there is no file build/bench1/src/tb/vireo_fprf_tb.sv
  ERROR design       9 of 10 items passed, 58 s
          error bench: the design's bench: there is no file build/bench1/src/tb/vireo_fprf_tb.sv

with the same error in coverage, gatesim, mutants, power and ir. The
checks that ran before the stop passed: rebuilt, lock, placement, size,
structure, grid and lvs.

Cause: the make target of the grade's sign-off (``sg900-signoff``) named
the grade's design file as a prerequisite but not the corrected bench copy
that the design file points to (``make bench1-source``). Only the targets
``sg900-synth`` and ``sg900-own-checks`` and the CI's function checks built
that copy; the grade's layout runs its synthesis through the block's own
rules, not through ``sg900-synth``, so on an empty build folder nothing had
made the copy when the sign-off command started. S16 ran in a build folder where
the copy was already there, and the fresh-clone rebuild of R10 (commit
ca3867d) built the layout only. Commit 8576c12 makes ``sg900-source``
(the design file and the bench copy) a prerequisite of ``sg900-signoff``.
``make -n sg900-signoff`` on a clone of that commit applies
``eco/bench1/tb.patch`` before the sign-off command. The change touches no
rule that R8's or E1's layouts, sign-off runs or own checks use.

The run was stopped at 23:35 UTC, six minutes into the grade's sign-off,
since its verdict could only be a failure, and the machine was given to
S18. The grade's own checks did not run in S17.

Run time
--------

The run started at 20:45 UTC on a 15-core machine with no other work. R10
was routed and finished at 20:51 and R8 at 20:55, R8's sign-off ended at
21:42, E1's at 22:58, and E1's own checks at 23:29. R8's sign-off command
took 46 minutes and E1's 38.

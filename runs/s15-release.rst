S15: the release run of R8, E1 and the grade
=============================================

S15 is the release run of the three layouts from one checkout: a fresh
clone of commit 8e76ca5, with an empty build folder and the lock folder
beside the checkout::

  make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

It builds release 1.0's layout R8 and the grade's layout R9 side by side,
then signs off R8, ECO 1's layout E1 built on it and R9 one after the other
under the release bars, each followed by every own check on its layout.

Two attempts came before it. The first, at commit b5e5d8e, stopped at the
grade's floorplan, because ``make -j2`` started two builds of the grade's
layout in one folder (one for the layout, one for the views that read it).
Commit 8e76ca5 made the views wait for the layout and runs the sign-off
runs and own checks one at a time. The second, on a clone of 8e76ca5, was
cut off when its machine was shut down during E1's sign-off run, after
R8's sign-off had passed. S15 started again from an empty folder and ran
to the end without a fix between runs.

Layouts
-------

All three layouts came out byte for byte. R8's final DEF has SHA-256
e2f6b38cfc43, as in S9 to S12 and B1, E1's 7f6090a25ad4, as in S11, S12
and B1, and R9's a44c7486d705, as in S13 and S14. The two finish lines::

  finish: extracted: cells 44594, buffers 5098, utilization 58.6%, setup WNS 28.0 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF
  finish: extracted: cells 44094, buffers 4540, utilization 58.2%, setup WNS 20.1 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF

Sign-off
--------

::

  SIGNOFF PASS vireo_fprf: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS vireo_fprf_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF FAIL vireo_fprf_sg900 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Releases 1.0 and 1.1 passed under the release bars with nothing open, as in
S10 and S12, and the record check found every main figure within 2% of the
recorded ones (22 of 22 for each). E1's frozen check against R8's DEF
passed too. The grade failed the same four checks as in S14, and only on
the locked bench's rotation and resets runs (run record Bench failures of
the 900 MHz grade)::

  FAIL  bench        14 of 16 items passed, 1550 s
        fail run/test=rotation: BENCH FAIL rotation cycle 6214: group 4745 slot 0 reads f65 before the FMA result taken 7 groups earlier
        fail run/test=resets: BENCH FAIL resets cycle 2909: iss_stall 1, expected 0, after: NOTE cycle 2841: Core reset inside the handshake, before the run

Gate-level simulation failed the same two runs on the synthesized and the
final netlists, and coverage and mutants could not start because they
need every bench run to pass. Every other check of the grade passed, the
lock, the committed views against the rebuilt ones and the record among
them.

================================= ============= ============= =============
figure                            R8            E1            R9
================================= ============= ============= =============
worst setup slack, all modes (SS) +38.3 ps      +36.7 ps      +30.2 ps
worst hold slack, all modes (FF)  +9.8 ps       +9.7 ps       +9.9 ps
power at full load (estimate)     43.9 mW       43.9 mW       49.97 mW
static IR drop, planned placement 0.63%         0.63%         0.75%
verdict                           PASS          PASS          FAIL (bench)
================================= ============= ============= =============

Own checks
----------

The own checks ran after each sign-off run from the committed scripts, with
no fix between runs, and each self-test rejected its broken input.

* R8: scan flush of all 17 chains, four-state reset (six runs in the
  specification's order), gating share 98.6%, SLVT share 0%, the floorplan
  check, the power ratios (idle 10.7%, partial 57.2%), the views check and
  the standalone constraints check, as in S12.
* E1, with the ECO's patched benches: the same checks (gating share 98.5%,
  power ratios 10.7% and 57.2%) and the abstract's 1,085 pins against
  release 1.0's, ending with ``eco1 signoff: the command and every own
  check passed``.
* R9: scan flush of all 17 chains with the 26 spare flops off them,
  four-state reset, gating share 98.0%, SLVT share 4.5% of logic cells,
  the floorplan check (54.0% at the start, 54.7% with taps), the BIST on
  the routed netlist (``BIST on the netlist: PASS, the failure reported in
  all 4 runs``), the power ratios (idle 11.0%, partial 57.2%), the views
  check and the standalone constraints check, the IR sweep
  (``ir_offsets: 15 of 15 offsets within 2.4%``, worst again 2.310% on
  VSS at offset 38.2, 34.3 um) and the abstract's 1,085 pins against
  release 1.0's.

As in every run since R8, the four-state run that releases ``rst_n``
before ``presetn`` at power-up, an order the specification forbids, left
``iss_stall`` unknown and was printed outside the verdict.

Run time
--------

The run started at 09:39 and ended at 15:09 UTC, 5 h 30 min on a
15-core machine. It shared the machine with other work for most of that
time (a layout study on four threads and two CI runs), so the time is not
a measure of the flow. The three power workload runs of each own check
took about 21 minutes each, side by side, and the grade's IR sweep about
an hour. The run ended as the Makefile says it must while the grade fails::

  sg900 signoff: a check failed, see above
  signoff: a check failed, see above
  make: *** [Makefile:407: signoff] Error 1

No own check failed. The only failing step was the sign-off command's
verdict on the grade.

``make ci`` through the CI script, on fresh clones with an empty home
folder, passed on commit 55c7aa7 in 23 minutes and on commit 1a2f5e2 in
27 minutes, both beside this run.

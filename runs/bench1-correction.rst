Bench correction 1 for the 900 MHz grade
=========================================

Release 1.1's testbench failed two of the grade's runs at 1.111 ns on its
own expectations, not on the block (run record "Bench failures of the 900
MHz grade"). The bench stays locked, so its correction is a patch of its
own, ``eco/bench1/tb.patch``, applied after ECO 1's patches to a copy of
the bench. ``make bench1-source`` writes that copy to ``build/bench1/src/tb``
and makes it afresh whenever the patch or ECO 1's source stamp changes.
Only the grade uses it: its design file (``make sg900-source``) names the
corrected bench files and include folder, and its own checks build the
bench from the copy. Releases 1.0 and 1.1 keep their benches and
configurations. The patch makes two corrections and nothing else.

Issue-distance check
--------------------

The bench checks that its own dispatch never reads the target of an FMA
seven or more groups after the FMA was taken while the result is still out.
It also judged the groups presented while ``rst_n`` is low. Those are random
groups from no dispatch stage, and the block takes the ones of m0 and m1
(interface specification, section Resets). After a replayed case, or after a
core reset in mid-traffic, the group of m0 could read a producer that the
case or the flushed pipes had left open, and the run failed.

Each group now carries a mark, set when the model takes it, that records
whether ``rst_n`` was high in the cycle it was presented. The check judges
only marked groups. The mark travels with the group through the skid
register and the read stage, because a group is judged when it leaves the
read stage, a cycle or more after it is presented. Judging by the level of
``rst_n`` at check time would wrongly skip the last group presented before
``rst_n`` falls, which leaves the read stage in m0. The block's outputs for
unmarked groups are still compared with the model as before.

Core reset inside the BIST handshake
------------------------------------

The old step wrote BIST_CTRL.request and held ``rst_n`` low for five cycles
from the first ``clk`` edge after the write's access phase opened (E2). It
expected an aborted start, which needs the request to be high at the
synchronizer's first sample at the end of line 2, so 8T + d > 10 ns. That
never holds at 1.111 ns, where the request rises later and starts a run, as
the interface specification (section Memory BIST) allows.

The step is now two steps, one with the request rising in the middle of
line 2 after the release (the start must end as aborted) and one in the
middle of line 3 (a normal run must start and pass). The request rises at
the ``pclk`` edge that ends the access phase (E3), one ``pclk`` period after
E2. At an arbitrary period E3 can fall anywhere in a ``clk`` cycle, so the
step first stretches the ``pclk`` high phase that E2 starts until E3 falls
exactly halfway between two ``clk`` edges. It measures the ``clk`` period
from two edges (1.112 ns at ``+period_ns=1.111``), lowers ``rst_n`` at the
first ``clk`` edge after E2, and releases it on the edge 2.5 or 3.5 periods
before E3. A second stretch after E3 restores the old ``pclk`` phase, so the
steps that follow run as before. The step fails when E2, the release or E3
is not where it was computed, or when ``rst_n`` would be low for fewer than
three cycles. Its note gives the placement, for example at 1.112 ns::

  NOTE core reset inside the handshake, request in line 2: rst_n low for 6 cycles of 1112 ps, request rising 556 ps into the line
  NOTE core reset inside the handshake, request in line 3: rst_n low for 6 cycles of 1112 ps, request rising 556 ps into the line

Over every resets run below (periods 1.0 to 1.3 ns) the request rose
exactly half a period into the chosen line, with ``rst_n`` low for 4 to 8
cycles. In the line 2 step ``iss_stall`` must be low from line 3 and stay
low, and BIST_STATUS must read done and aborted without busy, fail or
refused. The line 3 step treats the run as the bench's other APB BIST steps
do: ``iss_stall`` is accepted while the run holds issue, the model's register
contents are cleared when it rises, and the run must end done without fail,
refused or aborted.

Runs
----

The seed sweep is ``make bench1-sweep``, which builds the chosen bench on
the chosen sources in ``build/bench1/sweep`` and runs
``scripts/bench_sweep.py``, six simulations at a time, four build jobs. The
seed only sets the random sequence of the bench's cycle process (dispatch,
results, junk inputs during a reset), which every run uses, so every run was
swept. The logs of workload, partial and idle came out the same for seeds 1,
2 and 3, since their figures do not depend on the values drawn. Release 1.0's
sources run with ``+id_revision=01``. The four sweeps of the first table::

  make bench1-sweep
  make bench1-sweep BENCH1_SWEEP_SOURCES=1.0 BENCH1_SWEEP_PERIODS=1.25
  make bench1-sweep BENCH1_SWEEP_BENCH=eco1 BENCH1_SWEEP_SOURCES=1.0 BENCH1_SWEEP_RUNS=rotation BENCH1_SWEEP_PERIODS=1.25
  make bench1-sweep BENCH1_SWEEP_BENCH=eco1 BENCH1_SWEEP_RUNS="rotation hazards loads lrb resets"

The sweep over other periods ran the script on the bench that the first of
these built::

  python3 scripts/bench_sweep.py --binary build/bench1/sweep/corrected_1.1/bench/obj/vireo_fprf_tb --runs resets,rotation --periods 1.0,1.05,1.1,1.15,1.2,1.22,1.3 --seeds 1:40 --jobs 6 --out build/bench1/sweep/corrected_1.1_periods

The runs that ECO 1's bench patch leaves unchanged were found from its hunks.
It changes run apb and run resets (the sticky-bit clears) and, in the top
module, the revision in the ID word and the model's clear, which act only
when a clear is written. The other ten runs are unchanged.

========================= ========= ======== ============== ======= ======
Bench and sources         Runs      Period   Seeds          Passed  Failed
========================= ========= ======== ============== ======= ======
corrected, release 1.1    all 12    1.25     1 to 200 each  2400    0
corrected, release 1.1    all 12    1.111    1 to 200 each  2400    0
corrected, release 1.1    resets,   1.0,     1 to 40 each   560     0
                          rotation  1.05,
                                    1.1,
                                    1.15,
                                    1.2,
                                    1.22,
                                    1.3
corrected, release 1.0    the ten   1.25     1 to 200 each  2000    0
                          unchanged
ECO 1's, release 1.0      rotation  1.25     1 to 200       191     9
ECO 1's, release 1.1      rotation  1.25     1 to 200       191     9
ECO 1's, release 1.1      rotation  1.111    1 to 200       195     5
ECO 1's, release 1.1      hazards   1.25     1 to 200       181     19
ECO 1's, release 1.1      hazards   1.111    1 to 200       170     30
ECO 1's, release 1.1      loads     1.25     1 to 200       195     5
ECO 1's, release 1.1      loads     1.111    1 to 200       194     6
ECO 1's, release 1.1      lrb       1.25     1 to 200       190     10
ECO 1's, release 1.1      lrb       1.111    1 to 200       190     10
ECO 1's, release 1.1      resets    1.25     1 to 200       196     4
ECO 1's, release 1.1      resets    1.111    1 to 200       16      184
========================= ========= ======== ============== ======= ======

The first failure of every failing run of ECO 1's bench above is the
issue-distance check, except in 182 of the 184 resets runs at 1.111 ns,
where it is the old handshake step (``iss_stall 1, expected 0``). Of the
other two, seed 58 fails the distance check after the first step's core
reset in mid-traffic, and seed 164 after a replayed case.
The failing seeds of the rotation run are the same on both releases' sources
and are those of the bench failure record. Every one of them passes with the
corrected bench, at both periods:

========= ======= ===========================================================
Run       Period  Seeds that failed with ECO 1's bench, all passing now
========= ======= ===========================================================
rotation  1.25    34, 62, 69, 108, 110, 153, 172, 186, 188
rotation  1.111   1, 84, 130, 149, 188
hazards   1.25    13, 17, 21, 26, 37, 74, 76, 78, 79, 81, 92, 117, 123, 128,
                  137, 144, 163, 180, 185
hazards   1.111   10, 18, 21, 28, 29, 32, 38, 58, 61, 64, 68, 88, 92, 102,
                  112, 115, 127, 128, 129, 135, 150, 160, 167, 172, 173, 180,
                  187, 188, 193, 199
loads     1.25    20, 47, 130, 138, 161
loads     1.111   10, 24, 41, 47, 73, 125
lrb       1.25    7, 26, 39, 45, 65, 72, 94, 123, 139, 165
lrb       1.111   12, 43, 84, 95, 141, 149, 160, 162, 177, 200
resets    1.25    12, 106, 114, 153
========= ======= ===========================================================

Over seeds 1 to 100 these counts are those of the bench failure record
(hazards 11 and 13, loads 2 and 5, lrb 7 and 4), and lrb seeds 7 and 45 at
1.25 ns are the two that it traced to the step "Both reset, the sender
released first". On release 1.0's sources the corrected bench also ran apb
and resets once at 1.25 ns. Both fail only where ECO 1's patch added the
sticky-bit clears that 1.0 lacks (``lost load cleared: dropped transfer 0
and load lost 1, expected 0 and 0``), and the two handshake steps pass.

Self-test
---------

``make bench1-selftest`` applies each patch in ``eco/bench1/faults/`` to a
copy of the corrected bench and of release 1.1's RTL, builds it in its own
folder and requires the named run to fail at 1.25 and 1.111 ns with the
named message as its first failure. All ten lines passed::

  n3_late_result workload 1.25: fails with BENCH FAIL workload cycle 165: group 103 slot 1 reads f107 before the FMA result taken 7 groups earlier
  n3_late_result workload 1.111: fails with BENCH FAIL workload cycle 197: group 128 slot 0 reads f95 before the FMA result taken 7 groups earlier
  n3_late_result_reset idle 1.25: fails with BENCH FAIL idle cycle 87: group 25 slot 0 reads f40 before the FMA result taken 7 groups earlier
  n3_late_result_reset idle 1.111: fails with BENCH FAIL idle cycle 94: group 25 slot 0 reads f40 before the FMA result taken 7 groups earlier
  n4_sample_line1 resets 1.25: fails with BENCH FAIL resets cycle 3357: core reset inside the handshake, request in line 2: BIST_STATUS reads 00000001, expected done and aborted
  n4_sample_line1 resets 1.111: fails with BENCH FAIL resets cycle 3414: core reset inside the handshake, request in line 2: BIST_STATUS reads 00000001, expected done and aborted
  n4_sample_line3 resets 1.25: fails with BENCH FAIL resets cycle 3413: core reset inside the handshake, request in line 3: iss_stall never rose
  n4_sample_line3 resets 1.111: fails with BENCH FAIL resets cycle 3418: core reset inside the handshake, request in line 3: iss_stall never rose
  n4_start_when_high resets 1.25: fails with BENCH FAIL resets cycle 3357: core reset inside the handshake, request in line 2: BIST_STATUS reads 00000001, expected done and aborted
  n4_start_when_high resets 1.111: fails with BENCH FAIL resets cycle 3414: core reset inside the handshake, request in line 2: BIST_STATUS reads 00000001, expected done and aborted

The self-test was seen failing once: with the expected message of
``n4_sample_line1`` swapped for the line 3 one, in a folder of its own, the
target stopped with ``n4_sample_line1 resets 1.25: FAIL, first failure: ...
request in line 2: BIST_STATUS reads 00000001, expected done and aborted``
and exit status 2.

The issue-distance check checks the bench's own stimulus, so its faulty
copies are of the bench. In both, the bench's FMA pipes deliver results one
cycle after the distance rule assumes. ``n3_late_result`` fails in the
workload run's steady traffic, long after the only core reset. In
``n3_late_result_reset`` the idle run first issues an FMA to f40 and a read
of f40 exactly seven groups later, and lowers ``rst_n`` in the next cycle,
so the read is the last group presented with ``rst_n`` high. Its result
falls due in m0, where the bench empties its pipes, and the check fails on
that group (the run's note names group 25). Two control copies were built
by hand and run once at both periods. With the pipes on time, the same
sequence passes the distance check. With the pipes late and the exemption
taken from the level of ``rst_n`` at check time, it passes too, so the
second copy tells the exact boundary from a late one. The idle run's own
check that nothing is issued fails in all three (``operands appeared with
nothing issued``), which the sequence causes.

The resets steps are seen failing on RTL copies. ``n4_sample_line1`` releases
the request's synchronizer and its settle count a cycle early, so the
request is first read from the end of line 1. It starts a run where the
line 2 step needs an abort. ``n4_sample_line3`` holds them a cycle longer,
to the end of line 3, and aborts where the line 3 step needs a run (the log
then also shows ``request in line 3: BIST aborted``). ``n4_start_when_high``
keeps the APB start armed through a core reset unless the request is high
during the reset. It starts a run after a core reset with the request
already high at the first sample, so only the new line 2 step sees it,
while the step "Core reset while a BIST runs" still passes. A copy that arms
on every reset would fail that older step first, and was not built.

Sign-off items of the function
------------------------------

After ``make sg900-source``, on a checkout at commit a894c6a with the
corrected copy in place::

  signoff run signoff/vireo_fprf_sg900.toml -D build=build/sg900 -D views=build/sg900/views --only lock,design,bench,coverage,mutants -j 6 --out build/bench1/signoff_function

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  bench        16 of 16 items passed, 433 s
  PASS  coverage     3 of 3 items passed, 452 s
  PASS  mutants      2 of 2 items passed, 980 s
  SIGNOFF PARTIAL vireo_fprf_sg900 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The bench item ran all twelve runs at 1.112 ns (``clock/clk: period_ns is
1.111; the runs applied 1.112 ns``). Coverage was 100% of lines (365 of
365) and branches (122 of 122). Mutation caught 29 of 30 mutants (3 others
proved equivalent) and 20 of 20 control mutants (2 others equivalent). The
survivor is mutant 15, the stage M clock-gate enable of read port 0 stuck
at 1, which changes only power (run record "Mutants: the read enable of
both banks"). These equal release 1.1's figures in S11.

Not run
-------

We did not run gate-level simulation or any other item of the grade's
sign-off, and did not run the corrected bench on a netlist. The port model
was not compared. The seed sweeps ran on the RTL only, with the bench's
single-threaded simulator. The corrected bench was not run on release 1.0's
sources for apb and resets beyond the one seed above, since those runs test
the clear that 1.0 lacks.

The grade's whole sign-off S16 then ran the corrected bench on R10, with
gate-level simulation on the synthesized and final netlists (run record
R10 and S16). After S16 the review of the patch found two comments of it
inaccurate (design review, R8), and commit 0882c7d put them right. The
patched bench's code is the same as in every run above.

Bench failures of the 900 MHz grade
===================================

The grade runs release 1.1's RTL under release 1.1's testbench with
``+period_ns=1.111``, and ``pclk`` stays at 10 ns. The bench item of the
grade's sign-off configuration was run on its own::

  signoff run signoff/vireo_fprf_sg900.toml --only bench -D build=build/sg900 --out build/sg900_benchcheck/run

It passed 14 of 16 items. The two failures were::

  fail run/test=rotation: BENCH FAIL rotation cycle 6214: group 4745 slot 0 reads f65 before the FMA result
    taken 7 groups earlier, after: NOTE case rotation_wrap: 29 lines, 0 mismatching
  fail run/test=resets: BENCH FAIL resets cycle 2909: iss_stall 1, expected 0, after: NOTE cycle 2841:
    Core reset inside the handshake, before the run

Both are faults of the testbench's expectations and not of the RTL. We
reproduced both outside sign-off with the bench built as ``tb/tb.mk`` builds
it (``sim-build`` with ``TB_FILES``, ``TB_INCLUDE`` and ``TB_RTL`` pointing
at the copies that ``make eco1-source`` makes), and the same lines came out.
A second, scratch build with tracing binds a probe module into the bench
top. The probe only reads. It writes a port trace with the bench's model
state, the reset and BIST events, and VCD windows, and the failing lines
stay the same with it. Line numbers below are those of the testbench and its
runs file after ECO 1's patch.

Note that at ``+period_ns=1.111`` the bench's clock runs at 1.112 ns. The
half period of 0.5555 ns is rounded to 0.556 ns at the bench's 1 ps
precision, and the sign-off log also shows ``SIGNOFF clock clk 1.112000``.
This matters only for the resets run.

Rotation
--------

The bench checks the issue distance of its own stimulus. Each FMA taken is
recorded as the producer of its target (line 578). A group that leaves the
read stage and reads that target seven or more groups later, while the
record is open, fails with the message above (lines 468 to 474, called at
line 484 except during a replay). Only a result from the bench's own FMA
pipes closes a record (line 732), and the model's reset clears them all
(lines 430 to 433, called at line 540). That reset runs from the third
cycle of a core reset, because ``in_reset`` follows ``rst_n`` two cycles
late (line 531) just as the block's synchronizer does.

The replay of ``rotation_wrap`` leaves ten records open. Its FMAs to f32,
f33, f62 to f65, f95, f96, f126 and f127 are taken by the model like any
group, but the case has no results for them, and the replay clears the pipe
flag (runs file, line 2023). At the end of the case the replay clears
``replay_on`` and lowers ``rst_n`` in the same cycle (runs file, lines 2049
and 2050). While ``rst_n`` is low the bench presents random groups
(line 1126). The interface specification (section Resets) has the block
take the groups presented in m0 and m1, and the bench's model takes them
too. The group taken in m0 leaves the read stage at the end of m1, a cycle
before the model's reset, and is checked against the open records.

============ ==========================================================
Cycle        At 1.111 ns, seed 1
============ ==========================================================
6206         case line 22 (``iss_rrb`` 33), FMAs to f64 and f65 taken
             as group 4738
6208 to 6212 case lines 24 to 28. No line of the case has a result to
             f65
6213         m0, replay over and ``rst_n`` low. Random group 4745
             taken, slot 0 an FMA with sources 45, 43 and 63 under
             base 2, so f47, f45 and f65
6214         m1, group 4745 leaves the read stage and the bench fails
             it (4745 - 4738 = 7)
6215         m2, ``iss_stall`` high, the model resets and clears its
             records
6216         m3, ``opd_s0_valid`` low, and the operand register shows
             group 4745's op, ``pdst`` 40 and ``pdst2`` 47
============ ==========================================================

The block did what the specification asks. f65 has not been written since
the core reset at the start of the case, so it reads an unspecified value.
Group 4745 left the read stage in m1, so its operands would fall in m3,
where the valids are low and the group is lost (section Resets). With seed
34 at 1.25 ns the same check fails on group 4657, taken in m0, whose slot 1
reads f96 nine groups after the case's FMA to f96. In m3 the block's
``opd_s1_src0`` shows 21bcf7aa528a0edc24594 with the valid low. This is the
value of the case's result to f96 in line 5, and it is the value that the
read rule of section From presentation to operands gives, because that
FMA's result was never presented.

We also fed both port traces, from line 0 of the case to 23 cycles after
it, with ``rst_n`` cycle by cycle, to release 1.1's port model (Reference
models, section Port model). Under its mask it agrees with the block on
every output through m3, which is 33 cycles in each run. From m4 on it
differs only in operand fields with the valid low (see Other findings).

The failure does not depend on the clock. It needs the random group of m0
to read one of the open targets. The period changes that group only
because the steps timed on ``pclk`` (the bring-up and the APB accesses)
take a different number of ``clk`` cycles, and the random sequence moves
with them. Every failure below is this one check, right after a replayed
case or after a core reset in mid-traffic, and every failing run stops at
one error except ``lrb`` seed 45, which fails once after the reset and
twice after a later case. In every failure that we traced (the 14 of
rotation and the two of ``lrb``) the failing group is the one taken in
m0.

========= ======= ======== ======= ======= =============================
Run       Period  Seeds    Passed  Failed  Failing seeds and where
========= ======= ======== ======= ======= =============================
rotation  1.25    1 to 200 191     9       34, 62, 69, 108, 110, 153,
                                           172, 186, 188, after the case
rotation  1.2     1 to 100 90      10      after the case
rotation  1.15    1 to 100 96      4       after the case
rotation  1.111   1 to 200 195     5       1, 84, 130, 149, 188, after
                                           the case
rotation  1.0     1 to 100 96      4       after the case
hazards   1.25    1 to 100 89      11      after a replayed case
hazards   1.111   1 to 100 87      13      after a replayed case
loads     1.25    1 to 100 98      2       after a replayed case
loads     1.111   1 to 100 95      5       after a replayed case
lrb       1.25    1 to 100 93      7       5 after a replayed case, 7
                                           and 45 after the step Both
                                           reset, the sender released
                                           first
lrb       1.111   1 to 100 96      4       after a replayed case
========= ======= ======== ======= ======= =============================

The two ``lrb`` seeds show the second way in. There the producer's pipe
result was due in m0. While ``rst_n`` is low the bench drives random
results and empties its pipes (lines 1125 to 1133), so the result never
comes, and the group taken in m0 reads the target seven groups later.

The bench's assumption is that every recorded producer is closed by a pipe
result or by the model's reset before a checked read. It fails because the
groups that the bench presents while ``rst_n`` is low do not come from its
dispatch stage and are still checked. At 1.25 ns the default seed passes
only by chance.

Resets
------

The step (runs file, lines 1740 to 1755) writes BIST_CTRL.request = 1 and,
in parallel, lowers ``rst_n`` for five ``clk`` cycles from the first ``clk``
edge after the ``pclk`` edge that opens the write's access phase (E2). The
request register is written one ``pclk`` period later, at E3. The bench
expects no run. It accepts a high ``iss_stall`` only up to 30 cycles after
the link is up (lines 1750 to 1752), and after that it compares the pin
with its model, which has no BIST (line 772).

The interface specification (section Memory BIST) says that the request's
first rising edge after the core leaves reset starts the BIST, and that
after a core reset with the request high the core raises done and aborted.
The synchronizer is held clear through line 1, and its first flop samples
the request first at the end of line 2. The BIST arms the APB start only
when that sample is low (``apb_armed`` in the BIST controller). A request
that is high by the end of line 2 therefore ends as aborted, and one that
rises later starts a normal run.

==================================== =================== ===================
Event (seed 1)                       1.25 ns             1.111 ns (1.112)
==================================== =================== ===================
E2, access phase of the write opens  3575.370            3175.370
``rst_n`` low                        3575.813            3176.595
core reset asserted (m2)             3578.125            3178.652
``rst_n`` high                       3582.063            3182.155
core reset released, line 2 starts   3584.375            3184.212
E3, request level high               3585.370, line 2    3185.370, line 3
end of line 2                        3585.625            3185.324
first request flop high              3585.625            3186.436
request at the BIST (second flop)    3586.875, line 4    3187.548, line 5
BIST settled                         3586.875, line 4    3186.436, line 4
outcome                              aborted level       start in line 5,
                                     3588.125 (line 5),  drain from line 6,
                                     no drain            ``iss_stall`` high
                                                         from 3189.772
==================================== =================== ===================

Times are in ns from the probe's events and agree with the VCD windows. At
1.112 ns the request is sampled low at the end of line 2 and high a cycle
later, so the BIST sees a rising edge after the reset and runs, as the
specification requires. The run lasted until cycle 5434, because the next
step's request joined it. The 167 errors are the cycles from 2909 until
that next step reopens the bench's BIST window.

Counted from E2, the request rises 10 ns later and the end of line 2 comes
8T + d later, where T is the period and d the time from E2 to the next
``clk`` edge (0 < d <= T). The bench's expectation holds when 8T + d >
10 ns. That is true at every phase for T >= 1.25 ns, depends on d between
1.111 and 1.25 ns, and is never true at T <= 1.111 ns (9T < 10 ns). At the
bench's 1.112 ns an 8 ps window of d is left (d > 1.104 ns), which 5 of 40
seeds hit. The first table below is for seed 1, with d and E3 in ns, and
the second counts the outcome over 40 seeds.

======= ========= ===== ============= ======= ================
Period  Simulated d     E3 from end   BIST    Bench
                        of line 2
======= ========= ===== ============= ======= ================
1.3     1.300     0.280 -0.680        aborted pass
1.25    1.250     0.255 -0.255        aborted pass
1.24    1.240     0.570 -0.490        aborted pass
1.22    1.220     0.040 +0.200        run     fail, 160 errors
1.2     1.200     0.030 +0.370        run     fail, 163 errors
1.18    1.180     0.020 +0.540        run     fail, 158 errors
1.15    1.150     0.305 +0.495        run     fail, 162 errors
1.13    1.130     0.725 +0.235        run     fail, 165 errors
1.12    1.120     0.790 +0.250        run     fail, 166 errors
1.115   1.116     0.384 +0.688        run     fail, 167 errors
1.111   1.112     1.058 +0.046        run     fail, 167 errors
1.1     1.100     0.980 +0.220        run     fail, 160 errors
1.05    1.050     0.705 +0.895        run     fail, 169 errors
1.0     1.000     0.130 +1.870        run     fail, 168 errors
======= ========= ===== ============= ======= ================

======== ======== ========= ===== ===========================================
Period   Seeds    Aborted   Run   Step result
======== ======== ========= ===== ===========================================
1.25     1 to 40  40        0     passes in all 40 (seed 12 fails elsewhere,
                                  in the issue distance check after the
                                  replay of ``reset_release``)
1.2      1 to 40  25        15    fails in the 15 that ran
1.15     1 to 40  14        26    fails in the 26 that ran
1.111    1 to 40  5         35    fails in the 35 that ran
1.0      1 to 40  0         40    fails in all 40
======== ======== ========= ===== ===========================================

The assumption is that five cycles of reset and the three lines to the
first sample outlast the one ``pclk`` period between E2 and E3. It holds at
1.25 ns and above. The block behaves as specified in both orders, and at a
clock of 1.111 ns the step cannot pass.

Other findings
--------------

The port model comparison above found a difference that neither failure
depends on. During a core reset the operand register takes whatever passes
through stages R and M, with the valids low, from m4 until the release, and
keeps the last value afterwards. The clock gate enables of stages M and O
include the reset (``rst | r_valid``, ``rst | m_valid`` and ``rst | read``,
``rst | m_read`` in the read path and its ports). The interface
specification (section From presentation to operands) says every operand
output holds its last value while its valid is low, with no exception for
a reset, and the port model holds them. The bench does not compare the hold
across a core reset (line 1185), and no replay case resets mid-run, so
nothing has checked this before. No neighbour should read these fields with
the valid low, but the specification and the RTL disagree, and one of them
has to change.

The interface specification states the line of the first sample only for
``test_bist_start``. For the APB request it speaks of the first rising edge
after the core leaves reset and of a request still high. At 1.25 ns the
request rose in line 2, after the release, and ended as aborted. This
follows from the rule written for the test pins, and the section Memory
BIST should say the same for APB.

What was run
------------

We ran the bench item of sign-off once, the bench binary for the runs and
seeds in the tables, and the scratch traced build for the traces, events
and VCD windows named above. All of these live in
``build/sg900_benchcheck``, none of them is committed, and nothing under
``tb/``, ``tests/``, ``eco/``, ``rtl/`` or ``model/`` was changed. We did
not run the whole sign-off, the bench on a netlist, the BIST fault models
or the Murphi models. The port model compared only the two rotation traces,
because it leaves out APB and the BIST and so cannot follow the resets step.
The bench is locked for this release, so no corrected bench was run, and
both failures stay as misses of the grade's bench item.

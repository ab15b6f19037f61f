S3: sign-off passes
===================

The whole sign-off command on R3 (commit 0fc91ac), eight cores, 39 minutes,
recorded into ``signoff.csv``. Verdict::

  SIGNOFF PASS vireo_fprf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every mode (func, shift, capture) was timed at SS, TT and FF on the
extracted layout. Main figures from its report:

=================================== =========================================
figure                              value
=================================== =========================================
worst setup slack, all modes        +34.2 ps
worst hold slack, all modes         +10.0 ps
clock insertion / skew at registers 310 ps / 26.2 ps
port skew                           12.7 ps
clock slew                          26.9 ps
router markers, DRC markers         0, 0
cells synthesized / placed          38,992 / 47,358, 59.2% utilized
power, workload run                 44.0 mW, of it 30.1 mW macros (estimate),
                                    2.5 mW clock, 0.03 mW leakage at TT
static IR drop, worst rail          0.98% (6.9 mV)
mutants caught                      28 of 30, 19 of 20 in control logic
coverage                            100% of lines and branches
bench figures                       600, 200, 100, latency 3
=================================== =========================================

The power figure is one workload (full load). The idle and partial-load
limits need the other two workloads and the macros' enable duty, which no
project script runs yet; they are open in ``signoff/pending``, as are the
project's scan flush and four-state checks.

Not judged here: antenna (the kit has no rules), frozen and levels (no ECO,
no hardened block), faults (none listed), rebuilt (no committed view), and
record, which this run wrote.

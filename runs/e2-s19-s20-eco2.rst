E2, E2G, S19 and S20: functional ECO 2 on E1 and on the grade
==============================================================

Three faults of releases 1.1 and 2.0 were found after their hand-off
(design review A1 to A3). ECO 2 mends them as one change, laid out as an
ECO on two routed databases: E2 on release 1.1's E1 (release 1.2) and E2G
on the grade's R10. Both were built by the flow of commit 95ecc83 and
signed off on the tree of commit af91ac4 (the same flow, with the
documents of the change), S19 with ``make eco2-signoff
SIGNOFF_FLAGS=--record THREADS=8`` and S20 with ``make sg900-eco2-signoff
SIGNOFF_FLAGS=--record THREADS=8``, one after the other on an otherwise
idle machine but for a CI run of the same commit.

The faults
----------

* A1. A failing BIST from APB (macro bank 1 copy 4 with bit 13 of word 37
  stuck at one), the request held high, and ``rst_n`` low from 3 to 20
  ``clk`` cycles after the run's end: BIST_STATUS read 0x0000_0002, done
  without fail, and BIST_FAIL 0x000. ``pclk`` takes the result without a
  synchronizer when the synchronized done rises, and the core cleared its
  copy of the result in reset while done was crossing. The new bench run
  shows it on release 1.1's RTL::

    BENCH FAIL bist_reset_result cycle 29821: core reset from E+4, read phase 1: BIST_STATUS reads 00000002, done without fail or aborted

  with failing reset starts E+6 to E+19 (read phase 0) and E+4 to E+19
  (phase 1) at 1.25 ns, and E+3 to E+17 and E+0 to E+17 at 1.111 ns. A
  refused run fails the same way (E+6 to E+19 and E+4 to E+19 at 1.25 ns).
* A2. ``u_bist`` reads ``run_fail`` and ``run_refused`` before declaring
  them::

    rtl/vireo_fprf_bist.sv:126:95: error: identifier 'run_fail' used before its declaration
    rtl/vireo_fprf_bist.sv:126:106: error: identifier 'run_refused' used before its declaration

* A3. The hold false paths from ``rst_n`` and ``presetn`` held in every
  mode. With them scoped to func and the pins timed as pattern inputs in
  shift and capture, E1 misses hold from ``rst_n``::

    before shift from rst_n min slack -10.9 ps at ff to u_reset_sync.meta$_DFF_P_/D
    before capture from rst_n min slack -10.9 ps at ff to u_reset_sync.meta$_DFF_P_/D

  and R10 by 0.9 ps on the same path.

The change
----------

The core's copy of the result for APB (``u_bist.fail_bits``,
``u_bist.refused``) holds through a core reset; its D input is ``rst ? Q :
D`` of release 1.1. The two declarations move above their first use. The
constraints of ECO 2 (``constraints/eco2/``, ``constraints/sg900_eco2/``)
keep the reset pins' exceptions in func mode and give the pins the scan
inputs' budgets in shift and capture, and the configurations no longer
name the pins as other signals in those modes. The bench patch adds the
run ``bist_reset_result`` (a failing and a refused run, the core reset at
every cycle from the run's end to E+40, two read phases) and a step in
``bist_apb`` that checks the ``pclk`` edge at which done first shows.

The layouts
-----------

On E1, ``scripts/eco_cones.py`` found the 13 changed registers and built
the patch from E1's nets: 15 gates replace 15. On R10 the same script
found the same 13 registers, but the grade's synthesis folds the BIST
compare into each register's cone, so no net of R10 carries the result
without the reset and the patch had to read macro outputs that it cannot
reach. ``scripts/eco_hold_in_reset.py`` writes that patch as ``rst ? Q :
D`` in front of each changed register instead. Its first version put the
26 gates straight on the reset register's output, which also feeds the
clock-gate enables, and setup fell to -56.3 ps at SS after the repair
(-224.4 ps before it). One buffer of the reset for the new gates left the
reset net with a single new load, and setup stayed at R10's +27.6 ps.
The ECO stage also stopped tracing the scan chains for a patch without new
registers. On R10 the trace found 70 flops in chain 0 and none in chain 2,
and stopped with an error; the trace serves only to link new registers, and
why it loses R10's chains was not looked into.

=============================== ========================= =========================
figure                          E2 against E1             E2G against R10
=============================== ========================= =========================
logic cells added               19: 15 gates, 3 hold and  30: 27 gates, 2 hold and
                                1 slew buffer             1 rebuffer
logic cells removed             15                        0
cells resized, moved            0, 0                      0, 0
nets rerouted                   82                        64
setup at SS, after (flow)       +26.4 ps, as before       +27.6 ps, as before
hold at FF, all modes (flow)    -10.9 to +10.5 ps         -0.9 to +9.8 ps
reset pins, hold at FF in       +10.7 (``rst_n``),        +14.9, +14.9 ps
shift and capture               +11.9 ps (``presetn``)
routed DEF SHA-256              f852e5d24dcb              d5f1a2139a73
=============================== ========================= =========================

E1 still rebuilds byte for byte with the changed ECO stage (7f6090a25ad4,
``make eco1-layout ECO1=build/eco1_check``), and R8 and R10 came out byte
for byte in this session (e2f6b38cfc43, 622e17597539).

S19
---

::

  SIGNOFF PASS vireo_fprf_eco2: 30 passed; not applicable: antenna, levels, faults, record
  eco2 signoff: the command and every own check passed

Setup +36.7 ps at SS (as E1), hold +8.8 ps at FF in shift and capture on
``rst_n`` into ``u_reset_sync.meta``. The hold report of capture mode at FF
lists both reset pins' paths::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_reset_sync.meta$_DFF_P_
                                          0.0088   slack (MET)
  Startpoint: presetn (input port clocked by pclk)
  Endpoint: u_preset_sync.meta$_DFF_P_
                                          0.0118   slack (MET)

Power 43.94 mW, IR drop 0.63% (VSS) and 0.56% (VDD), mutants 29 of 30 and 20 of 20 (survivor 15, the stage M gate
enable), coverage 100% of lines and branches, and the ECO's goals 19
added, 15 removed, 0 moved, 82 nets rerouted. The own checks passed: scan
flush of all 17 chains, four-state reset (6 runs), gating 98.5%, SLVT 0%,
the floorplan check, idle 10.7% and partial load 57.2%, the views and
standalone constraints with their self-tests, and the abstract's 1,085
pins equal to release 1.0's.

S20
---

::

  SIGNOFF PASS vireo_fprf_sg900_eco2: 30 passed; not applicable: antenna, levels, faults, record
  sg900-eco2 signoff: the command and every own check passed

Setup +40.0 ps at SS and hold +9.1 ps at FF, as on R10 in S16 and S18.
The timing table of capture mode at FF lists the reset pins' hold paths,
``rst_n`` into ``u_reset_sync.meta`` at +13.9 ps and ``presetn`` into
``u_preset_sync.meta`` at +14.9 ps. Power 50.13 mW at 1.111 ns, IR drop
0.70% (VSS) and 0.59% (VDD) at the planned bump placement, mutants 29 of
30 and 20 of 20 (survivor 15), coverage 100% of lines and branches, and
the ECO's goals 30 added, none removed or moved, 64 nets rerouted.

The command passed, but the sign-off target failed three of the project's
own checks, none of them on a fault of E2G. The feed-point check compared
the header line, which names the DEF file, and the ECO's DEF has its own
name (the 108 and 90 feed points were equal). The floorplan check's chain
trace followed buffers only, and R10's routed chains also pass through the
repair's inverter pairs, so it broke at chain 0 on R10's final DEF as well
(R10's own checks read the placed DEF); the scan flush had passed on every
chain. The IR sweep looked for a limits file named after the ECO's
configuration. Commit 687ce11 mends the three checks (a moved feed point
and a cut chain still fail them), and the own checks were then run again
on the same E2G with ``make sg900-eco2-own-checks sg900-eco2-lef-pins``:
all passed. Scan flush of all 17 chains with the 48 spare flops off them,
four-state reset (6 runs), the BIST on the routed netlist from APB and
from the test pins with both faulty macro models, gating 97.7%, SLVT 1.3%
of logic cells, the floorplan check (54.4% with the spares), idle 10.9%
and partial load 57.2%, the views and standalone constraints with their
self-tests, the abstract's 1,085 pins equal to release 1.0's, and the IR
drop at R10's worst bump placement with either rail on the single pad::

  x38.2_y34.3          38.2, 34.3 even   whole   2   1  1.043   7.30  2.339  16.40 VSS   meets (50.1 mW)
  x38.2_y34.3_swapped  38.2, 34.3 odd    whole   1   2  1.968  13.80  1.138   7.97 VDD   meets (50.1 mW)

2.339% against 2.4%, as on R10 (2.339% in S16).

Before these runs
-----------------

Trial sign-offs of E2 and E2G, on the working trees that became commits
750f148 and 95ecc83, with their own output folders, failed only the record
check, for want of a row in ``runs/signoff.csv``. They also showed the
sign-off's mutant 12 (``u_apb.done_prev`` inverted) surviving on both: the
bench had caught it on release 1.1 only through A1's fault. The review of
the change (design review P1 to P6) found that and a refused run that the
new bench run did not cover, and the bench patch then gained the refused
case and the check of the edge at which done shows. A copy of the trial
configuration without the reset pins' crossing entry passed the crossings
check, 12 of 12 items.

Not run: the release run of the five layouts from one commit, the IR
sweep of the other 13 bump placements on E2G and of any placement on E2
but the planned one, and ECO 2 as a metal-only change on R10's spares.

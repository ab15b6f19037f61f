S18: the grade from a fresh checkout under the release bars
===========================================================

S18 builds and signs off the 900 MHz grade alone from a fresh clone of
commit 8576c12, with an empty build folder and the lock folder beside the
checkout::

  make sg900-signoff SIGNOFF_FLAGS=--release THREADS=8

Commit 8576c12 is ca3867d, the tree of the release run S17, with one
change: the grade's sign-off target builds the grade's design file and its
corrected bench copy before the sign-off command starts (run record S17,
section The grade; design review D6). S18 is the grade's part of a release
run. It is not the release run of release 2.0, which signs off R8, E1 and
the grade from one checkout (``make signoff SIGNOFF_FLAGS=--release``).
S17 made that run on ca3867d for R8 and E1.

Layout
------

The make target built the corrected bench copy (``bench1: 1 patches applied
in build/bench1/src``) before the sign-off command. The final DEF is R10's
byte for byte (SHA-256 622e17597539), with the same stage lines as S16::

  spares: 24 clusters, 887 cells (flops 48, gates 629, buffers 93, ties 117), 86.4 um2, fixed
  finish: extracted: cells 44916, buffers 4546, utilization 58.9%, setup WNS 26.9 ps TNS 0.0 ps at SS, hold WNS 10.1 ps TNS 0.0 ps at FF

Sign-off
--------

::

  SIGNOFF PASS vireo_fprf_sg900: 30 passed; not applicable: frozen, antenna, levels, faults

Under the release bars nothing stays open. The record check found every
main figure within its bound of S16's recorded ones (22 of 22 items), and
the rebuilt check found the committed views of ``views/sg900/`` equal to
the rebuilt ones. The figures equal S16's:

================================= ============= =============
figure (sign-off report)          S16           S18
================================= ============= =============
worst setup slack, all modes (SS) +40.0 ps      +40.0 ps
worst hold slack, all modes (FF)  +9.1 ps       +9.1 ps
power at full load (estimate)     50.13 mW      50.13 mW
static IR drop, planned placement 0.70%         0.70% (4.87 mV)
bench                             16 of 16      16 of 16
gatesim                           24 of 24      24 of 24
mutants, all                      29 of 30      29 of 30
mutants, control                  20 of 20      19 of 20
================================= ============= =============

The one difference is control mutant 101, ``|r_valid`` stuck at 1 in the
enable of the read pipe's stage valid clock gate (``u_read.valid_enable``
in ``vireo_fprf_read.sv``), which keeps that gate open. It is the same draw
of mutants as in S16, where the command's prover passed mutant 101 as
equivalent. In S18 its proof reports the two networks different in the
first frame and the bench passed with the mutant, so it counts as a
survivor. The control draw still passes (95%, at least 70%). The registers
behind that gate only ever load what they hold while it is closed, from
any state that reset reaches, so the mutant costs clock power only (design
review D7). It stays listed beside the older survivor 15 (design review
D5). Mutant 100 of the control draw, caught by the resets run in S16, hung
in S18 and counts as caught.

Own checks
----------

The own checks ran after the command from the committed scripts, with no
fix between runs, and each of the following passed and its self-test
rejected its broken input: the scan
flush of all 17 chains with the 48 spare flops off them, four-state reset
(six runs in the specification's order), gating share 97.7%, SLVT share
1.3% of logic cells, the floorplan check (54.4% at the start, 0.40 points
over 54%, all of it spares, 53.90% without them), the BIST on the routed
netlist (``BIST on the netlist: PASS, the failure reported in all 4
runs``), the power ratios (idle 10.9%, partial 57.2%), the views check
(13 passed) and the standalone constraints against the mode files in func,
shift and capture at SS, TT and FF (1,085 ports, largest difference 0.000
ps). As in every run since R8, the four-state run that releases ``rst_n``
before ``presetn`` at power-up, an order the specification forbids, left
``iss_stall`` unknown and was printed outside the verdict.

The IR sweep did not finish in S18. Its fifteen placements run five at a
time, about 35 minutes a round on this machine, and the third round
(x0_y0_swapped, x38.1_y34.2, x41_y25, x7.9_y25 and x8_y8) was still running
when the session had to stop, which ended the run; so the sweep's table,
its self-test and the abstract's pin comparison, which come after it, did
not run in S18 either. The ten placements that finished all exited 0, and
each drop equals S16's to the last figure reported (drop of the worse rail,
``signoff run --only power,ir`` at 50.13 mW)::

  x38.2_y34.3          2.339%  16.37 mV   (worst, VSS on a single pad, as in S16)
  x38.2_y7.9_swapped   2.218%  15.52 mV
  x7.9_y34.3_swapped   2.138%  14.97 mV
  x7.9_y34.3           2.079%  14.55 mV
  x7.9_y7.9            2.077%  14.54 mV
  x0_y0                2.053%  14.37 mV
  x7.9_y7.9_swapped    1.993%  13.95 mV
  x38.2_y34.3_swapped  1.968%  13.77 mV
  x38.2_y7.9           1.913%  13.39 mV
  x25_y25              0.696%   4.87 mV

The five that did not finish read 0.85% to 1.83% in S16 on the same DEF.
S16 ran the whole sweep (15 of 15 within 2.4%), its self-test and the pin
comparison on R10, which S18 rebuilt byte for byte.

Run time
--------

The run started at 23:36 UTC on a 15-core machine with no other work
beside it. R10 was finished at 23:41, the sign-off command took 50
minutes (its last item at 3,002 s), the three power workload runs about 26
minutes side by side, and the IR sweep started at about 01:14. The run was
ended by the session's stop at about 02:30, with ten of the sweep's
fifteen placements done.

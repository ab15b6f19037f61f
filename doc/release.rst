===================
vireo-fprf releases
===================

Release 1.2, functional ECO 2 (candidate)
=========================================

Release 1.2 is release 1.1 with functional ECO 2, which mends three faults
found after the hand-off of 1.1 and changes nothing else (specification,
section Functional ECO 2, and design review A1 to A3):

* A core reset just after a BIST run could clear the result while done was
  crossing to ``pclk``, so a failing or refused run could read as a pass.
  The core's copy of the result for APB now holds through a core reset.
* The BIST controller read two signals before their declarations, which
  strict front ends reject. The declarations now come first.
* Hold from ``rst_n`` and ``presetn`` was not checked in shift and capture.
  ECO 2's constraints time both pins as pattern inputs in those modes, and
  the layout's hold repair buffered their paths.

It is the ECO layout E2, made by a script on release 1.1's routed database
E1 (DEF SHA-256 f852e5d24dcb), signed off in run S19 with its own
configuration, ``signoff/vireo_fprf_eco2.toml``. The RTL change and the
bench run that tests it stand as patches in ``eco/eco2/``, which make
applies after ECO 1's to a copy under ``build/eco2/src``. ID still reads
revision 0x02, so software cannot tell 1.2 from 1.1. The pins, budgets,
clocks, bump map and power grid are 1.1's, and the chip replaces the views
with those in ``views/eco2/`` (``make eco2``; the same files as for 1.1
under ``build/eco2/``). The test constraints of the chip must drive
``rst_n`` and ``presetn`` within the budgets of the scan inputs of their
clocks in shift and capture (integration notes, section Release 1.2).

S19 (``make eco2-signoff SIGNOFF_FLAGS=--record`` on commit af91ac4) signed
off E2 and ran every own check on it::

  SIGNOFF PASS vireo_fprf_eco2: 30 passed; not applicable: antenna, levels, faults, record
  eco2 signoff: the command and every own check passed

Setup is +36.7 ps at SS and hold +8.8 ps at FF in every mode, the worst
hold now on ``rst_n`` in shift and capture. Power is 43.9 mW at full load,
idle 10.7% and partial load 57.2%, static IR drop 0.63%, mutants 29 of 30
and 20 of 20, and the ECO's bounds hold (19 cells added, 15 removed, none
moved, 82 nets rerouted). The abstract's 1,085 pins equal 1.0's
(``runs/e2-s19-s20-eco2.rst``).

The grade's layout R10 takes the same change as E2G (run S20), so a
release of the grade carries it too (section Release 2.0 below). 1.2 is
not released: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh checkout,
which now builds and signs off all five layouts, has not been run for it.
Releases 1.0 and 1.1 keep their layouts and records, and carry the three
faults.

Release 2.0, the 900 MHz grade (candidate)
==========================================

Release 2.0 is the 900 MHz speed grade. It has release 1.1's RTL and
function (revision 0x02), synthesized and laid out again with ``clk`` at
1.111 ns on new base layers, with spare cells for metal-only ECOs. It keeps
release 1.0's outline, pins and pin order, so it drops into the same place
on the chip (specification, section Speed grade 900 MHz, and integration
notes, section Speed grade 900 MHz). Its layout is R10, the grade laid out
with its spare cells on a grid over the core and R9's flow otherwise, which
``make sg900`` builds with the flow of commit a6610a1 (routed DEF SHA-256
622e17597539). Releases 1.0 and 1.1 stay buildable beside it.

2.0 is signed off on R10 but not yet released. Its sign-off run S16 gave
``SIGNOFF PASS`` with the corrected testbench, and every own check passed.
S18 signed off the grade again from a fresh checkout of commit 8576c12
under the release bars; its own checks passed as far as they ran before
the session's stop cut the IR sweep. The release run, ``make
signoff SIGNOFF_FLAGS=--release`` on a fresh checkout, has not yet passed
for all three layouts: S17, on commit ca3867d, signed off R8 and E1 but
found no corrected bench copy for the grade, which commit 8576c12 mends.
2.0 is released once that run passes for all three layouts from one
commit.

R10 carries the three faults that ECO 2 mends, so a release of the grade
takes the ECO layout E2G (DEF SHA-256 d5f1a2139a73), ECO 2 made on R10's
routed database with ``make sg900-eco2`` and its own configuration,
``signoff/vireo_fprf_sg900_eco2.toml``. Its views are in
``views/sg900_eco2/``. S20 (``make sg900-eco2-signoff
SIGNOFF_FLAGS=--record`` on commit af91ac4) gave ``SIGNOFF PASS
vireo_fprf_sg900_eco2: 30 passed``, with R10's setup (+40.0 ps), hold
(+9.1 ps), power (50.13 mW) and IR drop (0.70%). Its own checks passed
when run again after three of them were mended for ECO layouts of the
grade in commit 687ce11 (``runs/e2-s19-s20-eco2.rst``). The release run now builds and
signs off E2G after R10.

The grade's first layout R9 (DEF a44c7486d705) could not be released. Its
sign-off S13 stayed open and the release run S15 failed it, in both cases
only because two runs of the locked testbench fail at the grade's clock on
the bench's own expectations (record Bench failures of the 900 MHz grade).
Its five spare clusters in the corners of the core could not take a fix
like ECO 1 in metal alone either, since that fix missed setup at SS by
279 ps on them (run record T3 and F1).

Bench correction
----------------

The testbench stays locked as releases 1.0 and 1.1 had it. Bench
correction 1 is a patch of its own in ``eco/bench1/``, which make applies
after ECO 1's patches to a copy of the bench (``make bench1-source``), and
only the grade's design file and own checks run that copy. It leaves the
groups presented while ``rst_n`` is low out of the bench's check of its own
issue distance, and splits the step with a core reset inside the BIST
handshake in two, each timed from the write's access phase so that it
holds at any period. It changes nothing in the block.

The corrected bench passes all twelve runs on release 1.1's sources at
1.25 and 1.111 ns over seeds 1 to 200 (4,800 of 4,800), and the ten runs
that ECO 1 leaves unchanged on release 1.0's sources (2,000 of 2,000).
Every corrected check fails on a faulty copy made for it, and coverage and
mutants on the grade equal release 1.1's in S11 (run record Bench
correction 1 for the 900 MHz grade). Releases 1.0 and 1.1 keep their
bench and records. Their bench's latent fault, which fails 9 of 200 seeds
of the rotation run at 1.25 ns, is listed in the README.

Spare cells of 2.0
------------------

R10 carries 24 spare clusters, 23 on ``clk`` at a pitch of about 30 um over
every band of rows where cells are placed and one on ``pclk`` beside the
APB registers, 887 cells and 86.4 um2 in all. Every placed cell of R10 lies
within 38.3 um of a full ``clk`` cluster. F2 made ECO 1's change in metal
alone on the same cluster sites and met setup at SS by 37.6 ps and hold at
FF by 7.5 ps in every mode (run record T4 and F2), so a fix of that size
can reach the chip as a metal-only revision. ``make sg900-spare-map`` maps
ECO 1's 37 cells onto R10's spares at a median of 11.4 um. The integration
notes give the clusters, their contents and the rules of a metal fix.

Hand-over of 2.0
----------------

``make sg900-signoff`` builds the grade's layout and views in
``build/sg900/`` and signs them off, and ``make signoff`` does the same
after R8 and E1. ``make sg900`` builds only the layout and the views.

================================= ==================================================== ================
Item                              Where make puts it                                   Committed copy
================================= ==================================================== ================
routed database                   ``build/sg900/vireo_fprf_final.odb``                 none
routed DEF                        ``build/sg900/vireo_fprf_final.def``                 none
GDS, cells merged                 ``build/sg900/views/handoff/vireo_fprf.gds``         none
abstract (LEF)                    ``build/sg900/views/handoff/vireo_fprf.lef``         ``views/sg900/``
timing models, SS, TT and FF      ``build/sg900/views/handoff/vireo_fprf_*.lib``       ``views/sg900/``
netlist for timing and simulation ``build/sg900/views/handoff/vireo_fprf.v``           none
netlist with fill, taps, supplies ``build/sg900/views/handoff/vireo_fprf_physical.v``  none
parasitics (SPEF)                 ``build/sg900/views/handoff/vireo_fprf.spef``        none
constraints, one file a mode      ``build/sg900/views/handoff/sdc/modes/``             ``views/sg900/``
synthesized netlist               ``build/sg900/vireo_fprf_synth.v``                   none
spare map of ECO 1                ``build/sg900/vireo_fprf_spare_map.rst``             none
power and IR summary              ``doc/power_summary_sg900.rst``                      in ``doc/``
================================= ==================================================== ================

The committed views were written from R10 (commit a894c6a), and their first
line names its routed DEF. The abstract's pins equal 1.0's in name, order,
direction, use and shape (``make sg900-lef-pins``). The chip changes the
clock, the port budgets and the power figures, and takes the grade's views.

Sign-off of 2.0
---------------

S16 (``make sg900-signoff SIGNOFF_FLAGS=--record THREADS=8``, commit
a894c6a) signed off R10 with the grade's configuration,
``signoff/vireo_fprf_sg900.toml``, which includes the locked limits of the
grade and runs the corrected bench::

  SIGNOFF PASS vireo_fprf_sg900: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +40.0 ps at SS and hold +9.1 ps at FF in every mode, power
50.13 mW at full load (34.07 mW of it the macros' estimate, 2.91 mW the
clock and 0.037 mW leakage), and the static IR drop 0.70% (4.87 mV) at the
planned bump placement. The bench's sixteen items, gate-level simulation,
coverage and mutants passed with the rest, and nothing of the grade stands
on the pending list. Every own check then passed with its self-test, among
them the power ratios (idle 10.9% and partial load 57.2% of full load) and
the IR sweep (all fifteen bump placements within 2.4%, the worst at 2.34%),
and the run ended with ``sg900 signoff: the command and every own check
passed``. The run record is "R10 and S16: the grade with its spare cells on
a grid".

The release run S17 (``make -j2 signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ca3867d) rebuilt R8, E1 and R10 byte for byte and
signed off R8 and E1 under the release bars with every own check. The
grade's sign-off then found no corrected bench copy, since the grade's
sign-off target did not build it, and its bench, coverage, gatesim,
mutants, power and IR items could not run; the run was stopped there
(design review D6). Commit 8576c12 makes the target build the copy first.
S18 (``make sg900-signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
8576c12) rebuilt R10 byte for byte and gave::

  SIGNOFF PASS vireo_fprf_sg900: 30 passed; not applicable: frozen, antenna, levels, faults

with S16's figures. The own checks passed as far as they ran: the IR sweep
finished ten of its fifteen placements (the worst again 2.34%) before the
session's stop ended the run, and the sweep's table and the pin comparison
did not run. Control mutant 101, the
enable of the read pipe's stage valid clock gate held at 1, survived there
where S16's prover had passed it as equivalent; it costs clock power only
(design review D7). Run records "S17: the release run of R8, E1 and R10,
stopped at the grade" and "S18: the grade from a fresh checkout under the
release bars".

The earlier runs of the grade were all on R9. S13 ended ``SIGNOFF OPEN``
with 25 checks passed and bench, coverage, mutants and gatesim open. S14
(``make sg900-signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
b666b21) and the release run S15 (``make -j2 signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 8e76ca5) rebuilt R9
byte for byte and failed it on the same four checks, while S15 signed off
releases 1.0 and 1.1 again with nothing open (run records "S13: sign-off of
the 900 MHz grade on R9", "S14: the grade from a fresh checkout under the
release bars" and "S15: the release run of R8, E1 and the grade").

Release 1.1
===========

Release 1.1 is release 1.0 with functional ECO 1: software can clear
BIST_STATUS.dropped transfer and load lost by writing ones to bits 9 and 10,
and ID reads revision 0x02 (interface specification, section Clearing the
sticky bits). It is the ECO layout E1, made by a script on release 1.0's
routed database R8, of commit fcd68cf, signed off in runs S11 and S12.
Release 1.0 stays as it was: the same commit still builds R8 byte for byte,
its committed views and recorded figures are unchanged, and its RTL,
testbench, model and cases are not edited. The change stands as patches in
``eco/eco1/``, which make applies to a copy of the sources under
``build/eco1/src``.

Hand-over of 1.1
----------------

``make signoff`` builds R8, signs it off, then builds the ECO on it and
signs that off too. ``make eco1 BUILD=build/r8`` builds only the ECO and
its views from an existing R8.

================================= =================================================== ==================
Item                              Where make puts it                                  Committed copy
================================= =================================================== ==================
routed database                   ``build/eco1/layout/vireo_fprf_eco1.odb``           none
routed DEF                        ``build/eco1/layout/vireo_fprf_eco1.def``           none
GDS, cells merged                 ``build/eco1/views/handoff/vireo_fprf.gds``         none
abstract (LEF)                    ``build/eco1/views/handoff/vireo_fprf.lef``         ``views/eco1/``
timing models, SS, TT and FF      ``build/eco1/views/handoff/vireo_fprf_*.lib``       ``views/eco1/``
netlist for timing and simulation ``build/eco1/views/handoff/vireo_fprf.v``           none
netlist with fill, taps, supplies ``build/eco1/views/handoff/vireo_fprf_physical.v``  none
parasitics (SPEF)                 ``build/eco1/views/handoff/vireo_fprf.spef``        none
constraints, one file a mode      ``build/eco1/views/handoff/sdc/modes/``             ``views/eco1/``
synthesized netlist of the RTL    ``build/eco1/synth/vireo_fprf_synth.v``             none
power and IR summary              ``doc/power_summary_eco1.rst``                      in ``doc/``
================================= =================================================== ==================

The pins of the abstract equal 1.0's in name, order, direction and shape,
and the constraints and budgets are the same, so the chip replaces the
views and changes nothing else. Software reads the revision before it
writes the clears, because a revision 0x01 block ignores them (integration
notes, section APB).

Sign-off of 1.1
---------------

S11 (``make eco1-signoff BUILD=build/r8 SIGNOFF_FLAGS=--record``) signed
off the ECO layout with its own configuration, ``signoff/vireo_fprf_eco1.toml``,
which includes the locked limits of the ECO (the block's), names the
resynthesized patched RTL as the synthesized netlist, and freezes R8's
ports, pins, pin order, outline, placement and clock tree except for the 8
removed gates and the 8 new registers::

  SIGNOFF PASS vireo_fprf_eco1: 30 passed; not applicable: antenna, levels, faults, record

Setup is +36.7 ps at SS and hold +9.7 ps at FF in every mode, power
43.9 mW at full load (30.1 mW of it the macros' estimate), idle 10.7% and
partial load 57.2%, static IR drop 0.63% at the planned bump placement,
and the ECO's own bounds hold (37 cells added, 8 removed, none moved, 140
nets rerouted).

S12 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
fcd68cf with an empty build folder. It rebuilt R8 byte for byte and signed
it off, built the ECO on it, which also came out byte for byte as in S11
(DEF SHA-256 7f6090a25ad4), and signed that off under the release bars::

  SIGNOFF PASS vireo_fprf: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS vireo_fprf_eco1: 31 passed; not applicable: antenna, levels, faults

Every own check then passed on both layouts, and the run ended with
``signoff: the command and every own check passed on both layouts`` after
99 minutes on eight cores (``runs/s12-release.rst``).

Release 1.0
===========

Release 1.0 hands the routed block over to chip integration. It is layout R8
of commit f50db8a, signed off in run S10. Every view below is
built from a checkout of that commit by make, and none of them depends on a
file outside the repository except the installed tools and the ASAP7
platform.

Hand-over of 1.0
----------------

``make signoff`` builds the layout and the views and signs them off. The
files land in these places (``build/`` may be a link to a cache folder).

================================= ============================================= ==============
Item                              Where make puts it                            Committed copy
================================= ============================================= ==============
routed database                   ``build/flow/vireo_fprf_final.odb``           none
routed DEF                        ``build/flow/vireo_fprf_final.def``           none
GDS, cells merged                 ``build/views/handoff/vireo_fprf.gds``        none
abstract (LEF)                    ``build/views/handoff/vireo_fprf.lef``        ``views/``
timing models, SS, TT and FF      ``build/views/handoff/vireo_fprf_*.lib``      ``views/``
netlist for timing and simulation ``build/views/handoff/vireo_fprf.v``          none
netlist with fill, taps, supplies ``build/views/handoff/vireo_fprf_physical.v`` none
parasitics (SPEF)                 ``build/views/handoff/vireo_fprf.spef``       none
constraints, one file a mode      ``build/views/handoff/sdc/modes/``            ``views/``
power and IR summary              ``doc/power_summary.rst``                     in ``doc/``
integration notes                 ``doc/integration.rst``                       in ``doc/``
================================= ============================================= ==============

The committed views are generated files whose first line names their
generator and the routed DEF (SHA-256 prefix e2f6b38cfc43 for R8). The sign-off
command's ``rebuilt`` check compares them with the views that each run
builds. The abstract and the timing models list the pins in the order of
the RTL's module header. The integration notes describe the clocks, the
reset order, the credit link, the bump map, scan and BIST, what the views
leave out, and how the constraints were made to stand alone.

Sign-off of 1.0
---------------

S10 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
f50db8a with an empty build folder. It rebuilt R8 byte for byte, and the
sign-off command gave::

  SIGNOFF PASS vireo_fprf: 30 passed; not applicable: frozen, antenna, levels, faults

The lock, the committed views against the rebuilt ones and the recorded
figures passed with the rest, and nothing is on a pending list. Every own
check then passed with its self-test, and the run ended with ``signoff: the
command and every own check passed``. The main figures are setup +38.3 ps
at SS and hold +9.8 ps at FF in every mode, static IR drop 0.63% at the
planned bump placement and 2.07% at the worst, 43.9 mW at full load
(30.1 mW of it the macros' estimate), idle 10.7% and partial load 57.2% of
full load, and 44,594 cells. The README's table gives each target with its
run, and ``runs/s10-release.rst`` the record.

Limits and estimates
====================

These hold for every release unless a line names one.

* Every figure that involves the register-file macros rests on the
  requirement's estimate of 2.5 mW enabled (2.82 mW at the grade) and
  0.1 mW disabled, and on a typical-only macro timing view derated by 10%
  at SS and FF. Full-load power, the partial-load ratio and every IR figure
  are estimates.
* The kit has one set of extraction rules, so the SPEF and the three
  timing models share one set of parasitics.
* The timing models' clock-to-output arcs carry no on-chip variation, and
  the chip derates the model's instance by 5% (integration notes).
* The DRC deck of the sign-off command runs on a sample of the die's
  windows. On R8 it ran with the command's draw and two more seeds, each on
  40 of 200 windows, with no marker judged; the draws cover between 40 and
  120 windows, since their overlap was not worked out. The router's check
  covers the whole die.
* One mutant of the sign-off command's draw survives: a read port's stage M
  clock gate held open costs about 0.04 mW and is invisible at the ports
  and in the models (design review, D5).
* The four-state reset check finds ``iss_stall`` unknown when ``rst_n`` is
  released before ``presetn`` has acted at power-up, an order that the
  specification forbids.
* Release 1.1: the clear's timing rests on the specified clock ratio (four
  ``clk`` periods and the crossing bound within one ``pclk`` period). The
  bench simulates only the case in which the first synchronizer flop takes
  the request at once, not the one in which it misses the edge. The IR drop
  at other bump placements was run on E1 for R8's two worst placements only.
* Release 2.0: the DRC deck ran on R10 with the command's draw alone, on 40
  of 200 windows. ECO 1 was made in metal on the grid spares of T4, release
  1.0's RTL laid out with the grade's flow and R10's cluster sites, and not
  on R10 itself, and that fix (F2) had no sign-off run. The spare map of
  ECO 1 on R10 takes the nearest spare of each function and leaves out the
  two rules of a metal fix on the grid (integration notes, section Spare
  cells). The timing models were compared with the block on the hand-off
  parasitics only. The worst bump placement leaves 0.06 points of IR
  margin (2.34% against 2.4%), on the macros' estimate.

Rebuilding the releases
=======================

From a clean checkout of commit fcd68cf (release 1.1), with the tools of
``tools/README.rst`` installed::

  make signoff SIGNOFF_FLAGS=--release

builds synthesis through GDS and the hand-off views of R8, runs the
sign-off command with the release bars and every own check, then builds the
ECO on R8 with its views and power runs, signs it off the same way, and
ends with ``signoff: the command and every own check passed on both
layouts``. It took 99 minutes on eight cores (S12). A checkout of commit
f50db8a rebuilds release 1.0 alone, in about 50 minutes. The hook file of
the layout tool gained a procedure for the ECO after f50db8a, which R8's
stages read but never call, so release 1.0's power summary lists it as a
changed input; S12 rebuilt R8 byte for byte with it. ``make ir-offsets`` adds the IR
check at fifteen placements on the bump grid.

From a clean checkout of commit 8e76ca5 or later, ``make -j2 signoff
SIGNOFF_FLAGS=--release`` also builds the grade beside R8 and signs it off
after E1, with every own check and the IR sweep. In S15 it rebuilt all
three layouts byte for byte and ended with ``signoff: a check failed``,
for the grade's verdict alone.

Release 2.0 is rebuilt the same way, by ``make -j2 signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of its commit, which builds
R10 beside R8 and signs it off after E1 with every own check and the IR
sweep. That release run has not yet passed for all three layouts from one
commit (S17 and S18 above). R10 was built by ``make sg900 THREADS=8`` with
the flow of commit a6610a1 and came out byte for byte from fresh clones of
d64a3dd, ca3867d (S17) and 8576c12 (S18). The stamps of the layout stages include the thread count, so a
build with another count lays the grade out again, and the release run
keeps the default of eight. The spare stage runs only where a layout has
spares, and R8 and E1 still came out byte for byte with the flow of commit
e7a0c9e (they were not signed off again).

=======================
vireo-fprf release 1.0
=======================

Release 1.0 hands the routed block over to chip integration. It is layout R8
of commit f50db8a, signed off in run S10. Every view below is
built from a checkout of that commit by make, and none of them depends on a
file outside the repository except the installed tools and the ASAP7
platform.

Hand-over
=========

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

Sign-off
========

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

* Every figure that involves the register-file macros rests on the
  requirement's estimate of 2.5 mW enabled and 0.1 mW disabled, and on a
  typical-only macro timing view derated by 10% at SS and FF. Full-load
  power, the partial-load ratio and every IR figure are estimates.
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

Rebuilding the release
======================

From a clean checkout of commit f50db8a, with the tools of
``tools/README.rst`` installed::

  make signoff SIGNOFF_FLAGS=--release

builds synthesis through GDS, the hand-off views, runs the sign-off command
with the release bars and every own check, and ends with
``signoff: the command and every own check passed``. It took about
50 minutes on eight cores. ``make ir-offsets`` adds the IR
check at fifteen placements on the bump grid.

E1 and S11: functional ECO 1 on R8
====================================

E1 is the layout of functional ECO 1, the write-one-to-clear of
BIST_STATUS.dropped transfer and load lost (revision 0x02), made by
``make eco1-layout BUILD=build/r8`` on R8's routed database with the stage
of commit d912f47. S11 started at commit 042bef9, which adds the ECO's
views and their rebuilt entries. S11 is its sign-off,
``make eco1-signoff BUILD=build/r8 SIGNOFF_FLAGS=--record``: the sign-off
command with ``signoff/vireo_fprf_eco1.toml``, then the block's own checks
made again on the ECO layout and its patched sources. R8's DEF was not
touched (SHA-256 still e2f6b38cfc43), and the ECO's final DEF is
7f6090a25ad4.

The patch
---------

``scripts/eco_cones.py`` compares the synthesized netlists of release 1.0
and of the patched RTL cone by cone, by logic function over leaves named
after registers and ports. Structure alone was no use, because the second
synthesis had restructured logic all over the block and 4,846 endpoints
differed in form. By function, 8 registers are new and 6 endpoints changed:
``u_link.dropped_transfer``, ``u_pending.load_lost``, the enables of the
clock gates ``u_table_gate`` and ``u_pending.u_gate``, and
``apb_prdata[8]`` and ``[9]`` (the revision). Random vectors missed both
enables at first, because the reset term inside their wide OR held them at
1; vectors with skewed probabilities and a check on the leaves each cone
reads found them. Copied whole, the new cones come to 803 cells (509 of
them for ``load_lost``). Reusing the 17 nets of R8 that already carry a
needed function, and putting one OR2 on each old gate enable, brought the
patch to 25 gates and 8 registers, with 8 gates of R8 left dead.

The goals in the ECO's configuration were set from that estimate, in commit
b073656, before the first ECO run, and were not changed after it.

The stage
---------

``flow/eco1.tcl`` reads R8's routed database, builds the patch's cells and
nets, removes the dead gates, swaps the new flops to scan flops and links
each into a chain of its own clock (the six ``clk`` registers into six of
the shortest ``clk`` chains, the two request registers into the ``pclk``
chain, none at a chain's end), and hangs them on nearby leaf buffers of
the free ``clk`` tree and of the ``pclk`` tree. With every other cell
locked it places the new cells, repairs the patch's nets only (one slew
buffer and one hold buffer), removes the fill where a new cell lands,
routes the nets whose pins changed incrementally, fills the gaps again and
writes the database, DEF, netlist and GDS. It runs in under a minute on
eight threads.

=============================== =============================================
figure                          E1 against R8
=============================== =============================================
cells added                     37: 25 gates, 8 scan flops, 2 input buffers
                                (``apb_pwdata[9]`` and ``[10]``), 1 slew and
                                1 hold buffer
cells removed                   8 gates of the old cones
cells resized, moved            0, 0
fill (not counted by sign-off)  203 fillers removed, 63 put back
nets rerouted                   140, 89 of them with changed pins
layers touched                  M1 to M7 and V1 to V6
router markers                  0
scan chains                     16 on ``clk`` of 382 or 383 flops, 45 on
                                ``pclk``
cells after the ECO             44,623 (44,594 in R8)
=============================== =============================================

The goals held: 37 added against at most 270, 8 removed against 380, none
moved, and 140 nets rerouted against 350.

.. image:: eco1-layout.png
   :width: 180

The picture (``make eco1-picture``) marks the 37 added cells in magenta on
the ECO layout. They lie along the west channel, between the APB logic at
the south edge and the link and pending logic beside the first column of
macros.

Timing, power and IR
--------------------

The stage's own extraction (setup at SS, hold at FF):

========= ===================== ============================ =====================
mode      R8                    patched, before repair       E1
========= ===================== ============================ =====================
func      +28.0 / +10.4 ps      -1.1 / -0.4 ps               +26.4 / +10.4 ps
shift     +779.0 / +10.4 ps     +781.7 / -0.4 ps             +778.8 / +10.4 ps
capture   +28.0 / +10.4 ps      -1.1 / -0.4 ps               +26.4 / +10.4 ps
========= ===================== ============================ =====================

The sign-off command (S9 on R8, S11 on E1), worst slack in ps:

========= ========== ========== ========== ==========
mode      setup S9   setup S11  hold S9    hold S11
========= ========== ========== ========== ==========
func      +38.3 SS   +36.7 SS   +9.75 FF   +9.74 FF
shift     +783.3 SS  +781.5 SS  +9.75 FF   +9.74 FF
capture   +38.3 SS   +36.7 SS   +9.75 FF   +9.74 FF
========= ========== ========== ========== ==========

The 1.6 ps of setup lost lies on R8's own worst path (``u_lrb.newest[5]``
to ``u_rf_b0_c1``), none of whose nets was rerouted; the cause was not
traced further. The worst hold at the ECO's own endpoints is +10.8 ps. The
enable of ``u_table_gate`` went from +147.6 to +82.3 ps of setup with the
added OR2.

Power on the workload run is 43.94 mW (43.93 in S9), 30.12 mW of it the
macros' estimate, clock power 2.57 mW and leakage 0.026 mW. The own power
ratios are idle 10.7% and partial load 57.2%, as on R8. Static IR drop at
the planned bump placement is 0.63% (4.4 mV) on the worst rail, as on R8.

The sign-off run
----------------

::

  PASS  frozen       7 of 7 items passed, 236 s
        note: placement: frozen.except allows 8 changes
        note: clock_tree: frozen.except allows 8 changes
  PASS  crossings    13 of 13 items passed, 174 s
  PASS  equiv        6 of 6 items passed, 185 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF PASS vireo_fprf_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check keeps the ports, pins, pin order, outline, placement and
clock tree of R8's DEF. Its exceptions are the 8 removed gates and the 8
new registers, which are new sinks of the trees. The added gates and the
changed scan links change nothing that is kept, and the check refuses an
exception that matches no change, so they are not listed. The bench
passed its twelve runs (the new clear tests inside the apb and resets
runs), coverage stayed at 100% of lines and branches, 29 of 30 mutants and
20 of 20 control mutants were caught, and ``--record`` wrote the ECO's
figures into ``runs/signoff.csv``.

The own checks then ran on E1: the scan flush of all 17 chains with the
new flops in them and its self-test, the four-state reset in the six runs
of the specification's order (the patched bench also reads the eight new
flops and both sticky bits, and writes a clear in every run) and its
self-test, gating share 98.5% and SLVT share 0%, the power ratios and their
self-test, the views check (13 passed) and the standalone constraints check
(12 pairs, 0.000 ps) with their self-tests, and the abstract's 1,085 pins
against release 1.0's. All passed except the floorplan check, which could
not run: it took the points of the routed nets for pins (``KeyError:
'32769'``), since until then it had only been run on placed DEFs. It now
reads a net's connections only (commit 71b4da0), gives R8's placed DEF the
same report as before, and passed on E1 with 17 chains of 382 to 383 flops
on ``clk`` and 45 on ``pclk``.

The bench tests against release 1.0
-----------------------------------

Each new test of the patched bench was run against release 1.0's RTL with
``+id_revision=01`` (a plusarg that the design file never passes). Those
that can apply failed there, for example::

  cycle 4645: lost load cleared: dropped transfer 0 and load lost 1, expected 0 and 0
  cycle 5013: transfer dropped -3 cycles from the clear: dropped transfer 1 ..., expected 0
  cycle 5581: after back-to-back clears: dropped transfer 1 ..., expected 0 and 0
  cycle 9213: transfer dropped in line 2, -2 cycles from a clear in flight: dropped transfer 1 ..., expected 0
  cycle 9877: after a clear held across presetn: ... expected 1 and 0

The write of 0, the clear written in a core reset and the check that
``presetn`` alone keeps the bits cannot fail on 1.0, which has no clear.
Broken copies of the patched RTL were caught too: the clear winning over
an event of the same cycle, the clear one cycle early, a request held
between chained writes, a request raised only when the transfer completes,
``clear_load_lost`` missing from either gate enable, ``clear_meta`` reset
by ``rst_n``, the request flops reset by ``presetn``, and a BIST_STATUS
write that also clears done. The bench's clocks put the ``pclk`` edges
0.255 ns from the ``clk`` edges, so only the case in which the first
synchronizer flop takes the request at once is simulated; the case in
which it misses that edge is not.

A metal-only ECO
----------------

R8 has no spare cells, so this ECO changes the base layers. A metal-only
version of the same fix would have needed, placed beforehand near the APB
and the link and pending logic: 8 scan flops (SDFHx1) already on the free
``clk`` tree and the ``pclk`` tree, and about 28 gates (11 INV, 4 AND2,
2 AND4, 2 OR2, 2 AO221, and one each of OR5, AO32, AOI21, OA21, OA331 and
OA33) with 3 or 4 BUFx2 for the hold and input-port buffers. The 8 dead
gates could stand in for a few gates but for no flop. The rewiring would
touch M1 to M7 and V1 to V6, since the cells' pins are on M1 and the clock
and chain taps need M4 and M5.

Failed on the way
-----------------

* The first stage run stopped on a Tcl bracket error. After it, the GDS and
  the report followed the DEF and were not made again; they now follow the
  database.
* The timing group failed ``port_buffers``: ``apb_pwdata[10]``, unread in
  release 1.0, met a new gate with no buffer. Both newly read inputs now get
  a buffer beside the pin, as every other input has.
* The first buffer and its net had the same name, which the netlist reader
  of the logic group refused; they were renamed.
* The frozen check refused exceptions that matched no change (the added
  gates and the chain links). One extra ``--only frozen`` run showed it, and
  the exceptions now list only what changed under the kept kinds.
* The floorplan check of S11 could not read a routed DEF (above).

Not done or not checked: the IR drop at the other bump placements was run
on E1 for the two worst placements of R8 only (power summary of the ECO
layout); the scan links of the new ``clk`` flops are up to 127 um longer
than the links they replaced, because the rule of one flop for each
shortest chain spreads six nearby flops over chains whose regions lie far
apart; and the reuse of R8's nets by function rests on random simulation,
which the equivalence check then proved for the result but not for the
match itself.

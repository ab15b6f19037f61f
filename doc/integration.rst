===============================
vireo-fprf integration notes
===============================

``vireo_fprf`` sits between the dispatch stage, the two fused multiply-add
pipes, the memory pipeline and the L2 of one core. It cannot check most of
what they do, so each must keep the rules below. Port names, timing and
collisions are given in the interface specification.

Budgets at the boundary
=======================

The block's port budgets leave the rest of each cycle to its neighbours.
All figures are at SS against the 1,250 ps ``clk`` period and count from the
mean clock arrival at the registers.

=================== ================================ =====================
Neighbour           Must                             Time it has
=================== ================================ =====================
dispatch stage      drive ``iss_*`` valid            813 ps after the edge
dispatch stage      receive ``iss_stall``            625 ps
multiply-add pipes  receive ``opd_*``                813 ps
multiply-add pipes  drive ``res_*``                  563 ps
L2                  drive ``l2_*`` inputs            625 ps
L2                  receive ``l2_credit`` and        625 ps
                    ``l2_ready``
APB master          drive and receive ``apb_*``      4 ns of the 10 ns
                                                     ``pclk`` period
=================== ================================ =====================

Dispatch stage
==============

The dispatch stage presents a group every cycle. A group is taken in every
cycle in which ``iss_stall`` is low. In a cycle in which ``iss_stall`` is
high the group is not taken, and the same group must be presented again in
the next cycle. A group with both valids low is taken like any other and
counts as a cycle of distance.

The block stalls on loads only. It cannot see FMA results in flight, so the
dispatch stage keeps two rules.

* It never issues a LOAD or LOADPAIR to a register that has an FMA result
  outstanding, from the cycle in which the FMA is taken until its result is
  presented on ``res_*``. A result presented after the load's value would
  overwrite it.
* It presents a consumer of an FMA result at least L + 3 unstalled cycles
  after the FMA, where the pipe presents the result L cycles after it
  received the operands. Cycles in which ``iss_stall`` was high are not
  counted.

The second rule holds under stalls because of the bubble rule. Groups leave
the read stage in order, one a cycle at most, and a group that waits there
adds exactly one stalled cycle for each cycle of its wait. A consumer that
leaves the read stage at the end of cycle r sees results presented in
r - 1, and its producer leaves at least L + 3 cycles earlier, so its result
was presented by then. With a pipe latency of four cycles, for example, the
consumer follows seven unstalled cycles after its producer.

A LOADPAIR names its two targets in ``dst`` and ``src0``. After rename they
must be one even and one odd register, because the L2 returns the even one
as half 0.

If the block's core reset is asserted while the dispatch stage stays out of
reset, ``iss_stall`` is high from the first cycle in which the reset acts
(cycle m2 in the interface specification), so nothing presented from then on
is taken. Groups taken earlier and still inside the block are lost, except
one that left the read stage in m0, whose operands are driven in m2. The
dispatch stage restarts from its own state after the block leaves reset.

Memory pipeline and L2 link
===========================

The memory pipeline takes LOAD and LOADPAIR operations from the operand port
and uses ``opd_s{s}_pdst`` and ``opd_s{s}_pdst2`` as the tags of its L2
request. The L2 returns the values as transfers on the credit link, at most
one a credit.

The sender keeps these duties.

* It holds its credit count at zero while ``l2_ready`` is low, and counts
  ``l2_credit`` only in cycles in which it drives ``l2_link_up`` high.
* It drives ``l2_link_up`` low whenever ``l2_ready`` is low, and keeps it low
  until it has discarded every request and every return made before. Every
  drop lasts at least two cycles.
* It raises ``l2_link_up`` only in a cycle after one in which it saw
  ``l2_ready`` high. The block counts the link up only after a drop of
  ``l2_link_up`` of two cycles or more that ends with ``l2_ready`` high, so a
  sender that missed a reset of the block is never counted up, and a drop of
  one cycle leaves the link down until the next proper drop.
* It puts the even target in half 0 and the odd one in half 1, and sends a
  half that carries no value with its valid low.

The memory pipeline discards every request that it received before the link
came back up. A LOAD that left the read stage just before the link went down
still reaches the operand port up to two cycles later. Because every drop
lasts two cycles, its request arrives while the link is still down and is
discarded, and never reaches the new link.

A core reset alone drops ``l2_ready`` and ``l2_credit`` in cycle m2 of the
reset, the first in which it acts. After the release, counted in lines as in
the interface specification, ``l2_ready`` rises in line 3, the sender can
raise ``l2_link_up`` in line 4, the first credit comes in line 5 and the
first transfer can follow in line 6. A sender reset alone lowers
``l2_link_up``, and while it is low the block clears every pending bit and
sets BIST_STATUS.load_lost if any was set. The loads in flight are then lost
and their registers read unspecified values until they are written again.
Recovery in the core must read that bit. From revision 0x02 (release 1.1)
software clears it by writing BIST_STATUS with bit 10 set before it
recovers, and a later loss sets it again. In revision 0x01
(release 1.0) the bit stays set until the next core reset, so a recovery
that goes on without one cannot see a second loss and must treat every
later drop of the link as a loss. LOAD groups wait in the read stage until
the link is up again, and other groups go on.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is synchronized by two flops inside the block, so either can be asserted
asynchronously. ``rst_n`` must be held low for at least three ``clk``
cycles and ``presetn`` for at least three ``pclk`` cycles. Either reset can
be applied alone, and the interface specification says what each does. A
BIST is never started by a reset.

At power-up both resets are asserted together, and ``rst_n`` is released no
earlier than three ``pclk`` cycles after ``presetn`` fell. The core reads
the clock-gate overrides and the BIST request through synchronizers from APB
registers, which have no defined value until ``presetn`` has acted. A
four-state simulation of the routed netlist that released ``rst_n`` first
showed ``iss_stall`` unknown for the rest of the run. The same order applies
after scan patterns.

APB
===

The APB port runs on ``pclk`` with zero wait states and holds five
registers, whose fields the interface specification gives (section APB
registers). Software needs three of them: CG_OVERRIDE (0x004) forces a
coarse clock gate on, for debug only since it costs power, BIST_CTRL
(0x008) starts a memory BIST, and BIST_STATUS (0x00C) gives its result and
the sticky bits ``dropped transfer`` and ``load lost`` of the L2 link. ID
(0x000) reads 0x0F52_020A in release 1.1 and 0x0F52_010A in release 1.0,
and BIST_FAIL (0x010) names the failing macros. Any other address answers
with ``apb_pslverr``.

From revision 0x02 a write to BIST_STATUS with bit 9 or bit 10 set clears
``dropped transfer`` or ``load lost``. Software should read the revision
first, because a revision 0x01 block ignores the write. The clear acts in
the core before the write's access phase ends, so the next read already
shows it, and an event after the write always sets the bit again (interface
specification, section Clearing the sticky bits). Software should clear a
bit before it handles the event, so that an event during the handling
shows in the next read. A typical use reads BIST_STATUS, writes back the
bits 9 and 10 that it found set, and then recovers.

Test
====

Scan uses 17 chains, 0 to 15 on ``clk`` and 16 on ``pclk``, shifted at
100 MHz with ``test_mode`` and ``scan_en`` high. The chain lengths come with
the netlist.

Scan patterns leave every flop in an arbitrary state, including the pending
table, the LRB and the BIST request. Between the last scan pattern and a
BIST from the test pins, ``rst_n`` must be asserted for at least three
``clk`` cycles and ``presetn`` for at least three ``pclk`` cycles. The BIST
from the test pins then runs in capture mode.

1. Hold ``test_mode`` high and ``scan_en`` low, with ``clk`` at 1.25 ns.
2. With ``test_bist_start`` low, assert and release ``rst_n`` and
   ``presetn``, releasing ``rst_n`` no earlier than three ``pclk`` cycles
   after ``presetn`` fell.
3. Keep the issue, result and L2 valids low.
4. Raise ``test_bist_start`` in line 3 after the release of ``rst_n`` or
   later, and wait for ``test_bist_done``.
5. Read ``test_bist_fail``, then lower ``test_bist_start``.

Only a rising edge of ``test_bist_start`` starts the BIST, and the block
takes ``test_mode`` in the cycle in which the synchronized start rises.
Because the pin is synchronized first, raising ``test_mode`` up to two
``clk`` cycles after the pin rises still starts a run. Raising it later,
while the pin is high or in the cycle in which it falls, starts nothing, and
a pin held high through the reset reads as aborted. A start that is refused
(a register still pending or an LRB half waiting) or aborted (a core reset
during the BIST, or a start held through a reset) raises ``test_bist_done``
and ``test_bist_fail`` together, so it is never taken for a pass. A BIST
from the test pins alone leaves BIST_STATUS as it was, so software that
reads it after a test session sees the last APB result.

Power and IR
============

Each macro is taken at 2.5 mW when enabled and 0.1 mW when not, which are
the requirement's estimates. The macro's Liberty view also carries clock-pin
energy and leakage, which would count the macro a second time (see the
specification, section Power). Chip power analysis must use a copy of the
view without its power tables and add the estimate per macro, as the block
does. Every macro-based power and IR figure is an estimate.

The block's static IR budget is 2.4% per rail at the workload power, counted
from the bumps down. Drops in the package and above the bumps are the
chip's. The analysis assumes this bump map.

* VDD and VSS bumps alternate on one 50 um array, as a checkerboard.
* Each bump feeds the M9 straps under its 16 um pad, and a bump counts for
  the block only if its whole pad lies on the block.
* The planned placement puts sites at (25 + 50i, 25 + 50j) um from the
  block's lower-left corner, VDD where i + j is even. That gives four
  sites to each rail on the 96.12 by 192.24 um die.

M8 and M9 inside the block carry power only, and no chip signal may cross
the block on them.

Bump placement
--------------

The chip may place the block at any offset to the bump array. We write the
offset as (x, y), the position of any site from the block's lower-left
corner modulo 50 um. The grid is designed for the worst offset, where one
rail keeps a single whole pad near the middle of the block (specification,
section Power grid), so the chip needs no placement rule.

The power and IR checks of the sign-off command were run at the offsets
below (``make ir-offsets``) on layout R7, which has the final grid, at the
full-load power of 44.3 mW. The first nine rows are the planned offset and
the four corners of the range in which a rail keeps a single pad, each
with either rail on it. The macros' power is estimated, so these figures
are estimates. The limit is 2.4% per rail.

============ ====== ========= ======== ========
Offset x, y  VDD on Pads      VDD drop VSS drop
(um)         sites  VDD / VSS
============ ====== ========= ======== ========
25, 25       even   4 / 4     0.57%    0.62%
38.2, 34.3   even   2 / 1     0.92%    2.08%
38.2, 34.3   odd    1 / 2     1.79%    1.04%
7.9, 7.9     even   2 / 1     0.95%    1.90%
7.9, 7.9     odd    1 / 2     1.67%    0.97%
38.2, 7.9    even   1 / 2     1.63%    1.06%
38.2, 7.9    odd    2 / 1     0.90%    1.98%
7.9, 34.3    even   1 / 2     1.85%    0.97%
7.9, 34.3    odd    2 / 1     0.95%    1.94%
0, 0         even   2 / 1     0.84%    1.88%
0, 0         odd    1 / 2     1.54%    0.92%
7.9, 25      even   2 / 2     1.07%    0.99%
41, 25       even   2 / 2     0.95%    0.92%
8, 8         even   4 / 4     0.57%    0.75%
38.1, 34.2   even   4 / 4     0.61%    0.82%
============ ====== ========= ======== ========

The worst case is 2.08% (14.6 mV), on VSS with its single pad at
(38.2, 84.3) um. On the earlier grid (1.6 um M8 and M9 straps every 10 um
a rail) a single pad read 3.45% at (0, 0) on layout R3, and the router's
solver estimated 5.9% at the worst offset.

Clocks
======

The block has two clocks, each entering at one pin and buffered by the
block's own tree. Chip timing uses those pins and must not rebalance the
trees inside the block.

======== ==================================== ========== =========================
Clock    Pin                                  Period     Insertion at registers,
                                                         SS / FF (layout R8)
======== ==================================== ========== =========================
``clk``  middle of the north edge, on M7      1.25 ns    316 / 182 ps mean,
                                                         33 / 26 ps spread
``pclk`` west end of the south edge, with     10 ns      146 / 85 ps mean
         the APB pins, on M5
======== ==================================== ========== =========================

``pclk`` is asynchronous to ``clk``. Every crossing between them goes
through the block's two-flop synchronizers. In scan shift both run at
10 ns with ``test_mode`` and ``scan_en`` high, and capture uses the
functional periods.

The twelve macros' clock pins are taken off the tree before clock tree
synthesis and hung on it afterwards, about 50 ps ahead of the registers
(46 ps at SS and 41 ps at FF in layout R8). That early clock meets the
macros' 50 ps input hold without delay cells. It lies inside the block and
is part of its timing model.

Hand-off
========

``make views`` writes the hand-off views of the routed block into
``build/views/handoff/``, and ``make views-check`` compares them with each
other and with the RTL. The routed database itself is
``build/flow/vireo_fprf_final.odb``, and the layout handed over is R8
(release 1.0, commit f50db8a; see the release notes). Every view is
rebuilt from a checkout of that commit by ``make layout views`` (about
15 minutes on eight cores), or by ``make signoff``, which also signs them
off. The flow repeats itself exactly: a fresh checkout gave R8's final DEF
byte for byte (runs S10 and S12), and the ECO layout's too (S12).

=========================== ====================================================
File                        Contents
=========================== ====================================================
``vireo_fprf.gds``          routed layout merged with the cells' layouts (the
                            macros are abstracts without drawn layout)
``vireo_fprf.lef``          abstract of the outline, signal pins on M4 to M7 at
                            its edge, VDD and VSS on M8 and M9, and every layer
                            from M1 to M9 obstructed over it
``vireo_fprf_ss.lib``       timing model at SS, 0.63 V and 100 C
``vireo_fprf_tt.lib``       timing model at TT, 0.70 V and 25 C
``vireo_fprf_ff.lib``       timing model at FF, 0.77 V and 0 C
``vireo_fprf.v``            routed netlist without fill, taps and supplies, for
                            simulation and timing
``vireo_fprf_physical.v``   routed netlist with fill, taps, VDD and VSS, for
                            layout-versus-schematic at the chip
``vireo_fprf.spef``         parasitics of the routed wires, for every corner
``sdc/modes/``              func, shift and capture constraints of the block,
                            each standalone
``sdc/views/``              standalone copy of the constraints from which the
                            timing models were written
``doc/power_summary.rst``   the one-page power and IR summary (in the repository)
=========================== ====================================================

The abstract, the three timing models and the three mode constraints are
also kept in the repository under ``views/``, as generated files. The first
line of each names its generator and the layout, by the first 12 digits of
the SHA-256 of the routed DEF (``e2f6b38cfc43`` for R8). After a new layout,
``make views-update`` copies the views just built into ``views/``.
``make signoff`` builds the views before it runs the sign-off command, and
the command's ``rebuilt`` check compares every committed view with the one
built from the layout being signed off (Liberty figures within 1% or
0.5 ps). The views folder follows ``VIEWS``, which ``make signoff`` passes
to the command. Make judges the views by file times only, so after a
switch between layout folders the views of the newer layout must be built
again (``make views BUILD=...``). ``VIEWS`` also holds the run-time macro
view that synthesis reads, and the synthesized netlist changes with that
file's path, so a build that must repeat a layout keeps the default.

The main figures of the handed-over layout come from its sign-off run S9.
Power and IR rest on the macros' estimated power, so they are estimates.

========================================== ===================================
Figure                                     Value
========================================== ===================================
outline                                    96.12 by 192.24 um (18,478 um2),
                                           54.0% utilization at the floorplan
cells after routing                        44,594, 58.6% utilization
worst setup slack at SS, all modes         +38.3 ps
worst hold slack at FF, all modes          +9.8 ps
clock insertion at SS, skew at registers   316 ps mean, 36 ps
full-load power at TT                      43.9 mW, 30.1 mW of it macros
idle and partial load against full load    10.7% and 57.2%
static IR drop, worst rail                 0.63% (4.4 mV) at the planned
                                           bump offset, 2.07% at the
                                           worst one
========================================== ===================================

Release 1.1
-----------

Release 1.1 is release 1.0 with functional ECO 1, which makes the sticky
bits of BIST_STATUS write-one-to-clear and raises the revision to 0x02
(section APB above). It was made as an ECO on R8's routed database, not by a
new layout. The ECO layout E1 adds 37 cells and removes 8, moves none, and
reroutes 140 nets, all in the channel west of the first column of macros
and at the APB logic on the south edge. For the chip nothing else changes:
the pins, their order and shapes (the abstract's 1,085 pins equal 1.0's,
``make eco1-lef-pins``), the port budgets, the clocks, the bump map and the
power grid, throughput and operand latency, scan (the chains keep their
ports, and take 382 or 383 flops on ``clk`` and 45 on ``pclk``) and BIST.

``make eco1 BUILD=build/r8`` builds the ECO and its views from an existing
R8, and ``make signoff`` builds R8 and then the ECO from a clean checkout.
The ECO layout is ``build/eco1/layout/vireo_fprf_eco1.odb`` (and ``.def``,
``.gds``), and its hand-off views, the same files as in the table above,
are in ``build/eco1/views/handoff/``. The abstract, the three timing models
and the three mode constraints of the ECO layout are committed under
``views/eco1/`` and replace those of 1.0 in the chip's database. Their first
line names the ECO layout's DEF (``7f6090a25ad4``). The figures of E1 come
from its sign-off run S11.

========================================== ===================================
Figure                                     Value (E1, S11)
========================================== ===================================
cells after the ECO                        44,623, 58.6% utilization
worst setup slack at SS, all modes         +36.7 ps
worst hold slack at FF, all modes          +9.7 ps
clock latency and skew at SS (sign-off)    313 ps and 36 ps, as in S9
full-load power at TT                      43.9 mW, 30.1 mW of it macros
idle and partial load against full load    10.7% and 57.2%
static IR drop, worst rail                 0.63% (4.4 mV) at the planned
                                           bump offset, 2.07% at the
                                           worst one (``doc/power_summary_eco1.rst``)
========================================== ===================================

The timing models of the ECO layout were compared with its own timing as
above (``make views-compare`` in the ECO's views folder). With the hand-off
parasitics the input slacks of model and block agree within 0.05 ps at
every corner. With the sign-off run's parasitics every difference is within
2 ps of the table above: ``res_w0_data`` is up to 11.5 ps pessimistic in
setup and 7.1 ps optimistic in hold at SS, the operand outputs up to
25.9 ps pessimistic as written, and ``iss_stall`` 6.9 to 19.4 ps optimistic
as written and 4.0 to 13.7 ps pessimistic with the derate.

The mode constraints in the repository take their port budgets from the
sign-off installation's ``at_mean_arrival`` helper, which finds the register
nearest the mean clock arrival on the routed layout and counts the port
delays from its clock pin. The hand-off constraints stand alone, so that any
timer reads them. A timer session on the routed layout (``flow/views_sdc.tcl``)
loads SS, TT and FF, evaluates the helper once for ``clk`` and once for
``pclk`` on the functional constraints, and then runs each mode file with
the constraint commands recording themselves. Every variable, loop and
sourced file is resolved, and each command keeps the comment that heads its
group in the mode file. The resulting file has no Tcl beyond the constraint
commands and ``get_*`` queries, and gives each port delay as a number with
``-reference_pin`` on the chosen register. Its header names the layout (by
the SHA-256 of the routed DEF) and gives each clock's mean arrival at every
corner, for a timer that cannot take a reference pin.

``make views-sdc-check`` times each mode and the view constraints at SS, TT
and FF twice, once from the mode files with the helper and once from the
standalone file, and compares the arrival, required time and slack at every
port and the worst slacks, with and without clock reconvergence credit
(limit 0.5 ps). The helper picks its register anew in each session, and on
layout R8 two registers within 0.1 ps of the mean differed by 1.1 ps in
their early arrival, which an open comparison showed as about 2,000 ports
out by up to 1.1 ps. The check therefore pins the helper's pick to the
register that the standalone file names, and compares everything else. On
layout R8 all 12 pairs agreed to 0.001 ps, with and without the credit.
``make views-sdc-check-selftest`` shows that the check rejects an operand
budget 13 ps short, a lost bound on ``presetn`` and a timing dump with
lines missing.

The abstract and the timing models list the pins in the order of the module
header, each bus from its most significant bit, with the supplies last. The
netlists keep the writer's alphabetical port list and connect by name.

Each timing model is written in a session of its own with only its corner's
libraries loaded, on parasitics extracted from the routed wires. It comes
from the functional constraints with two changes. The driving cell on the
ports is removed, because the model would count it into every arc and the
chip would then count its own driver twice. The case analysis on
``test_mode`` and ``scan_en`` is removed, so that one model also carries the
test pins' arcs. The other arcs are the same as in a functional model. The
arcs include the block's clock tree, which the model also gives as minimum
and maximum clock tree paths. The setup and hold arcs include the 5%
on-chip variation of the constraints with 10% on the macros, and the chip
must not derate them again. The clock-to-output arcs carry no on-chip
variation, so the chip must give the model's instance its 5% cell delay
derate (``set_timing_derate -cell_delay``, early 0.95 and late 1.05), which
leaves the setup and hold arcs alone. The chip must also time the model
with ``clk`` propagated. With an ideal clock the timer took the model's
clock tree paths as a negative latency, and every slack moved by 230 to
313 ps at SS (layout R6). The figures below come from ``make views`` on
layout R8 (ideal slews, 4 fF load).

=================================== ======== ======== ========
Arc                                 SS       TT       FF
=================================== ======== ======== ========
setup of ``iss_s0_src0``, worst bit -24.3 ps -40.2 ps -45.1 ps
hold of ``iss_s0_src0``, worst bit  220.7 ps 170.5 ps 143.6 ps
``clk`` to ``opd_s0_valid``, late   482.6 ps 346.3 ps 268.4 ps
``clk`` to ``opd_s0_valid``, early  459.6 ps 331.8 ps 258.8 ps
=================================== ======== ======== ========

Timing models against the block
-------------------------------

``make views-compare`` times a few ports of each interface on the routed
netlist, with the standalone view constraints, and again on a top whose
only cell is the model of the same corner. The model's top gets the same
budgets, counted from the clock arrival at the reference register, the
same uncertainty and load, and a propagated ``clk``. Each model is timed
twice, as written and with the 5% cell delay derate on its instance. The
table below was made on layout R8 with the sign-off run's parasitics
(``make views-compare COMPARE_PARASITICS=signoff BUILD=... VIEWS=...``,
which writes ``views_compare_signoff.rst`` into the views folder). Slacks
are in ps, for the worst bit of each port, and the differences are the
largest of any bit, positive where the model is optimistic. The reference
register's clock arrival was 261 to 302 ps at SS, 194 to 224 ps at TT and
156 to 179 ps at FF.

====== ========================= ===== ===== ===== ============= ============= ===============
Corner Port                      Check Block Model Derated model Model - block Derated - block
====== ========================= ===== ===== ===== ============= ============= ===============
SS     ``iss_s0_src0 (7 bits)``  setup 117.7 119.0 119.0         +1.7          +1.7
SS     ``iss_s0_src0 (7 bits)``  hold  33.1  32.0  32.0          -2.0          -2.0
SS     ``res_w0_data (82 bits)`` setup 357.8 349.1 349.1         -11.7         -11.7
SS     ``res_w0_data (82 bits)`` hold  1.9   1.0   1.0           +7.3          +7.3
SS     ``opd_s0_src0 (82 bits)`` setup 243.1 223.6 201.9         -26.1         -47.0
SS     ``opd_s0_src0 (82 bits)`` hold  92.4  80.4  60.9          -18.3         -37.9
SS     ``iss_stall``             setup 307.8 320.2 294.0         +12.4         -13.9
SS     ``iss_stall``             hold  153.3 171.0 146.9         +17.7         -6.4
TT     ``iss_s0_src0 (7 bits)``  setup 213.1 213.6 213.6         +0.8          +0.8
TT     ``iss_s0_src0 (7 bits)``  hold  15.6  15.0  15.0          -1.3          -1.3
TT     ``res_w0_data (82 bits)`` setup 452.2 446.5 446.5         -7.5          -7.5
TT     ``res_w0_data (82 bits)`` hold  3.0   3.0   3.0           +5.4          +5.4
TT     ``opd_s0_src0 (82 bits)`` setup 293.0 279.6 264.0         -18.2         -33.2
TT     ``opd_s0_src0 (82 bits)`` hold  59.9  50.9  36.8          -13.3         -27.6
TT     ``iss_stall``             setup 397.3 406.3 387.7         +9.0          -9.6
TT     ``iss_stall``             hold  102.0 114.0 96.7          +12.0         -5.3
FF     ``iss_s0_src0 (7 bits)``  setup 262.4 262.9 262.9         +0.8          +0.8
FF     ``iss_s0_src0 (7 bits)``  hold  4.6   4.2   4.2           -0.8          -0.8
FF     ``res_w0_data (82 bits)`` setup 502.5 499.7 499.7         -5.0          -5.0
FF     ``res_w0_data (82 bits)`` hold  0.3   -0.3  -0.3          +4.4          +4.4
FF     ``opd_s0_src0 (82 bits)`` setup 322.1 312.0 300.0         -13.8         -25.5
FF     ``opd_s0_src0 (82 bits)`` hold  40.8  33.5  22.5          -10.4         -21.6
FF     ``iss_stall``             setup 447.5 454.5 440.1         +6.9          -7.4
FF     ``iss_stall``             hold  71.4  80.4  67.1          +9.1          -4.3
====== ========================= ===== ===== ===== ============= ============= ===============

With the hand-off parasitics, from which the models were written (``make
views-compare``), the input slacks of model and block agree within 0.05 ps
at every corner. The input differences above therefore come from the
sign-off extraction, which gives the vias other resistances. On single bits
of ``res_w0_data`` the model is up to 11.7 ps pessimistic in setup and up
to 7.3 ps optimistic in hold at SS (4.4 ps at FF). At an ideal input edge
the worst ``res_w0_data`` bit keeps only 0.3 ps of hold at FF in the block
and reads -0.3 ps in the model. The hold repair pads inputs to its 10 ps
margin with the constraints' ``BUFx2`` driver, whose slew the view
constraints leave out, so the chip's own driver decides this margin, and
sign-off found +9.8 ps with that driver.

The output arcs differ by more, and not in one direction. ``iss_stall`` is
6.9 to 17.7 ps optimistic as written, since the arcs carry no on-chip
variation, and 4.3 to 13.9 ps pessimistic with the derate. The operand
outputs are pessimistic already as written (10.4 to 26.1 ps, and by as
much on the hand-off parasitics) and more so with the derate. The block's own timing
takes reconvergence credit against the reference register of the budgets,
which the model cannot carry, and that credit differs between the operand
registers and the stall register. This was not looked into further; the
chip errs on the safe side with the derate on every output.

Known limits of the views:

* The macros have a typical view only. Their arcs at SS and FF are the
  typical ones derated by 10%, so timing through them is an estimate.
* The models carry timing only. Chip power uses the figures in Power and IR
  and the power summary.
* The kit has one set of extraction rules, so the SPEF and all three models
  share one set of parasitics. There is no separate minimum or maximum
  capacitance corner. The models are written from the flow's extraction,
  whose via resistances differ from the sign-off run's, which moves single
  input bits by up to 12 ps in setup and 7 ps in hold (table above).
* The clock-to-output arcs carry no on-chip variation, and the chip must
  derate them as described above.
* ``apb_prdata`` bits 12 to 16, 18, 19, 21, 23 and 28 to 31 are tied low, and
  ``apb_paddr[1:0]`` and ``apb_pwdata[31:6]`` drive nothing. These pins have
  no arcs.
* ``rst_n``, ``presetn`` and ``test_bist_start`` have setup arcs only, to the
  first stage of their synchronizers. Their hold is waived by the
  constraints.
* ``scan_en`` has a setup of about 1 ns to ``clk`` at SS, because its net is
  buffered for the 10 ns shift clock. It is static in functional and capture
  mode.
* The abstract has no antenna data (the kit has no antenna rules).
* The standalone constraints fix the reference register of each clock for
  one layout, and must be written again for any other layout.
* OpenSTA's ``report_lib_cell`` crashes on the models' clock tree path arcs.
  Timing through the models works.

Release 1.2
===========

Release 1.2 is release 1.1 with functional ECO 2 (specification, section
Functional ECO 2). For software it changes one thing: a core reset no
longer clears the BIST result that BIST_STATUS and BIST_FAIL show, so a
done that was already crossing when the reset came shows with its own
result (interface specification, section Memory BIST). ID still reads
0x0F52_020A, so software cannot tell 1.2 from 1.1.

For the chip's test constraints, ``rst_n`` and ``presetn`` are pattern
inputs in shift and capture. The tester drives them like the scan inputs
of their clocks: ``rst_n`` within half the ``clk`` period (625 ps in
capture, 5 ns in shift) and ``presetn`` within half the ``pclk`` period
(5 ns), each held until the capturing edge (a minimum delay of 0). In
normal operation both stay asynchronous, with the bound of one ``clk``
period to the first synchronizer stage and no hold check. The standalone
constraints of shift and capture in ``views/eco2/`` carry these budgets.
The timing models are written from the functional constraints with the
test pins free, so in them the reset pins keep setup arcs only, as in 1.1.

The ECO layout E2 (routed DEF SHA-256 ``f852e5d24dcb``) is made on E1's
routed database and keeps its pins, outline, placement and clock tree: it
adds 19 cells, removes 15 and moves none. ``make eco2`` builds it and its
views from existing R8 and E1, and ``make signoff`` builds all of them from
a clean checkout. Its abstract, timing models and mode constraints are
committed under ``views/eco2/`` and replace those of 1.1.

========================================== ===================================
Figure                                     Value (E2, S19)
========================================== ===================================
cells after the ECO                        44,627, 58.6% utilization
worst setup slack at SS, all modes         +36.7 ps
worst hold slack at FF, all modes          +8.8 ps, ``rst_n`` into
                                           ``u_reset_sync`` in shift and
                                           capture
full-load power at TT                      43.9 mW, 30.1 mW of it macros
idle and partial load against full load    10.7% and 57.2%
static IR drop, worst rail                 0.63% (4.4 mV) at the planned
                                           bump offset
                                           (``doc/power_summary_eco2.rst``)
========================================== ===================================

Speed grade 900 MHz
===================

Release 2.0 is the block's 900 MHz speed grade. It has release 1.1's
function and revision (0x02, ID 0x0F52_020A), synthesized and laid out
again with ``clk`` at 1.111 ns, so it is a new layout with new base layers
rather than an ECO. Its layout is R10 (routed DEF SHA-256
``622e17597539``), which ``make sg900`` builds in ``build/sg900/`` with the
flow of commit a6610a1. R10 takes the flow of the grade's earlier layout
R9 and spreads the spare cells over the core on a grid (see Spare cells
below). The outline stays 96.12 by 192.24 um, and ``make
sg900-lef-pins`` compared R10's abstract with release 1.0's in S16::

  PASS lef pins: 1085 pins equal in name, order, direction, use and shape

The grade therefore drops into release 1.0's place on the chip. R10
carries the three faults that ECO 2 mends, and the grade's hand-off is the
ECO layout E2G made on it (routed DEF SHA-256 ``d5f1a2139a73``, ``make
sg900-eco2``), with its views in ``views/sg900_eco2/``. It adds 30 cells to
R10 and removes and moves none, and its figures equal R10's below (run
S20). The reset pins' test-mode budgets of release 1.2 (above) hold at the
grade, with 556 ps for ``rst_n`` in capture. The chip
replaces the block's views and takes the clocks, budgets and power figures
below. Everything else stays as in release 1.1 (see Unchanged from release
1.1 at the end of this section).

Clocks and budgets at the grade
-------------------------------

Only ``clk`` runs faster, and only in the two modes that run at speed. The
uncertainty stays 40 ps for setup and 8 ps for hold.

======== ======== ======== ======== =============================
Clock    func     shift    capture  Insertion at registers,
                                    SS / FF (layout R10)
======== ======== ======== ======== =============================
``clk``  1.111 ns 10 ns    1.111 ns 318.3 / 184.0 ps mean,
                                    33.4 / 27.9 ps spread
``pclk`` 10 ns    10 ns    10 ns    118.6 / 62.2 ps mean
======== ======== ======== ======== =============================

The insertion figures come from R10's clock report at the end of the flow.
The macros' clock pins stay ahead of the registers, by 45.6 ps at SS and
40.2 ps at FF.

Each port budget keeps its share of the ``clk`` period. It is release 1.0's
budget over 1,250 ps applied to 1,111 ps and rounded up to the picosecond,
and it counts from the mean clock arrival at the registers as before. As in
the interface specification, an input budget is the port's input delay and
an output budget is the output delay that the block meets, so each budget is
the time left to the neighbour.

============================================= ============ ============
Ports                                         Releases 1.0 Grade
                                              and 1.1
============================================= ============ ============
issue inputs (``iss_*``)                      813 ps       723 ps
operand outputs (``opd_*``)                   813 ps       723 ps
result inputs (``res_*``)                     563 ps       501 ps
``iss_stall``, the L2 inputs, ``l2_credit``   625 ps       556 ps
and ``l2_ready``
APB (``apb_*``), of the 10 ns ``pclk`` period 4 ns         4 ns
test ports on ``clk`` in func and capture     625 ps       556 ps
test ports in shift, and the ``pclk`` chain   5 ns         5 ns
============================================= ============ ============

The sticky-bit clear crosses from ``pclk`` to ``clk`` on a delay bound of
one ``clk`` period, which the grade's constraints set to 1,111 ps. The clear
therefore acts in the same ``clk`` cycles as at 800 MHz and ends within
4.45 ns of the ``pclk`` edge that opens the write's access phase, so
software sees no difference (interface specification, section Clearing the
sticky bits).

Power and IR at the grade
-------------------------

Power rises with the clock. The grade takes each macro at 2.82 mW when
enabled, the requirement's 2.5 mW scaled to 900 MHz and rounded up, and at
0.1 mW when not (specification, section Power and IR at the grade). Chip
power analysis adds these figures to a copy of the macro view without its
power tables, as described for release 1.0 in Power and IR above.

The figures below come from the grade's sign-off run S16 on R10, at TT, with
the workload at the grade's period (the bench rounds its half period to
1 ps, so ``clk`` runs at 1.112 ns). Every figure that involves the macros
rests on their estimate.

========================================== ================ ================
Figure                                     Grade (R10, S16) Release 1.1
                                                            (E1, S11)
========================================== ================ ================
full-load power                            50.13 mW         43.94 mW
macros (estimate)                          34.07 mW         30.12 mW
clock                                      2.91 mW          2.57 mW
leakage                                    0.037 mW         0.026 mW
static IR drop at the planned bump         0.70% (4.87 mV), 0.63% (4.4 mV)
placement, worst rail                      on VSS
========================================== ================ ================

The own power runs of S16 on R10 put idle standard-cell power at 10.9% of
full load and partial load at 57.2%, against the specification's limits of
15% and 60%. The partial-load figure takes the macros by their duty in each
run, so it is an estimate too. The grade's power and IR summary
(``doc/power_summary_sg900.rst``, a generated file) gives the three
workloads in full.

The static IR budget stays 2.4% per rail, counted from the bumps down, with
release 1.0's bump map (section Power and IR above), and the planned
placement meets it (table above).

Every placement of release 1.0's sweep was run again on R10 with the
sign-off power and IR checks (``make ir-offsets`` in S16's own checks,
fifteen placements). All of them meet 2.4%, so the grade needs no placement
rule, as release 1.0 did not. The worst is again the placement that leaves
VSS a single pad near the middle of the block, with the grid's origin at
(38.2, 34.3) um from the die's corner, at 2.34% (16.4 mV), and the worst for
VDD is 2.08% (14.5 mV) at (7.9, 34.3) um. That leaves 0.06 points of
margin, and the figure rests on the macros' power estimate like every IR
figure here.

Threshold voltages
------------------

Releases 1.0 and 1.1 use LVT and RVT cells only. The grade also uses SLVT,
which only the flow's timing repairs may place, on paths that missed setup.
R10 has 594 of its 44,916 logic cells in SLVT (1.3%, S16's own SLVT share
check), well below the specification's limit of 25%. R9 had 1,987 (4.5%),
and the setup repair on R10's global routes met the period with far fewer.
The clock tree and clock gates are LVT and the hold buffers RVT. The routed
netlist therefore contains cells of all three threshold voltages, and chip
timing and power on it must load the kit's SLVT libraries too.

SLVT leaks about ten times as much as LVT at TT, but the block's leakage
stays small, 0.037 mW at TT in S16 against 0.026 mW in release 1.1. The
kit's Liberty puts R10's leakage at 0.352 mW at SS, without the workload's
activity (the estimate of ``make sg900-leakage`` on R10's routed netlist).

Spare cells
-----------

The grade carries spare cells for metal-only ECOs, which releases 1.0 and
1.1 lack. A spare helps only if it lies close to the logic that a fix
changes, so the clusters stand on a grid at a pitch of about 30 um over
every band of rows where cells are placed. The macros cut the core into a
column west of the first macro column, a column east of the last, and bands
south of, between and north of the three macro rows. The pin channels
between facing macros and the macro halos hold no cluster. Each cluster
serves one clock, because a scan chain or a clock tree never mixes clocks.
Each is 4.32 um wide, and its lower-left corner is given from the block's
lower-left corner as the spare stage reported it on R10.

===================== ======== ==============================================
Band                  Clock    Clusters (lower-left corner, um)
===================== ======== ==============================================
west column           ``clk``  g02 (7.02, 10.53), g04 (2.16, 47.25),
                               g07 (7.02, 66.69), g11 (11.34, 95.31),
                               g15 (4.32, 128.79), g16 (11.34, 139.32),
                               g18 (2.16, 157.68), g21 (7.02, 175.77)
east column           ``clk``  g03 (81.54, 14.58), g05 (74.52, 48.87),
                               g08 (74.52, 69.39), g10 (77.22, 87.75),
                               g14 (88.56, 119.61), g17 (87.48, 152.01),
                               g22 (87.48, 181.98)
south band            ``clk``  g00 (22.68, 7.83), g01 (56.70, 9.72)
between macro rows    ``clk``  g06 (64.26, 66.15), g09 (35.10, 72.09),
                               g12 (64.26, 110.43), g13 (20.52, 110.97)
north band            ``clk``  g19 (60.48, 165.51), g20 (35.10, 169.83)
beside the APB        ``pclk`` apb (29.16, 3.78)
registers
===================== ======== ==============================================

Every ``clk`` cluster holds the same 38 cells in five rows, and the
``pclk`` cluster 13 cells in two.

================================= ================ ================
Cells                             Each ``clk``     ``pclk`` cluster
                                  cluster
================================= ================ ================
SDFHx1 scan flops (LVT), side by  2                2
side in one row
inverters (RVT)                   7 x1, 2 x2, 1 x4 2 x1
buffers (RVT)                     2 x2, 2 x4       1 x2
other gates (RVT)                 17               6
TIELO tie cells, one a row        5                2
area                              3.69 um2         1.59 um2
================================= ================ ================

The other gates of a ``clk`` cluster, one or two of each, are NAND2, NOR2,
AND2, AND4, OR2, OR5, XOR2, AO221, AO32, AOI21, OA21, OA33 and OA331, the
mix that ECO 1 needed with an XOR2 added. The ``pclk`` cluster has a NAND2,
a NOR2, two AND4, an OR2 and an AO221. The specification gives the counts
of each (section Spare cells). The 24 clusters come to 887 cells (48 flops,
629 gates, 93 buffers and 117 tie cells) and 86.4 um2, which raise the
grade's starting utilization from 53.9% to 54.4% (S16's floorplan check).
On R10 every placed standard cell lies within 38.3 um of a ``clk`` cluster
that holds every gate function, at a median of 14.8 um, and every cell of
the pending and link logic on the west edge within 14.8 um (``make
sg900-spare-distances``). R9's five corner clusters left cells up to 114.8
um away, at a median of 48.9 um.

Every spare instance is named ``spare_<cluster>_<kind><index>``, for
example ``spare_g11_and2_0``. The spare flops hang on the clock tree of
their clock and clock in every cycle, so their clock power is part of the
power figures above, idle included, and S16's gating share of 97.7% counts
them among the flops outside clock gates. They are not in the scan chains,
whose lengths stay those of release 1.1. Every spare input is tied low
through the tie cell of its row, whose net is marked don't-touch so that
repair keeps it whole, and every output is left open.

A metal-only fix leaves the base layers, the pins and the placed cells as
they are, and reaches the chip as new views of the block. It takes spares
as the specification describes (section Spare cells).

* It lifts the don't-touch mark of a tie net before it moves an input off
  the tie.
* A spare flop that must be scanned needs SE moved to ``scan_en``, and SI
  and its output linked into a chain of its own clock. That lengthens the
  chain and changes the tester's patterns.
* The clusters hold no clock gate, so a register built from spares clocks
  in every cycle and keeps its value through a feedback mux of spare gates.
* The spare flops are LVT and the gates RVT, so a fix on a path that closed
  with SLVT cannot match its speed.

Two more rules matter on the grid, as study F2 showed.

* A synchronizer's two flops take the two flops of one cluster, which sit
  side by side. Without this rule F2's spare stage put the two flops of
  ECO 1's synchronizers 56.1 and 75.2 um apart, because each flop moved
  toward its own loads.
* An inverter or buffer whose net runs over 15 um, half the cluster pitch,
  takes the strongest free spare of its function in its own cluster, and
  any other takes the weakest.

``make sg900-spare-map`` maps ECO 1's fix onto R10's spares. Each of its 37
cells finds a free spare of the same function and clock, at a median of
11.4 um and at most 42.8 um from the logic it would join (R9's corner
clusters gave 20.5 and 76 um). The fix takes 15 spares of g00, 8 of g02, 4
each of g07 and the ``pclk`` cluster, 2 of g01, and one each of g09, g13,
g15 and g16. The map takes the nearest spare of each function and applies
neither rule above. It puts both synchronizers' first flops in g00 and
their second flops in g01 and g02, and gives the two ``apb_pwdata``
buffers x2 spares, so a fix made from it must still apply the rules, as
F2 did.

F2 made ECO 1's change in metal alone on the grid and met timing. It ran on
T4, release 1.0's RTL laid out with the grade's flow and with R10's cluster
sites, and met setup at SS by 37.6 ps and hold at FF by 7.5 ps in every
mode, with no cell added, moved or resized (run record "T4 and F2: ECO 1 in
metal only on the grid spares"). The worst path through the fix keeps
88.9 ps, and its patch cells lie at most 45.8 um from the logic that they
connect to. On R9's corner clusters the same change (F1) missed setup by
279 ps. A fix of ECO 1's size at the grade can therefore be made in metal
alone, and the chip can plan for a metal-only revision with new views and
new scan patterns, since F2 rewired seven chains. F2 had no sign-off run,
so its figures come from the flow's own extraction, and DRC, LVS and IR
drop were not checked on it.

Views of the grade
------------------

The grade's abstract, its timing models at SS, TT and FF and its
standalone func, shift and capture constraints are committed under
``views/sg900/`` as generated files (commit a894c6a), whose first line
names R10's routed DEF (``622e17597539``). ``make sg900-views`` builds them
with the two netlists, the SPEF and the GDS into
``build/sg900/views/handoff/``, the same files as in the hand-off table
above. The routed database is ``build/sg900/vireo_fprf_final.odb``. The
``rebuilt`` check of S16 found the committed views equal to those built
from R10.

The models are written and used as release 1.0's (section Hand-off). The
chip times them with ``clk`` propagated and does not derate their setup and
hold arcs again. As in release 1.0, the clock-to-output arcs carry no
on-chip variation, so the chip must give the model's instance a 5% derate
on its cell delays::

  set_timing_derate -early -cell_delay 0.95 [get_cells INSTANCE]
  set_timing_derate -late -cell_delay 1.05 [get_cells INSTANCE]

``make views-compare``, run with the grade's settings of ``flow/sg900.mk``
on R10 with the flow's hand-off parasitics, compares each model with the
block as described in Timing models against the block above, with the
grade's period and budgets. The table below is copied from the file that it
generates (``views_compare_flow.rst`` in the grade's views folder). Slacks
are in ps, for the worst bit of each port, and the differences are the
largest of any bit, positive where the model is optimistic. The reference
register's clock arrival was 263.0 to 310.2 ps at SS, 195.3 to 229.0 ps at
TT and 157.3 to 184.0 ps at FF.

====== ========================= ===== ===== ===== ============= ============= ===============
Corner Port                      Check Block Model Derated model Model - block Derated - block
====== ========================= ===== ===== ===== ============= ============= ===============
SS     ``iss_s0_src0 (7 bits)``  setup 161.9 161.9 161.9         -0.0          -0.0
SS     ``iss_s0_src0 (7 bits)``  hold  25.0  25.0  25.0          -0.0          -0.0
SS     ``res_w0_data (82 bits)`` setup 325.4 325.4 325.4         +0.0          +0.0
SS     ``res_w0_data (82 bits)`` hold  22.5  22.5  22.5          -0.0          -0.0
SS     ``opd_s0_src0 (82 bits)`` setup 153.2 165.4 143.2         +12.2         -10.1
SS     ``opd_s0_src0 (82 bits)`` hold  72.0  82.0  62.0          +11.3         -10.1
SS     ``iss_stall``             setup 224.4 241.2 214.4         +16.8         -10.0
SS     ``iss_stall``             hold  165.4 180.3 155.4         +14.9         -10.1
TT     ``iss_s0_src0 (7 bits)``  setup 221.1 221.1 221.1         -0.0          -0.0
TT     ``iss_s0_src0 (7 bits)``  hold  10.7  10.7  10.7          +0.0          +0.0
TT     ``res_w0_data (82 bits)`` setup 407.7 407.7 407.7         +0.0          +0.0
TT     ``res_w0_data (82 bits)`` hold  11.9  11.9  11.9          +0.0          +0.0
TT     ``opd_s0_src0 (82 bits)`` setup 214.6 223.0 207.0         +8.4          -7.6
TT     ``opd_s0_src0 (82 bits)`` hold  45.7  52.6  38.1          +7.7          -7.7
TT     ``iss_stall``             setup 314.7 326.2 307.0         +11.5         -7.7
TT     ``iss_stall``             hold  112.3 122.7 104.7         +10.3         -7.6
FF     ``iss_s0_src0 (7 bits)``  setup 252.5 252.5 252.5         +0.0          +0.0
FF     ``iss_s0_src0 (7 bits)``  hold  2.4   2.4   2.4           +0.0          +0.0
FF     ``res_w0_data (82 bits)`` setup 451.0 451.0 451.0         +0.0          +0.0
FF     ``res_w0_data (82 bits)`` hold  0.7   0.7   0.7           +0.0          +0.0
FF     ``opd_s0_src0 (82 bits)`` setup 250.0 256.3 243.8         +6.3          -6.2
FF     ``opd_s0_src0 (82 bits)`` hold  29.5  34.6  23.3          +5.8          -6.2
FF     ``iss_stall``             setup 364.4 373.2 358.2         +8.8          -6.1
FF     ``iss_stall``             hold  79.6  87.4  73.4          +7.8          -6.2
====== ========================= ===== ===== ===== ============= ============= ===============

The input slacks of model and block agree within 0.01 ps at every corner.
Every output compared is optimistic as written, by up to 16.8 ps on
``iss_stall`` and 12.2 ps on the operands, both in setup at SS. With the
derate the model is pessimistic on every output, by at most 10.1 ps. In
release 1.0 the operand outputs were already pessimistic as written, and at
the grade they are not, so the derate matters on every output. The input
hold slacks at FF (0.7 ps on ``res_w0_data`` and 2.4 ps on
``iss_s0_src0``) leave out the constraints' ``BUFx2`` driver, with which
the hold repair padded the inputs, so the chip's own driver decides this
margin. Sign-off found +9.1 ps with that driver (S16). The comparison with
the sign-off run's parasitics (``COMPARE_PARASITICS=signoff``) was not run
for the grade, so the spread between the two extractions on single input
bits, up to 12 ps in setup and 7 ps in hold on release 1.0, is not
measured here. The known limits of the views listed above hold for the
grade too.

Verification status
-------------------

The grade's sign-off run S16 on R10 (``make sg900-signoff
SIGNOFF_FLAGS=--record``, commit a894c6a) ended ``SIGNOFF PASS`` with 29
checks passed, setup +40.0 ps at SS and hold +9.1 ps at FF in every mode.
It ran release 1.1's testbench with bench correction 1 at the grade's
period (run record "Bench correction 1 for the 900 MHz grade"), which
corrects two of the bench's own expectations and nothing in the block, and
the bench, gate-level simulation, coverage and mutants passed with it.
Every own check of the grade then passed on R10 with its self-test: the
scan flush, the four-state reset, the BIST on the routed netlist from APB
and from the test pins, the gating share (97.7%), the SLVT share, the
floorplan check, the power ratios, the view checks, the IR sweep and the
abstract's pins (run record "R10 and S16: the grade with its spare cells on
a grid"). S18 signed off the grade again from a fresh checkout under the
release bars, with S16's figures. The release run of all three layouts
from one commit has not yet passed, so release 2.0 is not yet released
(see the release notes).

Unchanged from release 1.1
--------------------------

The grade has release 1.1's RTL, so its ports behave cycle for cycle as
release 1.1's, and these stay as they are.

* The rules of the dispatch stage and of the L2 sender, counted in cycles,
  and the throughput and operand latency in cycles, whose goals S16 met at
  the grade's period.
* The reset order and the reset lengths in cycles (section Resets).
* The APB map, with revision 0x02 and the write-one-to-clear sticky bits of
  release 1.1 (section APB).
* Scan and BIST (section Test). The 17 chains keep their ports and take 382
  or 383 flops on ``clk`` and 45 on ``pclk``, shifted at 100 MHz. The BIST
  from the test pins runs in capture mode as described there, with ``clk``
  at 1.111 ns.
* The clock pins, and release 1.0's bump map and planned bump placement,
  with M8 and M9 carrying power only (section Power and IR).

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
multiply-add pipes  receive ``opd_*``                437 ps, the rest of the
                                                     cycle after 813 ps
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
Recovery in the core must read that bit. The bit stays set until the next
core reset, so a recovery that goes on without one cannot see a second loss
and must treat every later drop of the link as a loss. LOAD groups wait in
the read stage until the link is up again, and other groups go on.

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

Only a rising edge of ``test_bist_start`` while ``test_mode`` is high starts
the BIST. Raising ``test_mode`` while the pin is already high starts
nothing, and a pin held high through the reset reads as aborted. A start
that is refused (a register still pending or an LRB half waiting) or aborted
(a core reset during the BIST, or a start held through a reset) raises
``test_bist_done`` and ``test_bist_fail`` together, so it is never taken for
a pass. A BIST from the test pins alone leaves BIST_STATUS as it was, so
software that reads it after a test session sees the last APB result.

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
chip's. The analysis assumes this bump map, which the chip's bump plan must
match or the analysis is repeated.

* VDD and VSS bumps alternate on one 50 um array, as a checkerboard.
* Sites lie at (25 + 50i, 25 + 50j) um from the block's lower-left corner,
  VDD where i + j is even and VSS where it is odd.
* On the 97.2 by 194.4 um die of the trial placement that gives eight
  sites, four for each rail, and bumps of one rail about 71 um apart on the
  diagonal.
* Each bump feeds the M9 straps under a 16 um pad.

M8 and M9 inside the block carry power only, and no chip signal may cross
the block on them.

Clock tree
==========

The twelve macros' clock pins are taken off the tree before clock tree
synthesis and hung on it afterwards, about 50 ps ahead of the registers.
That early clock meets the macros' 50 ps input hold without delay cells. It
lies inside the block and is part of its timing model, so chip timing uses
the block's ``clk`` pin and must not rebalance the tree inside it.

Hand-off
========

The hand-off holds the views below. The abstract and the timing model list
the pins in the order of the module header, inputs first and then outputs,
each by interface (issue, results, L2, APB, test).

=============== ============================================================
View            Contents
=============== ============================================================
GDS             routed layout, merged with the cells and the macros
LEF             abstract with pins on M4 to M7 and power on M8 and M9
Liberty         timing model at SS, TT and FF
netlist         routed Verilog with the scan chains stitched
SPEF            extracted parasitics for each corner
SDC             constraints for the func, shift and capture modes
=============== ============================================================

The figures below come from the routed layout of commit 0fc91ac (run R3 in
``runs/``) and its whole sign-off run (S3). Power and drop rest on the
macros' estimated 2.5 mW each, so they are estimates.

========================================== ===================== ======================
Figure                                     Target                Measured
========================================== ===================== ======================
die size                                   W by 2W at 54% start  97.20 by 194.40 um,
                                                                 53.9% (R3)
cells                                      100,000 at most       47,358 (R3)
worst setup slack at SS, all modes         0 or more             +34.2 ps (S3)
worst hold slack at FF, all modes          0 or more             +10.0 ps (S3)
full-load power (macros estimated)         reference             44.0 mW, 30.1 mW of it macros (S3)
partial-load power                         60% of full at most   not measured
standard-cell idle power                   15% of full at most   not measured
static IR drop per rail                    2.4% at most          0.98% (6.9 mV) (S3)
flops behind clock gates                   90% at least          98.6% of the RTL's
                                                                 registers, counted
SLVT share of cells                        25% at most           0% (R3)
========================================== ===================== ======================

The routed database, the GDS and the netlist are built by ``make layout``.
The LEF abstract, the Liberty timing model and the per-corner SPEF are not
yet built by make.

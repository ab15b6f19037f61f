Reference models
================

vireo_fprf has three reference models. A Python model gives the expected value of every clk-domain output
in every cycle, and the directed replay cases in ``tests/cases`` are generated from it. Two Murphi models
check the protocol and pipeline rules that the Python model and the RTL both follow: one covers the L2
credit link with its reset handshake, the other the read pipeline with its tables and bypass. All three
live in ``model/``.

Port model
----------

``model/vireo_fprf_model.py`` steps once per ``clk`` cycle. Its outputs in a cycle depend only on its state,
because every output of the block comes from flops, and ``step()`` then takes that cycle's inputs. Line 0
of a case is the first cycle after ``rst_n`` is released, and the model starts with the ``rst_n``
synchronizer cleared, so ``iss_stall`` is low and ``l2_ready`` high from line 3, and the link is up from
line 4 at the earliest.

Register values follow presentation order rather than the write ports. The model keeps the value of each
register after every accepted result and half, in the order halves first and then results within a cycle,
and a group that leaves the read stage at the end of cycle r takes the values as they stood after cycle
r - 1. The LRB, its drains, cancels and frees, the owed-credit count and the pending table are modelled
entry by entry, because they decide ``l2_credit`` and ``iss_stall``. Whether the plan's bypass actually
delivers presentation order is what the pipeline Murphi model checks.

The model leaves out APB, the BIST and its drain, and scan. It has no BIST hold input, so ``iss_stall``
never rises for a BIST in it. It accepts ``rst_n`` per cycle. The case format has no reset column, so the
cases start from one reset and never reset in mid-run, and resets in mid-run are checked against the RTL
instead (see Resets in mid-run below).

Every output bit has a mask bit, and a bit that the specification leaves open is masked. These are:

=================================== =========================================================================
Output                              Masked while
=================================== =========================================================================
``opd_s{s}_src{i}``                 the slot's operation does not read source i (LOAD, LOADPAIR, and src1
                                    and src2 of a STORE)
``opd_s{s}_src{i}``                 the register has not been written since the last core reset
``opd_s{s}_src{i}``                 the register was pending when ``l2_link_up`` fell, until it is written
                                    again
``opd_s{s}_*`` but the valid        from m3 of a core reset until the slot drives a valid group again
``opd_s{s}_*``                      no valid group has yet been driven on the slot, and while a masked value
                                    is held with the slot's valid low
=================================== =========================================================================

Two rows follow from the interface specification (sections From presentation to operands and Resets). The
operand and slot-field registers of stages M and O load in every cycle of a core reset, so every field of a
slot other than its valid can change from m3 up to line 2 of the release, and then holds a value that the
specification does not give. The model masks these fields from m3 and keeps them masked after line 2 until
the slot drives its next valid group. The sign and exponent fields of every register load in every cycle of
the reset as well, so the model treats every register other than f0 and f1 as unwritten after a core
reset. A group that left the read stage in m0 still drives known operands in m2, because it read the
registers before the reset.

Rules the model had to decide
-----------------------------

The plan and the working rules leave these points open. The model takes the choice below, and each one
should go into the interface specification.

* A half targeting f0 or f1 is an ordinary half. It waits in the LRB and drains through a write port, and
  only the write is dropped, so it frees its entry and returns its credit like any other half. A result
  to f0 or f1 still occupies its write port.
* When both write ports are free and only one parity is waiting, port 0 and port 1 drain the two oldest
  halves of that parity. When one port is free it takes the oldest half of its own parity, or else the
  oldest of the other.
* A half that arrives in a cycle in which a LOAD to the same register leaves the read stage clears nothing:
  the LOAD's pending bit is set. A correct sender never returns data for a load that has not yet been
  issued, so this only decides what a stray half does.
* A half that an arriving half cancels in the same cycle can still be the one drained in that cycle, since
  only results remove a half from the drain candidates.
* When one half of an entry is written or cancelled by a result at the end of cycle k, and its other half is
  cancelled by a newer half that arrived in k, the entry counts once, among the frees of k + 1, so its credit
  shows in k + 2 at the earliest. The RTL does the same in the replay case ``halves_drain_and_cancel``.
* Operand fields that were never driven since reset are unspecified, because the operand registers are not
  reset.
* The L2 sender in the cases counts a credit in the cycle after it sees ``l2_credit`` and raises
  ``l2_link_up`` one cycle after it sees ``l2_ready`` high. These are choices of the testbench's sender,
  not rules of the block. Its drops of ``l2_link_up`` last two cycles or more, as the interface asks, and the
  generator stops on a drop of one cycle in any case other than ``one_cycle_drop``, which breaks the rule on
  purpose.

Directed cases
--------------

``model/gen_cases.py`` drives the port model with a dispatch stage that presents a stalled group again, a
result source, and an L2 sender that counts credits and returns LOAD and LOADPAIR data a set number of
cycles after their operands leave. It writes ``NAME.in.hex``, ``NAME.out.hex`` and ``NAME.mask.hex`` for each
case, ``index.txt`` and ``cases.svh``, all for ``LRB_DEPTH`` 10. Each case also states what it must reach
(an LRB that fills, two frees in one cycle, a lost load, a stall), and the generator fails when the case
no longer reaches it. ``make -f model/model.mk cases`` regenerates the files and fails when they differ
from the committed ones.

=============================== ============================================================================
Case                            What it exercises
=============================== ============================================================================
reset_release                   reset release timing, a result in the first cycle it is accepted, the
                                first group taken and the first transfer on the first credit
two_results_one_register        both results of one cycle to one register, slot 1 stands
result_half_same_cycle          a result and a half to one register in one cycle, the result stands, and a
                                result cancelling a half that waits behind busy ports
result_half_adjacent            a half and then a result to one register, and a result and then a half, in
                                adjacent cycles
result_cancels_drain            a result cancels the half that its port's neighbour would drain that cycle
transfer_halves_one_register    both halves of one transfer to one register, half 1 stands
halves_two_transfers            two halves to one register in different transfers, the newer stands and
                                the older entry frees by cancel
halves_drain_and_cancel         an entry whose odd half drains, or is cancelled by a result, at the edge at
                                which a newer half cancels its even half returns exactly one credit, in
                                k + 2 (cycles 23 and 35 of the case)
constant_registers              f0 and f1 as sources, as result targets and as LOAD and LOADPAIR targets
read_in_write_cycle             a group reading registers written by results and a transfer two cycles
                                before, one cycle before, in and after its issue cycle
rotation_wrap                   rotating bases 0, 1, 95, 96, 127, 64 and 33 on f31, f32, f95, f96, f126
                                and f127
bubble_rule                     a consumer blocked on a load with an empty group taken behind it
write_after_write_stall         an FMA whose target waits on a load
same_group_load                 a slot that reads the register the other slot of its group loads
link_down_clear                 ``l2_link_up`` falls with three loads pending, pending bits clear, the lost
                                registers read unspecified, and a LOAD waits in R for the link
one_cycle_drop                  ``l2_link_up`` is low for one cycle right after a LOAD to f44 leaves R. The
                                link stays down, a second LOAD to f44 waits in R with ``l2_credit`` low, and
                                the first LOAD's return, sent without a credit, is dropped. A drop of two
                                cycles then brings the link up, and a STORE of f44 reads the new return
link_raised_early               a sender raises ``l2_link_up`` in line 3, before it has seen ``l2_ready``
                                high. The drop ended with ``l2_ready`` low, so the link stays down until a
                                drop of two cycles
link_up_through_reset           a sender that missed the reset holds ``l2_link_up`` high from line 0, and
                                the link stays down until a drop of two cycles
credit_return                   credit timing of a pair, a single half 0, a single half 1, and a pair whose
                                halves drain in different cycles
several_frees                   two entries freed in one cycle, owed credits returned one a cycle
lrb_full                        the LRB fills while both ports take results, credits stop, then it drains
one_pipe_drain                  ``res_w0`` busy every cycle while pairs arrive, port 1 drains both parities
skid_chain                      a full group held in the skid register behind a blocked group
loads_back_to_back              a LOADPAIR every cycle with nothing competing
=============================== ============================================================================

Resets in mid-run
-----------------

``make model-reset-check`` compares the RTL with the port model across core resets in mid-traffic. A small
testbench (``model/reset_check/reset_check_tb.sv``) drives the block with random groups and results, with
bursts of results on both ports that keep LRB entries waiting, and with an L2 sender that returns every
LOAD and LOADPAIR on a credit, sends a stray transfer now and then and drops ``l2_link_up`` for two to four
cycles at random. A core reset of three to eight cycles comes every 120 to 600 cycles, and one in ten is
asserted again within ten cycles of its release. The testbench writes each cycle's inputs, ``rst_n`` and
outputs to a trace that starts at line 0 of the power-up release. ``model/reset_check/reset_check.py``
then steps the port model through the trace and compares every output bit under the model's mask, and an
unknown bit under the mask counts as a mismatch.

A mask cannot say that a value holds, so the script checks that rule of the interface specification on
its own. While a slot's valid is low, every other field of the slot must equal its value in the previous
cycle, except in the cycles that follow a cycle with the core reset active, which are exactly m3 to line 2.

Each run must reach three core resets, one of them with a load pending and one with LRB entries, and 50
operand slots driven after a reset, or it fails. A trace without its end line, an unparsed line, a
simulation that reports an error or exits with a non-zero status, and a port model that stops on a
protocol error also fail. The target runs seeds 1 to 3 for 4,000 cycles each on the RTL of
``rtl/rtl.f`` (``RESET_CHECK_RTL_LIST`` names another list) and builds in ``build/model_reset_check``.
One run of the target gave these figures, and the sources of ECO 1 gave the same traces bit for bit:

====== ============ =============== ================ ==========================
Seed   Core resets  With a load     With LRB entries Operand slots after a reset
                    pending
====== ============ =============== ================ ==========================
1      13           10              4                2,336
2      14           10              5                2,525
3      9            7               4                2,587
====== ============ =============== ================ ==========================

``make model-reset-check-selftest`` runs the replay on broken inputs and requires each to fail with the
message below. The first model is the port model as it stood before the reset rules, with the operand
fields and the registers kept through a core reset.

========================================== ====================================================================
Broken input                               Failure required
========================================== ====================================================================
model with both reset rules off            a mismatch in an operand field with the slot's valid low
model that keeps the operand fields        a mismatch in an operand field with the slot's valid low
model that keeps the registers             a mismatch in a source operand with the slot's valid high
``opd_s0_pdst`` moved in line 3            HOLD broken on ``opd_s0_pdst``
trace without its end line                 no END line
a line with a digit that is not a bit      unparsed
simulation status 139                      the simulation ended with status 139
========================================== ====================================================================

The check leaves out APB, ``presetn``, the clock-gate overrides, the BIST and scan, and its sender never
misses a reset of the block.

Credit-link model
-----------------

``model/murphi/credit_link.m`` takes one rule per ``clk`` cycle. The rule's parameters are the environment's
choices for that cycle: the block's synchronized reset, a sender reset, whether the sender sends a single
half or a pair, when the sender raises or drops ``l2_link_up``, how many halves of each LRB entry are
written or cancelled, whether a LOAD leaves the read stage, how soon its request reaches the sender, and
whether a transfer carries that request's return. The block side holds ``l2_ready``, ``l2_credit``, the
seen-down flag with the last cycle's ``l2_link_up`` level, the owed count and the LRB entries. The sender
holds its credit count, the return of one request, and a flag for returns made before the last reset of
either end, which it may still put on the link while ``l2_link_up`` is low.

Any mix of block reset alone, sender reset alone, both, and either released first is reachable, and a
sender may drop ``l2_link_up`` one or two cycles after ``l2_ready`` falls. A sender reset followed at once by
raising ``l2_link_up`` gives a drop of one cycle. The interface forbids such a drop, and the model keeps it
reachable to check that the link stays down after it.

The model follows one LOAD request at a time. The LOAD leaves the read stage only in a cycle in which the
link is up, and its request reaches the sender one or two cycles later (two through the operand port, one
for a memory pipeline that is a cycle faster). The sender keeps the request only if it arrives while
``l2_link_up`` is high, and discards it when it drops the link. A request turns stale when ``l2_link_up`` is
low or the block resets while it is on its way, because the block clears the LOAD's pending bit then, and a
later LOAD to the same register may already be waiting for its own return.

These messages are errors: a transfer that finds no free entry, a credit that would give the sender more
than ``LRB_DEPTH``, an accepted transfer made before a reset, and an accepted return of a request made before
the last drop. While the link is up, the sender's credits, the credit on the wire, the owed count and the
occupied entries must add up to ``LRB_DEPTH``, and from every state a state must be reachable in which the
sender holds every credit.

It runs at ``LRB_DEPTH`` 2, where two entries can free in one cycle and the buffer can fill, and again at 3.
It leaves out the halves' targets and data, which the pipeline model covers, and the BIST, which drops
transfers and returns their credits. It has one request in flight at a time and gives it no register, so the
second LOAD that a stale return would satisfy is not modelled, and the stale return itself is the error. A
request that reaches the sender more than two cycles after its LOAD left the read stage is outside the model,
and a drop of two cycles would not guard it.

Pipeline model
--------------

``model/murphi/pipeline.m`` runs the read stage, skid register, pending table, write stage, both write ports,
the LRB and the bypass, one clock edge per cycle. Each cycle's inputs are picked in three steps (issue,
results, link and transfer) so that the branching adds rather than multiplies. Data is one bit, and at most
one write in a run carries a 1, which is enough to catch a read that returns any value other than the last
one written.

We fold stage M into the edge at which a group leaves R. The group compares the LRB and reads the array as
they stand in R, and the writes made at that same edge, which are what the write register holds in M, then
take priority. A reference array is updated in presentation order, and every operand must equal the
reference as it stood before the cycle in which the group left R, unless the register was lost to a link
drop. The model also checks that no two live halves name one register, that a drain never meets another
write to its register, that no group is taken while the skid register is full, and that every group leaves
R exactly one taken cycle after it was taken, which is what the dispatch stage relies on when it counts
latency in taken cycles (the bubble rule).

The model is cut down to stay under five minutes. Earlier versions with three or four registers, with an
order tag on every group, or with reachability properties (R empties, the LRB empties) did not finish in
five minutes and were cut as follows. It has two registers, one even and one odd, and an LRB of two
entries. Two results in one cycle always name one register, so results to two different registers in one
cycle are left out. Half 0 always names the even register and half 1 the odd one, so two halves of one transfer
never meet on a register, and two waiting halves of one parity never coexist. A group holds one slot, an
FMA with one source and no target or a LOAD with one target, so write-after-write stalls, LOADPAIR, STORE,
two slots in one group, renaming, f0 and f1 are left out. Those are covered by the directed cases above.
The credit handshake is reduced to one link bit per cycle, and transfers come whenever an entry is free.
Freedom from deadlock is therefore not checked in this model beyond the verifier's own check that every
state has a successor, and group order is only checked through the one-taken-cycle rule. The credit-link
model checks that every credit returns.

Each check was seen to fail once. ``make -f model/model.mk model`` also runs copies of the models with one
rule removed and requires that each fails with the expected message:

==================================== ============================================================
Rule removed                         Failure reported
==================================== ============================================================
seen-down rule of the link           a transfer made before a reset was accepted
two-cycle drop rule of the link      a return for a request made before the last drop was accepted
owed-credit count                    credits conserved while the link is up
write-port bypass in stage M         operand is not the last value written
LRB compare in stage R               operand is not the last value written
bubble rule (empty group in skid)    a group leaves R other than one taken cycle after it was taken
==================================== ============================================================

Findings
--------

With the request path the credit-link model fails under the earlier link rule, in which any cycle of
``l2_link_up`` low with ``l2_ready`` high armed the link. Its counterexample takes eight cycles after the
start state. The link comes up, and a LOAD leaves the read stage in the cycle in which the sender resets.
The sender raises ``l2_link_up`` again after one low cycle, the request arrives after the drop and is kept,
the block counts the link up and returns a credit, and the sender spends it on the stale return, which is
accepted. The replay case ``one_cycle_drop`` and the two one-cycle-drop steps of the testbench's resets run
come from it. Under the rule of two low cycles both models pass at the sizes above, and no other
counterexample of the full models has become a case. The removed-rule runs give the counterexamples that
the rules exist for. The seen-down counterexample needs a block reset that keeps ``l2_ready`` low for one cycle and a
sender that drops ``l2_link_up`` a cycle late, which then spends an old credit on an old return in the
first cycle ``l2_ready`` is high again. The case format has no reset column, so that trace is not a replay
case, and the testbench's resets run is where it belongs. The bubble-rule counterexample is the replay case
``bubble_rule``, and the owed-count counterexample is ``several_frees``.

Running the models
------------------

``make -f model/model.mk model`` needs Debian's rumur package (version 2025.02.02 was used). It compiles
each verifier with ``-O2 -mcx16``, runs it on eight threads with a five-minute limit, and fails on a
time-out, on a missing tool or on any output other than the verifier's ``No error found``. It is not part
of CI. One run of the target gave these figures:

======================== ============= ============= ========
Model                    States        Rules fired   Time
======================== ============= ============= ========
credit_link, depth 2     482           42,400        3 s
credit_link, depth 3     1,674         284,952       56 s
pipeline                 7,285,980     13,108,300    65 s
======================== ============= ============= ========

The six removed-rule runs together took 21 s, their compiles included. The request path made the
credit-link model about fifty times slower at depth 3, because every cycle now also chooses a LOAD and
its request's timing.

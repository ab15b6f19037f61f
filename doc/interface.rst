====================================
vireo-fprf interface specification
====================================

``vireo_fprf`` meets its neighbours at four groups of ports. The dispatch
stage presents issue groups on the north edge, operands leave for the
multiply-add pipes and results come back on the east edge, the L2 returns
loads on a credit link on the west edge, and APB and the test pins sit on
the south edge. The architecture behind them is in the specification.

Every port except the APB and test ports belongs to ``clk``. Inputs are
sampled at the rising edge that ends the cycle in which they are presented,
and outputs change just after a rising edge. Cycle numbers below count clk
cycles. Cycle t of a group is the cycle in which it is presented with
``iss_stall`` low.

Ports
=====

Every port is driven by a BUFx2 and loaded with 4 fF. Budgets count from the
mean clock arrival at the registers. An input budget is its input delay, and
an output budget is the output delay it must meet.

Issue (north edge)
------------------

=================== ===== ==== ======== ==========================================
Port                Dir   Bits Budget   Meaning
=================== ===== ==== ======== ==========================================
clk                 in    1             core clock, 1.25 ns
rst_n               in    1             core reset, active low
iss_rrb             in    7    813 ps   rotating base of the group
iss_s{s}_valid      in    1    813 ps   slot s (0 or 1) holds an operation
iss_s{s}_op         in    2    813 ps   operation code
iss_s{s}_src0       in    7    813 ps   source 0, also the second target of a
                                        LOADPAIR
iss_s{s}_src1       in    7    813 ps   source 1
iss_s{s}_src2       in    7    813 ps   source 2
iss_s{s}_dst        in    7    813 ps   destination
iss_stall           out   1    625 ps   the group presented in this cycle is
                                        not taken
=================== ===== ==== ======== ==========================================

Operands and results (east edge)
--------------------------------

=================== ===== ==== ======== ==========================================
Port                Dir   Bits Budget   Meaning
=================== ===== ==== ======== ==========================================
opd_s{s}_valid      out   1    813 ps   slot s drives an operation this cycle
opd_s{s}_op         out   2    813 ps   operation code
opd_s{s}_pdst       out   7    813 ps   renamed ``dst``
opd_s{s}_pdst2      out   7    813 ps   renamed ``src0``
opd_s{s}_src0       out   82   813 ps   operand of source 0, store data
opd_s{s}_src1       out   82   813 ps   operand of source 1
opd_s{s}_src2       out   82   813 ps   operand of source 2
res_w{w}_valid      in    1    563 ps   result slot w (0 or 1) carries a result
res_w{w}_dst        in    7    563 ps   physical register of the result
res_w{w}_data       in    82   563 ps   result value
=================== ===== ==== ======== ==========================================

L2 link (west edge)
-------------------

=================== ===== ==== ======== ==========================================
Port                Dir   Bits Budget   Meaning
=================== ===== ==== ======== ==========================================
l2_link_up          in    1    625 ps   the sender is out of reset and counting
l2_h{h}_valid       in    1    625 ps   half h carries a value, half 0 for the
                                        even and half 1 for the odd target
l2_h{h}_tgt         in    7    625 ps   physical target register of half h
l2_h{h}_data        in    82   625 ps   load value of half h
l2_credit           out   1    625 ps   one LRB entry returned to the sender
l2_ready            out   1    625 ps   the block is out of reset and accepts
                                        transfers
=================== ===== ==== ======== ==========================================

APB and test (south edge)
-------------------------

=================== ===== ==== ======== ==========================================
Port                Dir   Bits Budget   Meaning
=================== ===== ==== ======== ==========================================
pclk                in    1             APB clock, 10 ns, asynchronous to clk
presetn             in    1             APB reset, active low
apb_psel            in    1    4 ns     select
apb_penable         in    1    4 ns     access phase
apb_pwrite          in    1    4 ns     write
apb_paddr           in    12   4 ns     byte address, bits 1 and 0 ignored
apb_pwdata          in    32   4 ns     write data
apb_prdata          out   32   4 ns     read data
apb_pready          out   1    4 ns     access complete
apb_pslverr         out   1    4 ns     unmapped address
test_mode           in    1             test mode (shift and capture)
scan_en             in    1             scan shift enable
scan_in             in    17            chain inputs, 0 to 15 on clk, 16 on
                                        pclk
test_bist_start     in    1             start the BIST from the tester
scan_out            out   17            chain outputs, tied low until the chains
                                        are stitched
test_bist_done      out   1             BIST from the test pins has ended
test_bist_fail      out   1             that BIST failed, was refused or was
                                        aborted
=================== ===== ==== ======== ==========================================

The test ports are timed in shift and capture mode by the project's own
constraints.

Operations and rename
=====================

======== ======== ====================== ==================== ===============
Code     Name     Operands driven        Targets (pending     Tags on the
                                         checked)             operand port
======== ======== ====================== ==================== ===============
2'b00    FMA      src0, src1, src2       dst                  pdst
2'b01    STORE    src0 (the store data)  none                 none used
2'b10    LOAD     none                   dst                  pdst
2'b11    LOADPAIR none                   dst and src0         pdst, pdst2
======== ======== ====================== ==================== ===============

Every read register named in the table is checked against the pending table
along with every target. Operand values of sources that the operation does
not read are unspecified. ``opd_s{s}_pdst`` and ``opd_s{s}_pdst2`` carry the
renamed ``dst`` and ``src0`` for every operation.

Rename uses the ``iss_rrb`` presented with the group. Register n below 32
is not renamed, and register n from 32 up becomes
32 + (n - 32 + (rrb mod 96)) mod 96. For example, with ``iss_rrb`` = 95 the
specifier 33 becomes f32 and 32 becomes f127.

f0 reads as 82'h0 and f1 as 82'h0FFFF_8000_0000_0000_0000 (sign 0, exponent
0xFFFF, significand 0x8000_0000_0000_0000). They are never pending and never
written.

From presentation to operands
=============================

The block takes the group presented in every cycle in which ``iss_stall`` is
low, also a group with both valids low. With no stall a group taken in cycle
t drives its operands in t + 3.

===== ===================================================================
Cycle Seen at the ports
===== ===================================================================
t     group on ``iss_*``, ``iss_stall`` low
t + 1 (group in the read stage)
t + 2 (operands being read)
t + 3 ``opd_s{s}_valid`` high for each valid slot, with ``op``, ``pdst``,
      ``pdst2`` and the operands
===== ===================================================================

A group that leaves the read stage at the end of cycle r drives its operands
in r + 2. It sees every result and every accepted load half presented in
r - 1 or earlier, and none presented later. With no stall, r is t + 1, so a
group sees the results and halves presented in its own issue cycle. Both
slots of a group read the registers as they were before the group, so a
slot never waits on a load in the other slot of its group.

While ``opd_s{s}_valid`` is low, every other ``opd_s{s}_*`` output holds its
last value, except in a core reset. There these fields can change from m3
of the reset to line 2 of its release (see Resets), and then hold. The
number of cycles with ``opd_s{s}_valid`` high equals the number of taken
groups whose slot s was valid, and operand groups leave in the order taken.

Stall and skid
==============

The group in the read stage leaves at the end of the cycle unless it is
blocked. It is blocked in cycle r while any register that either slot reads
or targets is pending in r, or while it holds a LOAD or LOADPAIR and the link
is not up in r (see L2 credit link). A group with both valids low is never
blocked.

``iss_stall`` is high in every cycle in which the core reset is active (see
Resets) and in the first cycle after it. Otherwise it is high in cycle
k + 1 exactly when, in cycle k, the group in the read stage was blocked or a
BIST drained or ran. The group presented in the first blocked cycle is still
taken and waits in the skid register.

Bubble rule. While the group in the read stage is blocked, the group
presented in that cycle goes into the skid register even when both its valids
are low. Each cycle that a group waits in the read stage therefore costs
exactly one stalled cycle. Counted in unstalled cycles, two groups are never
closer in the read stage than they were when presented. The dispatch stage
counts the distance from an FMA to its consumer in unstalled cycles and can
ignore stalls.

A pending bit is set at the end of the cycle in which a LOAD or LOADPAIR
leaves the read stage, for every target other than f0 and f1. It is cleared
at the end of the cycle in which an accepted half with that target is
presented. The value is then visible to a group that leaves the read stage
one cycle later. A half accepted in the cycle in which a LOAD to its
register leaves the read stage clears nothing, and the LOAD's bit is set.

Example. A LOAD to f40 is taken in cycle 0, and an FMA reading f40 in
cycle 1. Cycle 2 presents an empty group. The L2 returns f40 in cycle 8.

====== ========== ===================================================
Cycle  iss_stall  Event
====== ========== ===================================================
0      0          LOAD f40 presented and taken
1      0          FMA reading f40 taken, LOAD leaves the read stage,
                  f40 becomes pending
2      0          empty group taken into the skid register (bubble
                  rule), FMA blocked
3      1          LOAD operands (``opd_s0_pdst`` = 40), FMA blocked
4 to 7 1          FMA blocked, dispatch re-presents its next group
8      1          half 0 to f40 accepted, FMA still blocked
9      1          FMA leaves the read stage at the end of the cycle
10     0          skid group in the read stage, a new group is taken
11     0          FMA operands, with the value of cycle 8
====== ========== ===================================================

The FMA waited seven cycles (2 to 8) and ``iss_stall`` was high for seven
(3 to 9). From issue to operands it took 10 cycles, which is 3 once its
stalled cycles are removed.

Results
=======

A result presented in cycle c is captured at the end of c and written at
the end of c + 1. The result port has no backpressure. Result slot 0 uses
write port 0 and slot 1 uses write port 1. A result to f0 or f1 writes
nothing (see Collisions).

A write port with no result in a cycle drains one waiting LRB half. Port 0
takes the oldest half 0, and port 1 the oldest half 1. A port that has none
of its own takes the oldest half of the other kind. When both ports are
free, port 1 chooses first among the halves 1 and port 0 first among the
halves 0, and a port falls back only to a half that the other port has not
taken. Age is the order of arrival. A half whose register has a result
captured at the end of the previous cycle is not drained (see Collisions).

L2 credit link
==============

A transfer is a cycle in which ``l2_h0_valid`` or ``l2_h1_valid`` is high.
It is accepted exactly when the link is up in that cycle and no BIST runs.
An accepted transfer takes one LRB entry at the end of its cycle. A half
with its valid low is done on arrival. A half to f0 or f1 is drained like
any other half and writes nothing. A transfer that is not accepted is
dropped. It takes no entry, writes nothing and returns no credit, except in
a BIST run (below), and BIST_STATUS records it unless the core is in reset.

The link is up in cycle k when ``l2_ready`` and ``l2_link_up`` are both high
in k, and the last drop of ``l2_link_up`` before k lasted at least two
cycles, with ``l2_ready`` high in the last of them. The cycles of that drop
may start inside the core reset, and a drop counts only if it ends after the
release. This seen-down condition keeps a sender that never noticed a reset
of the block from being counted up. A drop of a single cycle takes the link
down until the next drop of two cycles or more, so that a LOAD that left the
read stage just before a drop reaches the memory pipeline while the link is
still down.

An entry is freed when its last live half is written or cancelled, so never
before the end of the cycle after it arrived. The frees of cycle k, which
feed the credit count, are these:

* every entry whose last live half is written, or cancelled by a result, at
  the end of k;
* every entry whose last live half was cancelled by a newer half that
  arrived in k - 1;
* every entry whose last live half is cancelled at the end of k both by a
  result and by a newer half that arrived in k.

An entry cancelled only by a half that arrives in k can take a new transfer
from k + 1, but it counts among the frees of k + 1, so its credit shows in
k + 2 at the earliest. An entry whose last two live halves end at the same
edge, at the end of k, one written or cancelled by a result and the other
cancelled by a newer half that arrived in k, counts once, among the frees of
k + 1. The block keeps a count of owed credits.

* When the link is up in k, ``l2_credit`` is high in k + 1 exactly when the
  owed count plus the frees of k is above zero, and that sum less the
  credit sent is the owed count in k + 1.
* When the link is not up in k, ``l2_credit`` is low in k + 1 and the owed
  count in k + 1 is the number of free entries after the edge ending k. An
  entry cancelled by a half that arrived in k - 1 is among them.
* A transfer dropped during a BIST run adds one to the owed count, because
  the sender spent a credit on it.

A transfer in cycle c whose halves drain at once shows as ``l2_credit`` in
c + 2. The sender counts ``l2_credit`` only in cycles in which it drives
``l2_link_up`` high, holds its count at zero otherwise, and never sends
without a credit. A transfer with no free entry breaks the protocol, and the
block's state after it is unspecified.

Handshake. ``l2_ready`` is low in every cycle of the core reset and high
from line 3 after its release (see Resets). The sender drops ``l2_link_up``
while ``l2_ready`` is low, keeps it low until it has discarded every request
and return made before, and raises it only in a cycle after it has seen
``l2_ready`` high. Every drop lasts at least two cycles.
The same rules hold whether the two ends are reset together, with skew, or
alone.

Link down. In every cycle in which ``l2_link_up`` is low and the core is out
of reset, every pending bit is cleared at the end of the cycle. If any was
set, BIST_STATUS.load_lost is set and stays set until the next core reset
or, from revision 0x02, a clear by software. The registers whose loads were lost read unspecified values until written.
LOAD and LOADPAIR groups wait in the read stage until the link is up again,
other groups go on.

Example with ``LRB_DEPTH`` = 10, cycles counted from the release of
``rst_n`` as in Resets.

===== ========= ============ ========== ===================================
Cycle l2_ready  l2_link_up   l2_credit  Event
===== ========= ============ ========== ===================================
3     1         0            0          link seen down, owed set to 10
4     1         1            0          link up
5     1         1            1          first of ten credits
14    1         1            1          tenth credit, owed reaches 0
15    1         1            0
===== ========= ============ ========== ===================================

A sender that counts the credit of cycle 5 can send its first transfer in
cycle 6. With ``l2_link_up`` raised in cycle 3, the seen-down condition
fails and the link stays down until the sender lowers it for two cycles.
The same holds after a drop of one cycle in mid-traffic. In the cycles after
such a drop ``l2_credit`` stays low, the owed count follows the free
entries, and LOAD groups wait in the read stage.

A second example continues the first. Both result slots carry results in
cycles 15 to 24, so no half drains. A single half 0 to f40 arrives in cycle
16 and takes an entry, and another half 0 to f40 arrives in cycle 18 and
cancels it. The older entry can take a transfer from cycle 19, counts among
the frees of cycle 19, and its credit shows in cycle 20. The newer half
drains at the end of cycle 26, the first cycle with a free write port, and
its credit shows in cycle 27.

Collisions
==========

Requests that meet on one register or resource resolve as below. Cycle c is
the cycle of presentation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - two results to one register in one cycle
     - Result slot 1 stands, and reads after the write return ``res_w1_data``.
   * - a result and an LRB half to one register
     - The later presented stands. A result cancels every half to its
       register that is in the LRB in c + 1, and a half due to drain in
       c + 1 is not drained.
   * - a result and a half to one register in the same cycle
     - The result stands.
   * - two halves of one transfer to one register
     - Half 1 stands, and half 0 is cancelled on arrival.
   * - halves of two transfers to one register
     - The newer stands, and the older is cancelled at the end of the newer
       one's cycle. An entry freed that way returns its credit one cycle
       later than a drained one (see L2 credit link). An older half that
       drains in the newer one's cycle is written and frees its entry as a
       drain, and the newer half is written later.
   * - a result or a half to f0 or f1
     - Nothing is written, and f0 and f1 keep their values. A result to f0
       or f1 still occupies its write port and cancels the halves to its
       register like any other result. A half still takes its entry, and a
       drain unless a result cancels it.
   * - a LOAD or LOADPAIR to f0 or f1
     - No pending bit is set, and ``pdst`` or ``pdst2`` shows 0 or 1.
   * - a read of a register in the cycle of its write
     - A group leaving the read stage at the end of r sees results and
       halves presented up to r - 1. The bypass hides the write of the same
       edge.
   * - two slots of one group
     - Each slot reads the registers as they were before the group.
   * - two loads in one group to one register
     - The register is pending until the first accepted half to it, and then
       the later presented half stands.
   * - a BIST request against traffic
     - Groups taken before ``iss_stall`` rises complete, and the write stage
       empties before the BIST starts. Results and transfers arriving during
       the run are dropped and recorded, and the transfers' credits are
       returned.
   * - a BIST request with a load pending or an LRB half waiting
     - Refused, with done and refused set and fail clear.
   * - BIST requests from APB and from the test pins
     - The later request joins the BIST already draining or running and
       gets its result. A run from the test pins that APB does not join
       leaves BIST_STATUS and BIST_FAIL unchanged. A request after the
       other source's run has ended, while that source still holds its
       done, starts a new run and leaves the other source's result as it
       was.
   * - an APB access against ``presetn``
     - An access phase that meets the APB reset waits with ``apb_pready``
       low and completes in line 2 after the release, on the registers as
       reset. A write completed that way takes effect.
   * - an APB access against ``rst_n``
     - It completes normally (see Resets).
   * - an override set or cleared in mid-traffic
     - No state changes, only power.

Example. A result to f50 with value A is presented in cycle 12. In cycle 14
a result to f50 with value B and an L2 half to f50 with value C are both
presented. STOREs of f50 taken in cycles 13, 14 and 15 drive A, B and B as
their data in cycles 16, 17 and 18. The half is cancelled at the end of
cycle 15, and the credit of its entry shows in cycle 16.

Resets
======

Both resets are synchronized by two flops in their own domain and used
synchronously. Each must be held low for at least three cycles of its clock.
No port accepts a transfer while the logic behind it is in reset.

At power-up both pins must be low together, and ``rst_n`` must stay low until
``presetn`` has been low for three ``pclk`` cycles. The core reads the
clock-gate overrides and the BIST request from APB registers through its
synchronizers, and those registers hold no defined value until ``presetn``
has acted. Later, either reset may be asserted alone.

Release of ``rst_n``. Line 0 is the first clk cycle at whose end ``rst_n``
is sampled high.

===== ========== ========= ========= ==========================================
Line  core reset iss_stall l2_ready  Ports
===== ========== ========= ========= ==========================================
0     active     1         0         issue, result and L2 inputs ignored
1     active     1         0         issue, result and L2 inputs ignored
2     released   1         0         results taken, a transfer is dropped
                                     and recorded
3     released   0         1         first group taken, link can be seen down
4     released   0         1         link up at the earliest
===== ========== ========= ========= ==========================================

Assertion of ``rst_n``. Cycle m0 is the first clk cycle at whose end
``rst_n`` is sampled low.

===== =========================================================================
Cycle Ports
===== =========================================================================
m0    normal
m1    normal
m2    core reset active. ``iss_stall`` high, ``l2_ready`` and ``l2_credit``
      low, and no group, result or transfer presented here is taken.
      Operands of a group that left the read stage in m0 are driven
m3    operand valids low
===== =========================================================================

Groups taken in m0 and m1 that have not driven their operands by m2 are
lost, and so are LRB halves that have not drained. Credits for entries freed
before the reset are void, because the sender clears its count when
``l2_ready`` falls in m2. Every register reads an unspecified value after a
core reset until it is written (table below), so results and halves taken
before the reset leave nothing to check.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - ``rst_n`` alone
     - ``presetn`` alone
   * - registers, sign and exponent, bank select
     - not cleared, unspecified until written
     - kept
   * - pending table, LRB, skid, pipeline valids, owed credits, seen-down
     - cleared
     - kept
   * - ``iss_stall``, ``l2_ready``, ``l2_credit``
     - high, low and low from m2 until released as above
     - kept
   * - BIST in the core
     - stopped, and done cleared. The result that APB reads is kept. A
       request still high ends as aborted
     - continues. Its result may reach BIST_STATUS after the reset, or not
   * - APB registers
     - kept. BIST_STATUS.core in reset reads 1, dropped transfer and load
       lost are cleared
     - reset, so the request and the overrides fall
   * - synchronized overrides in the core
     - cleared to 0, then follow the APB register
     - follow the cleared register, and no state changes

Release of ``presetn``. With line 0 counted in ``pclk`` cycles as above,
``apb_pready`` is low in lines 0 and 1 and an access phase in line 2 or later
completes. While ``presetn`` is asserted in mid-traffic, an access phase
completes only up to the cycle before the reset becomes active, two
``pclk`` edges after ``presetn`` falls. An APB access during a core reset
completes normally, and BIST_STATUS.core in reset follows the core's reset
about two ``pclk`` cycles late.

APB registers
=============

The port follows APB with zero wait states. ``apb_pready`` is high in every
access phase once the ``pclk`` domain is out of reset. Read data is valid in
the access phase of a read. ``apb_prdata`` is low in every other cycle,
including the access phase of a write, and ``apb_pslverr`` is high only in
the access phase of a read or write to an unmapped address. Unused bits
read 0, writes to read-only registers are ignored without an error, and any
other address answers with ``apb_pslverr`` high, read data 0, and the write
ignored.

======= =========== ====== ========== ========================================
Address Name        Access Reset      Fields
======= =========== ====== ========== ========================================
0x000   ID          RO     see below  [31:16] 0x0F52, [15:8] revision,
                                      [7:0] ``LRB_DEPTH``
0x004   CG_OVERRIDE RW     0          [5:0] force coarse gate on. Bit 0
                                      exponent array, 1 LRB, 2 read pipeline,
                                      3 write path, 4 tables, 5 BIST
0x008   BIST_CTRL   RW     0          [0] request
0x00C   BIST_STATUS RO,    0          [0] busy, [1] done, [2] fail, [3]
                    W1C               refused, [4] aborted, [8] core in reset,
                                      [9] dropped transfer, [10] load lost.
                                      Bits 9 and 10 are write-one-to-clear
                                      from revision 0x02
0x010   BIST_FAIL   RO     0          [11:0] one bit per macro, bit 6 x bank
                                      + copy
======= =========== ====== ========== ========================================

The revision is 0x02 in releases 1.1 and 1.2 and 0x01 in release 1.0, so
with ``LRB_DEPTH`` = 10 ID reads 0x0F52_020A (0x0F52_010A in 1.0). Release
1.2 (functional ECO 2) keeps the BIST result through a core reset, and its
ID does not tell it from 1.1. ``busy`` is the request and
not ``done``. ``done``, ``fail``, ``refused``, ``aborted`` and BIST_FAIL are
cleared by the rising edge of the request and set when the core's done level
rises. That level rises only for a run that APB took part in, by starting it
or by joining it, so ``fail``, ``refused`` and BIST_FAIL hold the result of
the last such run. A run started from the test pins alone leaves them as
they are. ``core in reset``, ``dropped transfer`` and ``load lost`` are
levels from the core seen through two ``pclk`` flops. After ``presetn`` they
show the core's state from line 4, and before that ``core in reset`` reads 1
and the other two read 0. Dropped transfer is set by an L2 transfer dropped
while the link is not up, and by a result or transfer dropped during a BIST
run. Load lost is set when the link goes down with a register pending (see
L2 credit link). Both are sticky. A core reset clears them, and from
revision 0x02 software can clear them too (below). In revision 0x01 only a
core reset clears them.

Clearing the sticky bits
------------------------

From revision 0x02 a write to BIST_STATUS clears dropped transfer where bit 9
of the written data is 1 and load lost where bit 10 is 1. A 0 leaves the bit
as it is, the other bits of the register stay read-only, and the write
completes without an error like any other.

The clear is timed from the ``pclk`` edge P that opens the write's access
phase. At P the block raises a request level for each bit to be cleared,
and holds it until the transfer completes. ``clk`` samples the level
through two flops, and the clear acts in the ``clk`` cycle in which the
second of them first shows it high. That is the third or, when the first
flop misses the edge, the fourth ``clk`` cycle that ends after P, so at
800 MHz it ends no later than 5 ns after P. At the 900 MHz speed grade the
crossing's bound is 1,111 ps, again one ``clk`` period, so the clear acts in
the same cycles and ends within 4.45 ns of P, against the 10 ns ``pclk``
period. An event of the bit's kind (a dropped transfer or result, a lost
pending load) in that ``clk`` cycle or any later one sets the bit again. Events in earlier cycles are cleared,
including those in the two or three ``clk`` cycles after P, which come
during the write's own access phase. The clear therefore acts before the
write completes, and never hides an event that comes after it.

The two ``pclk`` flops that carry the core's bits take the cleared value at
the edge that ends the access phase. The value reaches them at most four
``clk`` periods and the crossing's delay bound of one more after P. At
800 MHz that is within 6.25 ns of P, 3.75 ns before that edge, and at the
900 MHz grade within 5.56 ns of P, 4.44 ns before it. No read can fall in
between, since the write holds the bus. The first read of BIST_STATUS after
the write, even in the next transfer, returns 0 for a cleared bit unless an
event came after the clear acted, and every later read does the same until
the next event. The timing rests on four ``clk`` periods and that crossing
bound fitting into one ``pclk`` period of 10 ns with margin, as they do at
800 MHz and at the 900 MHz grade. In the test modes the request flops are
in scan chains and a clear is unspecified.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - Back-to-back clears
     - Each write raises its own request at its own P, at least one
       ``pclk`` cycle after the last one fell, and each clears as above.
   * - Clear written while the core is in reset
     - Acts in the core reset, where both bits are held clear anyway, and
       changes nothing. When P falls in the last two ``clk`` cycles of the
       reset, the clear acts in the first cycles after the release and, by
       the rule above, also clears an event of those cycles (a transfer
       dropped in line 2). Software cannot aim a write that closely, since
       core in reset reads about two ``pclk`` cycles late.
   * - ``rst_n`` alone with a clear in flight
     - The ``clk`` flops of the request have no reset, so the clear acts at
       its usual cycle or inside the reset. The reset clears both bits and
       makes no clear of its own.
   * - ``presetn`` alone with a clear in flight
     - The request flops have no reset, so ``presetn`` moves no request. A
       clear already raised acts as usual, and the reset makes no clear, so
       the core keeps its sticky bits as the reset table says. A write that
       waits in its access phase while the ``pclk`` domain is in reset raised
       its request at P and clears once.

Memory BIST
===========

From APB. Software writes BIST_CTRL.request = 1. The request crosses to
``clk`` through two flops, and its first rising edge after the core leaves
reset starts the BIST. ``iss_stall`` then rises and the block drains. Once
the read stage, the skid register, the operand stages and the write stage
are empty, the BIST runs if no register is pending and the LRB is empty,
and otherwise ends at once as refused. The drain waits for a group in the
read stage, including a LOAD held there by a link that is down. A transfer
that arrives while the block drains can drain before the decision, refuse
the BIST or be dropped by the run. Which of these happens is free.

The run writes and reads all twelve macros with March C- on a solid and a
checkerboard background. ``iss_stall`` stays high until the run ends or the
BIST is refused, and then falls whether or not the request is still high.
Results and
transfers presented during the run are dropped and recorded in
BIST_STATUS.dropped transfer, and each dropped transfer's credit is
returned. Afterwards no register is pending, the LRB is empty and the
register contents are unspecified. The run's length is not part of the
interface.

At the end the core sets its result, raises its done level two cycles
later, or in the same cycle when APB joins a run from the test pins in its
last two cycles, and holds both. The ``pclk`` side samples the result when
the synchronized done rises, so BIST_STATUS shows done with fail, refused
and BIST_FAIL in one read. For a run that APB started, the done level rises
at the ``clk`` edge that starts the last cycle in which ``iss_stall`` is
high. BIST_STATUS shows done from the third ``pclk`` edge after that edge,
or from the fourth when the first synchronizer flop misses the level, so a
read whose access phase begins at that ``pclk`` edge or later returns done,
and an earlier one returns busy. At the 10 ns ``pclk`` period that is
within 30 ns of the ``clk`` edge, or 40 ns. A core reset clears done but keeps the result,
so a done that is already crossing when the reset comes still shows with
its own result. Software then clears the request, and the core drops
done. Software holds the request high until BIST_STATUS shows done.
Clearing it earlier stops neither the drain nor the run, and the run's
result reaches BIST_STATUS only if the request is high again when the run
ends.

After a core reset with the request high, the core raises done and aborted
once it is out of reset and holds them until software clears the request,
and BIST_STATUS shows both. The abort changes no other bit, so fail, refused
and BIST_FAIL are clear unless the result of a run that ended before the
core reset reached BIST_STATUS. That result can still arrive after the core
reset has begun, and BIST_STATUS then shows done with the result before it
shows aborted as well. A result that
the reset cuts off before done crosses is lost, and the run reads as
aborted. The request's synchronizer is
held clear through line 1 after the release of ``rst_n`` and first samples
the request at the end of line 2. A request that is high at that sample,
also one that rose in line 2, ends as aborted in this way, so the request
must be low in line 2 or later before it rises, and a rise in line 3 or
later starts a run. A reset of either domain alone never starts a BIST.

From the test pins. ``test_bist_start`` is synchronized into ``clk`` by two
flops, and only a rising edge of the synchronized start in a cycle in which
``test_mode`` is high starts the same BIST. Because the start is
synchronized first, raising ``test_mode`` up to two ``clk`` cycles after
``test_bist_start`` rises still starts a run. Raising it later, while
``test_bist_start`` is high or in the cycle in which it falls, starts
nothing. The start must also have been seen low since the core's reset. The
pin is first sampled in line 2 after the release of ``rst_n``, so it must be
low in line 2 or later before it rises, and a rise in line 3 or later starts
a run.

At the end of the run ``test_bist_done`` rises and stays high until
``test_bist_start`` or ``test_mode`` falls, and ``test_bist_fail`` is high
if any macro failed. A refused or aborted start raises ``test_bist_done``
and ``test_bist_fail`` together, so it never reads as a pass. A start that
has been high since the core's reset, because it was held through the reset
or through a core reset in mid-run, reads as aborted in that way while
``test_mode`` is high, until it falls.

Scan
====

With ``scan_en`` high and ``test_mode`` high, chain i shifts from
``scan_in[i]`` to ``scan_out[i]`` on every rising edge of its clock. Chains 0
to 15 hold only ``clk`` flops and chain 16 only ``pclk`` flops. Shift runs
at 100 MHz on both clocks. Chain lengths are set by stitching and come with
the netlist. Scan patterns leave every flop in an arbitrary state, so
``rst_n`` and ``presetn`` must both be asserted for their minimum widths
after the last pattern and before ``test_bist_start`` rises.

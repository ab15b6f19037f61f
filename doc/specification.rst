==========================
vireo-fprf specification
==========================

``vireo_fprf`` is the floating-point register file of one core of a 32-core
server processor. It holds 128 registers of 82 bits, renames the rotating
registers, drives six operands to the two fused multiply-add pipes and writes
two registers every cycle. It runs at 800 MHz in ASAP7 as one flat level.

The block keeps the shape of its ancestor. That design had a 128 by 82-bit,
14-ported floating-point register file beside two fully bypassed
multiply-add units, loaded its floating-point registers straight from the L2,
and resolved register dependences with a scoreboard in a fully stalled back
end ("The Implementation of the Itanium 2 Microprocessor", section II). The
L2 fed that unit as a streaming engine ("Itanium 2 Processor
Microarchitecture Overview", slides "Floating Point Register File" and "L2
Cache - The Floating-Point Streaming Engine!").

What is seen at the ports and registers, cycle by cycle, is given in the
interface specification. The duties of the blocks around us are in the
integration notes.

Function
========

A register holds a sign (bit 81), a 17-bit exponent (bits 80 to 64, bias
65535) and a 64-bit significand with an explicit integer bit. f0 reads as
+0.0 and f1 as +1.0 (sign 0, exponent 0xFFFF, significand
0x8000_0000_0000_0000). Writes to f0 and f1 are dropped. Reset does not clear
the registers, so a register read before its first write returns an
unspecified value.

Every cycle the dispatch stage presents a group of two issue slots. Each slot
carries an operation, three 7-bit sources and a destination.

======== ======== ===================================== =====================
Code     Name     Reads                                 Targets
======== ======== ===================================== =====================
2'b00    FMA      src0, src1, src2                      dst (via result port)
2'b01    STORE    src0, which is the store data         none
2'b10    LOAD     none                                  dst
2'b11    LOADPAIR none                                  dst and src0
======== ======== ===================================== =====================

The block drives the group's operands three cycles after it is taken,
together with the operation and the renamed ``dst`` and ``src0``. The
multiply-add pipes return FMA results on the result port, and the memory
pipeline uses the renamed targets of a load as its L2 request tags. The L2
returns a paired load as two halves on a credit link, one for an even and one
for an odd register.

A group waits while a register that it reads or writes is pending, that is,
while a load to it has left the read stage and its value has not yet come
back. Waiting on a target is a write-after-write stall, as in the ancestor's
scoreboard. Results and load values bypass to the operands.

Rename
======

Registers f32 to f127 rotate. A group's sources and targets are renamed with
the base ``iss_rrb`` presented with it::

    p(n) = n                                   for n < 32
    p(n) = 32 + (n - 32 + (rrb mod 96)) mod 96  for n >= 32

With a base of 5, f32 becomes f37 and f127 becomes f36. A base of 100 acts as
4. Every register number after rename is physical, and every rule below is
stated on physical numbers.

Pipeline
========

Cycle t is the cycle in which a group is presented and taken.

===== ====== ============================================================
Stage Cycle  Work
===== ====== ============================================================
I     t      The group is captured as presented, into stage R or the
             skid register. No logic sits between the issue pins and
             these flops.
R     t+1    The eight specifiers are renamed. Macro read addresses and
             enables are driven. Bank-select and pending bits are looked
             up, the LRB and the write stage are searched, each port's
             bypass choice is registered as selects, and the stall
             decision is registered.
M     t+2    Macro data arrives, and sign and exponent are read from a
             registered address. The selects pick f0 or f1, then the write
             of the edge that ended R, then the LRB, then the array, and
             the operand is captured.
O     t+3    The operand registers drive the east pins.
W     c+1    Results captured at the end of cycle c choose their write
             ports and are written to the macros and the bank-select table
             at the end of c+1, and to the sign and exponent flops one edge
             later.
===== ====== ============================================================

The latency from issue to operands is three cycles, two under the bound of
five. A hold register keeps each result for one more cycle, for the read that
meets its write at the same edge. Only stages I and O are limited by pins,
so their flops are placed at their edge.

Storage
=======

The significands sit in the twelve ``fakeregfile_128x64`` macros as two
write banks of six read copies. Copy k of each bank serves read port k, where
port 3s + i is source i of slot s. Write port b writes all six copies of bank
b with one address, one data word and one enable, and ``wmask`` is tied high.
The instances are ``u_rf_b{bank}_c{copy}``.

A bank-select table of 126 flops (f2 to f127) records the bank of each
register's latest write. In stage R every read port looks up that bit and
enables only the live bank's copy. Reading both banks would keep three more
macros enabled under the partial load (see Power).

Sign and exponent sit in 126 registers of 18 flops, one clock gate each.
They are written one edge after the macros, from write ports held for a
cycle, so that the late drain choice reaches no gate enable. A read in the
cycle between takes the value from the result or the LRB half that stage R
chose, because the write was still in the write stage or in the LRB then.
The pending table holds one bit for each of f2 to f127.

The load-return buffer (LRB) holds ``LRB_DEPTH`` entries, 10 by default and 4
to 10 accepted. An entry holds two halves, each a valid bit, a 7-bit target
and an 82-bit value, so 180 flops. All six read ports search every half, so
each entry also costs 12 comparators and six 82-bit forwarding inputs. This
is why the depth moves the cell count most.

Stall and bypass rules
======================

The block takes the group presented in every cycle in which ``iss_stall`` is
low. A taken group enters stage R, or the one-group skid register when the
group in R cannot leave. The group in R leaves at the end of the cycle unless
it is blocked. It is blocked while any register that either slot reads or
targets is pending, or while it holds a LOAD or LOADPAIR and the L2 link is
not up. An empty group is never blocked.

``iss_stall`` comes from a flop, whose next value is high when the group in
R is blocked at the end of the cycle and while a BIST drains or runs. The
synchronized core reset is ORed onto the pin, so ``iss_stall`` is high in
every cycle of a core reset, its first included, and no group is taken while
the logic behind the issue port is in reset. The stall decision is only
known in stage R, so the group presented in that cycle must still be taken,
and the skid register holds it.

The bubble rule closes a hole in that scheme. While the group in R is
blocked, the group presented in that cycle goes into the skid register even
if both its slots are empty. The number of stalled cycles then equals the
number of cycles that the group in R waited, and the distance between two
groups in stage R is never shorter than the number of unstalled cycles
between their presentations. The dispatch stage can therefore count FMA
latency in unstalled cycles. Without the rule, an empty cycle behind a
blocked producer would let its consumer catch up by one cycle and read a
stale value.

A group that leaves R at the end of cycle r drives its operands in r + 2 and
sees every result and load value presented in r - 1 or earlier. With no
stall that includes the results and load values presented in its own issue
cycle. The two slots of a group read the registers as they were before the
group.

A pending bit is set at the end of the cycle in which a load leaves R, and
cleared at the end of the cycle in which a half to that register is accepted.
Loads to f0 and f1 set no pending bit. While ``l2_link_up`` is low every
pending bit is cleared and a status bit records that loads were lost, so an
L2 reset alone cannot hang issue.

The dispatch stage never issues a load to a register that has an FMA result
outstanding. The block cannot see FMA results in flight, and a result that
overtook a load return would be overwritten by it.

Writes and load returns
=======================

Results come without backpressure. Write port 0 serves ``res_w0`` and write
port 1 serves ``res_w1``. A port with no result in a cycle drains the oldest
waiting LRB half of its own parity (half 0 on port 0, half 1 on port 1), or
else the oldest of the other parity. The bank-select table makes a write to
either bank correct.

An L2 transfer takes one credit and one LRB entry, written at the end of its
arrival cycle. The lowest free entry loads the L2 data in every cycle in
which a transfer could be accepted, and the registered valids say whether
it took one, so no gate waits on the L2 valids. The targets follow into the
entry one edge later from a register of their own.

An entry is freed once both halves are written or cancelled, and several
entries can be freed in one cycle. The block therefore counts owed credits
and returns them on ``l2_credit`` one a cycle. An entry whose last half is
cancelled by a newer half is free for a new transfer in the cycle after the
arrival, but counts among the frees of that cycle rather than the arrival
cycle, because the target compares are registered first. When a result
cancels that half at the same edge as well, the entry counts among the frees
of the arrival cycle. The link comes up with a handshake on ``l2_ready`` and
``l2_link_up``, and the block counts it up only after a drop of
``l2_link_up`` of two cycles or more that ends with ``l2_ready`` high. A
transfer that arrives while the link is not up is dropped and recorded.

Requests that meet on one register are resolved by order of presentation. A
result cancels every LRB half to its register, a newer half cancels an older
one, and within one cycle result slot 1 and half 1 win. The full table is in
the interface specification, section Collisions.

Control and test
================

The APB registers live in the ``pclk`` domain. They hold an identification
word with ``LRB_DEPTH``, six coarse clock-gate override bits, a BIST request
bit, the BIST status and a fail bit per macro. Override bits cross to ``clk``
through two-flop synchronizers. The BIST request crosses as a level and is
acknowledged by a done level that crosses back, a four-phase handshake.

A BIST request raises ``iss_stall`` and drains the block. Once stage R, the
skid register, stages M and O and the write stage are empty, the BIST starts
if no register is pending and the LRB is empty, and otherwise reports
refused. A transfer that arrives during the drain can drain before that
decision, refuse the BIST or be dropped by the run, and which of these
happens is free. It runs March C- with a solid and a checkerboard background
on all twelve macros at once. Each bank's write port drives its six copies,
and each copy's read data is compared on its own. Results and load values
that arrive during the run are dropped and recorded, and the credits of the
loads are returned. Afterwards the register contents are unspecified. A
stuck-at bit in a macro model fails the BIST, also a fault that only the
last read of the last pass detects.

``test_bist_start`` starts the same BIST from the test pins. It is
synchronized into ``clk``, and only a rising edge of the synchronized start
seen while ``test_mode`` is high starts a run. Because the start is
synchronized first, raising ``test_mode`` up to two ``clk`` cycles after
``test_bist_start`` rises still starts a run, and raising it later, while
the start is high or in the cycle in which it falls, starts nothing. A start
that has been high since the core's reset reads as aborted once
``test_mode`` is high. A refused or aborted start from the test pins raises
``test_bist_done`` and ``test_bist_fail`` together, so it never looks like a
pass.

The core keeps the result that APB reads apart from the run's own. The
refused, fail and BIST_FAIL bits hold the result of the last run that APB
started or joined, and a run started from the test pins alone leaves them
as they are. A run from the test pins that starts right after a refused APB
request therefore cannot clear the refusal before ``pclk`` samples it.

Scan is full and muxed-D on SDFH flops, with synchronous resets only. There
are 16 chains on ``clk`` and one on ``pclk``, never mixed. The flow swaps the
flops after the floorplan and stitches the chains by location after global
placement. Clock-gate test enables follow ``scan_en``. Until stitching the
RTL ties ``scan_out`` low.

Clocking
========

``clk`` is the core clock at 1.25 ns and ``pclk`` the APB clock at 10 ns,
asynchronous to it. Each clock is named after its port. The three modes
differ only in case analysis and periods.

======== ========= ======= ======= ======= ================================
Mode     test_mode scan_en clk     pclk    Use
======== ========= ======= ======= ======= ================================
func     0         0       1.25 ns 10 ns   normal operation
shift    1         1       10 ns   10 ns   scan shift
capture  1         0       1.25 ns 10 ns   at-speed capture, and BIST from
                                           the test pins
======== ========= ======= ======= ======= ================================

Each reset is synchronized by two flops in its own domain and used
synchronously. A reset therefore acts two edges after its pin falls and is
released two edges after its pin rises, and each pin must be held low for at
least three cycles of its clock. At power-up ``rst_n`` stays low until
``presetn`` has been low for three ``pclk`` cycles, so that the APB registers
that the core synchronizes hold their reset values before the core reads
them.

Clock gating has two levels. Fine gates carry write enables, one per
exponent register, per LRB entry and per pipeline stage, and are never
forced. Each group of fine gates sits below a coarse gate that only saves
power. There are six groups: exponent array, LRB, read pipeline, write path,
tables and BIST. The skid, read-stage and result capture gates hang from
``clk`` itself. The override bits force the coarse gates on, so setting or
clearing one in mid-traffic changes no state. Every gate's enable includes
its domain's synchronized reset, so the synchronous reset reaches every
flop that has one.

No issue valid and no L2 valid reaches a gate enable. They arrive 813 ps and
625 ps into the cycle, and with gate enables behind them the trial
placements missed timing at SS on these input paths. The design works
around them as follows.

* The read stage and the skid register clock in every cycle in which they
  could take a group. A slot whose valid is low carries don't-care fields.
* The lowest free LRB entry loads the L2 data in every cycle in which a
  transfer could be accepted, and takes its targets one edge later.
* The L2 targets and result destinations are compared with the LRB
  halves and the pending table into flops, and the compares act one cycle
  later.
* The sign and exponent array is written one edge after the macros from
  held write ports (see Storage).

Two pins still reach gate enables, with more of the cycle left. Each result
valid enables its own capture gate (563 ps input delay), and ``l2_link_up``
enters the read-stage gate last, for a load group that waits on the link.
The two slot-valid flops of stage R are not gated, so a cycle with nothing
presented clears them.

These choices cost idle power. In an idle core with the link up, the 67
flops of the read stage, the 164 data flops of the lowest free LRB entry and
the 272 flops under the LRB control gate clock every cycle, about 500 flops
or 8% of the total at depth 10 (counted from the RTL). On the routed layout
the idle run draws 1.49 mW in the standard cells, 10.6% of full load against
the 15% limit: 0.9 mW in the clock tree and about 0.56 mW in the flops that
clock every idle cycle.

The macro clock pins are taken off the tree before clock tree synthesis and
hung on it afterwards, about 50 ps early. Every macro input needs 50 ps of
hold in the macro's view, and the early clock pays for the roughly 960 such
inputs (80 on each macro without ``wmask``) that delay cells would otherwise
hold. It costs setup only on the macro inputs, which have most of stage R to
spare.

Power
=====

The macro's Liberty view carries 1.345 pJ on each edge of each clock pin and
129 uW of leakage. At 800 MHz that is 4.30 mW for one macro and 51.6 mW for
twelve ungated macros, before sign-off adds the required 2.5 mW per macro.
Full load would then read about 110 mW instead of 60 and partial load about
75% (finding B1 of the design review). The flow and sign-off therefore read a
run-time copy of the view with its power tables removed, made by a committed
script, and each macro is counted once at the requirement's figures. Every
macro-based power or IR figure in the project is an estimate for that reason.

================ ================== =================== ===================
Workload         Macros enabled     Macro power         Target
================ ================== =================== ===================
full load        12                 30.0 mW (estimate)  reference
partial load     6 (bank 0)         15.6 mW (estimate,  at most 60% of full
                                    52% of full)        load, macros
                                                        included
idle             0                  1.2 mW (estimate)   standard-cell power
                                                        at most 15% of full
                                                        load
================ ================== =================== ===================

A macro counts 2.5 mW in a cycle in which it is enabled and 0.1 mW
otherwise (the requirement's estimates). Full load writes both banks every
cycle and so enables all twelve. Partial load writes bank 0 only, and its
reads find every register in bank 0, so copies 0 to 2 of bank 0 are already
enabled by the write. Reading both banks would enable nine macros, 22.8 mW or
76% of full load, which is why the bank-select table exists.

The partial-load limit leaves the standard cells 0.6 (30 + S) - 15.6 mW,
where S is their full-load power. With the measured S of 14.1 mW that is
10.9 mW, 77% of S. Idle standard-cell power is the clock tree down to the
coarse gates, the ungated flops, the flops that clock every cycle while the
link is up (see Clocking) and leakage.

The three workloads are bench runs. Full load (``+test=workload``) issues
three-source FMAs on both slots and returns both results every cycle with
random data and no loads. Partial load (``+test=partial``) does the same on
slot 0 and ``res_w0`` only. Idle (``+test=idle``) presents no valid anywhere
while the clocks run. Each run prints the window of steady traffic that the
power check averages over. Sign-off gives the power of one workload per run,
so ``make power-workloads power-ratios`` runs all three and adds the macro
power from the enable duty that a probe counts in the same window of the
same runs. The measured figures are in the README and the power summary.
In the partial run three bank 1 macros are still read in about 1.5% of
cycles, for registers that the preload left in bank 1.

Floorplan
=========

The outline is W by 2W and the core is filled to 54% by the standard cells
of the scan netlist and the macros. With a margin of eight rows (2.16 um)
on every side for the pins, that gives a die of about 97 by 194 um (see
Sizes and margins).

Six macros stacked would be 201.6 um tall, more than the die, so the twelve
macros stand in three rows of four. Each row serves two read ports, ports 0
and 1 in the north row, 2 and 3 in the middle, 4 and 5 in the south. The
two copies of one port face each other across a channel of 10 um that
carries their pins, the bank-select mux and the write buses of both banks.
The bank-0 copy sits west of the channel, mirrored (MY), and the bank-1 copy
east of it in R0, so that the M4 pins of both face the channel and are
reached horizontally. No macro takes another orientation, and each keeps a
halo of 1.08 um.

A facing pair is 26.7 um wide, and two pairs back to back, two halos apart,
make a row of 55.6 um. Three rows with two gaps of about 13 um are 126.7 um
tall. The macro block leaves about 37 um of core width and 63 um of core
height, and we place it a little west of centre and a little south of it
(40% of the spare width to the west, 55% of the spare height to the north).

=========== ================ =============================================
Edge        Ports            Logic placed behind them
=========== ================ =============================================
north       issue, clk,      issue capture, skid register, pending table,
            rst_n            stall flop
east        operands,        exponent array and its read muxes, bypass,
            results          operand registers
west        L2 link          LRB and credit logic
south       APB, test        APB registers, BIST, test control
=========== ================ =============================================

On the east edge each macro row has the operand pins of its two read ports
level with it, bit-interleaved. The result pins of ``res_w0`` and ``res_w1``
sit in the two gaps between rows, where the write buses reach every row.
The tags of slot 0 sit above the north row and those of slot 1 below the
south row. The east edge carries 706 pins in about 190 um, so pins alternate
between M4 and M6, and between M5 and M7 on the north and south edges. The
issue pins of slot 0 and the base sit west of ``clk``, and ``iss_stall``
and slot 1 east of it. The L2 pins span the height of the macro rows. APB
takes the west half of the south edge and the test pins the east half.

The east side is the densest. The exponent array with its muxes, the bypass
and the operand registers come to about 2,500 um2 of cells, against about
4,300 um2 of core east of the macros, which is why the macro block sits west
of centre. The trial placement, its congestion map and its worst paths
decide whether this stands.

Power grid
==========

Signals use M1 to M7, with pins on M4 to M7. M8 and M9 carry power only,
from bumps over the block. VDD and VSS bumps alternate on one 50 um array,
as a checkerboard, so bumps of one rail are about 71 um apart on the
diagonal. A site counts only if its whole 16 um pad lies on the die, and
each pad feeds the M9 straps under it.

The requirement allows 3% per rail at 1.25 times full-load power. Static
drop scales with current, so that is 2.4% at the workload power that
sign-off measures, 16.8 mV of a 0.7 V supply. It counts from the bump feed
points, and drops above the bumps are the chip's.

Bump placement
--------------

The chip places 32 cores, so the block cannot choose where the bump array
falls on it. We write the placement as the offset (x, y) of any site from
the die's lower-left corner, modulo 50 um. A 96.12 um wide die holds two
columns of whole pads only for x from 8 to 38.12 um, and the 192.24 um height
holds four rows only for y from 8 to 34.24 um. The planned offset (25, 25)
gives four pads to each rail.

With one column and three rows the rails get two pads and one. The single
pad then sits in the middle row, with its centre between x = 38.12 and 58 um
and y = 84.24 and 108 um, so the far corner of the die is up to 58 by 108 um
away. This is the worst placement. The whole current of one rail (about
63 mA at the workload's 44.2 mW) enters through one pad and spreads over the
block, and the drop of that spread grows with the sheet resistance of the
grid, roughly as (R I / 2 pi) ln(r / r0) for a sheet of R ohms per square
from a pad of radius r0 = 8 um out to r. With r about 120 um that is
0.43 R I, or 27 mV for each ohm per square, so the grid must give each rail
well under 0.6 ohm per square, counting every layer that runs in the
direction of the spread.

Grid
----

The layers' sheet resistance is 0.40 ohm per square on M7 to M9, 0.38 on M6
and 0.46 on M5. A rail that covers a fraction f of a layer gets 0.40 / f
ohm per square from it.

=========== ======================== =========== ====================
Layer       Straps, each rail        Direction   Ohm per square, rail
=========== ======================== =========== ====================
M9          2.0 um every 6.0 um      north-south 1.2
M8          2.0 um every 6.0 um      east-west   1.2
M7          0.64 um every 3.6 um     north-south 2.3
M6          0.288 um every 2.7 um    east-west   3.6
M5          0.12 um every 2.7 um     north-south 10
=========== ======================== =========== ====================

M8 and M9 are as dense as the kit allows. A strap may be 2 um wide at most,
and straps of that width need 1 um of space, so VDD and VSS alternate every
3 um and each rail covers a third of the layer. M7 takes the longer
north-south spread under them, with straps at its widest (0.64 um). North
to south the rail then has about 0.75 ohm per square, and east to west
about 0.9.

The estimate above is pessimistic, because the cells draw current close to
the pad too, so the grid was sized with the router's own solver on the cells
and power of layout R6 (``make grid-estimate``). It gave 5.9% at the worst
placement for the first grid (1.6 um M8 and M9 straps every 10 um a rail, M7
0.544 um every 5.4 um), 2.6% with M8 and M9 at their densest, and 2.35% with
M7 as well. The solver reads about 15% above sign-off on the same layout
(1.21% against 1.00% at the planned offset on R6). The figures measured by
sign-off at each placement are in the integration notes.

Every macro gets M5 straps across its M4 supply stripes, with via arrays on
each. M6 and M7 are joined with a cut pitch that keeps the kit's via
spacing, and so are M8 and M9. The lower grid carries the density peak over
the macros, about 9 W/mm2 (2.5 mW on 281 um2) against 2.4 W/mm2 on average.

Sizes and margins
=================

The flop count and the outline are derived here from the RTL and compared
with trial synthesis and placement of the RTL at commit de8293f. The other
figures in this section are derived, not measured.

Cells and flops
---------------

``LRB_DEPTH`` is 10, the depth within the accepted 4 to 10 whose cell count
comes nearest the requirement's estimate of 50,000. The trial runs gave
these counts.

===== ================= ============
Depth Synthesized cells Placed cells
===== ================= ============
8     35,573            39,886
10    39,004            43,573
===== ================= ============

At depth 10 the block synthesizes about 22% under the estimate and places
about 13% under it. The estimate assumed larger read muxes and more LRB
forwarding than the implementation needs. No logic was added to close the
gap, because every cell must serve the function. Each LRB entry adds about
1,700 cells at synthesis and 1,800 placed, and peak throughput is the same
at every depth. The logic is dominated by the 108 sign and exponent read
muxes of 126 inputs, the LRB search and forwarding, the exponent write
muxes, the LRB drain selection, the bypass and the BIST compare (768 bits).

The flops at depth 10 follow from the storage and the pipeline. The total
matches the 6,156 flops of the synthesized netlist of layout R5.

========================= ======= =========================================
Group                     Flops   Derivation
========================= ======= =========================================
sign and exponent array   2,320   126 x 18, plus two held write ports of
                                  1 + 7 + 18
bank-select table         126     one for each of f2 to f127
pending table             270     126 table bits, 126 bits set by leaving
                                  loads, 18 for held halves and link state
LRB entries               1,780   10 x 2 x (7 + 82)
LRB control               272     live bits, age order, registered
                                  compares, held targets and valids
issue, stage R and skid   140     2 x (7 + 2 x 30), plus two skid valids
                                  and the stall, skid and slot-valid flags
stages M and O            764     6 x (33 + 82) for the read ports, plus
                                  64 slot fields and 10 valids
write path                344     2 x (1 + 7 + 82 + 82), result capture
                                  and hold register
others                    140     link and credit 12, BIST 71, APB 41,
                                  reset and override synchronizers 16
total                     6,156
========================= ======= =========================================

87 flops are ungated: the APB block (41), the reset, override and BIST
synchronizers (20), the BIST handshake levels (10), the link and credit
state (12) and the stall, skid and slot-valid flags (4). That puts 98.6% of
flops behind clock gates, against the required 90%. The share counts
structure only, and several gates are open in every cycle of an idle core
(see Clocking). Split over 16 chains, the 6,112 ``clk`` flops give chains of
about 382 flops, 3.8 us per load at the 100 MHz shift clock, and the
``pclk`` chain holds 43.

Area and outline
----------------

=================== ============== ========================================
Item                Value          Derivation
=================== ============== ========================================
macro area          3,371 um2      12 x 8.36 x 33.6 um
cell area           5,950 um2      scan netlist of layout R5 at depth 10,
                                   6,156 SDFH flops included
core area           17,262 um2     (5,950 + 3,371) / 0.54
die                 96.12 x 192.24 (W - 4.32)(2W - 4.32) = 17,262, W
                    um             rounded to 356 rows
core                91.8 x 187.9   2.16 um margin on every side
                    um
utilization         54.0%          9,321 / 17,251
macro share         20%            3,371 / 17,251
cell density        43%            5,950 / (17,251 - 3,371), beside the
                                   macros
=================== ============== ========================================

The floorplan of layout R5 derives the same die and reports 54.0%. The
outline is fixed with the RTL at its freeze (see the README), since the die
follows the synthesized cell area.

Stage budgets at SS
-------------------

The clock period is 1,250 ps with 40 ps of setup uncertainty. Port budgets
count from the mean clock arrival at the registers. The macro's view is
typical only, so its arcs are derated by 10% (218 ps access becomes 240 ps,
50 ps setup becomes 55 ps), and every budget that includes them is an
estimate.

================ ========================================== =========
Path             Window                                     Available
================ ========================================== =========
issue capture    1,250 - 813 - 40, issue pins to stage R    397 ps
                 or skid flops
R to macro       1,250 - 40 - 50 early clock - 55 setup     1,105 ps
R to stall       1,250 - 40, to the ``iss_stall`` flop      1,210 ps
M to operand     1,250 - 40 - (240 - 50 early clock)        1,020 ps
operand out      1,250 - 813 - 40, operand flops to pins    397 ps
result capture   1,250 - 563 - 40                           647 ps
W to macro       1,250 - 40 - 50 early clock - 55 setup     1,105 ps
flop outputs     1,250 - 625 - 40, flops and one gate with  585 ps
                 the reset to ``iss_stall``, ``l2_credit``
                 and ``l2_ready``
L2 capture       1,250 - 625 - 40, to the LRB data, the     585 ps
                 held valids and the registered compares
APB              10,000 - 4,000 - 40                        5,960 ps
================ ========================================== =========

Hold is checked at FF with 8 ps of uncertainty. The 50 ps hold of the macro
inputs is covered by the 50 ps early macro clock. Stage I once held the
rotation add and met its 397 ps only in SLVT, which is why rename moved to
stage R. SLVT is used only where the slow corner needs it, up to 25% of
cells.

Credit loop and LRB depth
-------------------------

A transfer that arrives in cycle c is written into the LRB at the end of c.
With a free write port both halves drain at the end of c + 1, and the freed
entry shows as ``l2_credit`` in c + 2. The L2 counts that credit at the end
of c + 2 and can spend it in c + 3. Each credit therefore comes back every
three cycles, three entries sustain one pair a cycle, and four leave one
spare. The ten entries also absorb a burst of ten pairs while both write
ports are busy with results. Peak throughput is two writes a cycle at every
depth from 4 to 10, and with one pipe issuing the free port drains one half
a cycle, so loads then stream at half a pair a cycle. An entry freed by a
newer half's cancel returns its credit one cycle later than a drained one,
which matters only when the L2 sends two halves to one register.

Verification
============

The interface specification and a Python model that is exact at the ports
cycle by cycle come before the RTL. Two small Murphi models check the
protocol. One covers the L2 credit link, its reset handshake and the LRB.
The other covers the pending table, the skid register, the LRB, the write
ports and the bypass cycle by cycle, with only the stalls and bypasses stated
here. The self-checking testbench is written from the interface
specification. Its runs and the findings that each covers are listed in the
design review, and it prints the figures below.

=========================================== ========================= ======
Figure                                      Run                       Target
=========================================== ========================= ======
``FIGURE operands_per_cycle_x100``          workload                  600
``FIGURE writes_per_cycle_x100``            workload                  200
``FIGURE load_pairs_per_cycle_x100``        loads, no results         100
``FIGURE operand_latency_cycles``           every run, issue to       5 at
                                            operands less stalled     most
                                            cycles
=========================================== ========================= ======

RTL freeze
==========

The RTL is frozen at commit 8c05251, the two-cycle rule for drops of the L2
link that the third review called for. Coverage runs in CI from then on, and
the outline is fixed with the RTL at 96.12 by 192.24 um. A later change to
the RTL needs a reason from a report, a review or a failing test, named in
its commit message.

Functional ECO 2
================

ECO 2 mends three faults of releases 1.1 and 2.0 and changes nothing else.
It is release 1.2 on release 1.1's layout E1, and the grade's layout R10
takes the same change. The RTL stays frozen, and the change stands as
patches in ``eco/eco2/`` that make applies after ECO 1's to a copy of the
sources (``make eco2-source``). The revision in ID stays 0x02.

A failing BIST could read as a pass. The ``pclk`` side takes the BIST result
(fail, refused and BIST_FAIL) without a synchronizer, at the edge after the
synchronized done rises, and the core cleared that result in its reset. A
core reset that came while done was already crossing, 3 to 20 ``clk`` cycles
after the run's end at 800 MHz, cleared the bits before ``pclk`` took them,
so BIST_STATUS showed done with fail 0 and BIST_FAIL 0. The core's copy of
the result for APB (``u_bist.fail_bits`` and ``u_bist.refused``) now holds
through a core reset instead of clearing, and loads as before otherwise, so
its D input is ``rst ? Q : D`` of release 1.1. The copy is loaded no later
than the ``clk`` edge at which done rises and holds until the next start
that APB takes part in. A core reset clears done but not the copy, so
whenever the synchronized done rises, the copy holds the run's own result.
A result that the reset cuts off before done crosses is lost, and the run
then reads as aborted, as before. The ECO's bench patch adds the run
``bist_reset_result``, which resets the core at every cycle from the end of
a failing and of a refused run to 40 cycles after it and reads BIST_STATUS
throughout, and a step of ``bist_apb`` that checks the ``pclk`` edge at
which done first shows (interface specification, section Memory BIST).
The new run is the thirteenth, so CI runs it apart from the sign-off bench
(``make eco2-test``). The two registers have no reset and are
unknown after power-up, but ``pclk`` reads them only on a done, and only a
start that APB takes part in raises done, which loads them first.

The BIST controller read ``run_fail`` and ``run_refused`` before their
declarations, which IEEE 1800 does not allow and strict front ends reject.
The declarations now come first. CI reads ECO 2's RTL with a strict front
end (``make rtl-strict``), and its self-test must see the frozen RTL fail
for this reason.

The constraints did not check hold from the reset pins in shift and
capture. The hold false paths from ``rst_n`` and ``presetn``, which are
right in normal operation where the pins are asynchronous, were set in
every mode. In the test modes the first flops of the reset synchronizers
are scan flops of the patterns, and the tester drives the reset pins like
any other input. ECO 2's constraints (``constraints/eco2/`` and
``constraints/sg900_eco2/``) keep those exceptions in func mode only and
give both pins the budgets of the scan inputs of their clocks in shift and
capture, half the period of the clock with a minimum of 0.
``test_bist_start`` keeps its exceptions in every mode, since its
synchronizer takes it asynchronously when the BIST runs from the test pins
in capture mode. On E1, hold from ``rst_n`` into ``u_reset_sync`` was
-10.9 ps at FF in shift and capture, and the ECO's repair put three
buffers on the pins' paths.

Both layouts take the change as an ECO on the routed database, with every
other cell locked. On E1 the patch comes from the two synthesized netlists
(``scripts/eco_cones.py``): 15 gates replace 15, and the repair adds four
buffers. The grade's synthesis folds the BIST compare into each result
register's cone, so no net of R10 carries the result without the reset,
and the cones cannot be rebuilt from R10's nets. There the patch
(``scripts/eco_hold_in_reset.py``) puts ``rst ? Q : D`` in front of each of
the 13 registers that the two synthesized netlists show changed, with one
buffer of the reset, so that the reset net itself gets one new load, 27
gates in all. The spares of R10 are not used, since the grade's base
layers are not yet fixed on a chip.

Speed grade 900 MHz
===================

The core team offers a faster bin of the core, so the register file has a
900 MHz speed grade that drops into the same place on the chip. The grade is
a new implementation of release 1.1's function, not an ECO. It takes exactly
release 1.1's RTL (revision 0x02, ``LRB_DEPTH`` 10), synthesizes it and
lays it out again at the new clock on new base layers, and is released as
2.0. Releases 1.0 and 1.1 stay buildable byte for byte beside it.

Level and clocks
----------------

The grade is signed off as the level ``vireo_fprf_sg900``. Its top module is
still ``vireo_fprf``, and its own sign-off configuration includes the locked
limits of the grade. The outline stays 96.12 by 192.24 um, and the pins,
their order and the three modes are the block's. Only ``clk`` runs faster,
in the two modes that run at speed, and the uncertainty stays 40 ps for
setup and 8 ps for hold.

======== ======== =======
Mode     clk      pclk
======== ======== =======
func     1.111 ns 10 ns
shift    10 ns    10 ns
capture  1.111 ns 10 ns
======== ======== =======

Each port budget keeps its share of the ``clk`` period, which is release
1.0's budget over 1,250 ps, applied to 1,111 ps and rounded up to the
picosecond. Budgets count from the mean clock arrival at the registers as
before. Test ports get half of their clock's period.

=============================================== ============ ============
Ports                                           Release 1.0  Grade
=============================================== ============ ============
issue inputs and operand outputs                813 ps       723 ps
result inputs                                   563 ps       501 ps
``iss_stall``, L2 inputs, ``l2_credit`` and     625 ps       556 ps
``l2_ready``
APB                                             4 ns of      4 ns of
                                                ``pclk``     ``pclk``
test ports on ``clk``, func and capture         625 ps       556 ps
test ports in shift, and the ``pclk`` chain     5 ns         5 ns
=============================================== ============ ============

Stage budgets at the grade
--------------------------

The windows of the section Stage budgets at SS are computed again at
1,111 ps with the same derated macro arcs and the same early macro clock.
APB keeps its window.

================ ========================================== =========
Path             Window                                     Available
================ ========================================== =========
issue capture    1,111 - 723 - 40                           348 ps
R to macro       1,111 - 40 - 50 early clock - 55 setup     966 ps
R to stall       1,111 - 40                                 1,071 ps
M to operand     1,111 - 40 - (240 - 50 early clock)        881 ps
operand out      1,111 - 723 - 40                           348 ps
result capture   1,111 - 501 - 40                           570 ps
W to macro       as R to macro                              966 ps
flop outputs     1,111 - 556 - 40                           515 ps
L2 capture       1,111 - 556 - 40                           515 ps
================ ========================================== =========

Path classes
------------

The expected figures move release 1.0's slack on its layouts to the new
period by taking off what each window loses. The grade's first trial, T1,
then measured every class. T1 is release 1.1's RTL synthesized at 1,111 ps
by release 1.0's synthesis script with LVT and RVT only, placed with setup
repair and a trial clock tree, and timed at SS with on-chip variation and
the uncertainty. Its figures come from the placed timing report of T1.

================================== ============== =========== ===========
Path class                         Release 1.0 at Expected at T1 at
                                   1,250 ps       1,111 ps    1,111 ps
================================== ============== =========== ===========
issue sources into the capture     +77 ps (R6)    +28 ps      +22.5 ps
flops
issue valids into the read stage                              +79.7 ps
stage M into the operand flops     +78 ps (R6,    -61 ps      -56.2 ps
                                   read port 1)               (read port
                                                              2)
operand flops to pins              +243 ps (R8)   +194 ps     +94.2 ps
``iss_stall``                                                 +194.0 ps
macro read address                                            +254.0 ps
macro read enable                                             -7.1 ps
LRB drain to a macro's write       +38 ps (R8)    -101 ps     +17.4 ps
address (``u_lrb.newest``)
macro write data                                              +0.7 ps
macro read data into flops                                    +119.5 ps
L2 valids and targets              +74 ps (R6)    +4 ps       +25.7 ps
result pins                                                   +46.7 ps
clock-gate enables                                            +11.8 ps
================================== ============== =========== ===========

T1 misses by 56.2 ps with a TNS of -265 ps. Every failing endpoint is an
operand flop of read port 2 behind stage M, except the read enable of
``u_rf_b0_c2``.

The write address came out far better than expected because the estimate
took R8's routed path with its delays unchanged, while T1's placement repair
worked on the class once it missed. On T1's worst write address path seven
of the synthesized RVT cells went to LVT, one of them also to a larger
size, and nine of its 20 cells are the repair's own buffers and rebuilt
gates. That path takes 955 ps from the launch clock pin to the address pin,
against 1,061 ps for the worst path of the class in R8's final timing
report, and the trial clock tree gives it another 22 ps. T1 has placement
parasitics only, so it does not yet carry the post-route effects that R8's
figure includes. The other differences from the estimates were not traced.

Threshold voltages
------------------

Synthesis keeps release 1.0's script and maps to LVT and RVT only. The
layout may also use SLVT, but the flow's settings bar it from every command
except the timing repairs. These are the setup repairs at placement, after
clock tree synthesis and at global route, and the repair on the routed
wires, which also repairs hold. Each repair works on the paths that miss at
its own step, so any class that misses at one of these steps can take SLVT.
At most 25% of the layout's standard cells may be SLVT.

Scan flops may take SLVT too. Setup repair swaps a scan flop where a path
from it misses, and the hold repair at FF covers its faster clock-to-output.
The clock tree and the clock gates stay LVT as in release 1.0, because
clock tree synthesis is barred from SLVT and swaps the clock gates to LVT.

The grade's layouts so far use far less than the limit. T2, a routed trial
without spares, has 2,426 of its 43,797 cells in SLVT (5.5%), 65 of them
scan flops. R9, the grade's first layout with spares (DEF sha256
a44c7486d705), has 1,987 of its 44,094 logic cells in SLVT (4.5%). Both
layouts are described in the run record of the grade's layouts. R10, the
grade laid out again with the spares on a grid (DEF sha256 622e17597539),
has 594 (1.3%), because the setup repair on its global routes met the
period with fewer swaps (run record of R10).

SLVT leaks much more than the other two, and its leakage counts in idle
power. We measured it from the kit's Liberty at SS (0.63 V, 100 C) and TT
(0.7 V, 25 C) on T1's synthesized netlist, 37,446 standard cells with the
macros left out, first as synthesized and then with every cell taken in
turn to each threshold voltage at the same function and drive
(``make sg900-leakage``). A cell's leakage is the mean over its Liberty
states. On release 1.0's routed netlist that gives 0.0263 mW at TT, close
to the 0.026 mW that sign-off measured with the workload's activity (S9).

====== ============== ======== ======== ======== ======== ========
Corner As synthesized All LVT  All RVT  All SLVT SLVT/LVT SLVT/RVT
====== ============== ======== ======== ======== ======== ========
SS     0.193 mW       0.520 mW 0.076 mW 3.32 mW  6.4      43
TT     0.018 mW       0.053 mW 0.006 mW 0.537 mW 10.1     96
====== ============== ======== ======== ======== ======== ========

The ratios are those of the whole netlist. Each cell type of T1 has nearly
the same ratio, 6.3 to 6.4 against LVT at SS and 10.0 to 10.3 at TT, and
42 to 46 and 91 to 101 against RVT, except the tie cells, which hardly leak
at all.

The table below gives what SLVT on a share of T1's 37,446 synthesized cells
adds. The spread figure takes the netlist's mean increase per cell, as if
SLVT fell anywhere, and the bound takes the cells whose swap costs most.
Until the grade has power runs of its own, the idle ratio takes release
1.0's standard-cell power of R8 at TT (S9, 13.80 mW at full load and
1.47 mW idle) scaled with the clock to 15.53 and 1.65 mW, which is 10.7%
before any SLVT. The 15% limit then
leaves 0.79 mW of leakage to spend at TT.

===== ======= ==================== ==================== ================
Share Cells   Added at SS, spread  Added at TT, spread  Idle ratio at
              (bound)              (bound)              TT, spread
                                                        (bound)
===== ======= ==================== ==================== ================
5%    1,872   0.16 mW (0.25 mW)    0.026 mW (0.044 mW)  10.8% (10.9%)
10%   3,745   0.31 mW (0.47 mW)    0.052 mW (0.082 mW)  10.9% (11.1%)
25%   9,362   0.78 mW (1.10 mW)    0.130 mW (0.188 mW)  11.4% (11.7%)
===== ======= ==================== ==================== ================

The block's power limits are judged at TT, where sign-off measures power, as
in release 1.0, and even the full 25% stays well inside the idle limit
there. The limit counts the layout's cells, 17% more than T1's synthesized
ones in T2, so 25% of a layout costs about 17% more than the last row.

At SS the margin is smaller. Scaled by the square of the voltage, the idle
ratio is about 11.8% before any SLVT and reaches 15% with about 11% to 15%
of the cells in SLVT, by the bound and the spread. This estimate is for
information only, and the grade's layouts stay well below that share.

Early macro clock
-----------------

The macro clock pins stay about 50 ps early, as in release 1.0 (finding G2
of the design review). Moving that advance only shifts slack between the
macro inputs and the macro outputs, and in T1 both sides miss, so it would
buy nothing and cost hold buffers on the macro inputs. Both sides close by
Vt, sizing and placement in the channels: the LRB drain logic against the
write address pins, the bypass and operand muxes against the read data
pins, and the LRB capture logic by the west pins.

Power and IR at the grade
-------------------------

Power rises with the clock. The grade takes each macro at 2.82 mW enabled,
the requirement's 2.5 mW scaled to 900 MHz and rounded up, and at 0.1 mW
disabled as before, and sign-off adds the 2.82 mW to each macro. Scaled
with the clock, R8's standard cells go from 13.8 mW to 15.5 mW at full load
before SLVT leakage, and the twelve enabled macros come to 33.8 mW, so the
block draws about 49.4 mW. By the same scaling, partial load comes to about
57% of full load (10.5 mW of standard cells and 17.6 mW of macros by duty,
against 49.4 mW), against the 60% limit. These figures are estimates until
the grade's power runs (``make power-workloads power-ratios`` on the routed
grade) measure them.

The planned bump placement must meet the 2.4% static IR limit in sign-off.
Release 1.0's worst placement read 2.07% at 43.9 mW on R8 (power and IR
summary), and static drop scales with current, so at the grade's 49.4 mW
that placement would read about 2.33% before any SLVT leakage. M8 and M9
are already as dense as the kit allows. The levers are a tighter M7 pitch,
weighed against the signals and pins that M7 also carries, denser M5 and
M6 straps over the macros, and less power.

Before any lever is weighed, the router's grid solver (``make
grid-estimate``) runs on the grade's routed layout at the offsets of
release 1.0's estimate, with the instance power of the layout's full-load
sign-off run and each macro at 2.82 mW. Then every offset of release 1.0's
sweep runs in sign-off's IR check on the routed grade (``make
ir-offsets``). A placement that still exceeds 2.4% after three well-founded
attempts stays open on the pending list and in the README, and the
integration notes then state the placement rule that the chip must keep.

Spare cells
-----------

ECO 1 found no spare cells on release 1.0 and had to change the base
layers. The grade is the first base-layer release after it, so it carries
spare cells for metal-only ECOs. A spare helps only within reach of the
logic that a fix changes. At SS an x1 NAND2 driving 53 fF took 386 ps in
study F1, so a net of about 25 um (near 9 fF) costs an x1 gate some 50 ps
and one of 150 um several hundred. The clusters therefore stand on a grid
at a pitch of about 30 um over every band of rows where cells are placed,
and not only in the corners as in R9.

Each cluster serves one clock, because a scan chain or a clock tree never
mixes clocks. Each ``clk`` cluster holds two scan flops side by side in one
row, so that a synchronizer pair fits in one cluster, the gate mix that
ECO 1 needed (NAND, NOR, AND, OR, AND-OR and OR-AND, XOR and inverters),
and x2 and x4 buffers and inverters for the longer nets. The ``pclk``
cluster beside the APB registers holds two spare flops, eight gates and a
buffer. Each row of a cluster has its own tie cell.

============================================== ==== ============= ============
Cell                                           Vt   Each clk      pclk cluster
                                                    cluster
============================================== ==== ============= ============
SDFHx1 scan flop, side by side                 LVT  2             2
INVx1                                          RVT  7             2
INVx2, INVx4                                   RVT  2, 1
BUFx2, BUFx4                                   RVT  2, 2          1, 0
NAND2x1, NOR2x1                                RVT  2 each        1 each
AND2x2, AND4x1                                 RVT  2 each        0, 2
OR2x2, OR5x1, XOR2x1                           RVT  1 each        1, 0, 0
AO221x1, AO32x1, AOI21x1, OA21x2, OA33x2,      RVT  1 each        1, 0, 0, 0,
OA331x1                                                           0, 0
TIELOx1                                        RVT  5             2
total                                               38            13
============================================== ==== ============= ============

The sites come from a trial placement of the grade without spares
(``make sg900-spare-trial``), from which ``make sg900-spare-sites`` writes
the site list. The core is cut into bands by the macros: a column west of
the first macro column (x below 15.8 um), a column east of the last, and
bands south of, between and north of the three macro rows. Each band is
cut into cells of about 30 um, and each cell takes the 4.32 um wide,
seven-row window where the trial placed the fewest cells. The west column
is filled first, so that every cell of the link and pending logic there
lies within 15 um of a cluster, since those are the cells that ECO 1
changed. The pin channels between facing macros keep their keep-out,
because the paths into the operand flops need those rows (R9 placed 162
SLVT cells in one of them), and no cluster sits in a macro halo.

===================== =================================================
Band                  Clusters (lower-left corner, um)
===================== =================================================
west column           g02 (7.02, 10.53), g04 (2.16, 47.25),
                      g07 (7.02, 66.69), g11 (11.34, 95.31),
                      g15 (4.32, 128.79), g16 (11.34, 139.32),
                      g18 (2.16, 157.68), g21 (7.02, 175.77)
east column           g03 (81.54, 14.58), g05 (74.52, 48.87),
                      g08 (74.52, 69.39), g10 (77.22, 87.75),
                      g14 (88.56, 119.61), g17 (87.48, 152.01),
                      g22 (87.48, 181.98)
south band            g00 (22.68, 7.83), g01 (56.70, 9.72)
between macro rows    g06 (64.26, 66.15), g09 (35.10, 72.09),
                      g12 (64.26, 110.43), g13 (20.52, 110.97)
north band            g19 (60.48, 165.51), g20 (35.10, 169.83)
``pclk``              apb (29.16, 3.78), beside the APB registers
===================== =================================================

The 24 clusters come to 887 cells (48 flops, 629 gates, 93 buffers and
117 tie cells) and 86.4 um2, as the spare stage reported on R10. That is
more than the 800 cells and 75 um2 first estimated, because the band rule
gives 23 ``clk`` sites rather than 20. On R10's placement every standard
cell lies within 38.3 um of a cluster that holds every gate function (the
median is 14.8 um, against 114.8 and 48.9 um with R9's corner clusters),
and every cell of the pending and link logic within 14.8 um
(``make sg900-spare-distances``). The cells farthest from any cluster are
those in the pin channels.

Every spare input is tied low through its row's tie cell, and every output
is left open. The clusters are placed and fixed before global placement,
and so before clock tree synthesis, and every spare instance is named
``spare_<cluster>_<kind><index>``. The spare flops hang on their own clock
tree (``clk`` or ``pclk``), so that a metal fix can use one at once. They
clock in every cycle, so their clock power counts in the grade's power
runs, idle included, and the gating check counts them among the flops
outside clock gates.

The spare flops are not in the scan chains (D, SI and SE are tied low), so
the scan flush covers exactly the design's flops. A metal fix takes a
spare as follows.

* The tie nets (``spare_*_low``) are marked don't-touch, so that repair
  keeps them whole. The fix lifts that mark before it moves an input off
  the tie.
* A spare flop that is to be scanned needs SE moved from the tie to
  ``scan_en``, and SI and its output linked into a chain of its own clock.
  That lengthens the chain and changes the tester's patterns.
* The clusters hold no clock gate, so a register built from spares clocks
  in every cycle and keeps its value through a feedback mux made of spare
  gates.
* The spare flops are LVT and the gates RVT, so a fix on a path that closed
  with SLVT cannot match its speed.

R9 had five clusters in the corners of the core, and F1, ECO 1's change
made in metal alone on them, missed setup at SS by 279 ps (run record T3
and F1). The logic that ECO 1 changes lies on the west edge between
y = 65 and 135 um, 60 to 165 um of wire from any of those clusters, driven
by x1 gates. F2 made the same change again in metal alone on the grid, on
T4 (release 1.0's RTL laid out with the grade's flow and the grid spares),
and met setup at SS by 37.6 ps and hold at FF by 7.5 ps in every mode, with
no cell added, moved or resized (run record T4 and F2). No patch cell lies
more than 45.8 um from the place that its connections want, against
152.9 um in F1. Two rules of the fix matter on the grid. A synchronizer's two flops
take the two flops of one cluster, and an inverter or buffer whose net runs
over 15 um takes the strongest free spare of its cluster.

``make sg900-spare-map`` maps ECO 1's fix onto the spares of the grade's
layout, and ``make sg900-spare-distances`` gives every placed cell's
distance to the nearest full cluster.

Equivalence and the logic checks take the spare flops as registers with
constant inputs and no loads, and the grade's sign-off configuration needs
no entry for them: the equivalence, RTL, structure and crossings checks
passed on R9 with its spares in S13, and on R10 with the grid in S16. An
entry that a later check is seen to need is added with its reason.

Utilization
-----------

The outline is release 1.0's, derived at 54% starting utilization from
release 1.0's netlist (see Area and outline), and the grade keeps it so
that it drops into the chip unchanged. ECO 1's logic, the spare cells and
the sizing for the shorter period were expected to raise the grade's
starting utilization above 54%. That excess did not appear. Synthesis at
1,111 ps came out about 23 um2 smaller than release 1.0's netlist even with
ECO 1's logic (5,927 um2 of cells in T1 against R8's 5,950 um2 at the
floorplan). R9's five spare clusters added 22.4 um2, and R10's grid adds
86.4 um2. The floorplan check gave the figures below, counting the scan
flops and, in R9 and R10, the spares.

======================= ================ =================
Layout                  Starting         Placed
                        utilization      utilization
======================= ================ =================
T1, without spares      53.9% (54.6%     56.7% (57.4%
                        with taps)       with taps)
R9, with spares         54.0% (54.7%     56.5% (57.2%
                        with taps)       with taps)
R10, with the grid of   54.4% (55.1%     57.0% (57.7%
spares                  with taps)       with taps)
======================= ================ =================

R10 starts 0.40 points over 54%, and all of that excess is the spare
cells (0.50 points, 53.9% without them). The floorplan check lists it and
passes, since it allows one point either way, and the outline stays
release 1.0's.

Sticky-bit clear
----------------

The clear of BIST_STATUS.dropped transfer and load lost crosses from
``pclk`` to ``clk`` on a delay bound of one ``clk`` period. The constraints
of the grade set that bound to 1,111 ps, so the clear still acts in the
third or fourth ``clk`` cycle after P, the ``pclk`` edge that opens the
write's access phase, and that cycle ends within 4.45 ns of P. The timing
in the interface specification (section Clearing the sticky bits) holds at
the grade.

Verification at the grade
-------------------------

The grade runs release 1.1's testbench with bench correction 1 at
``+period_ns=1.111``. The bench rounds the half period to 1 ps, so its
``clk`` runs at 1.112 ns. Release 1.1's bench as locked failed two of its
sixteen sign-off items there, rotation and resets, both on its own
expectations, while the block did what the specifications require (run
record "Bench failures of the 900 MHz grade").

* The issue-distance check of the bench's own stimulus also judged the
  groups presented while ``rst_n`` is low, which come from no dispatch
  stage. That failure follows the random sequence, not the clock, and it
  hits 9 of 200 seeds of the rotation run at 1.25 ns as well, so the bench
  that signed off releases 1.0 and 1.1 passed at its default seed by
  chance.
* The resets step with a core reset inside the BIST handshake expected the
  request to end as aborted. That needs the reset and the three lines to
  the request's first sample to outlast one ``pclk`` period, which never
  holds at 1.111 ns.

The bench stays locked, so its correction is a patch of its own in
``eco/bench1/``, which make applies after ECO 1's patches to a copy of the
bench (``make bench1-source``). Only the grade's design file and own checks
run that copy. The patch leaves groups presented while ``rst_n`` is low out
of the issue-distance check, and still compares the block's outputs for
them with the model. It splits the handshake step in two, with the release
of ``rst_n`` timed from the write's access phase so that the request rises
in the middle of line 2 (the start ends as aborted) or of line 3 (a normal
run), at any period (interface specification, section Memory BIST). The
corrected bench passes every run on the grade's sources at 1.25 and
1.111 ns over seeds 1 to 200, and each corrected check fails on a faulty
copy made for it (run record "Bench correction 1 for the 900 MHz grade").

The grade's sign-off (``make sg900-signoff``) runs the sign-off command
with the grade's configuration and then the project's own checks on the
grade's layout: the scan flush, the four-state reset, the BIST on the routed
netlist from APB and from the test pins, the gating and SLVT shares, the
power ratios, the IR offsets, the hand-off views and the abstract's pins
against release 1.0's. Its power and IR figures go into the grade's power
and IR summary, and the integration notes take the grade's budgets, macro
estimate, IR figures and spares with release 2.0.

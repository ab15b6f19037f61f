=========================
vireo-fprf design review
=========================

The plan was reviewed against the requirements before any design work. Each
finding below comes with a concrete case that breaks the plan as it then
stood. Findings are grouped by kind: ordinary operation (O), limits, errors
and mode changes (L), and budgets (B). Every fix is now part of the
specification, and the fix column describes it as built. The last column
names the bench run and step, directed replay case, Murphi model, timing
report or sign-off check that exercises the case today. Whether it passes is
recorded with the runs.

Every bench run also compares each ``clk`` output in every cycle with the
bench's own reference model, which lets ``iss_stall`` be high around a
BIST, and ends by checking that the L2 holds all its credits again. The directed replay cases in ``tests/cases`` are replayed inside the
run named beside them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two single-half transfers drain in one cycle and free two LRB
       entries, but ``l2_credit`` carries one credit a cycle. A credit is
       lost each time, and after ``LRB_DEPTH`` losses the L2 has none and
       issue hangs behind a waiting load. A single-half transfer was also
       never freed.
     - high
     - A count of owed credits, returned one a cycle. An invalid half is
       done on arrival.
     - lrb run (steps on two single halves freed by both ports in one
       cycle, and on one transfer freeing two older entries by cancels),
       replay cases several_frees and credit_return, credit-link Murphi
       model (credits conserved, and its run without the owed count fails)
   * - O2
     - One pipe writes ``res_w0`` every cycle while LOADPAIRs arrive. Even
       halves may drain only through port 0, which is never free, so the
       LRB fills with even halves, credits stop and port 1 stands idle.
     - medium
     - A free port drains the oldest half of either kind, its own first.
     - loads run (one pipe issuing FMAs beside loads, failing below 0.3
       pairs a cycle), replay case one_pipe_drain
   * - O3
     - The issue capture flops are gated by the late valids. After a STORE
       is taken, a cycle with nothing presented leaves the slot valids set
       and the STORE is issued twice.
     - medium
     - The two slot-valid flops of the read stage are not gated, and no
       issue valid reaches any gate enable.
     - idle run (no operands with nothing issued), random run, and the
       reference model's check of every operand valid in every run
   * - O4
     - A LOAD to f40 is outstanding for 30 cycles. An FMA that writes f40
       and reads nothing pending waits 30 cycles in the read stage, beyond
       the five-cycle bound unless the wait counts as a stall.
     - medium
     - No change to the function. The target wait is a write-after-write
       stall, as in the ancestor's scoreboard, shown on ``iss_stall`` and
       left out of the latency.
     - hazards run (step on a target wait), replay case
       write_after_write_stall, ``FIGURE operand_latency_cycles`` in every
       run
   * - L1
     - ``rst_n`` alone is asserted with a load in flight. The pending table
       and LRB sit behind gates whose enables are themselves reset to 0, so
       the synchronous reset never reaches them. f40 stays pending, or a
       stale entry drains after reset and returns an extra credit.
     - high
     - Every gate enable includes its domain's synchronized reset, and
       ``rst_n`` is held for at least three cycles.
     - resets run (core reset alone with a load in flight, then a new load
       to that register, a read of it and a full buffer), lrb run (block
       reset alone with loads in flight)
   * - L2
     - The exponent override is set in mid-traffic. The per-register gates
       are the only write control, so all 126 registers load port 0's data
       in the next cycle. The tables and operand registers fail the same
       way.
     - high
     - Two levels of gating. Fine gates carry the write enables and are
       never forced, and the overrides force only coarse gates.
     - random run (each override bit alone, then random values, in
       mid-traffic), apb run (overrides toggled again after presetn)
   * - L3
     - A BIST request arrives in a cycle in which the block looks empty. A
       STORE and a result taken in that cycle then meet a BIST that owns the
       macro ports, so the STORE reads a BIST address and the result
       overwrites a BIST write.
     - high
     - The request raises ``iss_stall`` and drains the read stage, the skid
       register, stages M and O and the write stage, then starts or
       reports refused.
     - bist_apb run (STOREs and results in every cycle up to the stall,
       the request swept over the eight clk phases of a pclk period)
   * - L4
     - The credit link has no reset rule. A block reset alone gives the L2
       11 credits for 8 entries and the ninth transfer overruns the LRB. A
       sender reset alone leaves it no credits and issue hangs. A skewed
       release loses credits.
     - high
     - Handshake on ``l2_ready`` and ``l2_link_up``. The sender holds its
       count at zero while ``l2_ready`` is low, the block returns its free
       entries once both are high, and a transfer that arrives before is
       dropped and recorded.
     - lrb run (block reset alone, sender reset alone, both reset with
       either released first, entries freed around a link drop, a transfer
       with the link down at every occupancy), credit-link Murphi model
       (its run without the seen-down rule fails)
   * - L5
     - A core reset while the BIST request is high makes the core see a new
       request after reset and start a BIST on its own, or leaves both
       sides waiting. Fail bits synchronized apart from done can read pass
       on a failing macro for one pclk cycle.
     - medium
     - A reset alone never starts a BIST. A core reset with the request
       high leaves the status aborted until software clears the request.
       Fail bits are stable before done, done rises two cycles after the
       last compare, and the pclk side samples on the synchronized done.
     - resets run (core reset in a run and inside the handshake, then a
       passing BIST), bist_apb run (request cleared and set again at
       once), the bench's bist-fault target (a stuck bit and a fault that
       only the last read sees must fail both BIST runs)
   * - B1
     - The macro's view adds 1.345 pJ on each edge of both clock pins
       (51.6 mW for twelve ungated macros) and 129 uW of leakage, and
       sign-off then adds the 2.5 mW estimate for each macro. Full load
       reads about 110 mW instead of 60, and partial load about 75%.
     - high
     - The flow and sign-off read a run-time copy of the view without its
       power tables, made by a committed script, so each macro counts once
       at the estimate.
     - sign-off power check on the workload, partial and idle runs with
       that copy, which on the routed layout read 44.2 mW at full load,
       30.1 mW of it macros, and a partial-load ratio of 57.1%.
   * - B2
     - At 3.3 W/mm2 the one ASAP7 result on record scales to about 2.7%
       drop for a mesh that ends under the bumps, against 2.4%. With the VSS
       bumps offset by 25 um one rail also got fewer bumps over a 96 um wide
       die.
     - high
     - M8 and M9 filled with wide interleaved straps, M7 straps, dense M5
       and M6, and M5 straps with via arrays onto each macro's M4 stripes.
       A bump map with equal counts for both rails, since replaced by R4.
     - sign-off grid and IR checks: 1.00% on the worst rail of the
       routed layout.
   * - B3
     - ``iss_stall`` computed in the read stage passes about eleven gate
       levels and takes about 600 ps at SS against 585 ps.
     - medium
     - ``iss_stall`` comes from a flop, ORed only with the synchronized
       reset, and a one-group skid register takes the group presented
       while the read stage is found blocked.
     - the placement timing report's ``iss_stall`` class (370 ps of slack
       at SS in the trial placement of the RTL at commit de8293f), sign-off
       timing, hazards run
   * - B4
     - An input register ahead of the LRB keeps each credit out for four
       cycles, so four entries give exactly one pair a cycle with nothing
       to spare.
     - medium
     - The LRB entry is written at the end of the arrival cycle. The lowest
       free entry loads the L2 data whenever a transfer could be accepted,
       so no gate waits on the L2 valid, and the loop is three cycles.
     - loads run (pairs streamed with every credit and with the sender
       using only four, ``FIGURE load_pairs_per_cycle_x100`` the lower of
       the two). The block itself is built at depth 10 only.

The budget review also found that stage I, with the rotation add ahead of
the capture flops, met its 397 ps only in SLVT. Rename moved to the read
stage, which has a full cycle, and stage I now captures the group as
presented. The placement timing report's stage I class and sign-off timing
at SS cover it.

Second review
=============

A second review of the plan found five more cases. Their fixes are part of
the specification and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An FMA producer waits in the read stage, and the next cycle presents
       an empty group. Nothing enters the skid register, so the stall starts
       a cycle late. The consumer that the dispatch stage placed two
       unstalled cycles behind the producer leaves the read stage right
       after it and reads the register before the result arrives.
     - high
     - Bubble rule. While the read stage is blocked the presented group
       enters the skid register even when empty, so stalled cycles equal
       waited cycles and the dispatch stage counts FMA latency in
       unstalled cycles.
     - hazards run (producer behind a load with empty cycles, and a
       consumer one group too early that must read the old value), replay
       case bubble_rule, pipeline Murphi model (its run without the rule
       fails)
   * - R2
     - A core reset alone with a LOAD to f40 in flight. After the reset a
       new LOAD to f40 is issued, and the return of the old one arrives
       first and satisfies it with stale data.
     - high
     - The sender drops ``l2_link_up`` while ``l2_ready`` is low and
       discards every request and return made before. The block counts the
       link up only after seeing ``l2_link_up`` low with ``l2_ready`` high,
       LOAD groups wait while the link is not up, and the memory pipeline
       discards requests made before the link came back.
     - resets run (core reset alone with a load in flight, then a new load
       to the same register read back), lrb run (block reset alone with
       loads in flight), credit-link Murphi model (an accepted transfer
       made before a reset is an error)
   * - R3
     - The L2 is reset alone while f40 is pending. Its return never comes,
       so f40 stays pending and every group that touches it waits forever.
     - high
     - While ``l2_link_up`` is low every pending bit is cleared and
       BIST_STATUS.load_lost is set if any was. LOAD groups wait for the
       link.
     - resets run (L2 reset alone with a register pending, load_lost read
       on APB), lrb run (sender reset alone), replay case link_down_clear
   * - R4
     - The plan put each rail on its own 50 um array, offset by 25 um, which
       doubles the bumps that the chip's single 50 um array gives the block.
       IR analysed on those feed points would read low.
     - medium
     - VDD and VSS alternate on one 50 um array, so bumps of one rail are
       about 71 um apart on the diagonal. The grid and the IR analysis use
       those feed points, and the 2.4% is split between the bump mesh and
       the lower grid.
     - sign-off IR check fed at the checkerboard sites by the project's
       feed-point generator: 1.00% on the worst rail of the routed layout,
       and the offsets of T3.
   * - R5
     - A scan pattern leaves a register pending, and a BIST started from the
       test pins is refused. ``test_bist_done`` rises with
       ``test_bist_fail`` low, which the tester reads as a pass.
     - high
     - A refused or aborted start from the test pins raises
       ``test_bist_done`` and ``test_bist_fail`` together. ``rst_n`` and
       ``presetn`` are required between the last scan pattern and a BIST.
     - bist_test run (a start with a register pending, a core reset in
       mid-run), the bench's bist-fault target

Found during design
===================

The bench and RTL work turned up three more faults. Each is fixed in the
RTL and the specification, and the bench step named below checks it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An APB BIST is refused because f86 is pending. As soon as issue
       resumes, f86 returns and the test pins start a BIST. The new run
       clears the shared refused bit before the ``pclk`` side samples it on
       the synchronized done, so BIST_STATUS reads done without refused,
       which software takes for a pass.
     - high
     - The core keeps the result that APB reads apart from the run's own
       and updates it only for a run that APB started or joined. A run from
       the test pins alone leaves BIST_STATUS as it was.
     - bist_test run (a refused APB BIST followed at once by a start from
       the test pins, which failed on the RTL before the fix, and a
       refused APB result held while the test pins run a BIST)
   * - D2
     - ``test_bist_start`` is already high, or falls in the same cycle,
       when ``test_mode`` rises. The start was taken from the synchronized
       pin qualified by ``test_mode``, so the rise of ``test_mode`` looked
       like an edge and started a BIST, which also leaves the registers
       unspecified.
     - medium
     - The edge is taken on the synchronized start alone, and
       ``test_mode`` only qualifies it. A start held since the core's
       reset reads as aborted once ``test_mode`` rises.
     - bist_test run (the pin outside test mode, ``test_mode`` rising under
       a high start and as it falls, which failed on the RTL before the
       fix, and a start held through a core reset with ``test_mode`` low)
   * - D3
     - In the first cycle of a core reset (m2) the synchronized reset is
       already active, but ``iss_stall``, ``l2_ready`` and ``l2_credit``
       still showed flops computed in m1. A group presented in m2 could see
       ``iss_stall`` low and be lost, and ``l2_ready`` stayed high in a
       cycle in which a transfer was dropped.
     - high
     - The synchronized reset is ORed onto ``iss_stall`` and masks
       ``l2_ready`` and ``l2_credit``, so no port accepts a transfer in any
       cycle of the reset. The dispatch stage no longer has to count a
       group in m2 as not taken.
     - resets run (core resets in mid-traffic), and every core reset in
       the lrb, bist_test and apb runs, where the reference model expects
       the three flags from the first cycle of the reset

Third review
============

Several later changes altered the plan beyond the fixes above: ``LRB_DEPTH``
of 10, gate enables free of the issue and L2 valids, the sign and exponent
write one edge after the macros, the credit of an entry freed by a newer half
counted one cycle later, the bubble rule, the link-up rule with the clearing
of pending bits, and the checkerboard bump map. A third review worked cases
through the specification and the interface specification as they stood
after those changes. It found no fault in the depth, the gate enables, the
late exponent write or the bubble rule, and the four below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A LOAD to f40 leaves the read stage in cycle u, and ``l2_link_up``
       is low in u + 1 only. f40's pending bit clears, the link counts as
       up again in u + 2, and the LOAD's request reaches the memory pipeline
       in u + 2, after the link came back, so it is sent. A second LOAD to
       f40 is then satisfied by the first one's return.
     - high
     - Every drop of ``l2_link_up`` lasts two cycles or more, and the block
       counts the link up only after such a drop. A one-cycle drop keeps
       the link down until a proper one, so the request of a LOAD that left
       before a drop always arrives while the link is down and is
       discarded.
     - resets run (a one-cycle drop right after a LOAD, then a second LOAD
       to the same register, and a one-cycle drop in mid-traffic; both
       failed on the RTL before the fix), replay cases one_cycle_drop,
       link_raised_early and link_up_through_reset, credit-link Murphi
       model with a request path (its run with the one-cycle rule fails)
   * - T2
     - An entry's half 1 is written at the end of cycle k, and its half 0 is
       cancelled by a newer half that arrives in k. The two free rules of
       the interface specification then put the entry's credit in k + 1 or
       in k + 2, and a reading that applies both returns two credits.
     - low
     - No change to the block, which counts such an entry once, among the
       frees of k + 1. The interface specification now says so.
     - replay case halves_drain_and_cancel (a drain and, in a second
       variant, a result's cancel at the same edge as a newer half's
       cancel)
   * - T3
     - The IR figure holds for one placement of the block on the chip's
       50 um bump grid. At other offsets a rail can get a single bump up to
       112 um from the far corner.
     - medium
     - The grid was designed for the worst placement, a rail with a single
       pad near the middle of the block: M8 and M9 straps of 2 um every
       3 um, M7 straps of 0.64 um every 1.8 um (specification, section Power
       grid). Every placement on the grid meets the limit, 2.08% at worst
       on layout R7, and the chip needs no placement rule.
     - ``make ir-offsets`` (the sign-off power and IR checks with the feed
       points of fifteen offsets, the four corners of the single-pad range
       with either rail on the pad among them, on layout R7)
   * - T4
     - BIST_STATUS.load_lost and dropped_transfer clear only at a core
       reset. After a first lost load that software recovers from without
       a core reset, a second loss cannot be seen.
     - low
     - No change to the block in release 1.0. The integration notes say
       that the bits stay set until the next core reset, and that a
       recovery without one must treat every later drop of the link as a
       loss. Release 1.1 (functional ECO 1, revision 0x02) makes both bits
       write-one-to-clear (rows E1 to E15).
     - resets run (load_lost set by a sender reset alone, and no sticky bit
       left after the next core reset); in release 1.1 the apb run's
       second load lost after a clear

Found in sign-off
=================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D4
     - At power-up both resets are held for their minimum widths and
       ``rst_n`` is released first. The core leaves reset while the APB
       registers still hold no defined value, and its synchronizers carry
       the BIST request and clock-gate overrides in. In a four-state
       simulation of the routed netlist ``iss_stall`` stayed unknown for
       the rest of the run. In two states any constant request is harmless,
       because a start needs the request seen low first, but no check
       showed that.
     - medium
     - At power-up ``rst_n`` stays low until ``presetn`` has been low for
       three ``pclk`` cycles, in the interface specification and the
       integration notes, and after scan patterns as well.
     - the four-state reset check of the routed netlist (power-up at the
       minimum widths in that order, each reset alone, and after scan)
   * - D5
     - Mutant checks of the sign-off command (S6): a read port that enables
       the copies of both banks, and a read port's stage M clock gate held
       open. Both only cost power, and the bench passed with either.
     - low
     - No change to the design. The bench's macro model now stops a run
       when both banks of one read copy are enabled in a cycle in which not
       all twelve macros read (a BIST), which the specification rules out.
       The stage M gate enable stays a survivor: its registers reach the
       operand only through the operand register, whose enable follows
       in the next cycle, so the extra loads are never used, and no port
       and no model sees them. It costs about 0.04 mW.
     - the macro model's check (eleven of the twelve bench runs fail on the
       first mutant, control mutants 20 of 20); the second stays listed in
       the README
   * - D6
     - Release run S17 (release 2.0's tree on a fresh checkout): the
       grade's sign-off found no corrected bench copy, so its bench,
       coverage, gatesim, mutants, power and IR items could not run. The
       make target of the grade's sign-off named the grade's design file
       but not the bench copy that it points to, and only the grade's
       synthesis target, its own checks and CI built that copy. S16 ran in
       a build folder that already held it.
     - high
     - The grade's sign-off target builds the design file and the bench
       copy first (``sg900-source``).
     - S18, the grade's sign-off from a fresh checkout of the fix under the
       release bars
   * - D7
     - Control mutant 101 of the grade's sign-off under the release bars
       (S18): ``|r_valid`` stuck at 1 in the enable of the read pipe's
       stage valid clock gate (``u_read.valid_enable``), which keeps the
       gate open. The bench passed with it. S16 drew the same mutant and
       the command's prover passed it as equivalent; in S18 its proof found
       a difference in the first frame, from a state that reset does not
       reach.
     - low
     - No change to the design. The registers behind the gate are
       ``m_valid``, ``m_read`` and ``opd_valid``. While the gate is closed,
       ``r_valid``, ``m_valid`` and ``opd_valid`` are all 0, and a bit of
       ``m_read`` can only be 1 with its operation's ``m_valid`` bit, since
       both load from the same ``r_valid & leave`` term and both reset to
       0; so every register behind the gate would load the value it holds,
       and the mutant differs only in clock power. It differs at the ports
       only in a capture cycle from a scanned-in state that breaks that
       rule. A test that sees it has to watch the gated clock, which the
       bench, locked as releases 1.0 and 1.1 had it, does not do.
     - none yet: stays a survivor, listed in the README beside D5's

Functional ECO 1
================

Revision 0x02 makes BIST_STATUS.dropped transfer and load lost
write-one-to-clear, which answers T4 for release 1.1. We worked the cases
below through the patched RTL and the interface specification (section
Clearing the sticky bits), cycle by cycle. A short simulation of the patched
RTL at 800 and 100 MHz, kept out of the repository, confirmed the clear
cycle, events in each of the first 13 ``clk`` cycles after P for both bits,
the two resets with a clear in flight, and that a copy without the new
table-gate term keeps load lost set. No case broke the specification at the
specified clocks. The review was done before the bench tests named in the
last column were written. They now stand in the apb and resets runs of the
ECO's bench patch and pass on the patched RTL, and those that can apply
fail on release 1.0's RTL (run record of E1 and S11).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - E1
     - The request rises at P, and the clear acts in the ``clk`` cycle that
       ends on the third ``clk`` edge after P, or the fourth if the first
       flop misses. The ``pclk`` synchronizer takes the cleared bit at the
       edge that ends the access phase, so a read in the next transfer
       returns 0. No read can fall in between, because the write holds the
       bus. In the simulation the clear acted in the third cycle and a read
       chained to the write with ``apb_psel`` held returned 0.
     - low
     - Stated in the interface specification.
     - bench test with an APB read in every cycle from the write to the
       settled value, ``apb_psel`` held from the write into the first read
   * - E2
     - An event in the clear cycle or later sets the bit again. An event in
       the two or three ``clk`` cycles between P and the clear cycle is
       cleared, although it comes during the write's access phase. The
       sentence "A clear never hides an event that came after the write"
       holds only if "after the write" means after the clear acted, and
       the integration notes repeat it.
     - low
     - Stated in the interface specification, which now says that events
       in the cycles between P and the clear are cleared, and that the
       clear acts before the write completes.
     - bench test with a clear in the same ``clk`` cycle as an event and
       the cycles around it, starting in the first ``clk`` cycle after P
   * - E3
     - The synchronized request stays high for about eight ``clk`` cycles.
       A clear on the level would hide every event in those cycles, so the
       RTL clears only in the cycle in which ``clear_sync`` is high and
       ``clear_seen`` is low.
     - medium
     - Fixed in the ECO's RTL patch.
     - bench test with a clear in the same ``clk`` cycle as an event and
       the cycles around it. It must go on to the cycle after the
       synchronized request falls (about 11 ``clk`` cycles after P at
       800 MHz), or a clear on the level survives as a mutant.
   * - E4
     - Between back-to-back clears the request is low for exactly one
       ``pclk`` cycle (eight ``clk`` cycles, four at the slowest allowed
       ``clk``), so each write gives its own rising edge. The sign-off
       crossing check does not judge pulse widths.
     - low
     - Stated in the interface specification.
     - bench test of back-to-back clears, with an event between the two
       clears
   * - E5
     - Each bit has its own request and synchronizer. A write of 0 raises
       none, and a write of bit 9 or bit 10 alone clears only that bit. A
       write of both bits can clear them one ``clk`` cycle apart, when one
       first flop misses the edge and the other does not.
     - low
     - Stated in the interface specification, which times each bit's
       clear on its own synchronizer.
     - bench tests of a write of 0 and of one bit at a time
   * - E6
     - The other fields of BIST_STATUS, ``apb_pslverr`` and the read data
       of the other registers are untouched by the patch. The apb run's
       write of all ones to BIST_STATUS comes while every bit reads 0, so
       it cannot show that done, fail, refused, aborted and core in reset
       survive a write.
     - low
     - Stated in the interface specification.
     - bench test ``status_fields_kept`` in the apb run: a write of all
       ones to BIST_STATUS with done, refused, aborted and both sticky
       bits set, and again in a core reset with done, refused, aborted and
       core in reset set. The next read must show only bits 9 and 10
       cleared, the write must answer without ``apb_pslverr``, and
       BIST_CTRL and BIST_FAIL must keep their values. Fail is not set,
       because the bench's macro model never fails, and the sticky bits
       read 0 in the core reset. A copy of the patched RTL whose
       BIST_STATUS write also clears done fails the test.
   * - E7
     - The row "Clear written while the core is in reset" says the clear
       acts in the reset and changes nothing. A write whose P falls in line
       0 or 1 of the release, the last two cycles of the core reset, clears
       in line 2, 3 or 4, and a clear in line 3 or 4 removes a transfer
       dropped and recorded in line 2. Software cannot aim a write inside
       the reset, because core in reset reads about two ``pclk`` cycles
       late.
     - low
     - Stated in the interface specification's row for a clear written in
       a core reset.
     - bench test of a clear during a core reset, with P swept over the
       release and a transfer dropped in line 2
   * - E8
     - Neither ``status_clear_request`` nor the three ``clk`` flops have a
       reset, so neither reset alone makes a rising edge. ``rst_n`` clears
       both bits. ``presetn`` alone keeps them in the core (BIST_STATUS
       reads them as 0 until line 4), and a write held in its access phase
       by the APB reset raises its request at P and clears once, long
       before it completes. The simulation showed all three.
     - medium
     - Stated in the interface specification.
     - bench tests of ``presetn`` alone and ``rst_n`` alone with a clear in
       flight, each with a bit set before and an event after
   * - E9
     - The crossing is a ``pclk`` flop driving ``clear_meta`` and
       ``clear_sync``, with ``clear_seen`` after the last stage, which fits
       the synchroniser entry of the ECO's sign-off configuration. The
       existing ``pclk`` to ``clk`` maximum delay of 1250 ps covers the new
       path. The sign-off crossing check has not run on the ECO, because
       its bench fails first (E14).
     - medium
     - Closed. The sign-off crossing check of the ECO layout passed (S11,
       13 of 13 items).
     - sign-off crossing check of the ECO's netlist
   * - E10
     - "The timing rests on ``clk`` running at least four times as fast as
       ``pclk``" is not shown by the specification's own bound. At a ratio
       of exactly four that bound puts the end of the fourth ``clk`` cycle
       after P on the edge that ends the access phase, and with both
       crossing paths at their 1250 ps bound the bit can reach the ``pclk``
       synchronizer no earlier than that edge, so the first read can return
       the old 1. At 800 and 100 MHz it arrives at least 3.75 ns before.
     - low
     - Stated in the interface specification, which now asks for four
       ``clk`` periods and the crossing bound to fit in one ``pclk`` period
       with margin (3.75 ns at 800 and 100 MHz).
     - needs a test that is not in the planned list. A simulation without
       wire delays cannot show it, so it rests on sign-off timing of the
       crossing bounds at 800 and 100 MHz.
   * - E11
     - Full scan needs the eight new flops in the chains, and the
       specification says the request flops are in them. The ECO layout is
       not written yet. Stitching changes the lengths of chain 16 and one
       ``clk`` chain, no chain may end on ``clear_meta``, and the eight new
       clock sinks conflict with ``clock_tree`` in the keep list of the
       ECO's frozen check.
     - medium
     - Closed. The ECO stage links the six ``clk`` flops into six of the
       shortest ``clk`` chains and the two request flops into the ``pclk``
       chain, none at a chain's end (16 chains of 382 or 383 flops, 45 on
       ``pclk``), and hangs them on the trees; the frozen check lists them
       as new sinks. In S11 the frozen and crossing checks passed, and the
       scan flush passed on all 17 chains.
     - needs checks that are not in the planned list: the scan flush
       simulation of the ECO netlist and the sign-off frozen and crossing
       checks
   * - E12
     - The new flops start unknown. In silicon a random start can make one
       clear, which acts inside the core reset. Under the power-up order the
       request is 0 from the first ``pclk`` edge with ``apb_psel`` low, and
       the ``clk`` flops follow within three cycles, long before the core
       leaves reset. The same holds after scan. Until then
       ``clear_load_lost`` is unknown in four states and reaches both table
       gate enables, so the record of a release of ``rst_n`` before
       ``presetn`` acts can change.
     - low
     - Stated in the interface specification (power-up order). In S11 the
       four-state check of the ECO netlist found every new flop and both
       sticky bits known in the six runs of that order. The run outside it
       (``rst_n`` released first) still shows ``iss_stall`` unknown, as in
       release 1.0.
     - four-state reset check of the ECO netlist, covering the new flops,
       after power-up and after scan
   * - E13
     - Load lost sits behind ``u_table_gate`` and ``u_pending.u_gate``,
       which are closed while no register is pending, as they usually are
       once the bit is set. The patch opens both for the clear cycle. The
       extra edge loads ``arrived``, ``arrived_target`` and ``link_lost``
       with values that nothing reads while no bit is held, the table and
       set flops keep their zeros, and the bank-select table stays behind
       its own closed gate. A copy without the new term kept load lost set
       in the simulation.
     - medium
     - Fixed in the ECO's RTL patch.
     - bench test of a second load lost after a clear, the clear written
       while no register is pending and no LOAD is in the read stage
   * - E14
     - The RTL reads ID 0x0F52_020A, but the ECO's copy of the bench still
       expects revision 0x01 when it brings the block up and in four steps
       of the apb run. All twelve runs stopped at cycle 53 on "ID register
       reads 0f52020a" in a bench check of the ECO. The reference model of
       the sticky bits does not know the clear either.
     - high
     - Closed. The ECO's bench patch expects revision 0x02 and models the
       clears in the bench's own model and in the Python model; the twelve
       runs pass on the patched RTL (S11).
     - every bench run (bring-up) and the ID steps of the apb run
   * - E15
     - The integration notes give the use "reads BIST_STATUS, handles what
       it shows, and writes back the bits that it handled". A second loss
       during the recovery is then cleared unseen, and its registers are
       not recovered.
     - medium
     - Stated in the integration notes, which now clear the bits first
       and then recover.
     - no bench test, because the order is software's

Speed grade 900 MHz
===================

The plan of the 900 MHz grade was reviewed once before any work on the
grade, and that review found G1 to G5. The specification's section Speed
grade 900 MHz, and its new sentence in the interface specification (section
Clearing the sticky bits), were then reviewed against the requirements, the
plan of the grade and release 1.0's records: the other sections of the
specification, the power and IR summary, the integration notes, the run
records of R7 and S8, R8 and S9, and E1 and S11, the record of the grade's
bench failures, and the grade's constraints, sign-off configuration, locked
limits, spare stage and flow settings. Every number of the section was
worked again. T1's figures were compared with its placed timing report, and
the facts on threshold voltages with the final netlist of the grade's routed
trial T2 (build/sg900, laid out before the spare stage existed, with no run
record yet). No check was run for this review.

G1 to G5 carry the answers that the specification now gives. V1 to V13 are
the findings on the section itself. V14 and V15 are the two side findings of
the record of the grade's bench failures, and V16 is those two failures.
The RTL is frozen for the grade and the bench is locked, so each finding is
answered by a wording fix, a row on the grade's pending list or an open
item. A row is closed only by the run named in its last column. S13, the
grade's sign-off on R9, the run records of R9 and of S13 and the text fixes
closed every row but V16, which waited for a corrected bench. V14 was
closed later by the port model's reset check, G4 by the README's line for
the grade, V8 by the metal fix F1, which measured the spares' reach, and
V16 by S16 with the corrected bench of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Finding
     - Severity
     - Disposition
     - Closed by
   * - G1
     - Release 1.0's worst bump placement read 2.07% at 43.9 mW on R8.
       Static drop scales with current, so at the grade's full-load power
       of about 49.4 mW the same placement reads about 2.33%, within 0.07
       points of the 2.4% limit before any SLVT leakage. Denser M8 and M9
       straps are not available, because both layers are already at the
       kit's densest.
     - high
     - Answered in the specification (section Power and IR at the grade).
       The planned placement must meet 2.4% in sign-off. The levers are a
       tighter M7 pitch weighed against its signals and pins, denser M5 and
       M6 over the macros, and less power. Every offset of release 1.0's
       sweep runs again on the routed grade, and a placement still over
       2.4% after three well-founded attempts stays on the pending list and
       in the README, with a placement rule in the integration notes. The
       grid estimate on the grade's first layout with 2.82 mW macros is
       missing (V4).
     - Closed by S13 on R9 (run record of S13). The sign-off ir check read
       0.75% at the planned placement, and ``make ir-offsets`` met 2.4% at
       all fifteen placements of the sweep at 49.97 mW. The worst is VSS on
       a single pad at (38.2, 34.3) with 2.31%, 0.09 points under the
       limit, so no lever was needed.
   * - G2
     - Moved to 1,111 ps, release 1.0's paths fail on both sides of the
       macros: the LRB drain into a macro's write address at about
       -101 ps and stage M into the operand flops at about -61 ps, with L2
       target capture at about +4 ps. Taking time off the early macro
       clock only moves slack from one failing side to the other.
     - high
     - Answered in the specification (sections Stage budgets at the grade,
       Path classes and Early macro clock). Every class is listed with its
       expected slack and T1's placed figure, the early macro clock stays
       at 50 ps, and both sides close by Vt, sizing and placement in the
       channels with the RTL unchanged. T1 missed by 56.2 ps (TNS -265 ps),
       at read port 2's operand flops and one macro read enable, and its
       write address came out at +17.4 ps.
     - Closed by S13 on R9: sign-off setup at SS is +30.2 ps in func and
       capture and +634.9 ps in shift (run record of S13).
   * - G3
     - ECO 1 added six flops on ``clk`` and two on ``pclk``. A spare flop
       on the ``clk`` tree cannot become a ``pclk`` flop by a metal change,
       so spares of one clock would not have carried ECO 1's fix.
     - medium
     - Answered in the specification (section Spare cells) and by the
       flow's spare stage. Each quarter of the core has a ``clk`` cluster
       with the set that ECO 1 needed on ``clk`` plus a NAND2 and a NOR2,
       and a ``pclk`` cluster by the APB registers holds two spare flops
       with eight gates and a buffer. The specification's table leaves the
       ``pclk`` gates out (V7).
     - Closed by ``make sg900-spare-map`` on R9 (run record of the grade's
       layouts). All 37 of ECO 1's cells find a free spare of their
       function and clock, 8 of them in the ``pclk`` cluster with both
       ``pclk`` flops, at a median of 20.5 um and at most 76.0 um.
   * - G4
     - The grade keeps release 1.0's outline but adds ECO 1's logic, the
       spare cells and sizing for the shorter period. Its starting
       utilization can rise above 54%, and the floorplan check would then
       fail or be loosened without record.
     - medium
     - Answered in the specification (section Utilization). The outline
       stays release 1.0's, the same floorplan check measures the grade's
       figure, the README gives it beside 54% and lists any excess with
       its causes, and the check is not changed. T1, without spares,
       measured 53.9% (54.6% with taps) and 56.7% once placed.
     - Closed. The floorplan check on R9 with its spares passed in S13 at
       54.0% starting utilization (54.7% with taps), and the README's
       target table for the grade gives that figure beside 54% with no
       excess to list.
   * - G5
     - The sticky-bit clear crossed on a bound of 1,250 ps, longer than a
       ``clk`` period at the grade. The first synchronizer flop could then
       miss two edges, and the clear act in the fifth ``clk`` cycle after
       P instead of the third or fourth that the interface specification
       states.
     - medium
     - Answered. The grade's crossing constraints bound every crossing
       between ``clk`` and ``pclk``, and the reset and BIST start inputs,
       by 1,111 ps, and the interface specification states that bound and
       the clear's cycles at the grade. Its wording faults are in V11.
     - Closed by S13 on R9. The crossings check passed 13 of 13 items, and
       in func and capture at SS every path under a 1,111 ps bound meets
       it, by +634.9 ps at least from ``test_bist_start``, +854.6 ps
       between the clocks and +996.0 ps on the clear requests.
   * - V1
     - Flops in SLVT. The plan keeps flops and the clock tree in LVT, and
       the specification (section Threshold voltages) names only the clock
       tree. Setup repair may take scan flops to SLVT, because the flow's
       barred list holds the RVT scan flops but none in SLVT. In T2, 65
       scan flops are SLVT, among them issue capture (``u_issue.slot``,
       ``u_issue.rrb``), ``u_lrb.newest``, the pending table's arrived
       targets, stage M registers and the output flop of the core reset
       synchronizer. A faster clock-to-output at FF takes hold margin from
       the input-port and scan-link paths, the two largest hold classes of
       R8, and flops are the cells whose leakage grows most.
     - medium
     - A specification fix that states whether flops may take SLVT. If
       they may, the text says so and names the hold repair at FF that
       covers them (T2 met hold at +10.0 ps in the flow). If they may not,
       the flow's barred list must also hold the SLVT scan flops, which is
       a change to the flow settings.
     - Closed. R9 has 67 SLVT scan flops (run record of the grade's
       layouts), and S13's hold at FF is +9.9 ps in every mode.
   * - V2
     - Where SLVT goes. The specification says that SLVT goes only on paths
       that miss, that the classes which may take it are those that miss at
       placement (stage M and the macro inputs in T1), and that it is
       barred from every command but setup repair. The flow allows it in
       six repairs: three at placement, one after clock tree synthesis, one
       at global route and one on the routed wires, which also repairs hold
       with SLVT allowed. Each repair works on what misses at its own step,
       and after clock tree synthesis (-33.4 ps, TNS -1,599 ps) and global
       route (-85.5 ps) many classes miss for a while. In T2, 2,426 of
       43,797 cells (5.5%) are SLVT: 1,214 synthesized gates, 967 repair
       buffers, 159 remapped gates, 21 input-port buffers (L2 targets among
       them) and the 65 flops of V1.
     - medium
     - A specification wording fix that names the repairs that may use
       SLVT, says that a class which misses at any of them can take it, and
       gives T2's share.
     - Closed. The text fix is in the specification (section Threshold
       voltages), and the SLVT share check of S13 gave 4.5% of R9's logic
       cells.
   * - V3
     - Idle power at SS. The requirement states its targets at SS, but the
       specification judges the idle limit at TT only, as release 1.0's
       power figures are taken, and on that basis allows the full 25% of
       SLVT. Scaled to 0.63 V by the square of the voltage and to 900 MHz,
       R8's standard cells draw about 12.6 mW at full load and 1.3 mW idle.
       With T1's leakage at SS from the specification's own table, the
       idle ratio is about 11.8% before SLVT and reaches 15% at about 11%
       SLVT by the bound and 15% by the spread, and 17% to 19% at 25%.
       The table's shares are also of T1's 37,446 synthesized cells, while
       the limit counts the layout's cells (43,797 in T2), so 25% of the
       layout costs about 17% more than its last row. These figures are
       estimates.
     - medium
     - A specification fix that gives the SS estimate beside TT, states at
       which corner the power limits are judged and why, and caps SLVT if
       the idle limit is to hold at SS. The shares are taken of the
       layout's cells.
     - Closed by S13 with the power ratios run again after commit 47c6ffb:
       49.97 mW at full load, idle 11.0% and partial load 57.2% at TT.
       ``make sg900-leakage`` gave R9 0.059 mW at TT and 0.480 mW at SS
       (run record of the grade's layouts). The idle ratio at SS remains
       the specification's estimate, since sign-off measures power at TT.
   * - V4
     - The plan runs the grid estimate on the grade's first layout with
       2.82 mW macros, before the levers of G1 are weighed. The
       specification does not mention it. ``make grid-estimate`` takes
       2.5 mW a macro unless it is told otherwise, and the grade's make
       file passes no figure, so at the grade it would count the macros
       11% low. It also needs a routed database and an instance power
       report, not a placement.
     - medium
     - A specification fix (the estimate at the grade, its power and
       offsets), and a flow setting that passes the grade's macro power to
       the estimate.
     - Closed by ``make sg900-grid-estimate`` on R9 with 2.82 mW macros
       (commit 00fdab1, run record of S13): 0.92% at the planned placement
       and 2.71% at the worst, VSS on a single pad at (38.2, 34.3).
   * - V5
     - The use of a spare by a metal fix is not stated. The tie nets
       (``spare_*_low``) are marked dont_touch, which the fix must lift
       before it moves an input off the tie. A spare flop that is to be
       scanned needs SE moved from the tie to ``scan_en`` and SI and the
       output linked into a chain of its own clock, which lengthens that
       chain and changes the tester's patterns. The specification names
       only the chain. The clusters hold no clock gate, so a register made
       from a spare clocks in every cycle, with a feedback mux built from
       the spare gates. The spare flops are LVT and the gates RVT, so a fix on a path
       that closed with SLVT cannot match its speed.
     - medium
     - A specification fix: a short paragraph on how a fix takes a spare
       (the tie net's dont_touch, SE and chain links, ungated registers,
       the spares' Vt).
     - Closed. The text fix is in the specification (section Spare cells),
       and ECO 1's fix maps onto R9's spares (run record of the grade's
       layouts).
   * - V6
     - Checks of the spares. The specification says that equivalence and
       the logic checks see the spare flops as registers with constant
       inputs and no loads, and that the grade's sign-off configuration
       lists them wherever a check needs it. The configuration lists no
       entry, because no logic check has run on a layout of the grade with
       spares, and no such layout exists. How equivalence, the structure
       checks, the scan items and the frozen check of a later ECO treat 26
       extra registers and about 140 unloaded gates and buffers has not
       been seen.
     - medium
     - A specification wording fix: the treatment is open until the
       grade's first sign-off on a layout with spares, and each entry that
       the configuration then needs is listed with its reason.
     - Closed by S13 on R9 with its 197 spares. Equivalence, the RTL
       check, structure and crossings passed with no entry for the spares,
       and the scan flush found the 26 spare flops off the chains. The
       frozen check of a later metal ECO has not been seen, since no ECO
       has been made on R9.
   * - V7
     - The spare table differs from the spare stage. The ``pclk`` cluster
       holds 2 flops, 2 INV, 2 AND4, an OR2, an AO221, a NAND2, a NOR2 and
       a BUFx2, but the table gives it only "at least 2" flops. Each row of
       a cluster also holds its own tie cell, which the table leaves out.
       The clusters come to 167 cells (4 x 39 + 11) plus the ties, against
       "about 160" in the section Utilization.
     - low
     - A specification fix: the table as the flow builds it, with exact
       counts, tie cells and threshold voltages.
     - Closed. The specification's table (section Spare cells) matches the
       spare stage's summary on R9 (197 cells: 26 flops, 124 gates, 17
       buffers and 30 ties) and the spares' types and threshold voltages
       in R9's final DEF (run record of S13).
   * - V8
     - Reach of the spares. The four ``clk`` clusters sit in the corners of
       the core, at y = 5 to 8 um and 170 to 176 um, and the ``pclk``
       cluster on the south edge. Logic in the middle of the die, where the
       macro rows, the LRB and the operand logic lie, is about 90 um of
       wire or more from the nearest cluster. ECO 1's cells lay along the
       west channel up to the link and pending logic beside the first
       column of macros (run record of E1 and S11). An input that a fix
       newly reads needs a buffer beside its pin, and only the south edge
       has spare buffers.
     - low
     - A specification fix that gives the cluster sites and the longest
       reach, and says which fixes the clusters cannot serve in metal
       alone.
     - Closed by measurement, as a known limit. The text fix is in the
       specification (section Spare cells), and the spare map on R9 gives
       each cell's distance to its spare (median 20.5 um, largest
       76.0 um). F1 then laid ECO 1's change out in metal alone on the
       spares of T3 and missed setup at SS by 279 ps, so the clusters
       cannot serve that fix at 1,111 ps. The specification says so and
       where a cluster would have to stand, and the README lists it.
   * - V9
     - Power figures. The section gives the standard cells at full load as
       about 16 mW and the block as about 50 mW, while the IR estimate and
       the section Threshold voltages use 15.53 mW and about 49.4 mW. It
       gives no figure at the grade for partial load (about 57% by the same
       scaling, 10.5 mW of cells and 17.6 mW of macros by duty against
       49.4 mW), for the gating share with 26 ungated spare flops (about
       98.0%), or for the spare flops' clock power at idle. The sign-off
       power check of T2 (a trial run with no record) read 50.1 mW, which
       would put the worst bump placement at about 2.36%.
     - low
     - A specification fix: one set of figures with their derivation, and
       the partial-load and gating estimates.
     - Closed by S13. The text fix is in the specification (section Power
       and IR at the grade). The power runs gave 49.97 mW at full load
       against the estimated 49.4 mW and partial load 57.2% against about
       57%, and the gating check 98.0% with the spares.
   * - V10
     - Port budgets. Keeping "their share of the ``clk`` period, rounded
       up" gives 500 ps for the results at 45%, not the 501 ps of the
       limits. 501 ps is 563/1,250 of 1,111 ps rounded up, and 723 ps comes
       from 813/1,250 in the same way.
     - low
     - A specification wording fix: the share is release 1.0's budget over
       1,250 ps.
     - Closed. The text fix is in the specification (section Level and
       clocks).
   * - V11
     - Sticky-bit clear. Four periods of 1,111 ps are 4.444 ns, so "no
       later than 4.44 ns after P" states a bound 4 ps short. The next
       paragraph of the interface specification still gives only the
       800 MHz margin (3.75 ns) and "the specified 800 and 100 MHz". At the
       grade the cleared bit reaches the ``pclk`` flops within 5 x 1.111 =
       5.56 ns of P, 4.44 ns before the edge that ends the access phase.
       The specification's section Sticky-bit clear counts from "the
       write's first ``pclk`` edge", while the interface specification and
       the RTL count from P, the edge that opens the access phase.
     - low
     - Wording fixes in the specification and the interface specification.
     - Closed. The text fixes are in the specification (section Sticky-bit
       clear) and the interface specification (section Clearing the sticky
       bits), and the crossing timing of G5 holds in S13.
   * - V12
     - The section says nothing of verification or hand-off at the grade.
       The bench runs with ``+period_ns=1.111`` but rounds the half period
       to 1 ps, so its ``clk`` runs at 1.112 ns. Two of its sixteen
       sign-off items fail at that clock (V16). The own checks at the grade
       (scan flush, four-state reset, BIST on the routed netlist from APB
       and from the test pins, power ratios, views, the abstract's pins
       against release 1.0's) and the grade's power and IR summary are not
       named, and the integration notes have no part for the grade.
     - low
     - A specification fix: a short verification part for the grade. The
       integration notes gain the grade's budgets, macro estimate, IR and
       spares with release 2.0.
     - Closed by S13, the grade's sign-off with its own checks, and its
       run record. The specification's section Verification at the grade
       is the text fix. One own self-test, that of the standalone
       constraints check, still fails on the grade and is listed in that
       record.
   * - V13
     - Wording. Four sentences state as done what has not been done: the
       sign-off configuration "lists them", the grade's run record "maps
       ECO 1's fix", the spares' clock power "shows in the grade's power
       figures", and the grade's utilization "stands in the README". The
       first sentence of Stage budgets at the grade has no verb, and "at
       least two" spare ``pclk`` flops are exactly two in the flow.
     - low
     - A specification wording fix.
     - Closed. The text fixes are in the specification (sections Stage
       budgets at the grade, Spare cells and Utilization).
   * - V14
     - Operand fields in a core reset. The interface specification
       (section From presentation to operands) says that every
       ``opd_s{s}_*`` output holds its last value while its valid is low.
       The gates of the operand and slot-field registers of stages M and O
       include the reset (``rst | read``, ``rst | m_read``,
       ``rst | r_valid``, ``rst | m_valid``), so in a core reset they load
       in every cycle with the valids low, from m3 at the earliest, and keep
       the last value after the release. In both rotation traces of the
       record of the bench failures the port model differed from the block
       from m4 on in these fields only. The bench does not compare them across a core
       reset and no replay case resets mid-run, so nothing checked this
       before.
     - low
     - The RTL is frozen, so the interface specification takes what the
       RTL does: the fields other than the valids can change from m3 of a
       core reset to line 2 of its release and then hold. The port model
       (Reference models, section Port model) masks them from m3 until the
       slot's next valid group, and a check compares it with the RTL across
       core resets in mid-traffic.
     - Closed by ``make model-reset-check`` (Reference models, section
       Resets in mid-run). The port model masks every ``opd_s{s}_*``
       field but the valid from m3 of a core reset until the slot drives a
       valid group again, and treats every register but f0 and f1 as
       unwritten after a core reset. On seeds 1 to 3 (36 core resets in
       mid-traffic, 27 with a load pending, 13 with LRB entries) the RTL
       of ``rtl/`` and ECO 1's sources matched the model under its mask in
       every cycle, and the fields changed only from m3 to line 2. The
       check's self-test fails the port model as it stood before, and the
       directed cases regenerate byte for byte.
   * - V15
     - First sample of the APB BIST request. The interface specification
       (section Memory BIST) states the line of the first sample after a
       core reset only for ``test_bist_start``, and for the APB request
       speaks of "its first rising edge after the core leaves reset". The
       request's synchronizer is held clear through line 1 and first
       samples the request at the end of line 2, and the start is armed
       only if that sample is low. A request that rises in line 2, after
       the release, therefore ends as aborted, as in the resets run at
       1.25 ns, and one that rises in line 3 or later starts a run, as at
       1.112 ns.
     - low
     - An interface specification wording fix in section Memory BIST,
       with the rule already given for the test pins.
     - Closed. The text fix is in the interface specification (section
       Memory BIST). The resets run shows both outcomes, aborted at 1.25 ns
       and a run at 1.112 ns (record of the bench failures).
   * - V16
     - Bench failures at 1.111 ns. The locked bench fails two of its
       sixteen sign-off items, rotation and resets, both on its own
       expectations, and in both the block does what the specifications
       require. The issue-distance check also judges the group taken in m0
       of a core reset after a replayed case or in mid-traffic, although
       groups presented while ``rst_n`` is low come from no dispatch stage.
       That failure follows the random sequence, not the clock, and also
       hits 9 of 200 seeds at 1.25 ns, so release 1.1's bench passes at its
       default seed by chance. The resets step with a core reset inside the
       BIST handshake expects the request to end as aborted, which needs
       8T + d > 10 ns (T the period, d the time from the write's access
       phase to the next ``clk`` edge) and never holds at T = 1.111 ns or
       below. At the
       bench's 1.112 ns, 35 of 40 seeds start a run as specified and fail.
     - high
     - The RTL is frozen and the bench locked. The grade's bench item goes
       on the grade's pending list with both causes and the record's
       figures, the README says that the grade is not signed off while it
       stands, and the verification part of the grade (V12) names it. The
       latent fault of the rotation check at 1.25 ns is listed with it.
     - Closed by S16, the grade's sign-off on R10 with bench correction 1
       (rows C1 and C2 of section Release 2.0): bench 16 of 16, gate-level
       simulation 24 of 24, coverage and mutants passed, and the grade's
       pending rows are gone. S13 had failed exactly these two runs in its
       bench, gate-level simulation, coverage and mutation checks. The
       latent fault at 1.25 ns stays in the README for the bench that
       signed off releases 1.0 and 1.1.

Release 2.0
===========

The plan of release 2.0, the bench correction and the spares on a grid
(plan section 12), was reviewed before any work on it, and that review
found N1 to N5. The bench patch was then reviewed apart from its writing,
against the interface specification (sections Resets and Memory BIST) and
the record of the grade's bench failures. The review read the patch, built
the corrected bench six times in a scratch folder (on release 1.1's RTL,
with probes, counters and two controls), and ran the record's failing
seeds, 62 runs with counters of the exempted reads, 100 runs of the resets
run (35 periods from 1.0 to 1.3 ns, six periods over seeds 1 to 5, and
1.111 ns over seeds 6 to 40), and the faulty copies at three more periods.
Its findings are R1 to R12, and C1 and C2 are the two corrections
themselves, each with its reason. The review did not run the seed sweeps
of 1 to 200, release 1.0's sources or any netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Finding
     - Severity
     - Disposition
     - Closed by
   * - C1
     - Correction 1 of the bench. The issue-distance check of the bench's
       own stimulus also judged the groups presented while ``rst_n`` is
       low, which come from no dispatch stage. The block takes the groups
       of m0 and m1 (interface specification, section Resets), and the one
       of m0 could read a producer that a replayed case or the flushed
       pipes had left open. Rotation, hazards, loads and lrb failed at some
       seeds at every period, 9 of 200 rotation seeds at 1.25 ns.
     - high
     - Each group is marked when the model takes it with the level of
       ``rst_n`` in the cycle it was presented, the mark travels with the
       group to the check, and only marked groups are judged. The outputs
       of unmarked groups are still compared with the model.
     - Closed by the sweeps of the bench correction's record (4,800 of
       4,800 runs on release 1.1's sources at 1.25 and 1.111 ns, seeds 1
       to 200, every seed that failed before included), the faulty copies
       ``n3_late_result`` and ``n3_late_result_reset`` (``make
       bench1-selftest``), and S16's bench, 16 of 16.
   * - C2
     - Correction 2 of the bench. The step "core reset inside the
       handshake" expected an aborted start, which needs 8T + d > 10 ns
       and never holds at T = 1.111 ns (design review V16).
     - high
     - Two steps. In each the release of ``rst_n`` is timed from the
       write's access phase so that the request rises in the middle of
       line 2 (the start ends as aborted) or of line 3 (a normal run
       starts and completes), at any period (interface specification,
       section Memory BIST).
     - Closed by the resets run at 1.0 to 1.3 ns (560 of 560 with
       rotation, seeds 1 to 40, and the 4,800 above), the faulty copies
       ``n4_sample_line1``, ``n4_sample_line3`` and
       ``n4_start_when_high``, and S16's bench.
   * - N1
     - The draft put spare clusters in the pin channels between facing
       macros, which the spare stage bars and R9's operand paths need.
     - medium
     - The pin-channel keep-out stays. The grid covers the west and east
       columns, the bands around the macro rows, and the west column
       within 15 um of the link and pending logic, on the least dense
       rows of a trial placement.
     - Closed by R10. The spare stage placed 24 clusters, none in a pin
       channel or halo. The distance report puts the pending and link
       logic within 14.8 um and every placed cell within 38.3 um of a full
       cluster. R10's classes against R9's are in R10's record.
   * - N2
     - The corrected bench cannot pass every run on release 1.0's sources,
       since ECO 1's bench patch tests the clear that 1.0 lacks.
     - medium
     - On 1.0's sources, the runs that ECO 1's patches leave unchanged,
       which are the ten other than apb and resets.
     - Closed by ``make bench1-sweep BENCH1_SWEEP_SOURCES=1.0``: 2,000 of
       2,000 runs at 1.25 ns over seeds 1 to 200.
   * - N3
     - A faulty RTL copy with the stall released a cycle early is caught by
       the output compare at once, and so cannot show that the corrected
       distance check works.
     - medium
     - The faulty copies are of the bench: FMA results a cycle later than
       the distance rule assumes, once in traffic and once on the last
       group presented before ``rst_n`` falls.
     - Closed by ``make bench1-selftest``. ``n3_late_result`` fails in the
       workload run and ``n3_late_result_reset`` on group 25, the last
       presented before ``rst_n`` falls, at 1.25 and 1.111 ns. Two controls
       built for the record pass that sequence with the pipes on time, and
       with the exemption taken from ``rst_n`` at check time.
   * - N4
     - Event-ordered steps never put the request on line 2 or 3, so a
       synchronizer that samples first at the end of line 1 or 3 passes.
     - medium
     - The release of ``rst_n`` is timed so that the request rises mid
       line 2 and mid line 3 at every period, and RTL copies with the
       first sample at the end of line 1 and of line 3 must fail.
     - Closed by the resets run at every period of the sweeps, each NOTE
       line reading half a period into the line, and by the three ``n4``
       copies, each failing a new step at 1.25 and 1.111 ns (and at 1.0,
       1.2 and 1.3 ns in the review).
   * - N5
     - About 20 sites of ECO 1's set make about 800 cells and 75 um2, not
       the 450 cells and 50 um2 first stated.
     - low
     - Clusters sized from the grid, at least two adjacent ``clk`` flops
       each.
     - Closed by R10 and F2. The band rule gave 23 ``clk`` sites, 887
       cells and 86.4 um2, and the floorplan check reads 54.4% (0.40
       points over 54%, all of it spares) within its one point. F2 made
       ECO 1 in metal on the grid and met setup at SS and hold at FF in
       every mode (record T4 and F2).
   * - R1
     - Does the mark exempt exactly the groups presented while ``rst_n``
       is low? The mark is set in the cycle the group is presented, where
       the bench sees the level that the block samples, and is judged when
       the group leaves the read stage. In 62 runs with counters every one
       of 23 exempted reads was a group of m0 leaving in m1.
     - none
     - No change.
     - Closed by the review's counter runs and the sweeps.
   * - R2
     - Can the exemption hide a real fault of the dispatch stage? The last
       group before ``rst_n`` falls is judged (``n3_late_result_reset``).
       A mutant of the bench that judges ``rst_n`` at check time hides that
       failure, so the self-test pins the boundary. The first group after
       the release is judged, and the model's reset leaves no record open
       for it.
     - none
     - No change.
     - Closed by ``make bench1-selftest`` and the review's mutant of the
       bench.
   * - R3
     - The exemption follows ``rst_n``, not the group's source. The last
       group of a replayed case is presented with ``rst_n`` high and is
       judged as in the locked bench.
     - low
     - Accepted. Each case is deterministic and none gave a hit over the
       sweeps.
     - Closed by the sweeps of the record, 4,800 of 4,800.
   * - R4
     - Does the request rise mid line 2 and mid line 3 at every period?
       The arithmetic holds, and ``rst_n`` stays low for at least three
       cycles up to about 1.33 ns. In 100 review runs at 35 periods from
       1.0 to 1.3 ns, every NOTE line read half a period into the line,
       and a trace at six periods showed the first sample high first at
       the end of line 2 or 3.
     - none
     - No change.
     - Closed by the review's runs and the sweeps.
   * - R5
     - Do the outcomes match section Memory BIST? Line 2 expects done and
       aborted with no drain from line 3, and line 3 a drain and a passing
       run.
     - none
     - No change.
     - Closed by the review's reading and the sweeps.
   * - R6
     - Two sentences of section Memory BIST are not checked by the new
       steps: done and aborted are held until software clears the
       request, and the core then drops done.
     - low
     - Accepted for this bench. The bist_apb run covers the core's drop
       of done: after the request is cleared and set again, the status
       reads busy alone and the new run then reaches done, which needs the
       core's done level to fall and rise again. BIST_STATUS itself keeps
       done and aborted until the request's next rising edge (interface
       specification, section APB registers), so a second read before the
       clear would only show the register holding. No step reads the
       aborted level of the core a second time before the clear, and that
       is left for a later correction.
     - Open, listed in the README.
   * - R7
     - Does stretching ``pclk`` break a rule of APB or of the resets? Only
       high phases grow, lows stay 5 ns, rising edges return to the old
       grid, ``presetn`` is untouched and accesses stay zero-wait. The
       locked bench already stretches ``pclk`` in bist_apb.
     - none
     - No change.
     - Closed by the review's trace.
   * - R8
     - Two comments of the patch are inaccurate: which high phase of
       ``pclk`` is stretched after E3, and why ``time_ps`` reads
       ``$realtime`` through a variable (the simulator truncates it to
       whole ns only when it is multiplied).
     - low
     - Comment fixes in the patch, with no change of function.
     - Closed by the comment fix after S16 (bench correction record).
   * - R9
     - Does the patch change anything else? Applied by hand it gives the
       corrected copy exactly, and its diff holds only the mark, the gated
       check, ``time_ps``, the new step task and its two calls.
     - none
     - No change.
     - Closed by the review's diff.
   * - R10
     - After the aborted start the request stays high for about 100 ns of
       strict compare, against about 120 cycles in the old step.
     - low
     - Accepted. The step "core reset while a BIST runs" still holds the
       request high for 300 cycles of strict compare.
     - Closed by the review's reading of the resets run.
   * - R11
     - Do the faulty copies show each corrected check failing? All five
       fail with the expected first failure at 1.25 and 1.111 ns, the
       ``n4`` copies also at 1.0, 1.2 and 1.3 ns.
     - none
     - No change.
     - Closed by ``make bench1-selftest``.
   * - R12
     - The copy of the bench in the build folder still held the six
       pending rows that the grade no longer has.
     - low
     - None needed. The sign-off command reads the project's own pending
       list, not the copy's, and the copy is made afresh from ECO 1's.
     - Closed by S16, whose verdict lists no pending item.

Functional ECO 2
================

Three faults were found in releases 1.1 and 2.0 after their hand-off, A1 to
A3 below. ECO 2 mends them (specification, section Functional ECO 2). The
patched RTL, its constraints and its bench run were then reviewed apart
from their writing, against the interface specification (sections Resets,
Memory BIST, APB registers and Collisions). The review read the patched
copy, built its own harness of the reset synchronizers, the APB block, the
BIST controller and a behavioural macro array, and ran a random stress of
core and APB resets, request toggles, test-pin runs and fault masks around
the run's end (60 seeds of 300 runs on ECO 2, 20 seeds on release 1.1), a
four-state run of that harness, the project's four-state check on the ECO
layout's netlist, and mutant builds of the bench. Its findings are P1 to
P6. It ran no sign-off, layout or scan flush.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A failing BIST from APB (one macro with bit 13 of word 37 stuck at
       one), the request held high, and ``rst_n`` low from 3 to 20 ``clk``
       cycles after the run's end at 1.25 ns. BIST_STATUS read 0x0000_0002
       (done, no fail, not aborted) and BIST_FAIL 0x000 about 34 cycles
       after the run. The ``pclk`` side takes the result without a
       synchronizer when the synchronized done rises, and the core cleared
       the result in its reset while done was already crossing.
     - high
     - The core's copy of the result for APB (``u_bist.fail_bits``,
       ``u_bist.refused``) holds through a core reset instead of clearing.
     - the ECO's bench run ``bist_reset_result`` (``make eco2-test``), which
       resets the core at every cycle from the run's end to 40 cycles after
       it, in two read phases, after a failing and after a refused run, at
       1.25 and 1.111 ns; its self-test sees it fail on release 1.1's RTL
       (``make eco2-test-selftest``)
   * - A2
     - The BIST controller reads ``run_fail`` and ``run_refused`` before
       their declarations. IEEE 1800 requires a declaration before use, and
       slang and Icarus Verilog stop on the module.
     - medium
     - The declarations move above their first use, with no change of
       function.
     - ``make rtl-strict`` in CI on ECO 2's RTL, and its self-test, which
       sees the frozen RTL fail for this reason
   * - A3
     - The hold false paths from ``rst_n`` and ``presetn`` applied in shift
       and capture as well, where the first flops of the reset synchronizers
       are scan flops and the tester drives the pins like any other pattern
       input. No run checked hold from them in those modes. On E1, hold from
       ``rst_n`` into ``u_reset_sync`` was -10.9 ps at FF in both.
     - medium
     - ECO 2's constraints scope those exceptions to func mode and give the
       pins the budgets of the scan inputs of their clocks in shift and
       capture. The ECO's repair buffered both paths.
     - the sign-off timing in capture mode, whose hold report at FF lists
       the paths from ``rst_n`` and ``presetn`` (S19, S20)
   * - P1
     - Mutant 12 of the sign-off's draw (``u_apb.done_prev`` inverted, so
       BIST_STATUS takes done one ``pclk`` edge late and takes the result
       again on every edge while the synchronized done is high) survives on
       ECO 2. On release 1.1 the bench caught it only through A1's fault.
     - medium
     - The interface specification gives the edge at which BIST_STATUS
       first shows done, and a new step of the ECO's ``bist_apb`` run reads
       BIST_STATUS at the edges around it. The mutant shows done one edge
       late and fails there. A result that the mutant loses when a core
       reset cuts a one-edge done short is not checked.
     - the ``bist_apb`` run of the ECO's bench (sign-off bench item); the
       faulty copy ``eco/eco2/faults/mutant12_done_prev.patch`` must fail
       it at 1.25 and 1.111 ns (``make eco2-test-selftest``)
   * - P2
     - ``bist_reset_result`` only ran failing runs. With only ``refused``
       put back under the core reset, a refused run followed by a core
       reset about 10 cycles after it read as done with neither refused nor
       aborted, and the run passed.
     - medium
     - ``bist_reset_result`` also runs a refused BIST (a load pending at
       the drain) with the core reset at every cycle from its end to 40
       cycles after it, and fails on done without refused or aborted.
     - ``make eco2-test``; the faulty copy
       ``eco/eco2/faults/refused_core_reset.patch`` and release 1.1's RTL
       must fail it at 1.25 and 1.111 ns (``make eco2-test-selftest``)
   * - P3
     - The crossing reason said the result bits are stable two cycles
       before done rises. When APB joins a run from the test pins in its
       last two cycles, its copy loads at the edge at which done rises.
       ``pclk`` still samples it two of its own edges later, far beyond the
       crossing bound.
     - low
     - The reason, the constraints' comment and the interface specification
       say that the copy loads no later than the edge at which done rises.
     - the crossings check of S19 and S20
   * - P4
     - Sentences of the interface specification that the mend made false:
       the Resets table said the core's BIST is cleared, and the abort
       paragraph that the result can only have reached BIST_STATUS before
       the reset.
     - low
     - Restated for release 1.2: done clears, the result that APB reads is
       kept, and a result whose done was crossing can arrive after the
       reset began.
     - this review
   * - P5
     - The ``!rst`` term in the new load condition of the result copy has no
       effect at the ports: after a core reset only a new start that APB
       takes part in raises done, and it loads the copy first.
     - low
     - Kept. It makes the copy's D input ``rst ? Q : D`` of release 1.1,
       which is the patch that the grade's layout takes gate for gate. A
       mutant of the term would be equivalent at the ports, and is listed
       if a draw picks it.
     - none
   * - P6
     - With the reset pins timed as pattern inputs in shift and capture,
       the configurations' crossing entry that named them as other signals
       in those modes kept the check from verifying them.
     - low
     - The entry is gone from ECO 2's configurations, so the crossings
       check takes the pins as synchronous inputs in the test modes.
     - a crossings run without the entry (12 of 12 items), and S19, S20

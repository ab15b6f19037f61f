=========================
vireo-fprf design review
=========================

The plan was reviewed against the requirements before any design work. Each
finding below comes with a concrete case that breaks the plan as it then
stood. Findings are grouped by kind: ordinary operation (O), limits, errors
and mode changes (L), and budgets (B). Every fix is now part of the
specification. The last column names the bench run, model or sign-off check
that exercises the case. Whether it passes is recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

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
     - lrb run (two frees in one cycle, single halves), credit-link Murphi
       model
   * - O2
     - One pipe writes ``res_w0`` every cycle while LOADPAIRs arrive. Even
       halves may drain only through port 0, which is never free, so the
       LRB fills with even halves, credits stop and port 1 stands idle.
     - medium
     - A free port drains the oldest half of either kind, its own first.
     - loads run with one pipe issuing
   * - O3
     - The issue capture flops are gated by the late valids. After a STORE
       is taken, a cycle with nothing presented leaves the slot valids set
       and the STORE is issued twice.
     - medium
     - The two slot-valid flops of the read stage are not gated. The bench
       checks that valid operand groups equal groups taken.
     - idle and random runs
   * - O4
     - A LOAD to f40 is outstanding for 30 cycles. An FMA that writes f40
       and reads nothing pending waits 30 cycles in the read stage, beyond
       the five-cycle bound unless the wait counts as a stall.
     - medium
     - No change to the function. The target wait is a write-after-write
       stall, as in the ancestor's scoreboard, shown on ``iss_stall`` and
       left out of the latency.
     - hazards run
   * - L1
     - ``rst_n`` alone is asserted with a load in flight. The pending table
       and LRB sit behind gates whose enables are themselves reset to 0, so
       the synchronous reset never reaches them. f40 stays pending, or a
       stale entry drains after reset and returns an extra credit.
     - high
     - Every gate enable includes its domain's synchronized reset, and
       ``rst_n`` is held for at least three cycles.
     - resets run (core reset with a load in flight, then that register
       read and the LRB filled)
   * - L2
     - The exponent override is set in mid-traffic. The per-register gates
       are the only write control, so all 126 registers load port 0's data
       in the next cycle. The tables and operand registers fail the same
       way.
     - high
     - Two levels of gating. Fine gates carry the write enables and are
       never forced, and the overrides force only coarse gates.
     - random run, toggling every override bit in mid-traffic
   * - L3
     - A BIST request arrives in a cycle in which the block looks empty. A
       STORE and a result taken in that cycle then meet a BIST that owns the
       macro ports, so the STORE reads a BIST address and the result
       overwrites a BIST write.
     - high
     - The request raises ``iss_stall`` and drains the read stage, the skid
       register, stages M and O and the write stage, then starts or
       reports refused.
     - bist_apb run (a STORE and a result in the request cycle, the request
       swept over every clk phase of a pclk period)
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
     - lrb run (block reset alone, sender reset alone, skewed release),
       credit-link Murphi model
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
     - resets and bist_apb runs (core reset inside the handshake and in a
       run), a macro fault seen only by the last read
   * - B1
     - The macro's view adds 1.345 pJ on each edge of both clock pins
       (51.6 mW for twelve ungated macros) and 129 uW of leakage, and
       sign-off then adds the 2.5 mW estimate for each macro. Full load
       reads about 110 mW instead of 60, and partial load about 75%.
     - high
     - The flow and sign-off read a run-time copy of the view without its
       power tables, made by a committed script, so each macro counts once
       at the estimate.
     - power script on the workload, partial and idle runs, sign-off power
       check
   * - B2
     - At 3.3 W/mm2 the one ASAP7 result on record scales to about 2.7%
       drop for a mesh that ends under the bumps, against 2.4%. With the VSS
       bumps offset by 25 um one rail also got fewer bumps over a 96 um wide
       die.
     - high
     - M8 and M9 filled with wide interleaved straps, M7 straps, dense M5
       and M6, and M5 straps with via arrays onto each macro's M4 stripes.
       A bump map with equal counts for both rails, since replaced by R4.
     - sign-off IR check from the first placed and routed runs
   * - B3
     - ``iss_stall`` computed in the read stage passes about eleven gate
       levels and takes about 600 ps at SS against 585 ps.
     - medium
     - ``iss_stall`` comes from a flop, and a one-group skid register takes
       the group presented while the read stage is found blocked.
     - sign-off timing of ``iss_stall`` at SS from the first placed run,
       hazards run
   * - B4
     - An input register ahead of the LRB keeps each credit out for four
       cycles, so four entries give exactly one pair a cycle with nothing
       to spare.
     - medium
     - The LRB entry is written at the end of the arrival cycle under a gate
       enabled by the raw L2 valid, which shortens the loop to three cycles.
     - loads run with ``LRB_DEPTH`` at 4

The budget review also found that stage I, with the rotation add ahead of
the capture flops, met its 397 ps only in SLVT. Rename moved to the read
stage, which has a full cycle, and stage I now captures the group as
presented. The sign-off timing check at SS covers it.

Second review
=============

A second review of the plan found five more cases. Their fixes are part of
the specification and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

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
     - hazards run (consumer behind empty cycles while the producer waits),
       bubble-rule replay case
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
     - resets and lrb runs (core reset alone with a load in flight, then a
       new load to the same register), credit-link Murphi model
   * - R3
     - The L2 is reset alone while f40 is pending. Its return never comes,
       so f40 stays pending and every group that touches it waits forever.
     - high
     - While ``l2_link_up`` is low every pending bit is cleared and
       BIST_STATUS.load_lost is set if any was. LOAD groups wait for the
       link.
     - lrb run (sender reset alone with a load pending), apb run reading
       load_lost, link-down replay case
   * - R4
     - The plan put each rail on its own 50 um array, offset by 25 um, which
       doubles the bumps that the chip's single 50 um array gives the block.
       IR analysed on those feed points would read low.
     - medium
     - VDD and VSS alternate on one 50 um array, so bumps of one rail are
       about 71 um apart on the diagonal. The grid and the IR analysis use
       those feed points, and the 2.4% is split between the bump mesh and
       the lower grid.
     - sign-off IR check with the checkerboard feed points, from the first
       placed run
   * - R5
     - A scan pattern leaves a register pending, and a BIST started from the
       test pins is refused. ``test_bist_done`` rises with
       ``test_bist_fail`` low, which the tester reads as a pass.
     - high
     - A refused or aborted start from the test pins raises
       ``test_bist_done`` and ``test_bist_fail`` together. ``rst_n`` and
       ``presetn`` are required between the last scan pattern and a BIST.
     - bist_test run (a start with a pending bit set, a core reset inside a
       run)

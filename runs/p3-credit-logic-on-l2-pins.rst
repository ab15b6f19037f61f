P3: credit logic on the L2 pins
===============================

Placement of the RTL at commit b8571b3 (``LRB_DEPTH`` 8), from synthesis through
global placement and scan stitching, timed at SS in func mode with a trial
clock tree, 5% derates and the port budgets. Earlier trials on the first RTL
(P1, P2) had missed by 581 and 346 ps on the same kind of path.

================= ==========
figure            value
================= ==========
cells (no taps)   36,142
flops             5,360
die               91.53 x 183.06 um
utilization       54.2% at the floorplan, 57.6% placed
WNS / TNS at SS   -444.8 ps / -28.1 ns
================= ==========

The worst paths all started at the L2 pins, which arrive 625 ps into the
cycle. A newer half's target was compared with every waiting half, the
compare cancelled halves, the cancels freed entries, and the frees went
through the owed count into the credit flop, some 14 gates behind the pin::

  Startpoint: l2_h1_tgt[1] (input port clocked by clk)
  Endpoint: u_link.credit$_SDFF_PP0_
                        625.0  944.9 ^ input external delay
     27   21.9   82.9   75.8 1260.4 ^ rebuffer4286/Y (BUFx4_ASAP7_75t_L)
      1   18.3  150.0   87.9 1860.6 ^ _57465_/Y (OA21x2_ASAP7_75t_R)
                             1891.3   data arrival time
                             1446.6   data required time
                             -444.8   slack (VIOLATED)

The LRB entry clock gates took the raw L2 valid in their enable (-387 ps)
and the issue capture gate took the raw issue valids (-125 ps); both gates
see the clock about 130 ps before the flops behind them.

Fix, in the RTL: no raw issue or L2 valid reaches a clock-gate enable. The
read stage and the LRB entries load whenever they could take a group or a
transfer, the pin compares go straight into flops and act one cycle later,
and an entry freed by a newer half's cancel reaches the owed count from
registers, so its credit comes one cycle later. That gave P4.

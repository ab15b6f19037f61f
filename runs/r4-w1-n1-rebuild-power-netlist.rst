R4, W1 and N1: rebuild, power workloads and netlist checks
==========================================================

R4 is ``make layout`` of commit 317045b, the RTL and flow of R3, on a
replaced build machine with an empty ``build/``. It came out the same as R3
in every figure the flow prints: 47,358 cells, 59.2% utilization, setup
+31.6 ps at SS and hold +10.2 ps at FF on the flow's extraction, no overflow
and no router marker. The layout scripts therefore rebuild a layout from
committed files alone.

W1: power of the three workloads
--------------------------------

``make power-workloads power-duty power-ratios`` on R4. Each workload is one
run of the sign-off power and IR checks (``-D workload=...``), averaged over
the window of steady traffic that the bench prints (3,000 cycles for full
and partial load, 2,900 for idle). The macros' enable duty comes from a
probe on the same bench runs. Figures in mW at TT::

  workload        total   macro   clock  leakage   cells   duty  macro by duty  total by duty
  full load       44.21   30.12    2.52    0.026   14.09 100.0%          30.00          44.09
  partial load    39.60   30.05    1.99    0.027    9.55  50.4%          15.71          25.25
  idle            31.45   30.00    0.86    0.028    1.45   0.0%           1.20           2.65
  PASS idle 10.3% (limit 15%): standard-cell power, idle / full load
  PASS partial 57.3% (limit 60%): total with macros by duty, partial / full load

Both limits are met. The partial ratio is an estimate because the macros
are counted at the requirement's 2.5 and 0.1 mW, and it has 2.7 points of
margin. In the partial run bank 0 is written every cycle and all six of its
copies are enabled, bank 1 copies 0 to 2 are read in about 1.5% of cycles
for registers left there by the preload, and copies 3 to 5 of bank 1 stay
off.

Of the 1.45 mW of idle standard-cell power, 0.86 mW is the clock tree (0.26
mW in the six ungated macro clock leaf buffers, 0.57 mW in the other
buffers) and 0.56 mW is 589 flops that clock in every idle cycle: 436 in the
LRB (the lowest free entry's 164 data flops, the arrival compares, age order
and held valids) and 67 in the read stage. Leakage is 0.03 mW at TT. No
change was needed for the limit, so none was made.

N1: scan flush and four-state reset
-----------------------------------

``make scan-flush`` traced all 17 chains of R4's routed netlist (16 of 382
flops on ``clk``, 43 on ``pclk``) and shifted a marker and a pseudo-random
pattern through each: all passed, and each self-test (a cut link, a clock
gate with its test enable tied low) failed as intended.

``make four-state-reset`` failed its first version's run ``minimum``: both
resets from power-up at their minimum widths, ``rst_n`` released first.
``iss_stall`` was unknown in 332 of 338 checked cycles from 11.25 ns. The
core left reset at about 6 ns, while ``presetn`` acted only at the third
``pclk`` edge (25.4 ns), so the core's synchronizers carried the APB
registers' unknown BIST request and override bits in. A two-state run of the
same sequence from 12 random start states left ``iss_stall`` low and started
no BIST, because a start needs the request seen low first, but that is no
proof. The specification had no power-up order. It now requires ``rst_n``
to stay low until ``presetn`` has been low for three ``pclk`` cycles
(design review D4). The check now runs that order at the minimum widths,
and keeps the ``rst_n``-first run as a printed record outside its verdict.

Not run here: the whole sign-off on R4, which is the same layout as R3 (S3).

# vireo-fprf

vireo-fprf is the floating-point register file of one core of a 32-core
server processor: 128 registers of 82 bits with register rotation, six
operand reads and two register writes every cycle, operand bypass, paired
loads from the L2 over a credit link, and an issue stall while a source
waits on a load. Significands sit in twelve `fakeregfile_128x64` macros (six
read copies of two write banks), signs and exponents in flops. It is one
flat block in ASAP7 at 800 MHz (`clk`), with an APB port on its own 100 MHz
clock (`pclk`) for clock-gate overrides and a memory BIST, and full scan.
Functional ECO 2 mends three faults found after the hand-off of release 1.1:
a core reset just after a BIST run could make a failing or refused run read
as a pass, the BIST controller used two signals before declaring them, and
hold from the reset pins was not checked in the test modes. It is signed off
as release 1.2 on release 1.1's layout (run S19) and on the 900 MHz speed
grade's layout (run S20), both on the tree of commit `af91ac4`, and is not
yet released. The grade, the same function laid out again in the same
outline with a grid of spare cells for metal-only ECOs, is release 2.0,
signed off but not released either.

<img src="runs/layout.png" alt="routed layout" width="180">

The picture is drawn from the routed DEF of layout R8: the twelve macros in
dark blue in three rows of facing pairs (a light stripe marks each pin
edge), the standard-cell rows in cream shading to tan with cell density, and
the pins as ticks on the die edge by interface. Issue is orange (north),
operands red and results purple (east), the L2 link green (west), APB teal
and scan and test ochre (south), clocks and resets black. Routing and
supply are left out.

## Status

### Release 1.2, functional ECO 2 (signed off; release run open)

Release 1.2 is release 1.1 with functional ECO 2 (specification, section
Functional ECO 2; design review A1 to A3). The core's copy of the BIST
result for APB now holds through a core reset, so a done that is already
crossing to `pclk` when the reset comes shows with its own result; the
BIST controller declares two signals before using them; and the reset pins
are timed as pattern inputs, with hold checked, in shift and capture. The
RTL change and its bench run stand as patches in `eco/eco2/` that make
applies after ECO 1's to a copy of the sources, and the layout E2 is a
script on release 1.1's routed database E1 (`make eco2`): 15 gates in, 15
out, four repair and hold buffers, nothing moved (DEF SHA-256
`f852e5d24dcb`). ID still reads revision 0x02. S19 (`make eco2-signoff
SIGNOFF_FLAGS=--record` on commit `af91ac4`) gave SIGNOFF PASS for
`vireo_fprf_eco2`, 30 checks passed, and every own check on E2 passed
(`runs/e2-s19-s20-eco2.rst`). The grade takes the same change as E2G (see
below). Release 1.2 is not released: the release run of all five layouts
from one commit (`make signoff SIGNOFF_FLAGS=--release` on a fresh
checkout) has not been made.

Targets on E2, drawn with its added cells in `runs/eco2-layout.png`:

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, 800 MHz | 0 or better | +36.7 ps, as E1 | S19 |
| hold at FF, all modes, now with `rst_n` and `presetn` timed in shift and capture | 0 or better | +8.8 ps (`rst_n` into `u_reset_sync` in shift and capture; -10.9 ps on E1 before the ECO's repair) | S19 |
| a failing or refused BIST cut by a core reset at any cycle up to 40 after its end never reads as a pass, at 1.25 and 1.111 ns | passes; fails on release 1.1 | passes; release 1.1's RTL and a copy with only `refused` under the reset fail | `make eco2-test eco2-test-selftest` |
| every RTL file read by a strict SystemVerilog front end | 0 errors; frozen RTL fails | 0 errors; the frozen RTL fails for the declarations after use | `make rtl-strict rtl-strict-selftest` |
| operands, writes and load pairs per cycle x100; operand latency | 600, 200, 100; 5 at most | 600, 200, 100; 3 | S19 |
| static IR drop at the workload's power, bumps as planned | 2.4% | 0.63% (4.43 mV), worst rail | S19 |
| full-load power (macros at 2.5 mW each, an estimate) | none | 43.9 mW | S19 |
| idle and partial load against full load | 15%, 60% | 10.7%, 57.2% | S19 own checks |
| flops behind clock gates; SLVT share | 90%; 25% | 98.5%; 0% | S19 own checks |
| bench, coverage, mutants | all pass | 16 of 16; 100% lines and branches; 29 of 30 and 20 of 20 | S19 |
| scan shift through every chain; four-state reset; floorplan check | passes | all pass | S19 own checks |
| abstract pins equal release 1.0's | equal | 1,085 pins equal | S19 own checks |
| ECO: cells added, removed, moved, nets rerouted (own bounds) | 200, 220, 0, 220 | 19, 15, 0, 82 | S19 |
| ECO: E1's ports, pins, pin order, outline, placement and clock tree kept | frozen | kept, but for the 15 removed gates | S19 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, 4 not applicable | S19 |

### Speed grade 900 MHz (release 2.0, signed off; with ECO 2 as E2G; release run open)

The grade is release 1.1's RTL (revision 0x02) synthesized with release
1.0's script at 1.111 ns and laid out again in release 1.0's outline, pins
and pin order, with SLVT allowed only in the timing repairs and spare cells
for metal-only ECOs (specification, section Speed grade 900 MHz). Its
layout is R10, built by the flow of commit `a6610a1` (`make sg900`; final
DEF SHA-256 `622e17597539`, the same byte for byte from a fresh clone of
`d64a3dd`), with its views committed in `a894c6a`. R10 is
R9's flow with the spares on a grid of 24 clusters over the core in place
of R9's five corner clusters (specification, section Spare cells). S16
(`make sg900-signoff SIGNOFF_FLAGS=--record` on the tree of `a894c6a`)
gave SIGNOFF PASS for `vireo_fprf_sg900`, 29 checks passed in func, shift
and capture at SS, TT and FF, and every own check on R10 passed
(`runs/r10-s16-sg900.rst`). The grade's bench is release 1.1's with bench
correction 1, a patch in `eco/bench1/` that only the grade runs
(`runs/bench1-correction.rst`). It corrects the two faults of the locked
bench that kept R9 from sign-off in S13 to S15
(`runs/sg900-bench-failures.rst`).

R10 carries the three faults of ECO 2, and takes the same change as the
ECO layout E2G on its routed database (`make sg900-eco2`; DEF SHA-256
`d5f1a2139a73`). The grade's synthesis folds the BIST compare into each
result register's cone, so the patch puts `rst ? Q : D` in front of the 13
changed registers, 27 gates with one buffer of the reset, and the repair
adds three buffers; nothing is removed or moved, and the spares are not
used. S20 (`make sg900-eco2-signoff SIGNOFF_FLAGS=--record` on commit
`af91ac4`) gave SIGNOFF PASS for `vireo_fprf_sg900_eco2`, 30 checks
passed, with R10's figures: setup +40.0 ps at SS, hold +9.1 ps at FF
(the reset pins +13.9 and +14.9 ps in capture), 50.13 mW, IR drop 0.70%,
mutants 29 of 30 and 20 of 20. The own checks on E2G passed when run
again after three of them were mended for ECO layouts of the grade (the
floorplan check's chain trace, the feed-point check's header line and the
IR sweep's limits file; commit `687ce11`), the IR drop at R10's worst bump
placement at 2.339% of 2.4% (`runs/e2-s19-s20-eco2.rst`, drawn in
`runs/e2g-layout.png`). A release of the grade would take E2G, not R10.

The release run S17 (`make -j2 signoff SIGNOFF_FLAGS=--release` on a
fresh clone of `ca3867d` with an empty build folder) rebuilt R8, E1 and
R10 byte for byte and signed off R8 and E1 again under the release bars
with every own check, but the grade's sign-off found no corrected bench
copy: its make target did not build it (`runs/s17-release.rst`, design
review D6). Commit `8576c12` mends that target and changes nothing else.
S18 (`make sg900-signoff SIGNOFF_FLAGS=--release` on a fresh clone of
`8576c12` with an empty build folder) rebuilt R10 byte for byte and gave
SIGNOFF PASS for `vireo_fprf_sg900` under the release bars, 30 checks
passed and nothing open, and every own check that ran passed; the IR
sweep's last five placements, its table and the abstract's pin comparison
were cut by the session's stop (`runs/s18-sg900-release.rst`; S16 ran them
on the same DEF). Release 2.0 is therefore signed off from a
fresh checkout, but not released: the release run of R8, E1 and the grade
from one checkout of one commit has not passed yet, and the README names
no release commit until it has. Figures below are from S16 and S18, whose
sign-off figures are equal. R9 and its runs S13 to S15 stay in `runs/` as
the history of the grade.

ECO 1's own change, made in metal alone on the grid spares of T4 (release
1.0's RTL laid out like the grade), met setup at SS by 37.6 ps and hold at
FF by 7.5 ps in every mode with no cell added, moved or resized (F2,
`runs/f1-grid-metal-fix.rst`), where R9's corner clusters had missed by
279 ps (F1).

Targets on the grade's layout R10 (drawn with its SLVT cells and spares in
`runs/r10-layout.png`):

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, 900 MHz, 40 ps uncertainty, 5% OCV | 0 or better | +40.0 ps | S16, S18 |
| hold at FF, all modes, 8 ps uncertainty | 0 or better | +9.1 ps | S16, S18 |
| operands, writes and load pairs per cycle x100; operand latency | 600, 200, 100; 5 at most | 600, 200, 100; 3 | bench, S16, S18 |
| static IR drop at the workload's power, bumps as planned | 2.4% | 0.70% (4.87 mV), worst rail | S16, S18 |
| static IR drop at every placement of release 1.0's sweep (15) | 2.4% | all meet; worst 2.34% (VSS on a single pad, offset 38.2, 34.3 um) | S16 own checks |
| full-load power (workload at 1.111 ns, macros at 2.82 mW each, an estimate) | none | 50.13 mW, 34.07 mW of it macros | S16, S18 |
| idle standard-cell power against full load | 15% | 10.9% | S16, S18 own checks |
| one pipe, no loads, against full load (macros by duty, an estimate) | 60% | 57.2% | S16, S18 own checks |
| flops behind clock gates | 90% | 97.7% of 6,212 flops with the 48 spares | S16, S18 own checks |
| SLVT share of cells | 25% | 1.3% of 44,916 logic cells | S16, S18 own checks |
| outline as release 1.0's, starting utilization beside 54% | 18,470 to 18,490 um2 | 96.12 x 192.24 um; 54.4% with scan flops and spares (55.1% with taps), 0.40 points over 54%, all of it the spares (53.9% without them) | S16, S18 own checks |
| abstract pins equal release 1.0's | equal | 1,085 pins equal | S16 own checks |
| spare cells on a grid at about 30 um, pending and link logic within 15 um of a cluster | as specified | 24 clusters, 887 cells, 86.4 um2; every placed cell within 38.3 um of a full cluster, the pending and link logic within 14.8 um; ECO 1 maps onto them at a median of 11.4 um | R10 |
| ECO 1 in metal alone on the spares, setup at SS and hold at FF in every mode | 0 or better | +37.6 ps and +7.5 ps, nothing moved or added | F2 |
| cells (ceiling 100,000) | 100,000 | 37,446 synthesized, 44,916 after routing | S16, S18 |
| scan shift through every chain; four-state reset; BIST on the netlist with faulty macros | passes | all pass | S16, S18 own checks |
| bench, coverage, mutants | all pass; S11's figures | 16 of 16; 100% lines and branches; 29 of 30 and 20 of 20 (S16), 29 of 30 and 19 of 20 (S18: control mutant 101, a clock-gate enable held open, survived where S16's prover passed it as equivalent) | S16, S18 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable (S16); under the release bars from a fresh checkout, 30 passed, 4 not applicable (S18) | S16, S18 |

The testbench that signed off releases 1.0 and 1.1 has a latent fault. Its
issue-distance check also judged the random groups presented while `rst_n`
is low, so 9 of 200 seeds fail its rotation run at 1.25 ns on either
release's sources (34, 62, 69, 108, 110, 153, 172, 186 and 188), and the
default seed passes only by chance. The corrected bench passes every run
over seeds 1 to 200 at 1.25 and 1.111 ns on release 1.1's sources, and at
1.25 ns on release 1.0's sources every run that ECO 1 leaves unchanged
(`runs/bench1-correction.rst`). Releases 1.0 and 1.1 keep their bench and
their sign-off records.

### Releases 1.1 and 1.0

Release 1.1 is the layout of functional ECO 1 (E1) on release 1.0's
routed layout R8, built by commit `fcd68cf`, and the design is signed off
on it. The ECO lets software clear the sticky bits of BIST_STATUS (bits 9
and 10, write one to clear) and raises the revision in ID to 0x02
(interface specification, section Clearing the sticky bits). It is a script
on R8's routed database that adds 37 cells, removes 8, moves none and
reroutes 140 nets, with its own sign-off configuration, and the change
itself stands as patches in `eco/eco1/` that make applies to a copy of the
sources. S11 signed off E1 (SIGNOFF PASS, and every own check on the ECO
layout), and S12, `make signoff SIGNOFF_FLAGS=--release` on a fresh
checkout of `fcd68cf` with an empty build folder, rebuilt R8 and then E1
byte for byte, gave SIGNOFF PASS for both under the release bars with
nothing open, and every own check passed on both layouts ("signoff: the
command and every own check passed on both layouts", 99 minutes).

Releases 1.0 and 1.1 carry the three faults that ECO 2 mends (design
review A1 to A3), and their records below stand as they were made.

Release 1.0 is layout R8, built by commit `f50db8a`, and stays as it was:
`fcd68cf` still builds R8 byte for byte, with its committed views and
recorded figures. On a fresh checkout of `f50db8a` (run S10) the sign-off
command gave SIGNOFF PASS under the release bars with nothing open, and
every own check passed. The RTL of 1.0 is frozen at commit `8c05251` (see
the specification, section RTL freeze), and the outline with it. The
commits after `fcd68cf` add the speed grade. They change the stage scripts
and check scripts so that one flow serves both clocks, with release 1.0's
settings as the defaults. B1 built R8 and then E1 on a fresh clone of
commit `b666b21` and both final DEFs came out byte for byte (SHA-256
`e2f6b38cfc43` and `7f6090a25ad4`), and S15 rebuilt both byte for byte
from commit `8e76ca5` and signed them off again under the release bars
with nothing open, every own check passing. The flow of commit `e7a0c9e`,
with the spares on a grid and the grade's corrected bench, still builds R8
and E1 byte for byte (`make layout BUILD=build/r8_check` and then `make
eco1-layout` on it). `runs/` holds the
record of every run named below, and `doc/release.rst` describes both
hand-overs.

Targets on the layout of release 1.1 (E1, drawn with its added cells in
`runs/eco1-layout.png`):

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, 800 MHz, 40 ps uncertainty, 5% OCV | 0 or better | +36.7 ps | S11, S12 |
| hold at FF, all modes, 8 ps uncertainty | 0 or better | +9.7 ps | S11, S12 |
| operands per cycle x100 (workload run) | 600 | 600 | bench, S11 |
| register writes per cycle x100 (workload run) | 200 | 200 | bench, S11 |
| load pairs per cycle x100 (loads run) | 100 | 100 | bench, S11 |
| operand latency, cycles less stalls | 5 at most | 3 | bench, S11 |
| static IR drop at the workload's power, bumps as planned | 2.4% | 0.63% (4.4 mV), worst rail | S11, S12 |
| static IR drop at the worst bump placement (one rail on a single pad) | 2.4% | 2.07% (VSS), the worst two placements of R8 run again | E1 offsets |
| full-load power (workload run, macros at 2.5 mW each, an estimate) | none | 43.9 mW, 30.1 mW of it macros | S11, S12 |
| idle standard-cell power against full load | 15% | 10.7% | S11, S12 |
| one pipe, no loads, against full load (macros by duty, an estimate) | 60% | 57.2% | S11, S12 |
| flops behind clock gates | 90% | 98.5% of the 6,164 flops | S11, S12 |
| SLVT share of cells | 25% | 0% of 44,623 cells | S11, S12 |
| outline, W by 2W at 54% | 18,470 to 18,490 um2, aspect 1.99 to 2.01 | 96.12 x 192.24 um (18,478 um2), as R8 | S11, S12 |
| pins by edge, signal layers M1 to M7, supply to M9 | as specified | floorplan check and routing check pass; pins equal R8's | S11, S12 |
| cells (estimate 50,000, ceiling 100,000) | 100,000 | 38,196 synthesized (patched RTL), 44,623 after the ECO | S11, S12 |
| scan shift through every chain of the ECO netlist | all 17 | all 17 (16 x 382 or 383 on clk, 45 on pclk) | S11, S12 |
| no unknown control output or new flop after reset (four states) | none | none in the six runs in the specification's reset order | S11, S12 |
| ECO: cells added, removed, moved, nets rerouted (own bounds from the patch's estimate) | 270, 380, 0, 350 | 37, 8, 0, 140 | S11, S12 |
| ECO: R8's ports, pins, pin order, outline, placement and clock tree kept | frozen | kept, but for 8 removed gates and 8 new sinks | S11, S12 |
| memory BIST and the clear tests on the ECO netlist, from APB and from the test pins | passes | passes (bench on the resynthesized and final netlists) | S11, S12 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS; 30 checks passed in S11, 31 under the release bars in S12 and S15, 3 not applicable | S11, S12, S15 |

Targets on the layout of release 1.0 (R8):

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, 800 MHz, 40 ps uncertainty, 5% OCV | 0 or better | +38.3 ps | S9, S10 |
| hold at FF, all modes, 8 ps uncertainty | 0 or better | +9.8 ps | S9, S10 |
| operands per cycle x100 (workload run) | 600 | 600 | bench, S9 |
| register writes per cycle x100 (workload run) | 200 | 200 | bench, S9 |
| load pairs per cycle x100 (loads run) | 100 | 100 | bench, S9 |
| operand latency, cycles less stalls | 5 at most | 3 | bench, S9 |
| static IR drop at the workload's power, bumps as planned | 2.4% | 0.63% (4.4 mV), worst rail | S9, S10 |
| static IR drop at the worst bump placement (one rail on a single pad) | 2.4% | 2.07% (VSS) on R8; 2.08% worst of 15 placements on R7 | R8 offsets, I1 |
| full-load power (workload run, macros at 2.5 mW each, an estimate) | none | 43.9 mW, 30.1 mW of it macros | S9, S10 |
| idle standard-cell power against full load | 15% | 10.7% | S9, S10 |
| one pipe, no loads, against full load (macros by duty, an estimate) | 60% | 57.2% | S9, S10 |
| flops behind clock gates | 90% | 98.6% of the 6,156 flops of the routed netlist | S9, S10 |
| SLVT share of cells | 25% | 0% of 44,594 cells | S9, S10 |
| outline, W by 2W at 54% | 18,470 to 18,490 um2, aspect 1.99 to 2.01 | 96.12 x 192.24 um (18,478 um2), 54.0% at the floorplan | S9, S10 |
| pins by edge, signal layers M1 to M7, supply to M9 | as specified | floorplan check and routing check pass | S9, S10 |
| cells (estimate 50,000, ceiling 100,000) | 100,000 | 37,977 synthesized, 44,594 after routing, at LRB depth 10 | S9, S10 |
| scan shift through every chain of the routed netlist | all 17 | all 17 (16 x 382 or 383 on clk, 43 on pclk) | S9, S10 |
| no unknown control output after reset (four states) | none | none in the six runs in the specification's reset order | S9, S10 |
| memory BIST on the routed netlist, from APB and from the test pins | passes | passes (bench on the final netlist) | S9, S10 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS; under the release bars 30 checks passed, 4 not applicable | S9, S10, S15 |

Closed:

- Functional ECO 2: the three faults found after hand-off (design review
  A1 to A3) mended as patches of the RTL and bench in `eco/eco2/` and as
  constraints of their own; the bench run `bist_reset_result` and the
  `bist_apb` step on the edge at which done shows, each with faulty copies
  that must fail, and a strict front end on the RTL, all in CI; a review of
  the change (P1 to P6) and its fixes; the ECO layouts E2 on E1 and E2G on
  R10 with their views in `views/eco2/` and `views/sg900_eco2/`; S19 and
  S20 with every own check; the specification, interface specification,
  integration and release notes and power summary of release 1.2.
- Interface specification: results and halves to f0 or f1, two cancels of
  one LRB entry at one edge, `apb_pslverr` on a write, a BIST request
  cleared before done, the status bits after an abort, a request while the
  other source holds its done, `test_mode` raised after the test start,
  and transfers near the end of a BIST drain, with the specification and
  integration notes where they state the same rules.
- Speed grade: the grade's specification (level, clocks, budgets, stage
  windows and path classes at 1,111 ps, the threshold-voltage plan with
  SLVT leakage measured from the kit's Liberty, power and IR, spare cells,
  utilization) and its reviews (design review, G1 to G5, V1 to V16, and
  for release 2.0 C1, C2, N1 to N5 and R1 to R12); constraints in
  `constraints/sg900/`, its own sign-off configuration and make targets
  (`flow/sg900.mk`) on the block's stage scripts; trials T1 and T2 and
  layouts R9 and R10, routed with no overflow and no marker; the spare
  stage with the clusters on a grid chosen from a trial placement
  (`make sg900-spare-trial sg900-spare-sites`), the distance report and
  the map of ECO 1's fix onto the spares; that fix laid out in metal alone
  and timed, on the corner clusters (T3 and F1, a miss) and on the grid
  (T4 and F2, met, with equivalence and a scan flush of the rewired
  chains); bench correction 1 as a patch that only the grade runs, with
  its seed sweeps, faulty copies and review; S16 and every own check on
  R10, with the hand-off views in `views/sg900/`; the integration notes
  and power and IR summary of the grade.
- S18, the grade from a fresh checkout of `8576c12` under the release
  bars (`make sg900-signoff SIGNOFF_FLAGS=--release`): R10 byte for byte,
  SIGNOFF PASS with nothing open, S16's figures, and the own checks
  (all that ran passed; the IR sweep's last five placements, its table and the pin comparison were cut by the session's stop). S17, the release run on a fresh checkout of `ca3867d`:
  R8, E1 and R10 byte for byte, SIGNOFF PASS for releases 1.0 and 1.1 and
  every own check on R8 and E1; it found the grade's sign-off target
  building no bench copy (design review D6), mended in `8576c12`.
- The release run S15 (`make -j2 signoff SIGNOFF_FLAGS=--release`) on a
  fresh checkout of `8e76ca5`: R8, E1 and R9 byte for byte, SIGNOFF PASS
  for releases 1.0 and 1.1, and every own check on all three layouts.
- Functional ECO 1 (release 1.1): the interface specification of the clear
  (its cycle, what reads return, back-to-back clears, clears in and across
  either reset); the change as patches of the RTL, the Python model, the
  bench and the four-state bench in `eco/eco1/`, applied to a copy; a
  review of the patched RTL before layout (design review, E1 to E15); new
  bench tests in the apb and resets runs, those that can apply seen failing
  on release 1.0's RTL, with 100% line and branch coverage and 29 of 30 and
  20 of 20 mutants on the patched copy, which CI runs beside the block's;
  the scripted ECO stage on R8's routed database with goals set from the
  patch's estimate before its first run; the ECO's sign-off (S11) and its
  own checks; its hand-off views in `views/eco1/` with the pins of 1.0;
  the model comparison and the power and IR summary of the ECO layout.
- Specification, interface, integration notes and the design review table
  (`doc/`): three reviews of the plan and its later changes, and the faults
  found in design and sign-off.
- The Python port model with 24 directed cases replayed by the bench, and two
  Murphi models (`make model`) that check the credit link with its resets
  and a LOAD request's path, and the pipeline's tables, stalls and bypass.
  The port model is compared with the RTL across core resets in mid-traffic
  (`make model-reset-check`, in CI), which closed the last difference
  between them, the operand fields during a reset (design review, V14).
- The whole RTL at full size, LRB depth 10 (the depth within 4 to 10 nearest
  the cell estimate; the design is 24% under it at synthesis, and nothing
  was added for size), frozen at `8c05251`.
- The testbench: twelve runs in about 5 s, all passing, every figure at its
  target, 100% line and branch coverage (in CI), 29 of 30 mutants and 20 of
  20 control mutants caught (S9), faulty macro models caught by the BIST
  from APB and from the test pins (`make bist-fault`), and a check in the
  macro model that a read port enables only the copy of one bank.
- Constraints for func, shift and capture; CI through global placement with
  the floorplan and scan check, equivalence of the placed netlist and the
  early sign-off check.
- The power grid, designed for the worst placement of the block on the
  chip's bump array (specification, section Power grid): every placement
  meets the IR limit, and the chip needs no placement rule (R7, I1).
- Hold repair at its causes: estimates from the extraction rules at global
  route and repair of the ends that miss the margin only took the hold
  buffers from 2,250 (R6) to 731 (R8), hold still met in every mode.
- The routed layout R8: no overflow, no router marker, 16 scan chains on
  clk and one on pclk ordered by clock branch, the macro clock pins hung
  46 ps early on the tree.
- The whole sign-off (S9) in func, shift and capture at SS, TT and FF:
  timing, clocks, electrical rules, routing, DRC, LVS, equivalence with the
  synthesized netlist and the RTL, crossings, the bench on the synthesized
  and final netlists (BIST from APB and from the test pins included), power,
  static IR drop, and the committed hand-off views against the rebuilt ones.
- The own checks (S9, on R8): scan flush of all 17 chains, four-state reset,
  clock-gating and SLVT shares, the floorplan check, clock skew and
  insertion, the power ratios of the three workloads, the hand-off views and
  the standalone constraints, each seen to fail on a broken input by its
  self-test.
- The hand-off views of R8: GDS, LEF abstract, timing models at SS, TT and
  FF written one corner a session, SPEF, netlists and one standalone SDC a
  mode, with the pins in the RTL's order; the abstract, the models and the
  constraints committed in `views/`; the models compared with the block's
  own timing (integration notes); the one-page power and IR summary
  (`doc/power_summary.rst`).

Open, and what is known to be weak:

- Releases 1.2 and 2.0 are not released. The release run of one commit
  (`make signoff SIGNOFF_FLAGS=--release` on a fresh checkout with an
  empty build folder), which now builds and signs off R8, E1, E2, R10 and
  E2G, has not been made. S17 signed off R8 and E1 from `ca3867d` and
  could not run the grade's bench, S18 signed off R10 alone from
  `8576c12`, and S19 and S20 signed off E2 and E2G on a build folder of
  this session, not a fresh checkout.
- Releases 1.0 and 1.1 and the grade's R10 carry the three faults that ECO
  2 mends, and keep their layouts and sign-off records. Release 1.2's ID
  reads revision 0x02 like 1.1's, so software cannot tell them apart.
- ECO 2: `bist_reset_result` is the bench's thirteenth run, so it runs in
  CI (`make eco2-test`) and not in the sign-off command's bench, which
  takes twelve. A result that mutant 12 would lose when a core reset cuts
  a done of one `pclk` edge short is not checked (design review P1).
- ECO 2: Icarus Verilog 13 also rejects ECO 2's RTL, at a loop index into a
  packed array in the LRB and at an enum-valued conditional in the BIST
  controller (both as in release 1.0), where slang accepts it. Whether an
  integration tool needs a cast there was not settled.
- ECO 2's IR drop was run at the planned bump placement on E2 (0.63%)
  and, on E2G, also at R10's worst placement with either rail on the
  single pad (2.339% of 2.4%), not at the other placements of the sweep.
  ECO 2 on the grade adds cells rather than using the spares in metal.
- Grade: control mutant 101 survives under the release bars (S18): the
  enable of the read pipe's stage valid clock gate held at 1. The
  registers behind that gate load only what they hold while it is closed,
  from any state that reset reaches, so it costs clock power only, like
  survivor 15 (design review D5, D7). No bench run watches a gated clock,
  so no test sees either.
- Grade: the worst bump placement reads 2.34% of 2.4% (R9 2.31%), 0.06
  points of margin, an estimate through the macro power. Hold needed 557 buffers, 500 of them on input ports
  (R9 690 and 644, R8 731 and 681); why the tree hangs some input-capture
  clock gates deeper than others was not found. The setup repair on the
  global routes took SLVT cells out on R10 (1,734 to 593) and put them in
  on R9, and why was not traced. R10 has 27% more gcell edges over
  capacity at global route than R9 (3,509 against 2,752, no overflow),
  east of the macros between the lower two rows where three clusters
  stand, and over the middle macro columns.
- Grade: F2, ECO 1's change in metal on the grid, was made on T4 (release
  1.0's RTL laid out like the grade), not on R10, and had no sign-off run,
  bench or four-state run; its equivalence holds on a copy of its netlist
  whose spare flops carry the registers' names, and its scan flush ran on
  that copy. Two of its new scan links are about 200 um longer than the
  ones they replace.
- Grade: the corrected bench's handshake steps read the aborted status
  once and do not check that done and aborted hold until the request is
  cleared (design review R6), and the aborted request is compared for
  about 100 ns rather than the old step's 120 cycles (R10). Bench
  correction 1's comments were corrected after S16, with no change of
  function.
- Grade: the timing models' clock-to-output arcs carry no on-chip
  variation, and the chip must derate the model's instance (integration
  notes).

- Release 1.1: the clear acts before the write completes only because
  four `clk` periods and the crossing bound fit in one `pclk` period at the
  specified clocks (3.75 ns to spare). The bench's clocks exercise only the
  case in which the first synchronizer flop takes the request at once.
  Events in the two or three `clk` cycles between the start of the write's
  access phase and the clear are cleared with the older ones, as the
  interface specification states.
- Release 1.1: the scan links of the six new `clk` flops are up to 127 um
  longer than the links they replaced; the IR drop at other bump
  placements was run on the ECO layout for R8's two worst placements only;
  the four-state report names a failing new flop only through the run's
  own verdict line, not in a line of its own.
- Release 1.1 lost 1.6 ps of setup on R8's own worst path, whose nets the
  ECO did not reroute (+36.7 against +38.3 ps); the cause was not traced.

- The partial-load ratio rests on the requirement's macro estimate (2.5 mW
  enabled, 0.1 mW disabled), like every macro-based figure, and has less
  than three points of margin.
- The IR drop at the worst placement is 2.07% of 2.4%, an estimate through
  the macro power.
- One mutant survives: a read port's stage M clock-gate enable stuck at 1.
  It only costs power (about 0.04 mW), and no check at the ports or in the
  models can see it (design review, D5).
- The four-state run that releases `rst_n` before `presetn` has acted at
  power-up leaves `iss_stall` unknown. The specification forbids that order
  (design review D4), and the check prints that run outside its verdict.
  Two-state runs of it from 12 random starts were clean, which is no proof.
  The check's comparison after scan loads misses a register without reset
  that gates its own clock; the power-up runs find it.
- 681 of the 731 hold buffers sit on input-port paths. The port budgets
  count from the early clock of the reference register and the capture
  registers are timed late, so these stay unless the tree gives the capture
  registers an earlier clock. Setup at SS fell from +74.1 to +38.3 ps with
  the hold fixes.
- The timing models' clock-to-output arcs carry no on-chip variation, and
  the chip must derate the model's instance (integration notes). Against
  the block's own timing the operand outputs read 10 to 26 ps pessimistic
  and `iss_stall` 7 to 18 ps optimistic as written; the cause of the
  difference between them was not looked into.
- The sign-off DRC samples the die: the command's draw and two more
  (`--seed 1` and `--seed 2`, runs D1 and D2) each ran the deck on 40 of
  the die's 200 windows on R8, with no marker judged; which windows overlap
  was not worked out. The router's own check covers the whole die, with 0 markers.
- The mode constraints take their port budgets from the sign-off
  installation's helper and read only where it is installed; the
  hand-off constraints in `views/` stand alone.
- Synthesis output depends on the path of the run-time macro view, so a
  build that must repeat a layout keeps the default `VIEWS`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the design, bench, coverage and mutant checks of the sign-off command on the block and on the patched copies of ECOs 1 and 2, the lock and design checks of the speed grade and of ECO 2 on it, synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, the early sign-off of the placed design, the strict front end and ECO 2's bench run with their self-tests (28 minutes on a fresh clone of `af91ac4` beside a sign-off run) |
| `make sim` | the twelve testbench runs in the simulator |
| `make bist-fault` | the BIST must report each faulty macro model as failing |
| `make model` | the two Murphi models (needs Debian's `rumur`; not in CI) |
| `make cases` | regenerates the directed cases from the Python model and fails on a difference |
| `make model-reset-check model-reset-check-selftest` | the port model against the RTL across core resets in mid-traffic, and its self-test on broken models and traces (in CI, also on ECO 1's sources) |
| `make layout` | synthesis through routing, fill, the merged GDS and the layout pictures |
| `make signoff` | `make layout`, the hand-off views, the whole sign-off run, then every own check with its self-test, and then the same for the ECO layouts E1 and E2 built on it, the speed grade and ECO 2 on the grade (`make -j2` builds the block's and the grade's layouts side by side); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views views-check` | the hand-off views in `build/views/handoff/`, checked against the RTL |
| `make views-update` | copies the abstract, timing models and standalone constraints of a new layout into `views/` |
| `make views-sdc-check views-compare` | the standalone constraints against the mode files, and the timing models against the block's own timing |
| `make power-summary` | regenerates `doc/power_summary.rst` from the power runs (`SUMMARY_PLACEMENTS` adds IR offset runs) |
| `make power-workloads power-ratios` | the power check on the three workloads and the ratios of the specification |
| `make scan-flush four-state-reset own-checks` | the own netlist and layout checks |
| `make eco1-source eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis with release 1.0's script |
| `make eco1 BUILD=build/r8` | the ECO layout on an existing R8 and its hand-off views (`build/eco1/`) |
| `make eco1-signoff BUILD=build/r8` | the ECO's sign-off run and every own check on the ECO layout |
| `make eco1-views-update eco1-picture` | copies the ECO's views into `views/eco1/`; draws the ECO layout with its added cells marked |
| `make eco2-source eco2-synth` | ECO 2's patched copy of the sources in `build/eco2/src` (ECO 1's patches, then ECO 2's), and its synthesis |
| `make eco2` | the ECO 2 layout E2 on existing R8 and E1, and its hand-off views (`build/eco2/`) |
| `make eco2-signoff` | ECO 2's sign-off run and every own check on E2 |
| `make eco2-test eco2-test-selftest` | ECO 2's bench runs `bist_reset_result` and `bist_apb` at 1.25 and 1.111 ns; release 1.1's RTL and the faulty copies of `eco/eco2/faults/` must fail them |
| `make rtl-strict rtl-strict-selftest` | every file of ECO 2's RTL through a strict SystemVerilog front end; the frozen RTL must fail it |
| `make sg900-eco2 sg900-eco2-signoff` | ECO 2 on the grade's R10 (E2G) and its views in `build/sg900_eco2/`, and its sign-off with every own check |
| `make eco2-views-update sg900-eco2-views-update eco2-picture sg900-eco2-picture eco2-power-summary` | copies the views of E2 and E2G into `views/`; draws them with their added cells; writes E2's power and IR summary |
| `make ir-offsets` | the power and IR checks at fifteen placements on the chip's bump grid (about 1 h 45 min with two at a time) |
| `make grid-estimate` | each rail's drop at placements on the bump grid by the router's solver, a quick estimate for the grid's design (`GRID=` tries other straps) |
| `make sg900` | the speed grade's layout and hand-off views in `build/sg900/` (about 20 minutes on eight cores) |
| `make sg900-signoff` | the grade's sign-off run and every own check on its layout, the IR sweep included |
| `make sg900-timing sg900-grid-estimate sg900-leakage` | the grade's placed timing, its grid estimate with 2.82 mW macros, and its leakage by threshold voltage |
| `make sg900-picture sg900-spare-map sg900-views-update` | the grade's layout with SLVT cells and spares marked; ECO 1's cells on the spares; copies the grade's views into `views/sg900/` |
| `make sg900-spare-trial sg900-spare-sites` | the grade's trial placement without spares, and the spare sites that `scripts/spare_sites.py` writes from it into `flow/spare_sites.tcl` (a generated file) |
| `make sg900-spare-distances SPARE_DISTANCE_DEF=...` | every placed cell's distance to the nearest spare cluster that holds every gate function |
| `make sg900-metal sg900-metal-fix-selftest` | T4, release 1.0's RTL laid out like the grade, and F2, ECO 1's change made on it in metal alone on the spares, in `build/sg900_metal/` (`SG900_METAL=` picks another folder); the stage's check against a moved cell and an open input (outside the build and CI; run at commit `85bdcef`, runs table F2) |
| `make sg900-metal-equivalence sg900-metal-equivalence-selftest` | the fix's netlist, with the spare flops named as their registers, against release 1.1's RTL, and two mutants of it |
| `make sg900-metal-scan-flush sg900-metal-scan-flush-selftest` | the scan flush on the fix's netlist, naming the chains that it rewired, and the flush's self-test on a cut in one of them |
| `make bench1-source bench1-selftest` | the grade's corrected bench, a copy of ECO 1's with the patches of `eco/bench1/`; each faulty copy of `eco/bench1/faults/` must fail with its expected message |
| `make bench1-sweep` | the corrected bench over seeds 1 to 200 at 1.25 and 1.111 ns (`BENCH1_SWEEP_SOURCES=1.0` on release 1.0's RTL, `BENCH1_SWEEP_BENCH=eco1` without the correction) |
| `make bist-netlist` | the BIST from APB and from the test pins on the routed netlist with each faulty macro model |

Build products go to `build/`, which may be a link to a cache folder.
`make signoff BUILD=build/other` builds and signs off a layout in another
folder, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

The flow needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
besides the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and the steps they run.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, in the order of `rtl/rtl.f` |
| `tb/` | the self-checking testbench, the macro models, the duty probe, the netlist benches (scan flush, four-state reset) and the pending list of open sign-off items |
| `model/` | the Python port model, the directed-case generator and the Murphi models |
| `tests/cases/` | directed cases generated from the Python model |
| `doc/` | specification, interface, integration notes, design review, models, power and IR summary, release notes |
| `constraints/` | the SDC of each mode (func, shift, capture), in `constraints/sg900/` those of the speed grade, and in `constraints/eco2/` and `constraints/sg900_eco2/` those of ECO 2 |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | Python for the macro view, the own checks, the power ratios, the views' pin order, clock report and pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configurations of the block, of ECOs 1 and 2, of the speed grade and of ECO 2 on it, the specification's limits, the IR feed points and the power make file |
| `views/` | the committed hand-off abstract, timing models and standalone constraints of release 1.0's layout, and in `views/eco1/`, `views/eco2/`, `views/sg900/` and `views/sg900_eco2/` those of E1, E2, R10 and E2G, generated |
| `eco/` | functional ECO 1 (`eco/eco1/`) and ECO 2 (`eco/eco2/`, with faulty copies for its tests) as patches with their make rules, ECO 2 on the grade (`eco/sg900_eco2.mk`), and bench correction 1 of the speed grade (`eco/bench1/`) |
| `runs/` | the table of runs, their records and pictures |

# vireo-fprf

vireo-fprf is the floating-point register file of one core of a 32-core
server processor: 128 registers of 82 bits with register rotation, six
operand reads and two register writes every cycle, operand bypass, paired
loads from the L2 over a credit link, and an issue stall while a source waits
on a load. Significands sit in twelve `fakeregfile_128x64` macros (six read
copies of two write banks), signs and exponents in flops. It is one flat
block in ASAP7 at 800 MHz (`clk`), with an APB port on its own 100 MHz clock
(`pclk`) for clock-gate overrides and a memory BIST, and full scan.

<img src="runs/layout.png" alt="routed layout" width="180">

The picture is the routed layout of run R6, supply nets and the top power
layers left out: the twelve macros in three rows of facing pairs, issue on
the north edge, operands and results on the east, the L2 link on the west,
APB and test on the south.

## Status

The design is signed off on layout R6. `make signoff` on a fresh checkout
of commit `4703480` (run S7) rebuilt R6 from the RTL to GDS, the sign-off
command gave SIGNOFF PASS, and every own check of what the command does not
measure passed with its self-test ("signoff: the command and every own
check passed"). Its figures equal those of S6, the first sign-off of R6, and
the table cites S6. Later commits change only documents and records. The
RTL is frozen at commit `8c05251` (see the specification, section RTL
freeze), and the outline with it. `runs/` holds the record of every run
named below.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, 800 MHz, 40 ps uncertainty, 5% OCV | 0 or better | +74.1 ps | S6 |
| hold at FF, 8 ps uncertainty | 0 or better | +9.6 ps | S6 |
| operands per cycle x100 (workload run) | 600 | 600 | bench, S6 |
| register writes per cycle x100 (workload run) | 200 | 200 | bench, S6 |
| load pairs per cycle x100 (loads run) | 100 | 100 | bench, S6 |
| operand latency, cycles less stalls | 5 at most | 3 | bench, S6 |
| static IR drop at the workload's power, bumps as planned | 2.4% | 1.00% (7.0 mV), worst rail | S6 |
| full-load power (workload run, macros at 2.5 mW each, an estimate) | none | 44.2 mW, 30.1 mW of it macros | S6 |
| idle standard-cell power against full load | 15% | 10.6% (1.49 of 14.06 mW) | S6 |
| one pipe, no loads, against full load (macros by duty, an estimate) | 60% | 57.1% (25.2 of 44.1 mW) | S6 |
| flops behind clock gates | 90% | 98.6% (6,069 of 6,156 flops of the routed netlist) | S6 |
| SLVT share of cells | 25% | 0% of 46,086 cells | S6 |
| outline, W by 2W at 54% | 54% | 96.12 x 192.24 um (18,478 um2), 54.0% at the floorplan | R5, R6 |
| pins by edge, signal layers M1 to M7, supply to M9 | as specified | floorplan check and routing check pass | S6 |
| cells (estimate 50,000, ceiling 100,000) | 100,000 | 37,977 synthesized, 46,086 after routing, at LRB depth 10 | S6 |
| scan shift through every chain of the routed netlist | all 17 | all 17 (16 x 382 or 383 on clk, 43 on pclk) | S6 |
| no unknown control output after reset (four states) | none | none in the six runs in the specification's reset order | S6 |
| memory BIST on the routed netlist, from APB and from the test pins | passes | passes (bench on the final netlist) | S6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable) | S6, S7 |

Closed:

- Specification, interface, integration notes and the design review table
  (`doc/`): the first two reviews, a third review of the late architecture
  changes (four findings, one of them high: a one-cycle drop of the L2 link,
  fixed in the RTL), and the faults found in design and sign-off.
- The Python port model with 24 directed cases replayed by the bench, and two
  Murphi models (`make model`) that check the credit link with its resets
  and a LOAD request's path, and the pipeline's tables, stalls and bypass.
- The whole RTL at full size, LRB depth 10 (the depth within 4 to 10 nearest
  the cell estimate; the design is 24% under it at synthesis, and nothing
  was added for size), frozen at `8c05251`.
- The testbench: twelve runs in about 5 s, all passing, every figure at its
  target, 100% line and branch coverage (in CI), 29 of 30 mutants and 19 of
  20 control mutants caught (S6), and faulty macro models caught by the BIST
  from APB and from the test pins (`make bist-fault`).
- Constraints for func, shift and capture; CI through global placement with
  the floorplan and scan check, equivalence of the placed netlist and the
  early sign-off check.
- The routed layout (R6): no overflow, no router marker, 16 scan chains on
  clk and one on pclk ordered by clock branch, the macro clock pins hung
  43 ps early on the tree, and the power grid to M9 fed at checkerboard
  bumps.
- The whole sign-off (S6) in func, shift and capture at SS, TT and FF:
  timing, clocks, electrical rules, routing, DRC, LVS, equivalence with the
  synthesized netlist and the RTL, crossings, the bench on the synthesized
  and final netlists (BIST from APB and from the test pins included), power
  and static IR drop.
- The own checks (S6, on R6): scan flush of all 17 chains, four-state reset,
  clock-gating and SLVT shares, the floorplan check, clock skew and
  insertion, and the power ratios of the three workloads, each seen to fail
  on a broken input by its self-test.
- The hand-off views of R6 (`make views`, run in S6): GDS, LEF abstract,
  timing models at SS, TT and FF written one corner a session, SPEF,
  netlists and SDC,
  with the pins in the RTL's order, checked against each other and the RTL
  (`make views-check`), and a one-page power and IR summary
  (`doc/power_summary.rst`).

Open, and what is known to be weak:

- The partial-load ratio rests on the requirement's macro estimate (2.5 mW
  enabled, 0.1 mW disabled), like every macro-based figure, and has less
  than three points of margin.
- The IR figure holds for the planned placement of the block on the chip's
  50 um bump grid. At sixteen other offsets (`make ir-offsets`, on layout
  R3) every run with the grid's x offset between 12.5 and 38 um met 2.4%
  (1.93% at most), but a placement that leaves one rail a single bump
  misses it (3.45% at (0, 0)). The integration notes require the chip to
  place the block in that range; a denser M8 and M9 grid would widen it and
  was not tried.
- Two mutants survive: a read port's M-stage clock-gate enable stuck at 1,
  and a read enable that reads both banks. Both only cost power, and no
  test at the ports can see them.
- The four-state run that releases `rst_n` before `presetn` has acted at
  power-up leaves `iss_stall` unknown. The specification now forbids that
  order (design review D4), and the check prints that run outside its
  verdict. Two-state runs of it from 12 random starts were clean, which is
  no proof. The check's comparison after scan loads misses a register
  without reset that gates its own clock; the power-up runs find it.
- 2,250 cells are hold buffers, 650 of them on scan links alone. Ordering
  the chains by clock branch (R6) took them down from 3,925 and lengthened
  the scan wiring from 12.4 to 27.6 mm.
- The sign-off DRC ran the deck on 40 of the die's 200 windows, which the
  command draws (`--seed` draws others). The router's own check covers the
  whole die, with 0 markers.
- The mode constraints take their port budgets from the sign-off
  installation's helper and read only where it is installed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the design, bench, coverage and mutant checks of the sign-off command, synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design (about 15 minutes on a fresh clone) |
| `make sim` | the twelve testbench runs in the simulator |
| `make bist-fault` | the BIST must report each faulty macro model as failing |
| `make model` | the two Murphi models (needs Debian's `rumur`; not in CI) |
| `make cases` | regenerates the directed cases from the Python model and fails on a difference |
| `make layout` | synthesis through routing, fill, the merged GDS and the layout pictures |
| `make signoff` | `make layout`, the whole sign-off run, then every own check with its self-test (about an hour on eight cores from a fresh checkout) |
| `make views views-check` | the hand-off views in `build/views/handoff/`, checked against the RTL |
| `make power-workloads power-ratios` | the power check on the three workloads and the ratios of the specification |
| `make scan-flush four-state-reset own-checks` | the own netlist and layout checks |
| `make ir-offsets` | the power and IR checks at sixteen placements on the chip's bump grid (about 1 h 45 min) |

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
| `tb/` | the self-checking testbench, the macro models, the duty probe and the netlist benches (scan flush, four-state reset) |
| `model/` | the Python port model, the directed-case generator and the Murphi models |
| `tests/cases/` | directed cases generated from the Python model |
| `doc/` | specification, interface, integration notes, design review, models, power and IR summary |
| `constraints/` | the SDC of each mode (func, shift, capture) |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | Python for the macro view, the own checks, the power ratios, the views' pin order, clock report and pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configuration, the specification's limits, the IR feed points and the power make file |
| `runs/` | the table of runs, their records and pictures |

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

The picture is the routed layout of run R3, supply nets and the top power
layers left out: the twelve macros in three rows of facing pairs, issue on
the north edge, operands and results on the east, the L2 link on the west,
APB and test on the south.

## Status

The figures below come from the runs named in the table; `runs/` holds the
record of each. The layout of R3 and S3 is built by `make layout` from commit
`0fc91ac`; later commits change only documents, records and CI settings.
The sign-off command passes on that layout, but the design is not yet signed
off: the idle and partial-load power limits are unmeasured, and the
project's own netlist checks listed in `signoff/pending` are not written.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, 800 MHz, 40 ps uncertainty, 5% OCV | 0 or better | +34.2 ps | S3 |
| hold at FF, 8 ps uncertainty | 0 or better | +10.0 ps | S3 |
| operands per cycle x100 (workload run) | 600 | 600 | bench, S3 |
| register writes per cycle x100 (workload run) | 200 | 200 | bench, S3 |
| load pairs per cycle x100 (loads run) | 100 | 100 | bench, S3 |
| operand latency, cycles less stalls | 5 at most | 3 | bench, S3 |
| static IR drop at the workload's power | 2.4% | 0.98% (6.9 mV) | S3 |
| full-load power (workload run, macros at 2.5 mW each, an estimate) | none | 44.0 mW, 30.1 mW of it macros | S3 |
| idle standard-cell power against full load | 15% | not measured | open |
| one pipe, no loads, against full load | 60% | not measured | open |
| flops behind clock gates | 90% | 98.6% by count of the RTL, no netlist script yet | open |
| SLVT share of cells | 25% | 0% (no SLVT cell) | R3 |
| outline, W by 2W at 54% | 54% | 97.20 x 194.40 um (18,896 um2), 53.9% at the floorplan | R3 |
| pins by edge, signal layers M1 to M7, supply to M9 | as specified | floorplan check passes; routing check passes | R3, S3 |
| cells (estimate 50,000, ceiling 100,000) | 100,000 | 38,992 synthesized, 47,358 after routing, at LRB depth 10 | S3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable) | S3 |

Closed:

- Specification, interface, integration notes and the design review table
  (`doc/`), with the second review's five cases folded in.
- The Python port model with 20 directed cases replayed by the bench, and two
  Murphi models (`make model`) that check the credit link with its resets and
  the pipeline's tables, stalls and bypass.
- The whole RTL at full size, LRB depth 10 (the depth within 4 to 10 nearest
  the cell estimate; the design is 22% under it at synthesis, and nothing was
  added for size).
- The testbench: twelve runs in about 5 s, all passing, every figure at its
  target, 100% line and branch coverage, 28 of 30 mutants and 19 of 20
  control mutants caught (S3), and a faulty macro model caught by the BIST from
  APB and from the test pins (`make bist-fault`).
- Constraints for func, shift and capture; CI through global placement with
  the floorplan and scan check, equivalence of the placed netlist and the
  early sign-off check.
- Placed timing at SS met (P5, +0.6 ps), then a routed layout with no
  overflow and no router marker (R3), with scan chains stitched (16 on clk,
  one on pclk), the macro clock pins hung 59 ps early on the tree, and the
  power grid to M9 fed at checkerboard bumps.
- The whole sign-off command passes on that layout (S3) in func, shift and
  capture at SS, TT and FF: timing, clocks, electrical rules, routing, DRC,
  LVS, equivalence with the synthesized netlist and the RTL, crossings, the
  bench on the synthesized and final netlists (BIST from APB and from the
  test pins included), power and static IR drop.

Open:

- The power ratios: no script yet runs the three workloads and adds the
  macros by their enable duty, so the idle (15%) and partial-load (60%)
  limits are unmeasured. The read stage and the LRB's lowest free entry now
  clock in every idle cycle, which costs idle power.
- The project's own netlist checks: scan shift through every chain, a
  four-state run after reset, and the clock-gating share on the netlist.
  They stand in `signoff/pending`.
- RTL freeze is not declared. The late changes (LRB depth, clock-gate
  enables off the pins, the late exponent write, the delayed credit of a
  cancelled entry) have had no design review of their own.
- About 2,600 hold buffers, half of them on scan links; no scan reorder.
- The hand-off views (LEF, Liberty timing model, SPEF) are not built by make
  yet; the routed database, GDS and netlist are.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the design, bench, coverage and mutant checks of the sign-off command, synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design (about 17 minutes on a fresh clone) |
| `make sim` | the twelve testbench runs in the simulator |
| `make bist-fault` | the BIST must report each faulty macro model as failing |
| `make model` | the two Murphi models (needs Debian's `rumur`; not in CI) |
| `make cases` | regenerates the directed cases from the Python model and fails on a difference |
| `make layout` | synthesis through routing, fill, the merged GDS and the layout pictures |
| `make signoff` | `make layout`, then the whole sign-off run |

Build products go to `build/`, which may be a link to a cache folder.

The flow needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
besides the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` lists with their versions and the steps they run.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, in the order of `rtl/rtl.f` |
| `tb/` | the self-checking testbench and the macro models |
| `model/` | the Python port model, the directed-case generator and the Murphi models |
| `tests/cases/` | directed cases generated from the Python model |
| `doc/` | specification, interface, integration notes, design review, models |
| `constraints/` | the SDC of each mode (func, shift, capture) |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | Python for the macro view, checks, clock report and pictures |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs, their records and pictures |

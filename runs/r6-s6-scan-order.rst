R6 and S6: scan chains ordered by clock branch
==============================================

S5 showed 3,925 hold buffers in the routed layout, 54% of them on links
between scan flops. The chains were stitched by location alone, so
consecutive flops often hung under different clock gates, whose arrivals
spread over about 100 ps at FF, and the shift-mode hold repair padded the
QN to SI links. Those buffers also switch with every QN in functional mode.

R6 (commit 3471702) keeps the split into 16 ``clk`` chains and one ``pclk``
chain, and orders each chain by the clock gate nearest each flop's clock
pin: the groups follow the snake by their centres and each group is snaked
on its own. Links between clock branches fell from 3,951 to 381.
Synthesis, floorplan, scan swap and placement are the same byte for byte as
R5's. Figures from the flow, counted on the routed netlist:

=================================== ============== ==============
figure                              R5             R6
=================================== ============== ==============
hold buffers                        3,925          2,250
  on scan links alone               2,556          650
  on functional paths               1,369          1,600
cells after routing                 47,684         46,086
utilization after routing           60.0%          59.3%
setup at SS, global route repaired  +27.2 ps       +42.5 ps
setup at SS, routed and extracted   +34.4 ps       +47.8 ps
hold at FF, routed and extracted    +12.5 ps       +10.1 ps
scan links flop to flop             12.4 mm        27.6 mm
routed signal wire                  587 mm         602 mm
router markers, overflow            0, none        0, none
macro clock pins ahead, SS / FF     50.0 / 43.5 ps 43.4 / 40.2 ps
=================================== ============== ==============

Functional hold buffers rose by 231. They were equal after the first repair
(567 against 575); the difference came in the repair after global route,
and R5 added 792 more in the route stage where R6 added none. The cause was
not looked into. The congestion map at global route is
``r6-congestion.png``.

S6 is ``make signoff SIGNOFF_FLAGS=--record`` on R6 in the working
checkout, which found every stage up to date and rebuilt nothing::

  SIGNOFF PASS vireo_fprf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== =========================================
figure                              value
=================================== =========================================
worst setup slack, all modes        +74.1 ps (l2_h0_tgt[0] into the LRB's
                                    arrival compares, func, SS)
worst hold slack, all modes         +9.6 ps (u_lrb.kept[0] to
                                    u_lrb.kept[2], FF)
clock skew / port skew / slew       45.0 ps / 25.6 ps / 34.4 ps
router markers, DRC markers         0, 0
power, workload run                 44.2 mW, 30.1 mW of it macros
                                    (estimate), 2.49 mW clock
static IR drop, worst rail          1.00% (7.0 mV)
mutants caught                      29 of 30, 19 of 20 in control logic
coverage                            100% of lines and branches
=================================== =========================================

The next setup paths are ``l2_h0_tgt[4]`` (+76.3 ps), ``iss_s0_src0[6]``
(+77.0 ps) and read port 1's operand bits (+78.3 ps). Worst slack by mode
and corner, setup / hold in ps:

======= ============ ============ ============
mode    SS           TT           FF
======= ============ ============ ============
func    74.1 / 25.6  186.0 / 17.4 243.8 / 9.6
capture 74.1 / 25.6  186.0 / 17.4 243.8 / 9.6
shift   786.2 / 25.6 920.2 / 17.4 994.5 / 9.6
======= ============ ============ ============

At FF the worst setup path is ``iss_s0_src0[6]`` into the issue capture
register ``u_issue.slot[27]``, and at SS the worst hold path is
``u_link.extra`` into read port 1's ``m_half[2]``.

The own checks that ``make signoff`` runs after the command: the scan flush
passed on all 17 chains (16 of 382 or 383 flops on ``clk``, 43 on
``pclk``), the four-state reset check passed its six runs, the gating share
is 98.6%, the SLVT share 0%, the floorplan check passed (0 failed), the
views check passed (13 passed), and each of their self-tests rejected its
broken inputs. Two failed and were mended, then run again on R6:

- The four-state reset self-test's third broken copy, a register of
  ``opd_s0_valid`` made to toggle, was no longer found after the two scan
  loads: that register feeds the enable of its own clock gate, so with the
  new chain order it stopped its own clock in both loads. The copy now
  holds its state instead (commit 7d0263d), and all three broken copies are
  found on R6 and on R4.
- The power ratio script looked for reports of ``build/flow`` and stopped
  on a layout built elsewhere. It now takes the DEF from the layout folder
  (commit 31285c5). On R6::

    full load       44.18   30.12    2.49    0.028   14.06 100.0%          30.00          44.06
    partial load    39.51   30.06    2.03    0.028    9.45  50.4%          15.71          25.16
    idle            31.49   30.00    0.90    0.030    1.49   0.0%           1.20           2.69
    PASS idle 10.6% (limit 15%): standard-cell power, idle / full load
    PASS partial 57.1% (limit 60%): total with macros by duty, partial / full load

The ordering saved 0.05 mW at full load in the sign-off figure, less than
expected, because few of the removed buffers sat behind flops that switch
every cycle.

S7 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh checkout of commit
4703480, with the mended scripts. It rebuilt R6 stage by stage with the
same figures (46,086 cells, setup +47.8 ps and hold +10.1 ps on the flow's
extraction), and ended with::

  SIGNOFF PASS vireo_fprf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS idle 10.6% (limit 15%): standard-cell power, idle / full load
  PASS partial 57.1% (limit 60%): total with macros by duty, partial / full load
  signoff: the command and every own check passed

Its sign-off figures equal S6's, so ``signoff.csv`` did not change. ``lock``
was not applicable only because the fresh checkout had no lock folder
beside it; it passed in S6.

Not run on R6: the IR study at other bump offsets (run on R3 and, at one
offset, on R5).

Mutants: the read enable of both banks
======================================

The mutant check of S6 on layout R6 left one survivor in each draw. Both
change only power, and every bench run passed with them.

===== ======= ==============================================================
Id    Draw    Change
===== ======= ==============================================================
15    all     ``rtl/vireo_fprf_cg.sv:9``: the enable of
              ``u_read.g_port[0].u_port.u_m_gate`` stuck at 1 at pin ENA
              of its cell, so the stage M registers of read port 0 clock
              in every cycle
107   control ``rtl/vireo_fprf_read_port.sv:49``: ``bank`` stuck at 0 in
              ``!bank`` in ``read_enable`` of read port 1, so the port
              reads the bank 0 copy in every read, and both copies when
              its register is in bank 1
===== ======= ==============================================================

Read enable of both banks
-------------------------

The specification (section Storage) has every read port enable only the
copy of the bank that holds its register, and the BIST reads all twelve
macros at once (section Control and test). The macro model now checks this.
Each instance takes its bank and copy from its name ``u_rf_b{bank}_c{copy}``
and records its read enable at the falling edge of the clock. At the rising
edge, the bank 0 instance of each copy stops the run with an error when both
copies were enabled and not all twelve macros were. An instance whose name
does not fit fails at time zero, so that the check cannot go quiet. A
scratch top with one instance named ``u_other`` stopped that way (``macro
top.u_other is not one of u_rf_b{0,1}_c{0..5}, so its reads cannot be
checked``, exit status 1).

Mutant 107 was written into a copy of the RTL in the build folder (port 1's
``read_enable[0]`` without ``!bank``), and ``make sim`` with that copy
failed 11 of the 12 runs. Only idle passed, since it reads nothing. The
first lines of the workload run::

  workload   FAIL     11 ms
  [178000] %Error: fakeregfile_128x64.sv:68: Assertion failed in vireo_fprf_tb.dut.u_rf_b0_c1.unnamedblk3: both banks of copy 1 read in one cycle outside a BIST run
  %Error: tb/models/fakeregfile_128x64.sv:68: Verilog $stop

The four-state simulator failed the same copy in the workload, partial and
bist_apb runs, with the model's message and exit status 1. On the
unchanged RTL all 12 runs pass in both simulators, the two BIST runs
included. These failures are the check's own demonstration that it fires
on a bad input. The 12 runs took 2.9 to 3.8 s with the check and 3.1 to
3.9 s without it, on a loaded machine, so the cost is not measurable.

The check also runs wherever the model simulates a netlist. With it, the
sign-off command's gatesim group passed all 24 items on the synthesized and
final netlists of R6 (407 s), and the project's four-state reset and scan
flush runs of R6's final netlist passed with no error from the model.

A run that stops on an error used to end ``make sim`` at that run, because
the make shell stops on the first failing command. The bench make files now
record the exit status and go on, and print the error lines beside the
verdict.

Stage M clock gate
------------------

Mutant 15 still survives, and no check at the ports or in the models can
see it. The stage M registers of a read port reach the operand only through
the operand register, whose enable is the port's ``m_read``. That bit is
set only in the cycle after the port read and its group left the read
stage, and the stage M gate of the design was open at the edge that ended
that read. The extra loads of the mutant are therefore never used, and with scan
enable low nothing else reads these registers. Every bench run compared
every output in every cycle and passed with the mutant in a copy of the RTL.
This is reasoning on the RTL, not a proof, and the sign-off command's own
proof did not replace the mutant either.

The specification gives no enable for a stage M gate beyond "fine gates
carry write enables, one per pipeline stage" (section Clocking). It counts
the flops that clock in every idle cycle, and stage M is not among them,
but that is a power figure. A check of it would have to watch the gate
inside the block, which the sign-off bench may not do, and the flattened
netlist of the mutant run has no such hierarchy. The mutant clocks the 33
stage M flops of port 0 in the cycles in which that port does not read.
Scaled from the 0.56 mW of about 500 flops that clock in every idle cycle,
that is about 0.04 mW, against 44.2 mW at full load, and the power checks
run on the routed design only, never on mutants. The survivor stays listed.

Figures
-------

A partial sign-off run (design, bench, coverage, mutants) on commit
2716161, with the same draw of mutants as S6, gave::

  PASS  mutants      2 of 2 items passed, 207 s
          note: survivor 15 (all): rtl/vireo_fprf_cg.sv:9: u_read.g_port[0].u_port.u_m_gate.enable stuck at 1 at pin ENA of u_read.g_port[0].u_port.u_m_gate.u_icg

================= ======================== ========================
figure            S6 (R6)                  partial run, 2716161
================= ======================== ========================
mutants, all      29 of 30, 15 survives    29 of 30, 15 survives
mutants, control  19 of 20, 107 survives   20 of 20, 107 caught by
                                           the workload run
proved equivalent 3 and 2                  3 and 2
bench runs        12 of 12 pass            12 of 12 pass
coverage          100% lines and branches  100% lines and branches
================= ======================== ========================

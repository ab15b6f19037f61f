P5: timing repair at placement
==============================

The placement stage of commit 90178d5 (also the placement of R2): the RTL of
P4 with the port buffers, a scan_en buffer tree, buffers at both ends of
every scan chain, and setup repair after global placement. Clock-gate
enables are repaired against the latency that a trial clock tree gives their
clock pins; the trial tree is taken back before the checkpoint.

.. image:: p5-placement.png
   :width: 300

=================== ===================== =====================
figure              P4 RTL, before        P5
=================== ===================== =====================
cells (no taps)     43,486                43,986
WNS / TNS at SS     -187.3 ps / -21.7 ns  +0.6 ps / 0
stage I             +127.4                +103.1
stage O             +59.0                 +146.4
iss_stall           +333.7                +76.4
macro address       +237.8                +221.9
macro read enable   +35.0                 +56.4
macro write address +3.7                  +35.4
macro write data    -25.2                 +25.8
from L2 pins        -40.7                 +53.9
from result pins    +39.2                 +64.2
clock-gate enables  -163.3                +69.8
=================== ===================== =====================

The "before" column is the same RTL through the P4 scripts with the flow's
own chain stitching; the chain ends, driving their scan_out pins straight
across the die (40 fF, 518 ps slew), were its worst paths. No raw issue or
L2 valid reaches a clock-gate enable any more, so those classes have no path.

The worst path left is register to register (``u_issue.rrb[0]`` to
``u_read.m_read[0]``), where the trial tree clocks the launch 69 ps after the
capture. Only one placement seed was run.

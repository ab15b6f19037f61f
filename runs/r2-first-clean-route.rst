R2: first clean route
=====================

``make layout`` on commit 90178d5 from an empty build folder, eight threads,
LRB depth 10. Synthesis through GDS took 6 minutes 39 seconds.

================================ ====================================
figure                           value
================================ ====================================
die                              97.20 x 194.40 um (18,896 um2)
utilization at the floorplan     53.9% (cells 6,147 um2, macros 3,371 um2)
cells after routing              47,396 (6,719 buffers), 59.2% utilized
placed WNS / TNS at SS (P5)      +0.6 ps / 0
after the tree, before repair    setup -9.4 ps at SS, hold -22.3 ps at FF
after repair                     setup +48.2 ps at SS, hold +10.1 ps at FF
global route                     no overflow
detailed route                   0 router markers
routed, extracted                setup +30.2 ps at SS, hold +10.0 ps at FF
SLVT cells                       0
================================ ====================================

The clock tree, from the project's clock report (insertion delay, ps):

======= ====== ========= ====== ======== ====== ========
clock   corner sinks     count  min      mean   skew
======= ====== ========= ====== ======== ====== ========
clk     SS     registers 6,112  296.3    310.7  27.2
clk     SS     macros    24     240.4    250.7  15.2
clk     FF     registers 6,112  168.9    178.6  17.7
pclk    SS     registers 43     134.3    135.3  4.2
======= ====== ========= ====== ======== ====== ========

The macro clock pins hang on the tree 60 ps ahead of the registers' mean at
SS (44 ps at FF), as planned for their 50 ps hold on every input.

The congestion map at global route (``r2-congestion.png``) shows its
hottest cells along the facing macro edges of the middle channel, where the
pins of two read ports and both write buses meet; none overflows.

These are the flow's own figures on its own extraction. The whole sign-off
of this layout is S2.

R3: scan-enable repair on global routes
=======================================

``make layout`` on commit 0fc91ac, eight threads. The only change from R2 is
a second repair of the test_mode and scan_en trees after global routing.
The layout built in an empty folder is byte for byte the one in the flow's
own build folder (same final DEF checksum), so the run repeats.

================================ ====================================
figure                           value
================================ ====================================
die                              97.20 x 194.40 um
cells after routing              47,358 (6,652 buffers), 59.2% utilized
global route                     no overflow, before and after repair
detailed route                   0 router markers (78 left after the
                                 first pass, cleared by routing on)
routed, extracted                setup +31.6 ps at SS, hold +10.2 ps at FF
clk insertion at SS              311.7 ps mean, 27.2 ps skew at registers
macro clock pins                 59.0 ps ahead at SS, 43.7 ps at FF
================================ ====================================

Stage times: synthesis 51 s, placement 39 s, stitching 5 s, global route and
detailed route about 6 minutes together.

About 2,600 of the cells are hold buffers, some 1,250 of them on the links
between scan flops, which also switch in functional mode. A scan order by
clock arrival after the tree would remove most of them; it was not tried.

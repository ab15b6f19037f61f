P4: registered pin compares, LRB depth 10
=========================================

Placement of the RTL at commit de8293f, timed as in P3, with the scan-chain
ends buffered by hand in a trial copy of the stitching script.

=============== =================== ===================
figure          LRB_DEPTH 8         LRB_DEPTH 10
=============== =================== ===================
cells, synth    35,573              39,004
cells, placed   39,886              43,573
WNS / TNS at SS -13.9 ps / -0.07 ns -103.9 ps / -1.0 ns
=============== =================== ===================

Depth 10 is the depth within 4 to 10 nearest the estimate of 50,000 cells,
and it stays. The design is about 22% under the estimate at synthesis: the
read multiplexers and LRB forwarding take less logic than the estimate
assumed, and no logic was added to make up the count.

The worst path at depth 10 starts at a result pin on the east edge and ends
at an LRB compare flop near the L2 pins on the west edge, through a buffer
tree of five levels that synthesis built for the pin's 40 loads::

  Startpoint: res_w1_dst[3] (input port clocked by clk)
  Endpoint: u_lrb.stored_lower[5]$_DFF_P_
                        563.0  953.4 ^ input external delay
     16   19.2  108.9   79.8 1172.0 ^ rebuffer4292/Y (BUFx3_ASAP7_75t_R)
     12    8.8  114.3  106.6 1278.6 v rebuffer594/Y (INVx1_ASAP7_75t_R)
     14   12.8   80.4   89.1 1367.7 v rebuffer4333/Y (BUFx2_ASAP7_75t_R)
      8    6.8  113.7   90.0 1457.7 ^ rebuffer595/Y (INVx1_ASAP7_75t_R)
                             1618.4   data arrival time
                             1514.5   data required time
                             -103.9   slack (VIOLATED)

Worst slack by class (ps): stage I +113, stage O +147, iss_stall +370, macro
address +284, macro read enable +35, macro write data +17, from L2 targets
-49, from result pins -104, any clock-gate enable +79.

Next: timing repair at the placement stage and buffers at the chain ends.

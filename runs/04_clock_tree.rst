Clock tree
==========

``flow/cts.tcl`` on the placed database of run 03 (the same RTL), at 8 threads.

The builder's first trees put the 14 SRAM clock pins on a macro tree of their own and clocked the
SRAMs well ahead of their registers, which left about 1,900 hold misses on the SRAM inputs before
repair. The SRAM clock pins are now taken off the clock net before the tree is built and hung on a
small tree of their own (one buffer beside each pin, one for each edge with SRAMs, and a root on
the register tree's root net), so the SRAMs are clocked about 40 ps ahead of the registers' mean.
That covers most of their 50 ps input hold and leaves the time to the read paths. The gated
subtrees came out up to 50 ps ahead of the free registers, and the sample registers behind the
capture gate then missed the port skew, so each early gate gets BUFx12 stages ahead of its clock
pin, one for each 27 ps. Clock wires are estimated on M5, where the tree is routed.

=============================  ==============================
item                           after the tree and repair
=============================  ==============================
setup at SS                    WNS +16.4 ps, TNS 0
hold at SS                     WNS +17.8 ps
setup at FF                    WNS +331.7 ps
hold at FF                     WNS +8.0 ps
cells                          53,672 (SLVT 7.2%)
clk setup skew (SS, report)    200.3 ps, with 30 ps uncertainty
=============================  ==============================

The 5,264 cells added since placement are the two trees, the delay stages and the hold buffers
(design review finding 10 estimated about 7,500). Skew and insertion delay as sign-off measures
them come with the routed run.

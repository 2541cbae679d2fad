First synthesis and the choice of LANES
=======================================

The RTL of commit 049b7e5 was synthesized whole with the project's Yosys script (LVT cells with
SLVT allowed, SRAMs as black boxes) at each allowed lane count. The counts are standard cells of
the mapped netlist, SRAMs aside.

======  ===============  ======  =============  =====
LANES   standard cells   flops   SLVT cells     SRAMs
======  ===============  ======  =============  =====
96      43,655           8,602   (10.5%)        14
112     48,118           9,621   (9.7%)         14
128     52,900           10,636  5,179 (9.8%)   14
======  ===============  ======  =============  =====

The plan asks for the lane count whose synthesized cell count is nearest 50,000. That is 112 lanes
(1,882 below) rather than 128 (2,900 above), so LANES was set to 112 in commit 39300bc. A bin then
takes ceil(20,460 / 112) = 183 passes, and the report latency is LANES + 24 = 136 cycles.

The flop count is above the plan's estimate of 60 a lane: the east side alone has about 9,100 flops
at 128 lanes, because the combiner keeps a six-stage pipeline and the broadcast keeps one register
copy per lane group and per four lanes. The cell count that the SRAM hold buffers, scan repair and
the clock tree add on top is recorded with the routed runs (design review finding 10).

What was not checked here: timing, which the placement run judges.

Placement at full size
======================

The flow of commit ddda19c ran from a clean build folder as CI runs it (``make test``): kit
set-up, synthesis, floorplan, power grid and placement at 4 threads, then the floorplan and scan
checks and ``signoff run --early`` on the placed database.

==========================  =========================================================
item                        result
==========================  =========================================================
synthesized cells           48,015 standard cells, 9,621 flops, 73 clock gates, 14 SRAMs
die and core                255.42 x 127.71 um die (2.000:1), core 246.78 x 123.39 um
utilization                 51.9% at the floorplan, 55.1% after placement
placed cells                48,408, SLVT 3,533 (7.3%)
setup at SS                 WNS +26.4 ps, TNS 0 (5% derate, 30 ps uncertainty, ideal clocks)
scan                        9,617 scan flops in 16 chains of up to 587 on clk, one of 239 on ring_clk
floorplan and scan checks   14 passed, 0 failed
early sign-off              PARTIAL: lock, placement (taps), exceptions, constrained, sdc passed
run time                    synthesis 64 s, floorplan 12 s, power grid 84 s, placement 302 s
==========================  =========================================================

The worst path is the 32-bit sample counter of ``rime_capture`` (SNAP_START), which ABC maps
as a chain of OR gates for the increment's carry::

    0.0    ^ u_capture.sample_count[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
    75.9   v u_capture.sample_count[2]_reg/QN (SDFHx1_ASAP7_75t_L)
    129.9  v _72623_/Y (OR5x1_ASAP7_75t_SL)
    ...    (fifteen more OR2 and OR3 stages)
    870.3  ^ _84767_/Y (XOR2x2_ASAP7_75t_L)

The NCO's carry-select add follows at +62 ps, then wipe-off, the lane code chain into the
accumulators and the combiner's multiply-accumulate at +132 ps and more. A tighter ABC delay
target changed nothing, and a delay-oriented ABC script gave 62,789 cells, so the default mapping
stays. If the clock tree costs more than the 26 ps left, the sample counter is the first path to
split.

Hold before the clock tree (+22.8 ps) means little and is not judged here. Routing, IR drop, DRC
and LVS were not run.

ECO on the routed database
==========================

The routed database of run 12 had one hold miss at FF and kept less than the 14 ps hold margin
at a few more endpoints, with no slew miss and no clock pin over 55 ps. The ECO stage
(``flow/eco.tcl``) repaired it and was meant to route only the nets it changed. Two runs of the
stage started side by side from that database on commit 8be6d12: ``make eco THREADS=8`` with the
incremental route, and ``make eco THREADS=7 ECO_ROUTE=full`` in a second work tree as a fallback,
which routes the whole block again.

Repair
------

Both runs made the same repair, on the route stage's extraction with ``scan_en`` free::

    eco: worst setup 38.5 ps, worst hold -1.6 ps, 0 slew misses, 0 clock buffers to move
    [INFO RSZ-0046] Found 82 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: scan_en free, round 1, 2 endpoints under the hold margin, 2 delay cells in all
    eco: 83 cells added or resized

``repair_timing`` counts an endpoint under its 14 ps margin as a violation. It gave up on the
scan-in pins, and the two delay cells of the stage's own loop went on the two that were still
under the margin. With ``scan_en`` and ``test_mode`` then held at 0 no endpoint was under it. The
legalizer moved the 83 changed cells by at most one site, with a free site kept on each side.

Incremental route
-----------------

The stage removed the wires of the 166 nets on changed cells and routed them again. The router
found access points again, ran its own pin access too, and stopped in its second optimization
iteration on a pin whose net it had not been asked to route, the same pin as in an earlier run of
commit 79fdccb's ECO on another machine::

    [INFO DRT-0199]   Number of violations = 758.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 647.     (1)
    [ERROR DRT-1231] Pin g_group\[6\].u_group.g_lane\[11\].u_lane.accumulator_i\[9\]_reg/SE does not have access point
    attempt 1: 4085 s, stopped: DRT-1231

A probe on the routed database found the flop at (216.38, 14.58) µm, its scan-enable net not
among the 166, and the nearest cell on a re-routed net 2.3 µm away. So the router ripped up an
untouched net near a new violation and then had no access point for one of its pins, although
both ``pin_access`` and its own pin access had just run. Fresh access points and the free site
beside each changed cell, the two fixes tried, do not help. Each iteration of the incremental
route took 29 minutes, as long as one of the full route, because the router visits every tile.
The run was stopped before its second attempt, since that would have ended after the fallback.

Whole-block route
-----------------

The fallback removed every signal wire, found access points, routed globally and routed the
block again in detailed routing.

The route took 97 minutes at 7 threads, access points included, and converged in five
iterations. Global routing stops on overflow, and it did not::

    attempt 3: full re-route, wires of 55766 nets removed
    attempt 3: access points found again in 443 s
    [INFO DRT-0199]   Number of violations = 11856.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 805.     (1)
    [INFO DRT-0199]   Number of violations = 315.     (2)
    [INFO DRT-0199]   Number of violations = 9.       (3)
    [INFO DRT-0199]   Number of violations = 0.       (4, guides tiles)
    attempt 3: 5814 s, routed

The flow's timing on the new extraction, with ``scan_en`` and ``test_mode`` held at 0:

==================  =================  ==================
item                routed (run 12)    after the ECO
==================  =================  ==================
setup WNS at SS     +38.5 ps           +39.9 ps
hold at SS          +3.7 ps            +18.7 ps
hold at TT          +4.8 ps            +14.5 ps
hold at FF          -7.9 ps            +11.6 ps
cells               55,662             55,745
cell area           8,656.2 µm²        8,664.6 µm²
clock-pin slew      49.2 ps            49.5 ps
==================  =================  ==================

The worst hold at FF is now inside the lane array (``preload[1]_reg`` to ``shadow[0]_reg`` in
group 5), and the scan-in paths have left the list. The whole stage, repair and route, took
1 hour 50 minutes. The other stages were run at 8 threads and this one at 7, because it ran beside
the incremental run. GDS and the layout picture followed with ``make gds``.

Not met: the ECO is not an ECO route. The signed-off database comes from the whole-block route
of ``ECO_ROUTE=full``, and the flow's default (``incremental``) stops on DRT-1231 on this design.
Not tried: marking the wires of untouched nets as fixed so that the router cannot rip them up.

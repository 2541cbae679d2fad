Rebuild to detailed route
=========================

The build folder of the earlier runs was gone, and the reset synchronizers had gained two plain
flops each (commit e01b093), so every stage was run again from synthesis with ``make route`` at 8
threads, on commit 4c082dc's flow (the same scripts as runs 03 to 07, plus the clock-pin slew line
in each stage summary).

The extra flops changed little. Synthesis gave 48,033 cells and 9,625 flops, 18 and 4 more than
before. Placement, clock tree and global route stayed clean::

    [INFO GRT-0018] Total wirelength: 320619 um
    Total          3929114        400591           10.20%             0 /  0 /  0

Detailed routing converged in four iterations and 42 minutes, half the time of run 07, and the
database was written and filled::

    [INFO DRT-0199]   Number of violations = 11635.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 847.       (1)
    [INFO DRT-0199]   Number of violations = 374.       (2)
    [INFO DRT-0199]   Number of violations = 1.         (3)
    [INFO DRT-0199]   Number of violations = 0.         (4, stubborn tiles)
    [INFO DRT-0267] cpu time = 05:11:37, elapsed time = 00:41:36, memory = 18887.30 (MB), peak = 21258.41 (MB)

==================  ===========  ===========  ===========  =================  ===================
item                placement    clock tree   global route after repair      detailed route
                                              (estimated)  (estimated)        (extracted)
==================  ===========  ===========  ===========  =================  ===================
setup WNS at SS     +43.0 ps     +27.5 ps     +7.4 ps      +14.3 ps           +43.0 ps
hold at SS          +19.2 ps     +23.1 ps     +24.8 ps     +23.9 ps           +17.2 ps
hold at FF          n/a          +7.4 ps      +2.7 ps      +8.0 ps            -0.9 ps, 1 endpoint
cells               48,405       53,366       53,366       53,395             53,395
clock-pin slew      n/a          50.1 ps      59.9 ps      54.9 ps            44.7 ps
==================  ===========  ===========  ===========  =================  ===================

The flow's own timing after routing uses one extraction for both corners. The sign-off command's
timing checks, run on the routed database (``-D stage=route``), found every setup and hold slack
positive in both modes at SS, TT and FF, but 60 pins over the 320 ps slew limit at SS (183 at
FF), all on one scan-enable branch::

    fail slew/func/SS: 60 pins over; worst g_group[1].u_group.g_lane[6].u_lane.accumulator_q[10]_reg/SE 0.3501 ns (at most 0.32)

The branch is driven by a repair buffer (``wire2999``) whose own input is already at 349 ps.
The repairs at global route ran with ``scan_en`` free but on estimated parasitics, which put
this net under the limit. The ECO stage now counts slew misses as well and mends them (run 09). The antenna check
has nothing to judge, because the kit has no antenna rules, so no diodes were inserted.

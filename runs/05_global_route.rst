Global route
============

``flow/route.tcl`` to global route (``GLOBAL_ONLY=1``) on the clock-tree database of run 04,
signals on M2 to M7 and clocks on M4 to M7, then repair on global-route parasitics.

The router left no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              858850        156443           18.22%             0 /  0 /  0
    M3             1121968        161959           14.44%             0 /  0 /  0
    M4              857724         33690            3.93%             0 /  0 /  0
    ...
    Total          5473374        397973            7.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 318337 um

==================  =====================  =====================
item                after global route     after repair
==================  =====================  =====================
setup at SS         WNS -10.3 ps, 1 path   WNS +7.2 ps, TNS 0
hold at SS          +21.3 ps               +21.7 ps
hold at FF          +4.6 ps                +8.1 ps
cells               53,672                 53,689 (SLVT 7.3%)
==================  =====================  =====================

With no overflow and setup met after repair, detailed routing was started from this point.

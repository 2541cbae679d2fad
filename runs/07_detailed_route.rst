Detailed route (not finished)
=============================

The first detailed route of ``flow/route.tcl`` stopped at once, after global route and repair had
finished::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    Error: route.tcl, 55 DRT-0509

The layer options were taken off the ``detailed_route`` call (commit 6f7bc4b); the layers come
from ``set_routing_layers``, which the script sets before global route. Detailed routing was then
restarted from the saved global-route database (``rime_acq_global.odb`` of run 05) with the rest of
route.tcl, at 8 threads. Its first iteration took about 30 minutes and left::

    [INFO DRT-0199]   Number of violations = 12192.

which is usual for a first ASAP7 iteration, and the later iterations were still running when this
record was written. No detailed-route figure (violations, timing on extracted parasitics) exists
yet, so every layout check of the sign-off command stays open in signoff/pending.

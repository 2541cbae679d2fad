Detailed route
==============

First attempt. ``flow/route.tcl`` stopped at once, after global route and repair had finished::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    Error: route.tcl, 55 DRT-0509

The layer options were taken off the ``detailed_route`` call (commit 6f7bc4b); the layers come
from ``set_routing_layers``, which the script sets before global route.

Second attempt. Detailed routing restarted from the saved global-route database
(``rime_acq_global.odb`` of run 05) with the rest of route.tcl, at 8 threads. It converged::

    [INFO DRT-0199]   Number of violations = 12192.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 1024.      (1)
    [INFO DRT-0199]   Number of violations = 409.       (2)
    [INFO DRT-0199]   Number of violations = 17.        (3)
    [INFO DRT-0199]   Number of violations = 1.         (4, guides tiles)
    [INFO DRT-0199]   Number of violations = 1.         (5, guides tiles)
    [INFO DRT-0267] cpu time = 10:22:24, elapsed time = 01:23:49, memory = 18419.45 (MB), peak = 20269.30 (MB)

and then stopped in fill, before the routed database was written::

    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held only the LVT fills, and a row segment beside an SLVT cell takes the SLVT
fill. The fill now lists both flavours, and the routed database is written before fill, so that a
fault in the later steps no longer costs the route. The last violation left after iteration 5 was
not seen, since the stubborn-tiles iteration ran but its result was not written.

Third attempt, from the same global-route database with both fixes, was running at the stop.
No timing on extracted parasitics and no final database exist yet, so every layout check of the
sign-off command stays open in signoff/pending.

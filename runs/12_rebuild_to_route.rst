Rebuild to detailed route on the new grid and enable tree
=========================================================

The build folder was empty again, so every stage ran from synthesis with ``make route
THREADS=8`` on commit d7cb546, whose flow is commit 79fdccb's: the scan-enable tree built by
location, M8 and M9 at 10.8 µm with M6 at 4.32 µm over the SRAMs, repairs at SS, TT and FF with a
10% slew margin, and hold repaired to 15 ps at global route (runs/11_grid_and_enable.rst). The RTL
is the frozen one. The same commit's flow had been run once before on another machine as far as
the ECO, and every stage figure below came out the same, so the flow repeats at 8 threads.

Placement built the scan-enable tree as 603 leaf buffers, 51 above them and 5 at the top::

    place: scan-enable tree of 603 51 5 buffers from the leaves up

Global route had no overflow on any layer::

    Total          3911788        408554           10.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 326172 um

Before its repair the global route showed one pin over the slew limit, the scan-out buffer of
chain 0 at 331 ps; the repair at SS, TT and FF left none, and no enable pin was near the limit.
Detailed routing converged in four iterations and took 85 minutes at 8 threads, twice the time of
run 08 on the earlier machine::

    [INFO DRT-0199]   Number of violations = 11566.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 819.     (1)
    [INFO DRT-0199]   Number of violations = 329.     (2)
    [INFO DRT-0199]   Number of violations = 0.       (3)
    [INFO DRT-0267] cpu time = 10:31:06, elapsed time = 01:24:51, memory = 20071.66 (MB), peak = 22092.20 (MB)

==================  ===========  ===========  ===========  ===========  ===========
item                placement    clock tree   global       after        detailed
                                              route        repair       route
==================  ===========  ===========  ===========  ===========  ===========
setup WNS at SS     +43.4 ps     +38.7 ps     +11.8 ps     +10.3 ps     +38.5 ps
hold at SS          +19.2 ps     +11.0 ps     +16.4 ps     +15.9 ps     +3.7 ps
hold at TT          n/a          n/a          +10.2 ps     +19.5 ps     +4.8 ps
hold at FF          n/a          +8.5 ps      +1.9 ps      +13.7 ps     -7.9 ps, 1 endpoint
cells               48,941       53,933       53,933       55,662       55,662
clock-pin slew      n/a          50.1 ps      59.9 ps      60.4 ps      49.2 ps
==================  ===========  ===========  ===========  ===========  ===========

Placement is at 55.2% utilization (cells, taps and SRAMs over the core), with 7.1% SLVT cells;
after the repairs 6.8%. The timing at placement, clock tree and global route is on estimated
parasitics, and that of the detailed route on one extraction for all three corners, with
``scan_en`` and ``test_mode`` held at 0.

Detailed routing again took hold from the global-route figures: the worst at FF fell from
+13.7 to -7.9 ps, where run 08 lost up to 9 ps. The one miss is a scan-in port path,
``scan_in[0]`` through its port buffer to ``u_snapshot.g_bank[5].slot[0]_reg/SI``. The port's
budget counts from a register clock pin at 176.8 ps, while this flop's clock arrives at 256.2 ps
behind a leaf buffer that adds 86 ps, so the path needs the hold buffer it has and more. The
ECO repairs it (runs/13_eco.rst).

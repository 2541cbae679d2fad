Closure with spare cells
========================

The first whole run with the spare cells of the specification (section Spare cells): the new
``spares`` stage after placement, then the clock trees, routing, the ECO with its incremental
route, GDS, the views with the new shift-mode Liberty views, and the sign-off command with
``--record``. It started from an empty build folder at 13:02 UTC on commit 2ec58eb, with ``make
gds THREADS=8 RUN=22``. The views were written on 243f13d, which adds the shift-mode views, the
LEF's clock pins and documents, and changes no stage's inputs. They were committed as c98bbc0, on
which ``make signoff THREADS=8 RUN=22 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` found every stage
up to date and ran the sign-off command and ``make verify``.

Stages
------

=====================================  ============  =====================================
stage                                  finished      took
=====================================  ============  =====================================
kit set-up and synthesis               13:03:18      0.8 minutes
floorplan and power grid               13:03:36      0.3 minutes
placement                              13:09:30      5.9 minutes
spare cells                            13:09:57      0.5 minutes
clock trees                            13:13:53      3.9 minutes
global and detailed route, fill        15:19:52      2 hours 6 minutes (detailed route 80 minutes)
ECO, incremental route at 7 threads    16:05:13      45 minutes (route 40 minutes)
GDS and layout picture                 16:07:18      2.1 minutes
views                                  17:16:45      24 minutes for the second attempt
=====================================  ============  =====================================

A rebuild of run 20 ran beside it until 14:44 and again from 14:51 (runs/21), and the detailed
routes of both overlapped. The first attempt at the views was stopped at 16:50 with every other
background job of the session, and ``make views`` then took up the sessions that were not done.

A dry run, ``make -n signoff``, at 17:20 ran the recipe of the ``signoff`` target anyway, since
that recipe calls ``$(MAKE)``, and so started a sign-off run without ``--record`` into
build/signoff/full. The real ``make signoff`` at 17:48 was refused there (``SIGNOFF ERROR:
another run is using .../signoff/full``). The stray run was stopped at 18:00 and ``make signoff``
was started again, with the same command line, on the same build folder.

The spare cells
---------------

The stage added 27 clusters, 21 on the 30 µm grid, 4 beside the core's control registers and 2
beside the ring node, with 515 spares and 27 tie-offs::

    spares: 27 clusters, 515 spare cells
    max displacement            3.6 u
    PASS spare_cells: 515 spares in 27 clusters, 1.05% of 48941 other cells, 0 in use
    PASS spare_reach: 980 ring cells, clk 48.6 um (place2165), limit 55.0; ring 15.6 um (_83224_), limit 20.0

The legalizer moved only the spares, at most 3.6 µm from their sites, and each cluster's cells lie
within 6 µm of each other. The trees and repairs came out as in run 12, which built the same
netlist without spares:

==================  ========================  ========================
item                run 12 (no spares)        run 22 (spares)
==================  ========================  ========================
clock tree          +38.7 ps setup, +8.5 hold +38.7 ps setup, +8.5 hold
                    at FF, 53,933 cells       at FF, 53,932 cells
detailed route      +38.5 ps setup at SS,     +41.2 ps setup at SS,
                    -7.9 ps hold at FF        -6.3 ps hold at FF
                    (1 endpoint), 55,662      (1 endpoint), 55,659
                    cells                     cells
router markers      0                         0
==================  ========================  ========================

Cell counts leave the spares out (542 cells with their tie-offs, 67.7 µm²).

The ECO
-------

The ECO repaired hold from +0.1 ps at FF to +14.0 ps with 84 cells added or resized, and routed
168 nets again in two iterations (146 markers, then 0)::

    84 cells added, resized or moved; 168 nets routed again
    non-default rule taken off 160 nets that are not routed again
    attempt 1: 2379 s, routed

``flow/wire_changes.py`` on the routing stage's and the final DEF::

    nets: 55945 before, 56029 after, 84 new, 0 removed
    wires changed on 84 nets that were there before, 84 of them routed again by the ECO
    wires changed on 0 nets that the ECO did not route again:

So every net that the ECO did not route again kept its wires. The flow's own timing after the
ECO, on one extraction for every corner: setup +41.2 ps at SS, hold +19.1 ps at SS, +15.3 ps at
TT and +14.0 ps at FF, 55,743 cells and 8,664.3 µm² with the spares apart, 48.9 ps of clock-pin
slew at SS.

The ECO's new wires lie one track from a clock-tree wire in 2 places on M4, against the rule's
two tracks (runs/21).

The rtl check three times
-------------------------

``signoff run signoff/rime_acq.toml --only rtl`` ran three times on the final netlist, each with
its own folder (build/signoff/rtl_1 to rtl_3), side by side. All three passed in 443 to 457 s, and
their points.txt files are the same byte for byte, listing the 8 registers that rest on the
random runs::

    PASS  rtl          7 of 7 items passed, 457 s
            note: not a full proof: 8 of 30014 compare points rest on 20000 random cycles (u_broadcast.ws_i[2], u_broadcast.ws_q[1], u_broadcast.ws_q[2] and 5 more)
    undecided registers u_broadcast.ws_i[2]
    undecided registers u_broadcast.ws_q[1]
    undecided registers u_broadcast.ws_q[2]
    undecided registers u_broadcast.ws_q[3]
    undecided registers u_combiner.latched_base[0]
    undecided registers u_combiner.latched_base[1]
    undecided registers u_combiner.latched_base[2]
    undecided registers u_combiner.latched_base[3]

The failure of runs/19 on an unchanged netlist did not come back in these three runs, and its
cause is still not known.

Sign-off
--------

The sign-off command, in ``func`` and ``shift`` at SS, TT and FF, with ``--record``::

    ERROR faults       7 of 11 items passed, 862 s
            error slvt_swap: the fault's build failed, which is no catch (...): [ERROR ODB-0368] Attempt to change master of dont ...
            error scan_chain_bypass_placed_check: the command fails without the fault: make[1]: *** [verify/verify.mk:46: verify-floorplan] Error 1
            error combiner_moved: the command fails without the fault: ...
            error spare_cluster_removed: the command fails without the fault: ...
    SIGNOFF FAIL rime_acq (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every other check passed, timing among them, with the margins of the specification held:

=========================  ============================  ============================
item                       run 20 (no spares)            run 22 (spares)
=========================  ============================  ============================
setup at SS                +38.5 ps                      +41.2 ps
hold at SS, TT, FF         +18.0, +14.3, +14.0 ps        +19.1, +15.3, +14.0 ps
worst slew SS, TT, FF      257.1, 247.5, 256.6 ps        252.7, 242.7, 251.3 ps
IR drop VDD, VSS           1.127%, 1.057%                1.121%, 1.051% at 80.6 mW
port skew on clk           42.6 ps (limit 48.9)          41.1 ps (limit 48.9)
register clock-pin slew    43.9 ps at TT                 43.5 ps at TT
drc (default windows)      pass, 28,944 markers          pass, 29,043 markers in 16 rules
=========================  ============================  ============================

``make verify`` on the same database passed scan shift through the 17 chains, the four-state
reset run, utilization and SLVT share (6.83%, spares apart), the withdrawn shape, pass cycles,
the bench with its probes, the abstract check in both modes, and the proof of the shift reset
exceptions. It failed the floorplan and scan check on one item::

    PASS spare_cells: 515 spares in 27 clusters, 0.92% of 55743 other cells, 0 in use
    FAIL spare_reach: 990 ring cells, clk 62.2 um (sram_clock_u_snapshot_g_bank_0__u_sram_u_macro_buffer), limit 55.0; ring 15.6 um (_83224_), limit 20.0

So the two misses are the project's own. The clock tree of the SRAMs, built after the spares,
places its buffers beside the SRAMs' pins in the west channels, which the 30 µm grid leaves
without a cluster; at placement the farthest cell was a port buffer at 48.6 µm. The faults that
run ``make verify-floorplan`` cannot be judged while it fails on the clean layout, and the build
of ``slvt_swap`` stopped on the first spare cell, since odb refuses to change the master of a
do-not-touch cell (its script now leaves them out, and was seen to fail the SLVT check on a copy
of run 22's final database). Both stand in signoff/pending.

The fix at the cause is a cluster rule that reaches the cells in the channels, for example
sites in sparse tiles near the SRAM pins, which changes the placement and needs another closure
run from an empty build folder. ``--record`` wrote run 22's figures to runs/signoff.csv.

DRC draws
---------

Seven more draws (``--only drc --seed N -j 1``, seeds 41 to 47, each with its own folder) ran side
by side on run 22's GDS and passed, with 25,354 to 29,767 markers in 16 to 18 rules that stock
blocks break too. With the default draw of the sign-off run, the eight draws reached 195 of the
die's 338 windows; runs/22_drc_windows.txt lists each draw's windows, the 143 that none reached,
and a map. The windows that none reached lie over the snapshot banks in the west half, along the
west edge, and over the combiner SRAMs on the east edge. A second batch (seeds 48 to 54) was
started at 18:35 and had not ended when this record was written.

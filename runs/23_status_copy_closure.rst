Status copy mend and bank-channel spares
=======================================

The whole run for two changes: the status copy of ``rime_cdc`` is gated by the synchronized
``core_ready`` (specification, Clock crossing), and the spare-cell stage adds a clk cluster in the
bank channel east of each SRAM whose clock pin has no clk site within a pitch (specification,
Spare cells). It started from an empty build folder at 03:15 UTC with ``make place THREADS=8`` on
commit b13d8f3, which carries the RTL change, then ``make spares`` and ``make check`` on 4f53b11,
which adds the spare rule, and ``make gds THREADS=8 RUN=23`` and ``make views`` on the same commit.

The status copy
---------------

Before the change, CORE_READY followed the ring side's synchronized ``core_ready`` at once while
the copy of BUSY, PHASE, SNAP_VALID, TAG and SNAP_START was cleared one ring edge later, so the
read whose command byte was taken at that edge showed CORE_READY = 0 with the old fields. The new
bench runs ``reset_copy_search``, ``reset_copy_idle`` and ``reset_copy_capture`` read at each of
the six ring edges after the fall of ``rst_n``. Built with the ``rime_cdc`` of commit 2df1002 they
fail at that edge; with the gated copy they pass::

    old  BENCH FAIL A: search, then STATUS at k=3: A STATUS k=3: read 0x00000110, CORE_READY 0 with BUSY 0 PHASE 0 SNAP_VALID 1 DONE 0 TAG 1 (0x00000118 before the reset)
    new  copy A STATUS k=3: rst_n fell 5.68 ns after ring edge 0, CORE_READY 0 from k=3, read 0x00000000, before 0x00000118: CORE_READY 0, every core field 0 [window]

The sign-off command allows twelve bench runs, so the reads after a finished search are one run
of 25 s, with ``rst_n`` falling late in the ring cycle from k = 4 on.

The bank-channel spares
-----------------------

The SRAM clock pins lie at the core's north and south edges, and the grid of run 22 reached none
of them within 55 µm, so the SRAM clock buffer of bank 0 ended 62.2 µm from a clk cluster. The
rule adds four clusters, in the channels east of banks 0 and 3 of each row::

    spares: 30 clusters, 572 spare cells
    PASS spare_cells: 572 spares in 30 clusters, 1.17% of 48814 other cells, 0 in use
    PASS spare_reach: 971 ring cells, clk 44.6 um (input93), limit 55.0; ring 11.9 um (_71586_), limit 20.0

After the clock trees the farthest clk cell was 45.0 µm from a cluster (hold3828).

Stages
------

=====================================  ============  =====================================
stage                                  finished      took
=====================================  ============  =====================================
kit set-up and synthesis               03:16         1 minute
floorplan, power grid and placement    03:23         7 minutes
spare cells                            03:24         0.5 minutes
clock trees                            03:30         5 minutes
global and detailed route, fill        05:14         1 hour 44 minutes (detailed route 64 minutes)
ECO, incremental route at 7 threads    05:54         39 minutes
GDS and layout picture                 05:56         2 minutes
views                                  06:14         18 minutes
=====================================  ============  =====================================

The flow's own timing, on one extraction for every corner:

=====================  ========================  ========================
stage                  run 22                    run 23
=====================  ========================  ========================
clock tree             +38.7 ps setup at SS,     +24.1 ps setup at SS,
                       +8.5 ps hold at FF        +7.6 ps hold at FF
global route, repaired n/a                       +8.7 ps setup, +12.1 ps hold at FF
detailed route         +41.2 ps setup at SS,     +43.7 ps setup at SS,
                       -6.3 ps hold at FF        +6.1 ps hold at FF
after the ECO          +41.2 ps setup, +14.0 ps  +46.1 ps setup, +10.2 ps
                       hold at FF                hold at FF
=====================  ========================  ========================

The worst path after the clock tree and at global route is the same one as in run 22, from
``frequency[0]_reg`` into the wipe-off's 32-bit phase adder (``u_wipeoff.phase[31]_reg``), which
detailed route and its repair brought to +43.7 ps.

The ECO repaired hold from +6.1 ps at FF to +10.2 ps with 121 cells added or resized, moved three
clock buffers to the middle of their registers, and routed 236 nets again::

    121 cells added, resized or moved; 236 nets routed again
    nets: 55787 before, 55902 after, 115 new, 0 removed
    wires changed on 121 nets that were there before, 121 of them routed again by the ECO
    wires changed on 0 nets that the ECO did not route again:

``make clock-spacing`` finds 1 place where an ECO wire lies closer to a clock-tree wire than the
clock net's rule (M4, 24 nm against 48 nm, 0.96 µm from a pin), against 2 in run 22. On the final
database the floorplan and scan check passes with the spares::

    PASS spare_cells: 572 spares in 30 clusters, 1.03% of 55614 other cells, 0 in use
    PASS spare_reach: 979 ring cells, clk 45.0 um (hold3828), limit 55.0; ring 11.9 um (_71586_), limit 20.0

Sign-off
--------

The views were committed as 036660b, on which ``make signoff THREADS=8 RUN=23 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` found every stage up to date and ran the sign-off command and ``make
verify``. The views' SDC headers name commit 6ddc77a with a modified working tree, whose only
change was the layout picture. The command, in ``func`` and ``shift`` at SS, TT and FF::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2/min: 32482 (at least 32500)
    FAIL  faults       11 of 14 items passed, 713 s
            fail pending/scan_chain_bypass_placed_check: nothing fails under the pending row rime_acq:faults:scan_chain_bypass_placed_check: remove the row
            fail pending/combiner_moved: nothing fails under the pending row rime_acq:faults:combiner_moved: remove the row
            fail pending/spare_cluster_removed: nothing fails under the pending row rime_acq:faults:spare_cluster_removed: remove the row
    SIGNOFF FAIL rime_acq (not signed off): 28 passed; failed: goals, faults; not applicable: frozen, antenna, levels, record

All eleven faults were caught, ``slvt_swap`` and the three that run 22 could not judge among them,
so the three pending rows had nothing left to cover and were removed.

The die-area goal failed because ``flow/floorplan.tcl`` sized the core from each run's netlist at
52% utilization. Run 23's synthesis gives 47,928 cells, against 48,033 for the RTL of commit
2df1002 synthesized on the same machine, since ABC maps the whole changed design anew. Its smaller
cell area gave a core of
246.24 x 123.12 µm and a die of 254.88 x 127.44 µm, against the 255.42 x 127.71 µm fixed at RTL
freeze. The floorplan now keeps the frozen outline, and the floorplan check holds the die to it,
which fails on run 23's layout::

    FAIL outline: die 254.88 x 127.44 um, 2.000:1, frozen 255.42 x 127.71 um

Every other check passed:

=========================  ============================  ============================
item                       run 22                        run 23
=========================  ============================  ============================
setup at SS                +41.2 ps                      +46.1 ps
hold at SS, TT, FF         +19.1, +15.3, +14.0 ps        +28.4, +20.3, +10.2 ps
worst slew SS, TT, FF      252.7, 242.7, 251.3 ps        247.2, 214.4, 227.7 ps
IR drop VDD, VSS           1.121%, 1.051% at 80.6 mW     1.624%, 1.182% at 80.7 mW
port skew on clk           41.1 ps (limit 48.9)          17.6 ps (limit 48.9)
register clock-pin slew    43.5 ps at TT                 41.9 ps at TT
drc (default windows)      pass, 29,043 markers          pass, 28,947 markers in 17 rules
coverage, lines/branches   99.3%, 99.2%                  99.3%, 99.2%
mutants, all/control       28 of 30, 19 of 20            28 of 30, 19 of 20
rtl, random points         8 of 30,014                   10 of 30,014
=========================  ============================  ============================

The VDD drop rose by half: its worst point is now at the clock buffer of the combiner SRAM
``u_prev0`` on the east edge (231.1, 23.5 µm, 11.4 mV), where run 22's was near the SRAM clock
root in the middle of the core. The cause was not looked into; the drop stays under the 2% of the
specification.

``make verify`` on the same database passed scan shift through the 17 chains, the four-state
reset run, utilization (58.10%, 58.35% with the spares) and SLVT share (6.88%, spares apart), the
withdrawn shape, pass cycles, the bench with its probes (12 runs), the abstract check in both modes
(largest difference +8.1 ps, clock-to-output at SS) and the proof of the shift reset exceptions.
The floorplan check, edited while the run went on to hold the frozen outline, failed on that item
alone::

    FAIL outline: die 254.88 x 127.44 um, 2.000:1, frozen 255.42 x 127.71 um
    PASS spare_cells: 572 spares in 30 clusters, 1.03% of 55614 other cells, 0 in use
    PASS spare_reach: 979 ring cells, clk 45.0 um (hold3828), limit 55.0; ring 11.9 um (_71586_), limit 20.0

The frozen outline
------------------

A placement of commit ef12422 in a build folder of its own (``make spares`` and the floorplan
check, not a whole run) gave the frozen die and one more control cluster, which the spare check of
that commit refused by its fixed count and its 1.2% bound::

    PASS outline: die 255.42 x 127.71 um, 2.000:1, frozen 255.42 x 127.71 um
    PASS utilization: 51.88% at the floorplan, target 52%
    FAIL spare_cells: 591 spares in 31 clusters, 1.21% of 48822 other cells, 0 in use, 29 clk clusters for 28

The check now holds the clusters that the spare stage lists and a share of 0.8% to 1.3% at
placement; on the same placement it passes, and with one ring cluster removed from run 23's final
database it fails (``spare_c22 missing``). No layout was built at the frozen outline past
placement, so the die-area goal stays open until the next whole run.

Not run: other DRC draws than the default one, the ``rtl`` check a second time, and the ECO's
retry and fall-back routes (the route completed at the first attempt).

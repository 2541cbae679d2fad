Sign-off run with the incremental ECO route, from an empty build folder
=======================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=10 RUN=20 SIGNOFF_FLAGS=--record``, in a build folder that
was empty at the start. The run started on commit ae971fe, which makes the incremental ECO route
(``ECO_ROUTE=incremental``) the default; the flow is otherwise that of release 1.0 (ff9e78b) with
the clock-tree rule handling of runs/19 in flow/eco.tcl. The ECO route stays pinned at 7 threads
and every other stage at 8.

The ``rebuilt`` check holds the views that a run builds to those committed in views/, and the
incremental route changes the Liberty views. So a preview build (below) ran the new ECO stage,
the GDS and the views on a copy of run 18's build folder, whose stages up to detailed routing are
the same files, and its six Liberty views were committed as 8d63fb8 while run 20 was still in
detailed routing. The sign-off command and ``make verify`` of run 20 ran on that commit; it
differs from ae971fe only in views/. ``--record`` wrote the figures of run 20 to
runs/signoff.csv.

Run 20 started at 03:52 UTC and ended at 07:57 UTC, 4 hours 5 minutes in all. The preview build,
its sign-off run and the three DRC draws below ran beside it on other cores.

Stages
------

Times from the files that each stage wrote:

=====================================  ============  =======================================
stage                                  finished      took
=====================================  ============  =======================================
kit set-up and synthesis               03:53:27      1.2 minutes
floorplan and power grid               03:54:02      0.6 minutes
placement                              04:03:25      9.4 minutes
clock trees                            04:07:30      4.1 minutes
global and detailed route, fill        06:06:54      1 hour 59 minutes (detailed route 78 minutes)
ECO, incremental route at 7 threads    06:54:39      48 minutes (route 41 minutes)
GDS and layout picture                 06:55:17      0.6 minutes
views                                  07:08:59      13.7 minutes (two threads)
sign-off command and make verify       07:57:14      48 minutes at ten jobs
=====================================  ============  =======================================

Synthesis, placement, the clock trees and the routing stage repeated those of runs 12 and 18:
the synthesized netlist, the clock-tree database and the routing stage's DEF are the same byte
for byte as run 18's.

The ECO route
-------------

The ECO's repairs are those of runs 13 and 18 (83 cells added or resized; worst hold before them
-1.6 ps, 2 endpoints under the hold margin after the scan-enable round), so the final netlist and
the placement (the DEF's components, pins and supply nets) are the same as in release 1.0. Only
the wires differ. From the ECO's eco_route.txt::

    83 cells added, resized or moved; 166 nets routed again
    non-default rule taken off 160 nets that are not routed again
    attempt 1: 2467 s, routed

The router's markers went 119, 7, 7 and 0 over its four iterations, as in probe 3 of runs/19, so
neither the DRT-1231 retry nor the whole-block fall-back ran. ``flow/wire_changes.py`` compared
each net's wires in the routing stage's DEF and the final DEF::

    nets: 55921 before, 56004 after, 83 new, 0 removed
    wires changed on 87 nets that were there before, 83 of them routed again by the ECO
    wires changed on 4 nets that the ECO did not route again:
      _00900_
      _45313_
      net2215
      net81

So the ECO kept the wires of every other net. The same four nets were changed in probe 3 of runs/19,
and the final wires are those of probe 3, net for net (``flow/wire_changes.py`` on the two final DEF
files finds no net changed; the DEF lists some clock-net segments in another order).
runs/20_eco_route.txt holds the stage's list of the nets that it routed again. The whole stage took
48 minutes, against 1 hour 37 minutes for the whole-block route of run 18.

Verdict
-------

The sign-off command, in ``func`` and ``shift`` at SS, TT and FF, with ``--record``::

    SIGNOFF PASS rime_acq: 30 passed; not applicable: frozen, antenna, levels, record

Excerpts from build/signoff/full/report.json::

    pass setup/func/SS | 0.03846 ns (at least 0), u_capture.sample_count[0]_reg/QN to u_capture.sample_count[31]_reg/D
    pass hold/func/FF | 0.014009 ns (at least 0), g_group[1].u_group.g_lane[10].u_lane.shadow_in[18]_reg/QN to g_group[1].u_group.g_lane[8].u_lane.shadow[19]_reg/SI
    pass slew/func/SS | 0 pins over; worst _61399_/A1 0.2571 ns (at most 0.32)
    pass slew/func/TT | 0 pins over; worst _61399_/A1 0.2475 ns (at most 0.32)
    pass slew/func/FF | 0 pins over; worst _61399_/A1 0.2566 ns (at most 0.32)
    pass slew/func/TT | 43.874 ps (at most 60), u_broadcast.ws_i[3]_reg/CLK; 0 of 9625 pins over
    pass drop/VDD | 1.1269 % (at most 2), 7.89 mV at sram_clock_root_buffer (131.22, 71.01)
    pass drop/VSS | 1.0567 % (at most 2), 7.4 mV at sram_clock_root_buffer (131.22, 71.28)
    pass port_skew/func/FF/clk | 0.042568 ns (at most 0.048875), u_snapshot.g_bank[5].slot[0]_reg/CLK at 0.2397, mean 0.1971; 0 of 108 port registers over
    PASS  rebuilt      7 of 7 items passed
    PASS  faults       8 of 8 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 28944 markers lie in 16 rules that stock blocks break too, and are not judged
    N/A   record       16 figures were written to runs/signoff.csv, not compared

``rebuilt`` found the LEF and the six Liberty views equal to those committed in 8d63fb8. ``faults``
ran the 8 faults that are planted outside a release, and each check failed on its fault. ``record``
wrote 16 figures to runs/signoff.csv and, with ``--record``, compared none (``16 figures were
written to runs/signoff.csv, not compared``); four of them changed from run 14's: setup slack
0.03994 to 0.03846 ns, hold slack 0.0116 to 0.014009 ns, power 80.6063 to 80.6059 mW and wire length
241,913 to 241,779 µm. The preview below, run without ``--record``, held the same figures to run
14's within the check's 2% and passed 18 of 18. ``rtl`` passed, with 8 of 30,014 compare points
resting on 20,000 random cycles as in runs 14 and 18; it failed once on probe 3's layout (runs/19),
and that failure is still unexplained.

``make verify`` on the same database passed every check::

    scan_shift: PASS, 17 chains of 587/587/587/587/587/587/587/587/587/587/587/587/587/587/587/573/239 flops, 10630 bits checked at scan_out
    XCHECK PASS
    PASS scan_chains: 17 chains of 587/.../573/239 flops, 0 scan flops in no chain    (and 13 other floorplan and scan targets)
    utilization 57.90% (55745 cells, 5447 taps and 14 SRAMs over the core)
    SLVT share 6.83% (3810 of 55745 cells), limit 25%
    withdrawn_gds: PASS, 121 structures in build/final/rime_acq.gds, SRAMs fakeram7_128x64, fakeram_256x64, no fakeram_256x128
    pass_cycles: PASS
    PASS  test=workload ... PASS  test=ring                                          (verify-probes, 9 of 9)
    SS: clock-to-output  largest difference +7.6 ps
    FF: clock-to-output  largest difference +3.3 ps
    ABSTRACT PASS: every port slack within 10 ps of flat timing at SS, FF

The abstract check's largest differences at SS were -1.4, +3.2, +7.6 and -3.8 ps for setup,
hold, clock-to-output and output hold (run 14: up to +7.0 ps on clock-to-output), and at FF +2.5,
-1.4, +3.3 and -1.8 ps.

Against the layout of release 1.0
---------------------------------

==========================  ===================================  ===================================
item                        run 18 (release 1.0, whole route)    run 20 (incremental ECO route)
==========================  ===================================  ===================================
setup WNS at SS             +39.9 ps                             +38.5 ps
hold at FF                  +11.6 ps                             +14.0 ps
worst slew                  266.6 ps at SS, none over            257.1 ps at SS, none over
IR drop VDD, VSS            1.112%, 1.043%                       1.127%, 1.057%
port skew on clk            43.9 ps (limit 48.9 ps)              42.6 ps (limit 48.9 ps)
wire length                 241,913 µm, 528,291 vias             241,779 µm, 527,857 vias
DRC stock markers (68 win)  28,787 in 17 rules                   28,944 in 16 rules
abstract, clock-to-output   +7.0 ps at SS                        +7.6 ps at SS
ECO stage                   1 h 37 min (route 86 min)            48 min (route 41 min)
verdict                     SIGNOFF PASS, 31 passed, --release   SIGNOFF PASS, 30 passed, --record
==========================  ===================================  ===================================

The kept wires are those of the routing stage, drawn before the ECO's repairs, so the figures
moved by a few ps either way; every one is inside the specification's margins.

Preview on run 18's routed database
-----------------------------------

A copy of run 18's build folder, with ae971fe checked out, ran ``make gds views THREADS=8``
(03:52 to 04:58 UTC; only the ECO, GDS and views ran, since every earlier stage's inputs were
unchanged), and then, on 8d63fb8, ``make signoff THREADS=8 SIGNOFF_JOBS=6`` (05:01 to 06:12
UTC), which ran no stage again::

    SIGNOFF PASS rime_acq: 31 passed; not applicable: frozen, antenna, levels

Its final DEF, netlist, SDC, the flow's timing reports and the layout picture are the same as run
20's byte for byte, its SPEF but for the date line, its GDS record for record but for the time
stamps, and its views the same files; its eco_route.txt differs only in the route's time (2631 s
against 2467 s). Every figure of its sign-off report equals run 20's but the RTL simulation time.
Its ``record`` check held the figures to those that run 14 had recorded and passed 18 of 18, and
its ``make verify`` passed.

DRC on three more window draws
------------------------------

On the preview's final GDS three other draws ran, each at one job with its own folder::

    signoff run signoff/rime_acq.toml --only drc --seed 31 -j 1 --out build/signoff/drc_31
    signoff run signoff/rime_acq.toml --only drc --seed 32 -j 1 --out build/signoff/drc_32
    signoff run signoff/rime_acq.toml --only drc --seed 33 -j 1 --out build/signoff/drc_33

All three passed, each with the GDS held to the database first (``gds/wires``, ``gds/cells``)::

    PASS  drc          3 of 3 items passed, 5230 s     (seed 31)
            note: 27491 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 5383 s     (seed 32)
            note: 27343 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 5155 s     (seed 33)
            note: 27317 markers lie in 17 rules that stock blocks break too, and are not judged

The preview's GDS is run 20's, record for record, but for the time stamps of its library and cell
records.

==============  =======  ==========  ============  =====================================
draw            windows  violations  stock marks   rules with stock markers
==============  =======  ==========  ============  =====================================
default         68       0           28,944        16
seed 31         68       0           27,491        16
seed 32         68       0           27,343        17 (adds LIG.SDT.S.8)
seed 33         68       0           27,317        17 (adds M5.S.5)
==============  =======  ==========  ============  =====================================

No marker fell in a rule that the check judges, so there is no class to close. The 16 stock rules
of every draw are LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4, M4.S.5, M8.S.8, M9.S.8,
V0.S.1, V1.S.4 and the AUX.2 via rules of V2 and V4 to V7. LIG.SDT.S.8 is new against runs/15; the
check counts it among the rules that stock blocks break too.

The command does not list which windows it drew. ``flow/drc_windows.py`` (new) reads each window
file that the check wrote and takes the window of 9.824 µm (the die in 26 columns and 13 rows) in
which most of the file's shape centres lie:

=========  ================
draw       distinct windows
=========  ================
default    68
seed 31    68
seed 32    68
seed 33    68
all four   147 of 338
=========  ================

Each file gave a window of its own, so every draw covered 68 windows. The default draw read as the
same windows as the default draw of run 14 but one (15,5 here and 25,7 there), which may be an error
of the reading rather than another window. The windows drawn lie mostly among the standard cells in
the east two thirds of the die; 191 of the 338 windows were checked by none of the four draws. With
the three draws of runs/15 (seeds 21 to 23, on run 13's GDS) the seven draws on this outline reach
176 distinct windows; read the same way, run 15's own four draws covered 152, not the 137 that
runs/15 counted by merging windows with the same centre of cell layers. runs/20_drc_windows.txt
holds the windows of each draw, as column,row from the south-west corner, as this printed them::

    $PYTHON_EXE flow/drc_windows.py build/signoff/full/drc build/signoff/drc_31/drc \
        build/signoff/drc_32/drc build/signoff/drc_33/drc

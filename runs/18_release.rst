Release run 1.0, from an empty build folder
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=10 RUN=18 SIGNOFF_FLAGS=--release``, then
``make release RUN=18``, on commit ff9e78b, in a build folder that was empty at the start. The
commit before it (b4acb5b) added only records to the flow of run 14; ff9e78b pins the thread
counts at those of the signed-off layout: 8 for every stage and 7 for the ECO's route, as run 13
ran it. ``--record`` was left out, so the ``record`` check held the run to the figures that run
14 committed in runs/signoff.csv, and ``[[rebuilt]]`` held the views it built to views/.

Run 18 started at 21:59 UTC and ended at 03:11 UTC the next day, 5 hours 12 minutes in all. The probes of runs/19 ran beside it on other
cores.

Stages
------

Times from the files that each stage wrote:

=====================================  ============  =======================================
stage                                  finished      took
=====================================  ============  =======================================
kit set-up and synthesis               22:00:41      1.2 minutes
floorplan and power grid               22:01:12      0.5 minutes
placement                              22:10:31      9.3 minutes
clock trees                            22:15:51      5.3 minutes
global and detailed route, fill        00:15:05      2 hours (detailed route 79 minutes)
ECO, whole-block route at 7 threads    01:52:25      1 hour 37 minutes (route 86 minutes)
GDS and layout picture                 01:54:19      0.3 minutes
views                                  02:05:34      11.3 minutes (two threads)
sign-off command and make verify       03:11:43      66 minutes at ten jobs
=====================================  ============  =======================================

The detailed routes met the same numbers of router markers, iteration by iteration, as runs 12
and 13 (11,566, 819, 329 and 0 in the route; 11,856, 805, 315, 9 and 0 in the ECO).

Repeat of the signed-off layout
-------------------------------

Every file of the signed-off layout came out the same as in runs 12 and 13, whose folder was
kept:

- the synthesized netlist, byte for byte;
- the routing stage's DEF, byte for byte, and its SPEF but for the date line;
- the final DEF, netlist and SDC, the flow's timing reports and the layout picture, byte for
  byte, and the final SPEF but for the date line;
- the GDS, record for record, but for the time stamps of its library and cell records (960
  bytes of 90.8 MB differ, all in those records).

So the signed-off layout repeats from committed files at the pinned thread counts.

Verdict
-------

The sign-off command, in ``func`` and ``shift`` at SS, TT and FF with the release bars::

    SIGNOFF PASS rime_acq: 31 passed; not applicable: frozen, antenna, levels

Excerpts from build/signoff/full/report.json::

    pass setup/func/SS | 0.03994 ns (at least 0), u_capture.sample_count[0]_reg/QN to u_capture.sample_count[31]_reg/D
    pass hold/func/FF | 0.0116 ns (at least 0), g_group[6].u_group.g_lane[13].u_lane.accumulator_i[1]_reg/QN to g_group[6].u_group.g_lane[12].u_lane.shadow[15]_reg/SI
    pass slew/func/SS | 0 pins over; worst _71967_/B 0.2666 ns (at most 0.32)
    pass drop/VDD | 1.1124 % (at most 2), 7.79 mV at sram_clock_root_buffer (131.22, 71.01)
    pass drop/VSS | 1.0431 % (at most 2), 7.3 mV at sram_clock_root_buffer (131.22, 71.28)
    pass port_skew/func/FF/clk | 0.043864 ns (at most 0.048875), u_snapshot.g_bank[5].slot[0]_reg/CLK at 0.2412, mean 0.1974; 0 of 108 port registers over
    PASS  rebuilt      7 of 7 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       18 of 18 items passed
    pass hold_slack_ns | 0.0116, recorded as 0.0116 (within 0.0196)

Every figure that run 14 recorded came out the same. ``rebuilt`` found the LEF equal to the
committed one and 0 entries different in each of the six Liberty views. ``faults`` ran all 11
faults of the project's own checks, the three release-only ones among them (scan shift with a
bypassed chain, the reset probe, and views written with ``set_driving_cell``), and each check
failed on its fault. ``mutants`` caught 28 of 30 and 19 of 20 in control logic, with the
survivors that the README lists. ``drc`` ran the deck on the default 68 windows, as in run 14.

``make verify`` on the same database passed every check::

    scan_shift: PASS, 17 chains of 587/587/587/587/587/587/587/587/587/587/587/587/587/587/587/573/239 flops, 10630 bits checked at scan_out
    XCHECK PASS
    PASS scan_chains: 17 chains of 587/.../573/239 flops, 0 scan flops in no chain    (and 13 other floorplan and scan targets)
    utilization 57.90% (55745 cells, 5447 taps and 14 SRAMs over the core)
    SLVT share 6.83% (3810 of 55745 cells), limit 25%
    withdrawn_gds: PASS, 121 structures in build/final/rime_acq.gds, SRAMs fakeram7_128x64, fakeram_256x64, no fakeram_256x128
    pass_cycles: PASS
    PASS  test=workload ... PASS  test=ring                                          (verify-probes, 9 of 9)
    ABSTRACT PASS: every port slack within 10 ps of flat timing at SS, FF

The abstract check's largest differences were those of run 14 (at FF: +2.2, -1.4, +3.3 and
-1.8 ps for setup, hold, clock-to-output and output hold).

Release
-------

``make release RUN=18`` then wrote build/release/: the GDS, the LEF, the final netlist, the six
Liberty views, the SPEF of each corner, the six SDCs (each headed ``from run 18, commit
ff9e78b``), and signoff/report.json with signoff/verdict.txt, 19 files in all and a SHA-256
list of them (SHA256SUMS, whose own digest was
``5aca1c6b736d802a25ec20229eba88c47430d22dc04e48235b37b943a5257e1f``). The build folder and the
release are not committed. The commit was tagged ``v1.0``.

==========================  ===================================  ===================================
item                        run 14 (recorded)                    run 18 (release, from empty)
==========================  ===================================  ===================================
setup WNS at SS             +39.9 ps                             +39.9 ps
hold at FF                  +11.6 ps                             +11.6 ps
worst slew                  266.6 ps at SS, none over            266.6 ps at SS, none over
IR drop VDD, VSS            1.112%, 1.043%                       1.112%, 1.043%
port skew on clk            43.9 ps (limit 48.9 ps)              43.9 ps (limit 48.9 ps)
cell area                   8,664.6 µm²                          8,664.6 µm²
faults                      8 of 8 (release-only ones not run)   11 of 11
record                      not applicable (--record)            18 of 18 within 2%
verdict                     SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed, --release
==========================  ===================================  ===================================

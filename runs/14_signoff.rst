Whole sign-off run on the closed layout
=======================================

``make signoff THREADS=8 SIGNOFF_JOBS=10 RUN=14 SIGNOFF_FLAGS=--record`` on commit 9a8c3d0, in the
build folder of run 13's whole-block ECO, which held a copy of run 12's stages. Run 12's folder was
empty at its start, and every stage was built from the same flow files as this commit's (the
commits between changed only the ECO's default route, records, views/ and signoff/pending). Make found every stage up to date, wrote the SDC headers
again, and ran the command in ``func`` and ``shift`` at SS, TT and FF, then the project's own
checks (``make verify``). The command took about 40 minutes at ten jobs and recorded its figures in
runs/signoff.csv. Its verdict::

    SIGNOFF PASS rime_acq: 30 passed; not applicable: frozen, antenna, levels, record

A first start of the same run, on commit 9714daa, failed ``electrical`` only because
signoff/pending still held the rows of run 10, under which nothing failed any more
(``nothing fails under the pending row rime_acq:electrical:slew/*: remove the row``). It was stopped,
the rows were removed (commit 9a8c3d0) and the run started again.

Excerpts::

    pass setup/func/SS | 0.03994 ns (at least 0), u_capture.sample_count[0]_reg/QN to u_capture.sample_count[31]_reg/D
    pass hold/func/FF | 0.0116 ns (at least 0), g_group[6].u_group.g_lane[13].u_lane.accumulator_i[1]_reg/QN to g_group[6].u_group.g_lane[12].u_lane.shadow[15]_reg/SI
    pass slew/func/FF | 0 pins over; worst _71967_/B 0.2603 ns (at most 0.32)
    pass slew/func/TT | 0 pins over; worst _71967_/B 0.2542 ns (at most 0.32)
    pass slew/func/SS | 0 pins over; worst _71967_/B 0.2666 ns (at most 0.32)
    pass drop/VDD | 1.1124 % (at most 2), 7.79 mV at sram_clock_root_buffer (131.22, 71.01)
    pass drop/VSS | 1.0431 % (at most 2), 7.3 mV at sram_clock_root_buffer (131.22, 71.28)
    pass slew/func/TT | 44.118 ps (at most 60), u_broadcast.ws_i[3]_reg/CLK; 0 of 9625 pins over
    pass port_skew/func/FF/clk | 0.043864 ns (at most 0.048875), u_snapshot.g_bank[5].slot[0]_reg/CLK at 0.2412, mean 0.1974
    PASS  drc          3 of 3 items passed (the deck ran on 68 of the die's 338 windows; 28787 markers lie in 17 rules that stock blocks break too, and are not judged)
    PASS  rebuilt      7 of 7 items passed
    PASS  faults       8 of 8 items passed

==========================  ===================================  ===================================
item                        run 10                               run 14
==========================  ===================================  ===================================
setup WNS at SS             +45.4 ps                             +39.9 ps
hold at FF                  +4.1 ps (SRAM data input)            +11.6 ps (scan-in of a shadow flop)
hold at SS, TT              +17.5, +10.7 ps                      +18.7, +14.5 ps
worst slew                  341 ps at FF, 61 pins over 320 ps    266.6 ps at SS, none over
IR drop VDD, VSS            2.008%, 1.62%                        1.112%, 1.043%
power (workload, TT)        80.6 mW                              80.6 mW (59.8 mW of it the SRAMs')
clock-pin slew (TT)         46.6 ps                              44.1 ps
port skew on clk            36.8 ps                              43.9 ps (limit 48.9 ps)
cell area                   8,452.7 µm²                          8,664.6 µm²
wire length                 n/a                                  241,913 µm
verdict                     SIGNOFF OPEN (ir, electrical)        SIGNOFF PASS
==========================  ===================================  ===================================

The worst slew is no longer on the scan-enable tree, and every pin is under the 290 ps that was
aimed at. The IR drop is the one the grid probe predicted (runs/11_grid_and_enable.rst), and its
worst point moved from the east SRAM column to the middle of the core. Port skew on ``clk`` grew
by 7 ps and keeps 5 ps to its limit, at the first flop of the SRAM-side scan segment.

Every check passed, among them gatesim (18 of 18 on the synthesized and final netlists), equiv,
rtl (9,631 of 9,639 register next states proved, the other 8 on 64 random runs of 20,000 cycles),
coverage (99.3% of lines, 99.2% of branches), mutants (28 of 30, control 19 of 20), the lock and
``rebuilt`` (views/ equals the views just built). ``faults`` ran the eight non-release faults of
the project's own checks, and each check failed on its fault as expected.

The project's own checks then all passed on the final database (``make -k verify``)::

    scan_shift: PASS, 17 chains of 587/587/587/587/587/587/587/587/587/587/587/587/587/587/587/573/239 flops, 10630 bits checked at scan_out
    XCHECK PASS
    14 passed, 0 failed                       (floorplan and scan targets)
    utilization 57.90% (55745 cells, 5447 taps and 14 SRAMs over the core)
    SLVT share 6.83% (3810 of 55745 cells), limit 25%
    withdrawn_gds: PASS, 121 structures in build/final/rime_acq.gds, SRAMs fakeram7_128x64, fakeram_256x64, no fakeram_256x128
    pass_cycles: PASS
    PASS  test=workload ... PASS  test=ring    (verify-probes, nine runs)
    ABSTRACT PASS: every port slack within 10 ps of flat timing at SS, FF

The abstract check's largest differences were -1.4, +3.2, +7.0 and -3.8 ps at SS and +2.2, -1.4,
+3.3 and -1.8 ps at FF (setup, hold, clock-to-output, output hold).

Not run here: the DRC deck on the other 270 windows (three other draws are in runs/15), the
release-only faults, and the release bars (``--release``).

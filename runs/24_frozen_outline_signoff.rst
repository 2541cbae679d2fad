Frozen outline, whole run and sign-off
======================================

The whole run at the outline frozen at RTL freeze. The floorplan of run 23 had sized the core from
its own netlist and missed the die-area goal, so ``flow/floorplan.tcl`` now keeps the core at
246.78 x 123.39 µm and the die at 255.42 x 127.71 µm. The RTL is that of run 23, with the status
copy gated by the synchronized ``core_ready``, and the synthesized netlist is the same file. The run
started from an empty build folder at 09:37 UTC with ``make gds THREADS=8 RUN=24`` and ``make views
THREADS=8 RUN=24`` on commit 2feff49.

Stages
------

=====================================  ============  =====================================
stage                                  finished      took
=====================================  ============  =====================================
kit set-up and synthesis               09:38         1 minute
floorplan, power grid and placement    09:45         6 minutes
spare cells                            09:45         0.3 minutes
clock trees                            09:48         3.5 minutes
global and detailed route, fill        11:37         1 hour 49 minutes
ECO, incremental route at 7 threads    12:18         40 minutes
GDS and layout picture                 12:20         2 minutes
views                                  12:40         20 minutes
=====================================  ============  =====================================

The spare stage gave 31 clusters and 591 spare cells, one control cluster more than run 23's
placement. The flow's own timing, on one extraction for every corner:

=====================  ========================  ========================
stage                  run 23                    run 24
=====================  ========================  ========================
clock tree             +24.1 ps setup at SS,     +27.9 ps setup at SS,
                       +7.6 ps hold at FF        +8.8 ps hold at FF
global route, repaired +8.7 ps setup, +12.1 ps   +8.1 ps setup, +12.2 ps
                       hold at FF                hold at FF
detailed route         +43.7 ps setup at SS,     +35.2 ps setup at SS,
                       +6.1 ps hold at FF        +4.5 ps hold at FF
after the ECO          +46.1 ps setup, +10.2 ps  +35.4 ps setup, +14.0 ps
                       hold at FF                hold at FF
=====================  ========================  ========================

The worst setup path is the same one as in runs 22 and 23, from ``frequency[0]_reg`` into the
wipe-off's phase adder (``u_wipeoff.phase[31]_reg``). The ECO repaired hold at FF from +4.5 ps to
+14.0 ps and routed the changed nets only::

    107 cells added, resized or moved; 213 nets routed again
    attempt 1: 2082 s, routed

Sign-off
--------

The views and the layout picture were committed as 32fedf9 and signoff/pending emptied in 1f963b0,
on which ``make signoff THREADS=8 RUN=24 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` found every stage
up to date and ran the sign-off command (14:14 to 15:07) and ``make verify``::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       11 of 11 items passed, 617 s
    SIGNOFF PASS rime_acq: 30 passed; not applicable: frozen, antenna, levels, record

=========================  ============================  ============================
item                       run 23                        run 24
=========================  ============================  ============================
die                        254.88 x 127.44 µm, 32,482    255.42 x 127.71 µm, 32,620
                           µm² (goal missed)             µm²
setup at SS                +46.1 ps                      +35.4 ps
hold at SS, TT, FF         +28.4, +20.3, +10.2 ps        +27.3, +18.9, +14.0 ps
worst slew SS, TT, FF      247.2, 214.4, 227.7 ps        284.0, 286.2, 304.9 ps
IR drop VDD, VSS           1.624%, 1.182% at 80.7 mW     1.159%, 1.063% at 80.7 mW
port skew on clk           17.6 ps (limit 48.9)          24.8 ps (limit 48.9)
register clock-pin slew    41.9 ps at TT                 45.4 ps at TT
drc (default windows)      pass, 28,947 markers          pass, 28,836 markers in 16 rules
coverage, lines/branches   99.3%, 99.2%                  99.3%, 99.2%
mutants, all/control       28 of 30, 19 of 20            28 of 30, 19 of 20
rtl, random points         10 of 30,014                  10 of 30,014
=========================  ============================  ============================

The worst slew is at ``_72055_/A2``, 304.9 ps at FF against the limit of 320 ps. It passes, but it
is 77 ps worse than run 23's worst and above the 290 ps that the scan-enable tree was built to.
The net was not looked into. The VDD drop fell back to its level of run 22, with its worst point at
the SRAM clock root buffer in the middle of the core (8.1 mV).

``make verify`` on the same database passed every item::

    PASS outline: die 255.42 x 127.71 um, 2.000:1, frozen 255.42 x 127.71 um
    PASS spare_cells: 591 spares in 31 clusters, 1.07% of 55481 other cells, 0 in use
    PASS spare_reach: 974 ring cells, clk 44.9 um (hold3198), limit 55.0; ring 12.0 um (input88), limit 20.0
    16 passed, 0 failed
    ABSTRACT PASS: every port slack within 10 ps of flat timing in func and shift at SS, FF
    PROOF PASS

The abstract check's largest difference was +7.3 ps (clock-to-output, ``shift`` at SS).

``make clock-spacing``, which is not part of ``make verify``, fails on this layout with 4 places
where an ECO wire lies closer to a clock-tree wire than the clock net's rule, against 1 in run 23::

    M2   88.101  64.737  0.018  0.036  0.081  _09295_ / g_group[0].u_group.g_lane[12].u_lane.accumulator_clock (taper)
    M3   69.255  62.709  0.018  0.036  0.198  _09302_ / clknet_0_g_group[0].u_group.g_lane[0].u_lane.preload_clock (via)
    M3  163.107  59.058  0.018  0.036  0.090  _05247_ / clknet_0_g_group[3].u_group.g_lane[12].u_lane.shadow_clock (taper)
    M4  105.876  74.628  0.024  0.048  0.500  net7814 / clknet_0_g_group[1].u_group.g_lane[0].u_lane.accumulator_clock (taper)
    CLOCK SPACING FAIL: 4 places closer to a clock-tree net than its rule, away from pins

The sign-off command's routing and drc checks hold wires with a non-default rule to the LEF's
spacing and pass. The places stand as an open item.

Not run: other DRC draws than the default one, and the ECO's retry and fall-back routes (the route
completed at the first attempt).

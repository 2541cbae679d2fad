Probes of the ECO's incremental route
=====================================

The ECO stage's incremental route (``ECO_ROUTE=incremental``) stopped on DRT-1231 in run 13, at a
pin of a net that it had not been asked to route. Two probes looked for the cause on the routed
database of run 12 (the one that run 13 started from), while run 18 ran beside them. Neither
changed a committed file, and the signed-off layout still comes from the whole-block route.

Probe 1: guides only on the changed nets
----------------------------------------

A copy of ``flow/eco.tcl`` that, after ``global_route -end_incremental``, cleared the routing
guides of every net but the 166 that the ECO had removed the wires of, so that the router would
draw those alone and read the other nets' wires as they stand. It skipped the stage's own
``pin_access``, which the router repeats anyway. It ran at 6 threads::

    eco: 83 cells added or resized
    eco probe: guides cleared on 55766 nets, kept on 166
    [INFO DRT-0184] Done with 639 vertical wires in 9 frboxes and 460 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 758.

Track assignment now drew 1,099 wires, against 408,379 in run 13, so the guides did reach the
router. But the first iteration of detailed routing still took 39 minutes (29 at 8 threads in
run 13), and it ended with the same 758 violations, in the same rules::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    CutSpcTbl            0      0      0      0      1      0
    EOL                  0      3      0      4      0      3
    Metal Spacing      259    385      0      4      0      1
    Recheck              0      7      0      4      0      0
    Short                0     29      2     15      0      8
    eolKeepOut           0     12      0     12      0      9

The probe was stopped there, since its first iteration showed nothing new.

Probe 2: the routed database, unchanged
---------------------------------------

The routing stage's database, with no ECO change at all: fill removed as in the ECO, and one
iteration of detailed routing (``detailed_route -droute_end_iter 1``) at 6 threads.

The option ran two iterations, and the router reported violations in a database that it had
left with none in run 12::

    [INFO DRT-0199]   Number of violations = 640.     (iteration 0, 36.6 minutes)
    Viol/Layer          M1     M2
    Metal Spacing      259    381
    [INFO DRT-0199]   Number of violations = 640.     (iteration 1, 30.9 minutes)

They are the same 259 on M1 and nearly the same M2 spacing markers (381 against 385) that the
ECO met, so 640 of the ECO's 758 were there before any change. Iteration 1 mended none of them.
A script read the router's report (``-output_drc``) against the database: every one of the 640
markers has one of the 160 nets that carry a non-default rule of the clock tree builder
(``CTS_NDR_0`` to ``CTS_NDR_4``): 571 of them against VDD or VSS, 44 against another net and
25 against a cell's shapes. The markers are 18 to 648 nm long.

What it shows
-------------

The routing stage's router ended with no violation on the same wires, so the markers come from
reading the wires back, not from a change to them, and they sit only on nets with a clock-tree
rule. The likely reading: the router holds the rule's spacing to the existing wires near the
pins, where it did not hold it while drawing them, and cannot mend what it did not draw. The
ECO's route then works on the tiles around these markers, rips up nets there, untouched ones
among them (758 markers fell only to 647 in run 13's second iteration), and in its third
iteration (the second optimization iteration) meets a pin whose access it cannot find
(DRT-1231). That chain is inferred from the logs; the router's source was not read.

The kit's deck was held against the markers' places: in each of the four GDS draws of runs 14
and 15, 7 to 12 of the 640 lie within 0.1 µm of a deck marker, all in M1.S.2, M1.S.6 and V1.S.4,
rules that stock blocks break too and that the check does not judge, and no draw has an M2
marker. The draws cover only part of the die, so this does not show that the rest are clean.

Probe 3: the clock-tree rules off the untouched nets
----------------------------------------------------

A copy of ``flow/eco.tcl`` that, after ``global_route -end_incremental``, took the non-default
rule off every net that was not to be routed again (160 nets, all of the nets with a rule; none
of them was among the 166), kept every guide, skipped the stage's own ``pin_access``, and wrote
the router's markers after each iteration. It ran at 6 threads from the same routed database,
beside run 18's whole-block ECO route::

    eco: 83 cells added or resized
    eco probe: non-default rule taken off 160 untouched nets
    [INFO DRT-0199]   Number of violations = 119.     (iteration 0, 17.4 minutes)
    [INFO DRT-0199]   Number of violations = 7.       (1, 18.9 minutes)
    [INFO DRT-0199]   Number of violations = 7.       (2, 10 s)
    [INFO DRT-0199]   Number of violations = 0.       (3, guides tiles, 5 s)
    [INFO DRT-0198] Complete detail routing.
    attempt 1: 2674 s, routed

No M1 marker was left, the 119 of iteration 0 were shorts, end-of-line and spacing markers on
M2 to M4 around the changed nets, and the router stopped on no pin. The whole stage (repair,
route, fill, extraction and reports) took 50.5 minutes, against 1 hour 50 minutes for run 13's
whole-block route at 7 threads.

``flow/wire_changes.py`` (written for this) compared each net's wires in the DEF of the routing
stage and in the probe's final DEF, as sets of segments and vias::

    nets: 55921 before, 56004 after, 83 new, 0 removed
    wires changed on 87 nets that were there before, 83 of them routed again by the ECO
    wires changed on 4 nets that the ECO did not route again:

That is:

- 83 new nets (the hold and delay cells' outputs) and 83 of the 166 routed-again nets have new
  wires;
- 4 nets that were not routed again had their wires changed by the router, which rips up nets
  around its markers: ``_00900_``, ``_45313_``, ``net2215`` and ``net81``;
- every other net, the 160 with a clock-tree rule among them, kept its wires segment for
  segment. Their DEF text differs only in the ``TAPER`` keyword, since the probe wrote the
  database with their rules off. The committed stage puts the rules back before it writes.

On run 13's final DEF, from the whole-block route, the same script finds wires changed on
28,138 nets, 28,055 of them not in the ECO's list, so it does tell the two routes apart.

The flow's own timing after the probe, on one extraction for every corner, against run 13's
whole-block route from the same database:

==================  =====================  ==========================
item                run 13 (whole block)   probe 3 (changed nets)
==================  =====================  ==========================
setup WNS at SS     +39.9 ps               +38.5 ps
hold at SS          +18.7 ps               +18.0 ps
hold at TT          +14.5 ps               +14.3 ps
hold at FF          +11.6 ps               +14.0 ps
cells, area         55,745, 8,664.6 µm²    55,745, 8,664.6 µm²
clock-pin slew      49.5 ps                49.2 ps
==================  =====================  ==========================

The fix is now in ``flow/eco.tcl``, for ``ECO_ROUTE=incremental`` only: the rules come off the
nets that are not routed again, go back on a net that a DRT-1231 retry routes again, and go back
on every net before the database is written. The whole-block route of ``ECO_ROUTE=full`` is
unchanged, so the signed-off layout still rebuilds. The committed stage itself has not been run:
the probe differed from it in writing the database with the rules off, and the retry path
after a DRT-1231 stop has not run with the rules taken off.

Sign-off of probe 3's layout
----------------------------

The whole sign-off command ran on probe 3's database, in a work tree of commit ff9e78b whose
build folder held copies of run 12's stages and the probe's final files:
``make signoff SIGNOFF_JOBS=4 RUN=probe3 -o build/final/rime_acq.odb -o build/final/inputs.sha``,
at low priority beside run 18, with make told not to build the ECO stage again. Its verdict::

    SIGNOFF FAIL rime_acq (not signed off): 29 passed; failed: rtl, rebuilt; not applicable: frozen, antenna, levels

==========================  ===================================  ===================================
item                        run 18 (whole-block route)           probe 3 (changed nets routed)
==========================  ===================================  ===================================
setup WNS at SS             +39.9 ps                             +38.5 ps
hold at FF                  +11.6 ps                             +14.0 ps
worst slew                  266.6 ps at SS, none over            257.1 ps at SS, none over
IR drop VDD, VSS            1.112%, 1.043%                       1.127%, 1.057%
port skew on clk at FF      43.9 ps (limit 48.9 ps)              42.6 ps (limit 48.9 ps)
record                      18 of 18                             18 of 18
drc (default windows)       pass, 28,787 markers not judged      pass, 28,944 markers not judged
==========================  ===================================  ===================================

``rebuilt`` fails, as it must: views/ holds the views of the whole-block layout, and the
probe's differ in 97 to 108 entries of each Liberty view (the clock pin's capacitance, for one,
8.71 against 8.60 fF at FF). ``routing`` passed; its note says that nets with a non-default rule
are held to the LEF's spacing, not to the rule's, so the spacing that the router flags on the
clock-tree nets is not what that check judges.

``rtl`` failed too: 64 of 9,625 registers' next states differ from the RTL, and 5 RTL registers
(``slot_valid[0]`` to ``[3]`` and ``search_start``) and 6 netlist registers found no partner.
Probe 3's final netlist is byte for byte that of runs 13 and 18, where ``rtl`` passed (9,631 of
9,639 register next states proved). The check's scripts in the two runs differ only in their
folder paths. The cause was not found; it is listed as a weakness: the ``rtl`` check did not
repeat its verdict on the same netlist.

Not done: the signed-off layout and release 1.0 come from the whole-block route
(``ECO_ROUTE=full``, still the default), so the ECO stage that built them is not an ECO route.
Making the incremental route the default changes the final layout, and needs new views and a
whole sign-off run from an empty build folder.

Clock-tree spacing beside the ECO's new wires
=============================================

The clock tree builder gives the 160 upper nets of the trees a non-default rule (``CTS_NDR_0`` to
``CTS_NDR_75``, all alike): the default width and twice the default spacing, so 36 nm on M1 to
M3, 48 nm on M4 and M5 and 64 nm on M6 and M7. The incremental ECO route takes that rule off every
net that it keeps, as the third probe in "Probes of the ECO's incremental route" showed it must to
avoid DRT-1231, and puts it back before the database is written. While the rule is off, the router
holds only the LEF's spacing between a kept clock wire and a new wire beside it. The sign-off
``routing`` check holds nets with a rule to the LEF's spacing, so it does not see such a wire.

The check
---------

``flow/clock_spacing.py`` (``make clock-spacing``) reads the final DEF, the kit's technology LEF
in place, the cell and SRAM LEFs, and the ECO's list of the nets that it routed again
(build/final/eco_route.txt). It draws every wire, via metal and patch of the listed nets and of
the nets with a clock-tree rule, holds each shape of a listed net to the clock-tree shapes on the
same layer, and reports a pair closer than the rule's spacing (edge to edge) as a place. Pin
access is shared with the whole-block route, so a place whose gap lies within two routing pitches
of a cell pin of either net is counted apart and not judged. The check exits with 1 on any place
away from pins and with 2 when it cannot read an input.

It was first run on a DEF written from a clock-tree database with three wires drawn by hand. It
passed with them (one place at a pin), failed after ``tests/faults/clock_spacing_wire.py`` had
added an M4 wire one track from a clock trunk (24 nm against 48 nm), and stopped with exit 2 on a
missing DEF, on a listed net that is not in the DEF and on a list shorter than its count line.

Run 22's layout
---------------

On the final DEF of run 22 (Closure with spare cells), with the ECO's list of 168 nets::

    layer   places  at pins
    M2           0        1
    M4           2        2
    all          2        3
    layer  x (um)     y (um)     spacing  rule   to pin  ECO net / clock net (clock shape)
    M4        45.954    67.236  0.024  0.048   0.549  net8023 / clknet_0_g_group[0].u_group.g_lane[0].u_lane.accumulator_clock (via)
    M4       190.041    28.452  0.024  0.048   0.860  _03274_ / clknet_0_g_group[6].u_group.g_lane[0].u_lane.accumulator_clock (taper)
    CLOCK SPACING FAIL: 2 places closer to a clock-tree net than its rule, away from pins

Both places are M4 wires of nets that the ECO routed again, one track (24 nm) from a clock net's
via metal and from a tapered end of a clock wire, about 0.5 and 0.9 µm from the nearest pin.

As a control the check ran on the routing stage's DEF of the same run, with every one of its
55,713 routed nets that has no clock-tree rule in the list. The whole-block route drew them with
the rules on, and the check found no place away from pins (33 at pins, all on M2). So the router
does hold the rule's spacing against via metal and tapered ends when the rule is on, and the two
places come from the ECO taking the rules off.

Run 20's layout was not measured
--------------------------------

A rebuild of run 20 from commit f6a3e2f was started beside run 22 to measure its final DEF. Its
router was killed by the kernel for lack of memory at 14:44 UTC, when both runs were in detailed
routing at about 22 GB each on a 47 GB machine. It was started again and its router stopped a
second time at 16:18 UTC, while run 22's ECO was routing, without a message in its log. No routing-stage or final DEF of run
20 exists, so there are no counts for run 20. Its ECO routed 166 nets with the same handling of
the rules, so places of the same kind are expected there too.

What is left
------------

- The cause stays in the ECO stage of release 1.1. A change to ``flow/eco.tcl`` that gives each
  net that the ECO routes again a clock-tree rule for the route, while the kept clock nets stay
  without theirs, is written but has not been run, so it is not known whether the router then
  finishes without DRT-1231, how many kept nets it changes, or what it costs.
- The fault found no M4 run of 2 µm on a clock-tree net in run 22's DEF, so it plants its wire
  only in a DEF with such a run. It is not a sign-off fault, since the check does not pass on the
  clean layout.
- Block ports do not count as pin access, cut layers are not checked, and the rule's spacing is
  held without a parallel run length.

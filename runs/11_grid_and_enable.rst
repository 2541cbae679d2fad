Probes for the grid and the scan-enable tree
============================================

Two readings of the final database of run 10 decided the changes of commit 79fdccb. Neither
changed the layout, and the scratch scripts behind them are not kept.

Scan-enable slew
----------------

The sign-off command failed 61 enables at FF and 7 at TT over the 320 ps limit, none at SS::

    fail slew/func/FF: 61 pins over; worst g_group[6].u_group.g_lane[15].u_lane.shadow[17]_reg/SE 0.341 ns (at most 0.32)
    fail slew/func/TT: 7 pins over; worst g_group[6].u_group.g_lane[15].u_lane.shadow[17]_reg/SE 0.3227 ns (at most 0.32)
    pass slew/func/SS: 0 pins over; worst g_group[6].u_group.g_lane[15].u_lane.shadow[17]_reg/SE 0.3159 ns (at most 0.32)

A walk of the scan-enable tree from the port in OpenSTA, one corner at a time, with the sign-off
extraction, showed its shape. ``repair_design`` had built it as 138 nets in up to 13 levels, driven by 124 BUFx24,
ten BUFx8 and three smaller buffers. 110 of the nets had 60 or more enables, up to 103. At the
worst net the driver's own output slew was small and the far enables were slow::

    net2957 loads=70  drv=load_slew2958 (BUFx24)  FF: driver 18 ps, worst enable 341 ps  SS: 33 ps, 316 ps
    net2980 loads=69  drv=load_slew2981 (BUFx24)  FF: driver 17 ps, worst enable 331 ps  SS: 33 ps, 307 ps

So the slew is made in the wire, by 70 enables hung on up to 30 µm of M2 and M3, and not by a
driver loaded past its table. The BUFx24 tables run from 23 to 1,474 fF of load, and these nets
lie well inside them. A larger driver cannot help, and only shorter nets with fewer loads can. The flow also repaired at SS and FF
only, while the limit binds at TT as well.

The fix builds the tree by location after stitching (``scan_enable_tree`` in ``flow/scan.tcl``):
leaves of at most 16 enables behind a BUFx4f at their centroid, then levels of at most 12 buffers
behind a BUFx12f, up to the port buffer. The routing stage now repairs at SS, TT and FF with a 10%
slew margin.

Static IR drop
--------------

The sign-off IR check read 2.008% on VDD and 1.62% on VSS, both worst at the east column of
128x64 SRAMs. Its current file shows the drop building on the way down to them. Near
``u_combiner.u_prev1`` the largest branch currents were 3.8 mA on M8, 2.5 mA on M7 and 1.7 mA on
the 0.288 µm M6 straps, which have 1.3 Ω a micron, while each M5 strap over the SRAM carried under
0.4 mA.

OpenROAD's ``analyze_power_grid`` was then given the placement of run 10 with each candidate grid in
place of its own, the per-instance power of run 10's power check (SRAM estimates included) and the
M9 straps as the feeds. The first row equals the sign-off figure, so the probe reads the same
grid the same way.

==========================================================  ======  ======
grid                                                        VDD     VSS
==========================================================  ======  ======
run 10                                                      2.01%   1.62%
M8 and M9 at 10.8 µm                                        1.66%   1.27%
M7, M8 and M9 at 10.8 µm                                    1.34%   1.08%
M6 at 2.16 µm over the SRAMs                                1.32%   1.20%
M8 and M9 at 10.8 µm, M6 at 2.16 µm over the SRAMs          1.11%   1.04%
M8 and M9 at 10.8 µm, M6 at 4.32 µm over the SRAMs          1.11%   1.04%
==========================================================  ======  ======

The last row was chosen. M8 and M9 carry no signals, and a pair of M6 straps every 4.32 µm over
the SRAMs takes about a sixth of the M6 tracks there, half of what 2.16 µm would. M7 keeps its 21.6 µm pitch, since it
carries signals everywhere. The probe held the placement of run 10, so the sign-off check on the
new layout decides.

Not checked here: current density, which the sign-off command does not judge and ASAP7's LEF
does not limit.

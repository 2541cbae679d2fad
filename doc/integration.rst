Rime-ACQ integration notes
==========================

Rime-ACQ (``rime_acq``) is one flat hard block on ASAP7. In the chip it sits between the L2
front-end decimator to its west and the tracking-channel manager to its east. Samples enter at the
middle of the west edge, reports leave from the east edge, and the register ring, clocks and resets
come in on the north edge. The test pins are on the south edge. The block runs ``clk`` at 977.5 ps
and ``ring_clk`` at 20 ns, and contains 14 SRAMs.

The layout, clock and scan figures below are printed by ``make integration-figures DB=... SPEF=...
OUT=...`` from the final database, in two openroad sessions (SS, then FF) of about 150 s in all.
That database is the one of run 24, which built the block from an empty build folder at commit
2feff49, with the outline frozen at a die of 255.42 × 127.71 µm. Its views were committed as
32fedf9. Its ECO changed 107 cells and routed only their 213 nets again. Release 1.0 (run 18, tag
``v1.0``) holds an earlier layout, that of run 13, with another outline, other pin positions and
no spare cells, so its views and not these figures serve a chip built on it.


Outline and pins
----------------

The block is placed in R0, north up, so that its west edge faces the decimator. Mirroring about
the x axis (MX) keeps the sample and report edges and swaps north and south. The origin is the
south-west corner of the die.

.. list-table:: Outline, run 24
   :header-rows: 1
   :widths: 20 20 20 40

   * - item
     - width (µm)
     - height (µm)
     - position (µm)
   * - die
     - 255.420
     - 127.710
     - (0, 0) to (255.420, 127.710)
   * - core
     - 246.780
     - 123.390
     - (4.320, 2.160) to (251.100, 125.550)

Every signal pin is a 24 × 84 nm shape at the die edge, on M4 on the east and west edges and on M5
on the north and south edges, at least 0.288 µm apart. The table gives each group's span along its
edge, as y on the east and west edges and x on the north and south edges. The bits of a bus are not
in index order except for ``smp_i``, ``smp_q`` and ``rpt_rank``, so the chip must take each bit's
position from the figures' list of single pins.

.. list-table:: Signal pins, run 24
   :header-rows: 1
   :widths: 10 34 8 8 20 20

   * - edge
     - ports
     - layer
     - pins
     - span (µm)
     - notes
   * - west
     - ``smp_valid``, ``smp_i[3:0]``, ``smp_q[3:0]``
     - M4
     - 9
     - y 67.404 to 69.708
     - in that order, northward
   * - east
     - ``rpt_valid``, ``rpt_rank[1:0]``, ``rpt_delay[14:0]``, ``rpt_bin[7:0]``,
       ``rpt_metric[31:0]``, ``rpt_last``
     - M4
     - 59
     - y 79.788 to 101.676
     - bits interleaved
   * - east
     - ``rpt_tag[7:0]``
     - M4
     - 8
     - y 105.420 to 120.396
     -
   * - north
     - ``rst_n``
     - M5
     - 1
     - x 188.652
     -
   * - north
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``,
       ``ring_clk``, ``ring_rst_n``
     - M5
     - 20
     - x 190.092 to 198.156
     - bits interleaved
   * - north
     - ``clk``
     - M5
     - 1
     - x 225.228
     -
   * - south
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - M5
     - 34
     - x 137.964 to 147.468
     - ``scan_in`` then ``scan_out``, each in the order 0, 10 to 16, 1 to 9
   * - south
     - ``scan_en``
     - M5
     - 1
     - x 183.468
     -
   * - south
     - ``test_mode``
     - M5
     - 1
     - x 195.852
     -

The edges and regions are fixed by the floorplan (samples within 6 µm of the middle of the west
edge, reports above the combiner SRAMs, ring and clocks east of the code SRAM, test pins in the
east half of the south edge), while the exact positions may move from layout to layout. The
meaning and budget of every port are in the Rime-ACQ interface, section Ports.


Supplies
--------

The block has one supply domain, VDD and VSS. Its grid has followpins on M1
and M2, straps on M5 and M6 at 10.8 µm and on M7 at 21.6 µm, and a mesh on M8 and M9 at 10.8 µm.
Over the SRAMs the M5 straps close up to 2.16 µm, across the macros' M4 supply pins, and the M6
straps to 4.32 µm. Each pitch holds one VDD and one VSS stripe. The supply pins are the M9 stripes,
which run north to south over the whole core, and M8 carries stripes of the same width and pitch
east to west. The abstract LEF gives the M8 stripes as pins too, so the chip can join the grid on
either layer.

.. list-table:: Supply stripes on M8 and M9, run 24
   :header-rows: 1
   :widths: 8 8 10 8 10 32 24

   * - net
     - layer
     - kind
     - count
     - width (µm)
     - centres (µm)
     - extent (µm)
   * - VDD
     - M9
     - pins
     - 23
     - 1.600
     - x = 9.320 + 10.800 k, k = 0 to 22 (9.320 to 246.920)
     - y 2.151 to 125.559
   * - VSS
     - M9
     - pins
     - 23
     - 1.600
     - x = 7.320 + 10.800 k, k = 0 to 22 (7.320 to 244.920)
     - y 2.151 to 125.559
   * - VDD
     - M8
     - stripes
     - 11
     - 1.600
     - y = 7.160 + 10.800 k, k = 0 to 10 (7.160 to 115.160)
     - x 6.720 to 247.720
   * - VSS
     - M8
     - stripes
     - 12
     - 1.600
     - y = 5.160 + 10.800 k, k = 0 to 11 (5.160 to 123.960)
     - x 6.048 to 245.720

VDD has one M8 stripe fewer than VSS, since a twelfth at y = 125.960 would reach past the top of
the core.

The chip grid must join every M9 pin along its length, with M9 straps continued in line with the
pins from outside the block or with V9 vias from the Pad layer above. The pins stop 2.15 µm inside
the north and south die edges, so straps continued in line must reach over that margin.

The sign-off's IR check feeds each net at all of its M9 pins at once, at the power of the block's
workload run (func mode, TT, extracted parasitics), so its drop is the block's own, from the pins
down to the cells. The static drop budget is 2% of the 0.7 V supply on each rail, for the chip's
grid and the block together, because the two drops add. The chip's grid may therefore drop at
most the remainder between its supply and the block's M9 pins, at the block's load.

.. list-table:: Static IR drop, run 24
   :header-rows: 1
   :widths: 16 42 42

   * - rail
     - block's drop
     - left to the chip's grid
   * - VDD
     - 1.159% (8.1 mV)
     - 0.841% (5.9 mV)
   * - VSS
     - 1.063% (7.4 mV)
     - 0.937% (6.6 mV)
   * - load
     - 80.7 mW, 59.8 mW of it the SRAMs'
     -

Most of the load is the SRAMs' estimated power, so the block's drop is an estimate too. The
worst VDD and VSS points are both at the SRAM clock root buffer in the middle of the core
(141.7, 71.6 µm).


Clocks
------

.. list-table:: Clocks and their registers, run 24
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - ``func``
     - ``shift``
     - registers
   * - ``clk``
     - 977.5 ps
     - 10 ns
     - the core, 9,382 flops and all 14 SRAMs
   * - ``ring_clk``
     - 20 ns
     - 10 ns
     - ring node and the ring half of the clock crossing, 243 flops

The two clocks are asynchronous to each other, and every crossing inside the block goes through a
synchronizer or a held bus, so the chip needs no phase relation between them. Their periods must
keep at least ten ``clk`` periods to one of ``ring_clk``, with ``clk`` from 977.5 ps to 2 ns and
``ring_clk`` from 20 to 50 ns (Rime-ACQ specification, Clock crossing). In ``shift`` both are
driven from the tester through the same ports and trees.

The tables give the insertion delay of the rising edge from the clock port to the register clock
pins. It is measured as the timing views are written, from an ideal edge at the port, with the
SDC's 5% derates. Min, mean and max are of each pin's arrival midway between early and late, and
the early min and late max columns give the extremes with the derates. The SRAMs have a tree of
their own, rooted at the flops' tree root and tuned to clock them level with or a little ahead of
the flops, to ease their input hold.

.. list-table:: Insertion delay at SS, run 24 (ps)
   :header-rows: 1
   :widths: 14 12 10 12 10 10 10 12

   * - clock
     - sinks
     - pins
     - early min
     - min
     - mean
     - max
     - late max
   * - ``clk``
     - flops
     - 9,382
     - 257.7
     - 276.1
     - 306.2
     - 343.0
     - 366.7
   * - ``clk``
     - SRAMs
     - 14
     - 242.3
     - 257.6
     - 275.5
     - 283.2
     - 300.5
   * - ``ring_clk``
     - flops
     - 243
     - 79.0
     - 85.7
     - 87.3
     - 88.7
     - 95.7

.. list-table:: Insertion delay at FF, run 24 (ps)
   :header-rows: 1
   :widths: 14 12 10 12 10 10 10 12

   * - clock
     - sinks
     - pins
     - early min
     - min
     - mean
     - max
     - late max
   * - ``clk``
     - flops
     - 9,382
     - 159.9
     - 171.6
     - 190.7
     - 211.0
     - 225.1
   * - ``clk``
     - SRAMs
     - 14
     - 151.8
     - 161.4
     - 176.3
     - 183.3
     - 194.4
   * - ``ring_clk``
     - flops
     - 243
     - 48.1
     - 51.8
     - 53.4
     - 54.7
     - 58.8

A real driver at the port adds its own delay and slew. With the SDC's ``BUFx4_ASAP7_75t_L`` on the
port, the mean flop arrival of ``clk`` in run 24 is 15.9 ps later at SS (322.1 ps) and 6.1 ps later
at FF (196.8 ps), and that of ``ring_clk`` 10.0 ps and 4.6 ps later (97.3 ps and 57.9 ps).

Port budgets
~~~~~~~~~~~~

The budgets of the interface (390 ps in and 440 ps out on ``clk``, 10 ns on ``ring_clk``, and 4 ns
on every port in ``shift``) count from the mean arrival of the clock at the block's flops, not
from the clock port. In the SDC each port delay names, through ``at_mean_arrival``, the register
clock pin nearest that mean at every corner. For the chip this means that the block's ``clk`` pin
is a clock sink with the mean insertion delay above (306.2 ps at SS and 190.7 ps at FF from an
ideal edge). When the chip's tree clocks the decimator's and the tracking-channel manager's
registers at that same time, the decimator has 390 ps from its clock edge to bring a sample to the
west pins, and the tracking-channel manager gets the report bits at its pins 440 ps before its next
edge. The minimum budgets are 0, so the block takes an input that changes right after the common
edge, and the tracking-channel manager must meet its hold time with outputs that change right after
it.

The registers on port paths are not all at the mean. Their offset from it is covered by the
block's own sign-off against the same budgets, and is given here for a chip that times the block
flat.

.. list-table:: Port registers, run 24 (ps)
   :header-rows: 1
   :widths: 14 10 14 14 14 14 20

   * - clock
     - corner
     - registers
     - flop mean
     - min to max
     - spread
     - largest offset from the mean
   * - ``clk``
     - SS
     - 108
     - 306.2
     - 285.4 to 331.1
     - 45.7
     - 24.8
   * - ``clk``
     - FF
     - 108
     - 190.7
     - 179.7 to 205.8
     - 26.1
     - 15.1
   * - ``ring_clk``
     - SS
     - 180
     - 87.3
     - 85.7 to 88.7
     - 3.1
     - 1.6
   * - ``ring_clk``
     - FF
     - 180
     - 53.4
     - 51.8 to 54.7
     - 2.9
     - 1.6

The largest offset on ``clk`` is at ``g_group[2].u_group.g_lane[3].u_lane.accumulator_i[13]_reg``,
a lane accumulator bit, at both corners, and that on ``ring_clk`` at ``ring_dop_start[21]_reg``
(SS) and ``ring_search_size[15]_reg`` (FF). In ``func`` the scan ports take the budgets of the
functional ports on their chain's clock.


Resets, test and scan
---------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node, each active low and asynchronous at
the port, and they are independent. Each goes through a reset synchronizer of its own clock, so a
pulse of any length is taken, but the domain's clock must run for the reset to reach the flops.
When the port falls between edges 0 and 1, the domain still acts at edges 1 and 2 and its flops
are held in reset from edge 3. When the port rises between edges 0 and 1, the flops act normally
from edge 5. A core reset drops CORE_READY and ends a search.
A ring reset stops ring traffic through the node and leaves a running search alone. The Rime-ACQ
interface (section Resets) gives the full behaviour. Neither port has a clock budget. The SDC
bounds the path inside the block to one period of the port's own clock and checks no hold on it,
so the chip may drive them from any clean source.

``test_mode`` routes each port reset straight to its domain's flops, bypassing the synchronizer,
and ``scan_en`` selects the scan inputs of every flop and opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``clk``, ``ring_clk``
     - 977.5 ps and 20 ns, from the chip
     - 10 ns each, from the tester
   * - ``rst_n``, ``ring_rst_n``
     - from the chip's reset
     - held at 1
   * - ``scan_in[16:0]``
     - don't care
     - driven, 4 ns budget
   * - ``scan_out[16:0]``
     - follow the last flop of each chain, ignore
     - observed, 4 ns budget
   * - sample and ring inputs
     - as the interface describes
     - don't care

Only ``func`` and ``shift`` are constrained and signed off. A capture cycle (``scan_en`` at 0 and
``test_mode`` at 1) has no timing of its own in the block's sign-off.

The flops are stitched into 17 chains after synthesis: 16 on ``clk``, ordered in columns from west
to east, and one on ``ring_clk``. No chain crosses between the clocks. The four flops of each
reset synchronizer (8 in all) and the SRAMs are outside the chains. The scan flop (SDFH) has only
an inverting output, so a chain of odd length inverts between ``scan_in`` and ``scan_out``, which
all 17 do in run 24.

.. list-table:: Scan chains, run 24
   :header-rows: 1
   :widths: 10 14 12 18 18 28

   * - chain
     - clock
     - flops
     - in
     - out
     - ``scan_out`` is
   * - 0 to 14
     - ``clk``
     - 587 each
     - ``scan_in[0]`` to ``scan_in[14]``
     - ``scan_out[0]`` to ``scan_out[14]``
     - inverted
   * - 15
     - ``clk``
     - 573
     - ``scan_in[15]``
     - ``scan_out[15]``
     - inverted
   * - 16
     - ``ring_clk``
     - 239
     - ``scan_in[16]``
     - ``scan_out[16]``
     - inverted

The 17 chains hold 9,617 flops. A full load takes 587 shift cycles, 5.87 µs at 10 ns.


Timing abstract
---------------

``make views`` writes the abstract LEF, the netlist, a SPEF for each corner, the SDC of each mode
at each corner with the budgets resolved to numbers, and a late and an early Liberty view of each
mode at each of SS, TT and FF. They are written from the final database with its extracted
parasitics. The LEF and the Liberty views are also kept in the repository's views/.
The whole sign-off run holds the committed ones to those it builds (``[[rebuilt]]``).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``rime_acq.gds``
     - the layout
   * - ``rime_acq.lef``
     - abstract with the pins, obstructions on M1 to M7 and the M8 and M9 supply pins
   * - ``rime_acq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty timing abstract for setup (late), written from the functional SDC without
       ``set_driving_cell``
   * - ``rime_acq_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the same for hold (early)
   * - ``rime_acq_shift_SS.lib`` to ``rime_acq_shift_FF_early.lib``
     - the same six views for ``shift``, written from the shift SDC with ``scan_en`` left free
   * - ``rime_acq.v``
     - final netlist without physical-only cells
   * - ``rime_acq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner
   * - ``rime_acq_func_*.sdc``, ``rime_acq_shift_*.sdc``
     - each mode's constraints at each corner, with every port reference resolved to a number,
       headed by the run and commit they came from

``make release RUN=N`` adds the sign-off report of run N (report.json and its verdict lines) and a
SHA-256 list of every file, in build/release/.

Each Liberty view serves one mode of the chip, and is used with the block's SDC of the same mode
and corner:

.. list-table:: Liberty views
   :header-rows: 1
   :widths: 36 12 52

   * - view
     - mode
     - used for
   * - ``rime_acq_SS.lib``, ``rime_acq_TT.lib``, ``rime_acq_FF.lib``
     - ``func``
     - setup and clock-to-output, with ``rime_acq_func_SS.sdc`` and so on
   * - ``rime_acq_SS_early.lib``, ``rime_acq_TT_early.lib``, ``rime_acq_FF_early.lib``
     - ``func``
     - hold and output hold
   * - ``rime_acq_shift_SS.lib``, ``rime_acq_shift_TT.lib``, ``rime_acq_shift_FF.lib``
     - ``shift``
     - setup and clock-to-output of the scan ports at 100 MHz, with ``rime_acq_shift_SS.sdc`` and so on
   * - ``rime_acq_shift_SS_early.lib``, ``rime_acq_shift_TT_early.lib``, ``rime_acq_shift_FF_early.lib``
     - ``shift``
     - hold and output hold in ``shift``

The cell is ``rime_acq`` in every view, and the library names differ (``rime_acq_SS``,
``rime_acq_shift_SS``), so a chip that times both modes at once loads the views of each mode into
a scenario of its own. For example, setup at SS in ``shift`` reads ``rime_acq_shift_SS.lib`` as
the late view, ``rime_acq_shift_SS_early.lib`` as the early one and ``rime_acq_shift_SS.sdc`` as
the block's constraints. A capture cycle (``scan_en`` at 0, ``test_mode`` at 1) has no view, as it
has no timing in the block's sign-off either.

The chip times setup with the late view and hold with the early view of the same corner and mode.
The block's derates (5% on cells and nets, 10% on the SRAMs) are inside both, so the chip must not
derate the ``rime_acq`` cell again. The arcs start at the block's clock pins and include its
insertion delay, and they were written without the SDC's driving cell and output load, so the
chip's timer counts its own clock driver and loads once.

The ``shift`` views are written with ``scan_en`` free rather than held at 1. With a constant 1 on
its SE pin, OpenSTA disables the clock arc of the clock-gate cell, so the flops behind every clock
gate, and with them most scan chains, would have no clock and their ports no arcs. The views
therefore also have setup and hold arcs on ``scan_en``, which the chip's case analysis on that pin
(as in the block's ``shift`` SDC) switches off again.

The abstract check times each view around the port budgets of its mode at SS and FF and compares
every port's setup, hold, clock-to-output and output-hold slack with flat timing of the final
netlist and SPEF, with ``scan_en`` free in ``shift`` on both sides. The tolerance is 10 ps, because
the chip drives the clock into the view's lumped pin capacitance where flat timing drives the
block's RC clock net. A port with a budget that no path reaches fails the check. The check passed
on the views of run 24 in both modes, with largest differences of +7.1 ps (clock-to-output, ``func``)
and +7.3 ps (``shift``) at SS, and +3.3 ps at FF.

The views hold only what the ports see. They leave out every path inside the block (register to
register, the SRAM paths, the crossings between the clocks and the reset synchronizers), which the
block's own sign-off covers. The clock latencies in the views carry no derates. The reset ports
are bounded by ``set_max_delay`` without clock latency in both modes, but their arcs in the views
include the clock's insertion delay, so the views read those paths optimistic by about that delay.
The check therefore compares neither the reset ports nor TT.


Routing over the block
----------------------

Signals route on M2 to M7 and never above.

.. list-table:: Nets by their highest routing layer, run 24
   :header-rows: 1
   :widths: 25 25 25

   * - highest layer
     - signal nets
     - clock nets
   * - M2
     - 1,434
     - 0
   * - M3
     - 42,182
     - 513
   * - M4
     - 10,146
     - 368
   * - M5
     - 398
     - 160
   * - M6
     - 463
     - 7
   * - M7
     - 25
     - 1

The 72 nets of a single pin, such as SRAM read bits that nothing reads, have no wire. M8 and M9
carry only the supply mesh. The abstract LEF obstructs M1 to M7 over the whole outline and has the
M8 and M9 stripes as supply pins, so chip signals can cross the block only on M8 and M9, between
the stripes. On both layers a VDD and a VSS stripe, 1.6 µm wide and 0.4 µm apart, come every
10.8 µm, which leaves gaps of 7.2 µm.

The block has no routing blockages of its own. Each SRAM has a hard placement keep-out of 2.16 µm
all round inside the block, cut back at the core edge, and the SRAM LEFs obstruct M1 to M4 over the
macros. None of them reaches the die edge, so the chip needs no keep-out beyond the outline to
reach the pins, which it approaches on M4 or M5 from outside.


Spare cells
-----------

The layout of run 24 carries 31 clusters of spare cells for metal-only fixes, 591 cells in all
(specification, section Spare cells). They serve no function until a fix uses them. Each cluster
holds two NAND2x1, two NOR2x1, one each of AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1 and
AO22x1 (the mux), two INVx2, two BUFx2, one TIEHIx1 and one TIELOx1, and two SDFHx1 flops for
``clk`` or three for ``ring_clk``. Every input is tied to the cluster's tie-off
``spare_cNN_tie`` (net ``spare_cNN_low``), and every output is open. The gates are marked
do-not-touch; the flops are not, and their clock pins are tied, so they are in no clock tree and
no scan chain.

A fix joins a spare flop to the nearest leaf net of its domain's clock tree and leaves its scan-in
and scan-enable tied, so the flop stays out of the chains. The cells of a cluster lie within 5.7 µm
of each other, around the centres below, from ``make integration-figures`` on the final database
of run 24. The grid clusters sit on a 30 µm pitch over the standard-cell area, the control
clusters beside the core's control registers, the ring clusters beside the ring node, and the
bank-channel clusters near the SRAM clock pins at the core's north and south edges.

.. list-table:: Spare clusters of run 24 (centre of the cells, µm)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - cluster
     - x
     - y
     - flop domain
     - spares
     - beside
   * - ``spare_c00``
     - 48.7
     - 47.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c01``
     - 48.6
     - 77.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c02``
     - 78.7
     - 47.0
     - ``clk``
     - 19
     - grid
   * - ``spare_c03``
     - 78.7
     - 77.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c04``
     - 108.9
     - 47.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c05``
     - 108.8
     - 77.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c06``
     - 138.7
     - 17.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c07``
     - 138.8
     - 47.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c08``
     - 138.5
     - 77.3
     - ``clk``
     - 19
     - grid
   * - ``spare_c09``
     - 168.8
     - 17.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c10``
     - 168.8
     - 47.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c11``
     - 168.8
     - 77.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c12``
     - 168.7
     - 107.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c13``
     - 198.8
     - 17.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c14``
     - 198.8
     - 47.0
     - ``clk``
     - 19
     - grid
   * - ``spare_c15``
     - 198.8
     - 77.3
     - ``clk``
     - 19
     - grid
   * - ``spare_c16``
     - 198.6
     - 107.2
     - ``clk``
     - 19
     - grid
   * - ``spare_c17``
     - 228.7
     - 17.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c18``
     - 228.7
     - 47.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c19``
     - 228.7
     - 77.6
     - ``clk``
     - 19
     - grid
   * - ``spare_c20``
     - 228.8
     - 107.1
     - ``clk``
     - 19
     - grid
   * - ``spare_c21``
     - 176.2
     - 99.5
     - ``clk``
     - 19
     - control
   * - ``spare_c22``
     - 176.5
     - 114.8
     - ``ring_clk``
     - 20
     - ring
   * - ``spare_c23``
     - 191.3
     - 99.6
     - ``clk``
     - 19
     - control
   * - ``spare_c24``
     - 191.4
     - 114.8
     - ``ring_clk``
     - 20
     - ring
   * - ``spare_c25``
     - 206.1
     - 114.8
     - ``clk``
     - 19
     - control
   * - ``spare_c26``
     - 221.2
     - 69.6
     - ``clk``
     - 19
     - control
   * - ``spare_c27``
     - 32.4
     - 124.4
     - ``clk``
     - 19
     - bank channel
   * - ``spare_c28``
     - 32.4
     - 3.2
     - ``clk``
     - 19
     - bank channel
   * - ``spare_c29``
     - 106.4
     - 124.4
     - ``clk``
     - 19
     - bank channel
   * - ``spare_c30``
     - 106.4
     - 3.2
     - ``clk``
     - 19
     - bank channel

Open items
----------

The ECO on the routed database routes again only the nets of the cells that it changed and keeps
every other wire, so a later metal or functional ECO moves few wires. In run 24 it routed 213 nets
again in 35 minutes at 7 threads, and every other net kept its wires. The clock and routing
figures above must be printed again after any ECO.

These items are open. Those that concern verification alone, such as the repeatability of the
sign-off command's ``rtl`` check and the reset exceptions of ``shift``, are listed in the Rime-ACQ
specification (section Verification, Open items).

* To route, the ECO takes the clock-tree non-default rules off the nets that it keeps, because the
  router reads about 640 spacing markers on those wires at their pins and then rips up nets around
  them (run 19, Probes of the ECO's incremental route). The rules go back on before the database is
  written, so the kept clock wires stay as the routing stage drew them. While the rules are off,
  though, a new wire may be drawn next to a kept clock wire at the default spacing rather than the
  rule's. The sign-off ``routing`` check holds such nets to the LEF's spacing only, so it does not
  see that. ``make clock-spacing`` finds 4 such places in run 24's layout, on M2 and M3 at 18 nm
  against the rule's 36 nm and on M4 at 24 nm against 48 nm, each within 0.5 µm of a pin (1 in
  run 23, 2 in run 22).
  The ECO does not yet hold the rule's spacing.
* The ECO route's retry on DRT-1231 (routing the nets of that pin's cell again) and its fall-back to
  a whole-block route have not run, since the routes of runs 20, 22, 23 and 24 completed at the first
  attempt.
* The SRAM timing views are typical-only, and the block carries them at every corner with a 10%
  derate, so every figure resting on them is an estimate. These are the SRAM rows of the insertion
  tables and the block's margins at SRAM pins.
* Three quarters of the IR check's load is the SRAMs' estimated power, so the block's drop is an
  estimate too.
* The block is timed at every corner with one extraction, as ASAP7 has one set of extraction
  rules. The flow's own timing after routing does the same. The timing figures of the README are
  the sign-off command's.
* Hold at the top usually reads a few ps worse than in the block alone. The specification's
  sign-off margins are +10 ps of hold at FF on every endpoint, SRAM inputs included, and +20 ps of
  setup at SS.
* On the views of run 24 the abstract check read clock-to-output at SS up to 7.3 ps optimistic, so
  the chip should keep about 8 ps of margin there.
* The Liberty views read the paths from ``rst_n`` and ``ring_rst_n`` optimistic by the insertion
  delay of their clock (see Timing abstract), so the chip should time those two ports flat or keep
  that much margin on their ``set_max_delay``.
* A domain still acts at the first two clock edges after its reset port falls: a sample or ring
  byte taken there is handled as usual, and a report beat registered at the second edge is sent.
* The kit's DRC deck is judged on a sample of windows in each run. Run 24 ran the default draw
  alone, 68 of the die's 338 windows, and the rest of its die is not checked. Other draws ran on
  earlier layouts only (195 windows in all on run 22's, runs/22_drc_windows.txt).

Rime-ACQ specification
======================

Rime-ACQ finds the code delay and Doppler of one satellite's GPS L2 CM code at a time. It stores
a 20 ms snapshot of complex samples from the L2 front-end decimator on its west side, correlates
the snapshot against the CM replica in an array of ``LANES`` lanes, combines the 2 ms segment
results differentially and sends the best four candidates east to the tracking-channel manager.
The block is one flat level, ``rime_acq``, on ASAP7 at 1.023 GHz (977.5 ps), with about 48,000
synthesized standard cells and 14 SRAMs. The chip carries one instance.

The method follows the structure of the L2C signal. The composite code alternates a CM chip and a
CL chip at 1.023 Mchip/s, and only the CM chips carry data (Receiver Strategies for GPS L2C Signal
Processing, Section 2.3, and GNSS Signals and Receiver Processes, thesis annexes, Annex A.2). We
take one sample per composite chip, so a correlation step is one sample, as in the chip-wise
correlation of Section 5.3 of that thesis. The replica is zero in the CL slots, which removes half
of the correlation noise (Section 2.5, and the return-to-zero CM code of Section 4.3). The 20 ms CM
period is correlated in ten segments of 2 ms, and the segment results are combined differentially
coherently (Section 2.5, Segmented Correlation Processing, and Section 6.2), so a residual carrier
inside a Doppler bin costs little. The search over cells of delay and Doppler, keeping the
strongest, is the one of Annex C.7 of the annexes.


Operation
---------

Software on the register ring writes the search set-up and then a command into CONTROL. ACQUIRE
loads the code, captures a new snapshot and searches it. SEARCH loads the code and searches the
stored snapshot again with a new set-up, for example for another PRN. ABORT stops whatever runs.
The registers are listed below. Their fields, the refusal rules and the outcome of every
collision of requests are in the interface specification (Rime-ACQ interface).

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - address
     - register
     - access
     - content
   * - 0
     - ID
     - read
     - block ID and ``LANES``
   * - 1
     - CONTROL
     - write
     - CLEAR, ACQUIRE, SEARCH, ABORT
   * - 2
     - STATUS
     - read
     - busy, phase, core ready, snapshot valid, pending, tag, sticky errors
   * - 3
     - CODE_INIT
     - read/write
     - 27-bit initial state of the CM shift register
   * - 4
     - DOP_START
     - read/write
     - signed NCO word of bin 0
   * - 5
     - DOP_STEP
     - read/write
     - signed NCO step from bin to bin
   * - 6
     - SEARCH_SIZE
     - read/write
     - BIN_COUNT, PASS_FIRST, PASS_COUNT
   * - 7
     - SNAP_START
     - read
     - index of the snapshot's first sample in the port's sample count

Code load
~~~~~~~~~

The code generator runs the CM shift register from the initial state in CODE_INIT and writes the
10,230 chips, 64 to a word, into the code SRAM. A PRN is chosen by writing its initial state from
IS-GPS-200, Table 3-IIa, so PRNs beyond 37 need no new silicon. ACQUIRE and SEARCH both load the
code, because a new set-up may name another PRN than the last search did.

Capture
~~~~~~~

ACQUIRE captures the next 20,460 samples taken at the sample port into the ten snapshot banks.
Capture and code load start together when the core takes the command, and code load always
finishes first. Snapshot-valid is cleared when the capture starts and set with the last sample.
The snapshot tag and SNAP_START change at that moment only. Samples outside a capture are ignored
but still counted, so SNAP_START tells software which port sample opened the snapshot. At the
decimator's rate of one sample every 1,000 cycles a capture takes 20.0 ms.

Search
~~~~~~

For each Doppler bin b from 0 to BIN_COUNT - 1 the search runs PASS_COUNT passes, from pass
PASS_FIRST upward. Pass p covers the delays p × LANES to p × LANES + LANES - 1 in composite chips,
one delay per lane. A pass streams all 20,460 samples once, one per cycle, and the next pass
starts exactly 20,480 cycles later, across bin changes too. One bin in full is
ceil(20,460 / LANES) passes, which is 183 passes (3.66 ms) at 112 lanes.

Each pass has ten segments of 2,046 samples. At the end of a segment every lane hands its result
to a shadow register, and the shadows drain east into the combiner while the lanes go on with the
next segment. The combiner multiplies each segment's result by the conjugate of the previous one
and sums the products per lane. After segment 9 the metric of every lane goes through the sorter,
which keeps the best four candidates of the whole search. After every pass the block sends those
four in a report of four beats, at a fixed offset from the pass's last sample. Busy stays set until
the last beat of the last pass's report.

As an example, a cold search of ±5 kHz in 250 Hz steps at 112 lanes is BIN_COUNT = 41,
PASS_FIRST = 0, PASS_COUNT = 183, DOP_START = -20,992,020 and DOP_STEP = 1,049,601. It runs 7,503
passes in 150.2 ms and sends a report after each of them.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - job
     - place
   * - ``rime_acq``
     - top, port registers, wiring, code SRAM (``u_code_ram``)
     - whole block
   * - ``rime_ring_node``
     - ring protocol, configuration and status registers
     - north, ``ring_clk``
   * - ``rime_cdc``
     - command handshake, set-up copy, status return
     - north, both clocks
   * - ``rime_sequencer``
     - ACQUIRE, SEARCH and ABORT, bin, pass and segment counts
     - spine
   * - ``rime_capture``
     - input register, packing, snapshot writes, sample count
     - west spine
   * - ``rime_snapshot``
     - ten bank wrappers, read address, 8:1 slot and 10:1 bank select
     - west rows
   * - ``rime_code_gen``
     - CM shift register, code SRAM writes
     - by the code SRAM
   * - ``rime_code_reader``
     - code SRAM reads for lane 0 and the preload stream
     - by the code SRAM
   * - ``rime_wipeoff``
     - NCO, carrier table, complex multiply, requantize
     - spine
   * - ``rime_broadcast``
     - group and subgroup registers
     - lane array
   * - ``rime_lane``
     - code and preload registers, accumulators, shadow
     - lane array
   * - ``rime_lane_group``
     - 16 lanes with their clock gates
     - lane array
   * - ``rime_combiner``
     - previous-segment and accumulator SRAMs, products, metric
     - east
   * - ``rime_sorter``
     - best four of a search
     - east
   * - ``rime_report``
     - report beats at a fixed latency
     - east edge

Kit cells appear only inside the wrappers ``rime_sram_256x64``, ``rime_sram_128x64``,
``rime_clock_gate``, ``rime_sync`` and ``rime_reset_sync``.


Floorplan
---------

The outline is a rectangle twice as wide as it is tall, at 52% starting utilization (synthesized
cells and macros over the core area). The macros take 8,808 µm² and the cells synthesized at
112 lanes take 6,996 µm², so the core needs about 30,390 µm². With its height rounded to whole
0.27 µm rows it is 246.78 × 123.39 µm, and with the margins for the pins and the M4 track grid
the die is 255.42 × 127.71 µm. The outline was fixed at that size at RTL freeze, so the floorplan
keeps it for every later netlist, and the floorplan check holds the die to it. Data flows from
west to east.

* Snapshot. Two rows of five banks run along the west halves of the north and south edges, each
  bank with a routing channel on its pin side. The north row also holds the code SRAM, so six
  16.72 µm macros take 100.3 µm of the 123.4 µm west half and leave about 23 µm for channels. The
  rows are 42 µm deep, which leaves a spine of about 39 µm between them.
* Spine. The sample input register, packing, read select and wipe-off sit in the spine, fed by
  the sample pins at the middle of the west edge.
* Code SRAM. It is placed at the east end of the north row with its pins facing east, toward
  lane 0.
* Lane array. The lane groups fill the block from the east end of the spine to the combiner as
  west-to-east slices, lane 0 at the west end. The code, preload and shadow chains run between
  neighbouring lanes only.
* Combiner and sorter. The three 128x64 macros stand in a column against the east edge (64.8 µm
  tall) with their pins facing west, and the report pins are on the east edge above them. That
  leaves about 59 µm of edge for 67 report pins.
* Ring and clocks. The ring node and the ring, clock and reset pins are on the north edge east of
  the snapshot row. The scan pins are on the south edge.

Both SRAM shapes have every pin on their west side in orientation N. Macros are placed only in N,
FN, S or FS, so that their M4 pins stay horizontal. Macro placement, pins and the power grid are
scripts that find their objects by query, using the instance names given under Memories.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - interface
     - edge
     - ports
     - clock
   * - samples
     - west
     - ``smp_valid``, ``smp_i[3:0]``, ``smp_q[3:0]``
     - ``clk``
   * - reports
     - east
     - ``rpt_valid``, ``rpt_rank[1:0]``, ``rpt_delay[14:0]``, ``rpt_bin[7:0]``,
       ``rpt_metric[31:0]``, ``rpt_tag[7:0]``, ``rpt_last``
     - ``clk``
   * - register ring
     - north
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - ``ring_clk``
   * - clocks and resets
     - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - resets asynchronous
   * - test
     - south
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - both, in shift mode

The port timing budgets are in the interface specification.

Power and layers
~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M7 is the sign-off top layer. M8 and M9 carry the power mesh, with
followpins on M1 and M2 and straps over the SRAMs down to their M4 supply pins. Static IR drop must
stay within 2% of the supply (14 mV at 0.7 V) on each rail. LVT is the main flavour, and SLVT must
stay at or below 25% of cells.

The drop is checked at the power of the workload run at TT, with each SRAM's Liberty power and an
estimate on top of it for the array at full rate: 1.5 mW for each 256x64 and 1.0 mW for each
128x64, 19.5 mW for all 14. In run 10 that load was 80.6 mW (115 mA). The SRAMs drew 59.8 mW of
it, 4.38 mW (6.3 mA) for each 256x64 and 3.88 mW (5.5 mA) for each 128x64, on a quarter of the die.
So the grid is sized for the SRAMs, and most of its load is estimated.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - layer
     - direction
     - width (µm)
     - pitch (µm)
     - notes
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 10.8
     - 2.16 over the SRAMs, across their M4 pins
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 4.32 over the SRAMs
   * - M7
     - vertical
     - 0.544
     - 21.6
     - shared with signals
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - no signals
   * - M9
     - vertical
     - 1.6
     - 10.8
     - block pins, 23 a rail

Each pitch carries one VDD and one VSS strap. The current of an SRAM enters through its M4 pins
from the M5 straps, which take it from M6, so the drop builds up along the narrow M6 straps and
along M8 out to the nearest M9 pin. With M6 at 10.8 µm an east 128x64 had two VDD straps, each
carrying about 2.8 mA over up to 10 µm of a strap that has 1.3 Ω a micron, and the block read
2.01% in run 10. At 4.32 µm it has five, so each carries about 1.1 mA. M9 at 10.8 µm halves the
distance along M8 to a pin, and costs no signal track. A probe with OpenROAD's grid analysis on
the placement of run 10, at the same load and with the M9 straps as the feeds, gave these drops
(runs/11_grid_and_enable.rst):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - grid
     - VDD
     - VSS
   * - run 10 (M6, M7, M8 and M9 at 10.8, 21.6, 21.6 and 21.6 µm)
     - 2.01%
     - 1.62%
   * - M8 and M9 at 10.8 µm
     - 1.66%
     - 1.27%
   * - M6 at 2.16 µm over the SRAMs
     - 1.32%
     - 1.20%
   * - M8 and M9 at 10.8 µm, M6 at 4.32 µm over the SRAMs (chosen)
     - 1.11%
     - 1.04%

On the layout that signed off, the sign-off check read 1.127% (7.9 mV) on VDD and 1.057% on VSS
at the same 80.6 mW, worst near the SRAM clock root in the middle of the core (run 20). The chip's
own grid above the M9 pins adds its drop to these, so the block leaves it the rest of the 2%.

Timing margins
~~~~~~~~~~~~~~

The chip times this block flat or through its timing abstract, and hold inside a block usually
reads a few ps worse there than alone. Sign-off hold must therefore be at least +10 ps at FF on
every endpoint, SRAM inputs included, while setup at SS keeps at least +20 ps. Detailed routing
took up to 9 ps of hold from the global-route figures in run 08, so hold is repaired to 15 ps at
global route and to 14 ps in the ECO on the routed database, and setup to 20 ps there. In run 20
sign-off read +14.0 ps of hold at FF and +38.5 ps of setup at SS.

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a late fix can be made in metal alone, with the base
layers unchanged. They are physical additions, not in the RTL, and serve no function until a fix
uses them. A flow stage after placement (``flow/spares.tcl``) adds them in clusters, before the
clock trees, so that the trees, repairs and routing are built around them.

A late fix in this design most likely touches the status and command logic of either clock
domain (the sequencer, the report unit, the combiner's control, the clock crossing and the ring
node), or a lane's control in the lane array. Such a fix typically adds a status or command bit,
a decode of a few existing signals, a compare, or a changed select. Each cluster therefore holds
the following cells (LVT, the design's main flavour):

===================  =====  ===============================================
cell                 count  use in a fix
===================  =====  ===============================================
SDFHx1               2 (3)  a new register bit; three in a ring cluster
NAND2x1, NOR2x1      2, 2   decodes and enables
AOI21x1, OAI21x1     1, 1   set and clear terms of a status bit
AOI22x1, OAI22x1     1, 1   two-way selects and wider decodes
XOR2x1, XNOR2x1      1, 1   compares, parity, polarity changes
AO22x1               1      a 2:1 mux with one of the cluster's inverters
INVx2                2      polarity, the mux's select
BUFx2                2      drive and hold delay
TIEHIx1, TIELOx1     1, 1   constant fixes
===================  =====  ===============================================

The library has no 2:1 mux cell, so AO22x1 with an inverter takes its place. One more TIELOx1
per cluster (``spare_cNN_tie``, net ``spare_cNN_low``) ties every input of the cluster's spares
low. The outputs are left open. A clk cluster thus has 19 spares and a ring cluster 20.

Clusters sit on a regular 30 µm pitch over the standard-cell area, at each grid point whose 30 µm
square holds at least one placed cell per µm² (the dense logic holds about 3.5). More sit beside
the control logic. Each 15 µm tile with at least 24 control registers of one domain gets a cluster
at its centre: every ``ring_clk`` register counts for the ring domain, and on ``clk`` the registers
of the sequencer, the report unit and the crossing, with the combiner's registers of at most
8 bits (its valids, state and counters). Where both domains reach 24 in one tile, the ring cluster
is placed. The SRAMs' clock pins lie at the core's north and south edges, where the clock tree
later puts each SRAM's clock buffer, and the grid leaves the channels between the snapshot banks
empty. So every SRAM clock pin with no clk site within one pitch gets a clk cluster in the channel
east of its SRAM, taken from west to east, and that cluster also reaches the next bank's pin. In
run 24 the rules gave 21 regular clusters, 4 beside the core's control logic, 2 ring clusters
beside the ring node and 4 in the bank channels, that is 591 spares and 31 tie-offs, 1.07% of the
other cells on the final layout. The control sites depend on where placement puts the control
registers, so the count can move by a cluster from one placement to the next (run 23 had 3 control
clusters and 572 spares). The legalizer then puts each spare on the nearest free site while
every other cell is held in place.

The largest distance from a standard cell to the nearest cluster with a flop of its own domain
(a cell belongs to the ring domain if it is a ``ring_clk`` register or lies in the data cone of
one) is held to 55 µm on ``clk`` and 20 µm on ``ring_clk``. Inside the dense logic every cell lies
within 21 µm of a grid point (half the diagonal of the pitch), and every SRAM clock pin lies within
one pitch of a clk cluster. In run 24 the cell farthest from a clk cluster was a hold buffer
44.9 µm away on the final layout, and the farthest ring cell 12.0 µm from a ring cluster. A 55 µm
wire on M5 adds about 6 ps, which a late fix on those paths can afford. The ring logic is compact,
and its two clusters sit inside it.

Every spare but the flops is marked do-not-touch, so repair and resizing leave them alone. The
flops are not, since the clock-tree builder stops on a do-not-touch register (ODB-0370). Their
clock, data, scan-in and scan-enable pins are tied low, so no tree reaches them and no chain
passes through them, and their state is defined as far as a fix needs it (the unclocked flop is
never read).

A metal fix that uses a spare flop disconnects its clock pin from the tie-off and connects it to
the nearest leaf net of its domain's clock tree (a leaf buffer's output). In metal alone no buffer
can be added, so the fix chooses a leaf with margin in clock-pin slew and skew, and the new load
(about 0.6 fF and a short wire) is checked by the fix's own sign-off run. The flop keeps scan-in
and scan-enable tied low, so it stays out of the chains. In shift it captures its data input at
each clock, and the faults in its fan-in cone and its output are not covered by the scan patterns.
This is the usual trade for a metal fix: stitching the flop into a chain would break an existing
chain, change its length and order, and require a new test program, which a fix after tape-out
should avoid. A fix made before the test program is final may stitch it instead (scan-in from a
chain flop's output, scan-enable from the nearest enable buffer).

Spares are named ``spare_cNN_KIND`` (for example ``spare_c07_nand21``), with flops named
``spare_cNN_clk_flopN`` or ``spare_cNN_ring_flopN``, so ``get_cells spare_*`` finds them all.
Cell counts, utilization and the SLVT share are reported with the spares apart, and the size
target is the synthesized count. The floorplan and scan check (``make check``, ``make
verify-floorplan``) holds the clusters that the stage lists in build/spares/spares.txt, each with
the listed flop domain and the mix above, a spare share of 0.8% to 1.3% of the other cells (at
placement, before the clock trees and repairs add about 14% more cells), every input of an unused
spare on its cluster's tie-off, and the two distance limits.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - mode
     - period
     - notes
   * - ``clk``
     - ``func``
     - 977.5 ps
     - core and all SRAMs, 1,000 times the composite chip rate
   * - ``ring_clk``
     - ``func``
     - 20 ns
     - register ring, asynchronous to ``clk``
   * - both
     - ``shift``
     - 10 ns
     - scan shift, same ports

Setup uncertainty is 30 ps on ``clk`` and 600 ps on ``ring_clk``, and hold uncertainty is 8 ps on
both. Setup and hold are signed off at SS, 0.63 V, 100 C with OCV, and hold also at FF.
The ring node and the ring half of ``rime_cdc`` run on ``ring_clk``, and everything else on
``clk``.

Full scan uses 16 chains on ``clk`` and one on ``ring_clk``, stitched after synthesis, so the RTL
leaves ``scan_in`` unread and ties ``scan_out`` to 0. ``scan_en`` is the test enable of every
``rime_clock_gate``. ``test_mode`` bypasses both reset synchronizers, which stay out of the
chains. Clock gates (ICG cells behind
``rime_clock_gate``) sit on each lane group's accumulators, shadows and code chain, and on the
capture, combiner and wipe-off registers.

The ``scan_en`` net reaches the SE pins of 9,617 scan flops and 73 clock gates, so placement builds
its buffer tree by location after stitching, with leaves of at most 16 enables a few microns across
(run 11, Probes for the grid and the scan-enable tree, and run 12).

Resets
~~~~~~

Each clock domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring. Each
goes through a ``rime_reset_sync`` (``u_rst_sync`` gives ``rst_sync_n``, ``u_ring_rst_sync`` gives
``ring_rst_sync_n``). The port reset clears the synchronizer's first two flops at once, and two
plain flops follow them. Every other flop has a synchronous active-low reset from the last of the
four, because ASAP7 has no scan flop with an asynchronous reset. The domain's reset is therefore
asserted and released on clock edges, and every flop of the domain sees it at the same edge. Were
the cleared flops used directly, their asynchronous fall would reach flops of one domain at
different edges: a report beat could leave half-cleared, and a clock-gate enable forced in reset
could change in the middle of a cycle. The reset network is timed from the last flop as an
ordinary path.

When ``rst_n`` falls between clock edges 0 and 1, the core still acts at edges 1 and 2, and its
flops are held in reset from edge 3. When it rises between edges 0 and 1, the first two flops
release at edge 2, the reset ends at edge 4, and edge 5 is the first at which the core flops act
normally. The same holds for ``ring_rst_n``
on ``ring_clk``. A reset pulse of any length clears the first two flops at once, so every flop of
the domain sees at least two reset edges. Samples and ring bytes that arrive before the reset has
reached the flops are handled as in normal operation.

One flop is left without reset on purpose. The ring node's record of the previous cycle's
``ring_in_valid`` is loaded at every ``ring_clk`` edge, in reset or not, so that a node leaving
reset in the middle of a frame knows it is inside one.

Some flops behind clock gates need their reset (counters and flags in capture, combiner and the
lane groups). The enable of every ``rime_clock_gate`` is therefore forced on while the reset of
its domain is asserted (``enable | ~rst_sync_n``), so those flops see clock edges in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - reset alone
     - what it does
     - what carries on
   * - core (``rst_n``)
     - Aborts code load, capture and search, and ends a report burst at once. Clears
       snapshot-valid, the tag, SNAP_START and the sample counter. Drops ``core_ready``. No sample
       is taken while it is asserted.
     - The ring registers keep their values. The ring withdraws a pending command and flags it as
       dropped when it sees ``core_ready`` low.
   * - ring (``ring_rst_n``)
     - Returns the ring registers to their defaults (all 0, errors cleared), withdraws a command
       that the core has not taken and stops ring traffic through the node
       (``ring_out_valid`` = 0).
     - A command already taken and a running search go on, because the core holds its own copy of
       the set-up. Reports go on.

Clock crossing
~~~~~~~~~~~~~~

A command crosses from the ring to the core as a four-phase request and acknowledge, through
``rime_sync`` on each side. The set-up registers cross as a bus that is held still while a request
is pending, because the ring node refuses set-up writes then. The core-side copy is taken in
``rime_cdc`` at the edge where the synchronized request is first seen, which is the edge that
raises ``cmd_valid``, and it holds until the next request. The core must take or refuse a request
within four ``clk`` cycles of ``cmd_valid`` rising, and the sequencer does so one cycle after.
Both keep the copy well inside one ``ring_clk`` period, before a ring reset could zero the set-up
registers under a request that the core still sees. The crossing holds, and the figures under
Crossing latencies in the Rime-ACQ interface apply, with ``clk`` from 977.5 ps to 2 ns and
``ring_clk`` from 20 to 50 ns, at least ten ``clk`` periods to one of ``ring_clk``. The bench runs
at the rated clocks only, 977.5 ps and 20 ns. Refusals return with the acknowledge, and busy, phase, snapshot-valid, tag
and SNAP_START return as status.

A core reset can be shorter than one ``ring_clk`` period, so the ring side might never see it.
``core_ready`` therefore falls with the core reset and stays low until the ring side has
acknowledged seeing it low. When the ring side sees ``core_ready`` low it withdraws a pending
request and sets ERR_DROPPED, and it clears its status copy. The copy's outputs are gated by the
synchronized ``core_ready`` as well, since the copy is cleared one ring edge after CORE_READY falls,
so that a read that shows CORE_READY = 0 shows every field of the core as 0. After its reset the core takes a request only once it has seen the
request low. A command is thus run once or reported as dropped, never run twice.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode's SDC relaxes timing in two places only, the crossings between ``clk`` and
``ring_clk`` and the paths from the two reset ports, and selects the mode by case analysis on
``scan_en`` and ``test_mode``. The table lists every exception and case analysis of both SDC files
with the endpoints whose paths it covers. The reason is the comment above the exception in the SDC,
and "same clock" counts the covered endpoints that a path starting and ending on one clock reaches.

The rows are printed by ``make exceptions-table`` (verify/exceptions.tcl) and pasted here. It reads
the placed database and each mode's SDC in an OpenROAD session at SS, holds the path exceptions back
while the SDC is read, and then finds every path that each exception matches, constrained or not, on
the side it acts on (setup for ``set_max_delay``, hold for ``set_false_path -hold``). A case
analysis is lifted one at a time, and its row counts the endpoints that the constant takes out of
timing and the gate inputs at which it stops paths. The script stops with an error at an exception
that has no comment or matches no path. It did so with the comment above the ``func`` reset
exceptions deleted, and a one-bit multicycle path inside ``clk`` added to a copy of the ``func`` SDC
gave 1 in the same-clock column. The figures below come from the placed database of a build of
commit f6a3e2f, whose synthesis and placement inputs are those of run 20. They rest on the netlist's
registers and the SDC rather than on the wires, and the sign-off of run 20 on its final database
recorded the same totals.

.. list-table:: Timing exceptions and case analysis
   :header-rows: 1
   :widths: 6 20 7 35 6 26

   * - mode
     - SDC command
     - endpoints
     - what they are
     - same clock
     - reason
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]`` (line 18)
     - 9,690
     - 73 clock-gate SE pins (g_group[*].u_group.g_subgroup[*].u_accumulator_gate 28, g_group[*].u_group.g_subgroup[*].u_shadow_gate 28, g_group[*].u_group.u_code_gate 7, g_group[*].u_group.u_preload_gate 7, u_capture.u_gate, u_combiner.u_datapath_gate, u_wipeoff.u_gate); 9,617 flop SE pins (g_group[*] 7,042, top level 999, u_combiner 567, u_code_reader 279, u_capture 146, 9 more with 584)
     -
     - Scan shift off and reset synchronizers in use, as in normal operation
   * - func
     - ``set_case_analysis 0 [get_ports test_mode]`` (line 19)
     - 0
     - paths stop at 4 gate inputs that a constant holds off (AO21x1_ASAP7_75t_L A1, AO21x1_ASAP7_75t_L A2, AOI21x1_ASAP7_75t_L A1, AOI21x1_ASAP7_75t_L A2)
     -
     - as above
   * - func
     - ``set_max_delay 977.5 -from [get_clocks clk] -to [get_clocks ring_clk]`` (line 57)
     - 50
     - 50 flop D pins (ring_status_snap_start[*] 32, ring_status_tag[*] 8, ring_refused[*] 3, ring_status_phase[*] 2, ring_status_busy, ring_status_snap_valid, u_cdc.u_command_ack_sync.stage[0], u_cdc.u_core_ready_sync.stage[0], u_cdc.u_status_ack_sync.stage[0])
     - 0
     - The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a bus held stable under the request and acknowledge, so its delay is bounded to one core period and its hold check, which has no meaning here, is dropped.
   * - func
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]`` (line 58)
     - 50
     - 50 flop D pins (ring_status_snap_start[*] 32, ring_status_tag[*] 8, ring_refused[*] 3, ring_status_phase[*] 2, ring_status_busy, ring_status_snap_valid, u_cdc.u_command_ack_sync.stage[0], u_cdc.u_core_ready_sync.stage[0], u_cdc.u_status_ack_sync.stage[0])
     - 0
     - as above
   * - func
     - ``set_max_delay 977.5 -from [get_clocks ring_clk] -to [get_clocks clk]`` (line 59)
     - 120
     - 120 flop D pins (cfg_dop_start[*] 32, cfg_dop_step[*] 32, cfg_code_init[*] 27, cfg_bin_count[*] 8, cfg_pass_count[*] 8, cfg_pass_first[*] 8, cmd_code[*] 2, u_cdc.u_ready_ack_sync.stage[0], u_cdc.u_request_sync.stage[0], u_cdc.u_status_request_sync.stage[0])
     - 0
     - as above
   * - func
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]`` (line 60)
     - 120
     - 120 flop D pins (cfg_dop_start[*] 32, cfg_dop_step[*] 32, cfg_code_init[*] 27, cfg_bin_count[*] 8, cfg_pass_count[*] 8, cfg_pass_first[*] 8, cmd_code[*] 2, u_cdc.u_ready_ack_sync.stage[0], u_cdc.u_request_sync.stage[0], u_cdc.u_status_request_sync.stage[0])
     - 0
     - as above
   * - func
     - ``set_max_delay 977.5 -from [get_ports rst_n]`` (line 66)
     - 4
     - 2 flop RESETN pins (u_rst_sync.stage[*] 2); 2 gate inputs that a constant holds off (AO21x1_ASAP7_75t_L A2, AOI21x1_ASAP7_75t_L A2)
     - 0
     - Both resets are asserted asynchronously and released through a two-flop synchronizer, so they have no clock at the port. The path into each synchronizer is bounded to one period of its own clock and has no hold check.
   * - func
     - ``set_false_path -hold -from [get_ports rst_n]`` (line 67)
     - 4
     - 2 flop RESETN pins (u_rst_sync.stage[*] 2); 2 gate inputs that a constant holds off (AO21x1_ASAP7_75t_L A2, AOI21x1_ASAP7_75t_L A2)
     - 0
     - as above
   * - func
     - ``set_max_delay 20000 -from [get_ports ring_rst_n]`` (line 68)
     - 4
     - 2 flop RESETN pins (u_ring_rst_sync.stage[*] 2); 2 gate inputs that a constant holds off (AO21x1_ASAP7_75t_L A1, AOI21x1_ASAP7_75t_L A1)
     - 0
     - as above
   * - func
     - ``set_false_path -hold -from [get_ports ring_rst_n]`` (line 69)
     - 4
     - 2 flop RESETN pins (u_ring_rst_sync.stage[*] 2); 2 gate inputs that a constant holds off (AO21x1_ASAP7_75t_L A1, AOI21x1_ASAP7_75t_L A1)
     - 0
     - as above
   * - shift
     - ``set_case_analysis 1 [get_ports scan_en]`` (line 18)
     - 9,690
     - 73 clock-gate SE pins (g_group[*].u_group.g_subgroup[*].u_accumulator_gate 28, g_group[*].u_group.g_subgroup[*].u_shadow_gate 28, g_group[*].u_group.u_code_gate 7, g_group[*].u_group.u_preload_gate 7, u_capture.u_gate, u_combiner.u_datapath_gate, u_wipeoff.u_gate); 9,617 flop SE pins (g_group[*] 7,042, top level 999, u_combiner 567, u_code_reader 279, u_capture 146, 9 more with 584)
     -
     - Shift selects the scan inputs, opens every clock gate and bypasses the reset synchronizers
   * - shift
     - ``set_case_analysis 1 [get_ports test_mode]`` (line 19)
     - 0
     - paths stop at 2 gate inputs that a constant holds off (NOR2x1_ASAP7_75t_L A, NOR2x1_ASAP7_75t_L B)
     -
     - as above
   * - shift
     - ``set_max_delay 10000 -from [get_clocks clk] -to [get_clocks ring_clk]`` (line 62)
     - 50
     - 50 flop D pins (ring_status_snap_start[*] 32, ring_status_tag[*] 8, ring_refused[*] 3, ring_status_phase[*] 2, ring_status_busy, ring_status_snap_valid, u_cdc.u_command_ack_sync.stage[0], u_cdc.u_core_ready_sync.stage[0], u_cdc.u_status_ack_sync.stage[0])
     - 0
     - The tester clocks are not related, and no chain crosses between them. The functional crossings keep the bound of one shift period and lose their hold check.
   * - shift
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]`` (line 63)
     - 50
     - 50 flop D pins (ring_status_snap_start[*] 32, ring_status_tag[*] 8, ring_refused[*] 3, ring_status_phase[*] 2, ring_status_busy, ring_status_snap_valid, u_cdc.u_command_ack_sync.stage[0], u_cdc.u_core_ready_sync.stage[0], u_cdc.u_status_ack_sync.stage[0])
     - 0
     - as above
   * - shift
     - ``set_max_delay 10000 -from [get_clocks ring_clk] -to [get_clocks clk]`` (line 64)
     - 120
     - 120 flop D pins (cfg_dop_start[*] 32, cfg_dop_step[*] 32, cfg_code_init[*] 27, cfg_bin_count[*] 8, cfg_pass_count[*] 8, cfg_pass_first[*] 8, cmd_code[*] 2, u_cdc.u_ready_ack_sync.stage[0], u_cdc.u_request_sync.stage[0], u_cdc.u_status_request_sync.stage[0])
     - 0
     - as above
   * - shift
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]`` (line 65)
     - 120
     - 120 flop D pins (cfg_dop_start[*] 32, cfg_dop_step[*] 32, cfg_code_init[*] 27, cfg_bin_count[*] 8, cfg_pass_count[*] 8, cfg_pass_first[*] 8, cmd_code[*] 2, u_cdc.u_ready_ack_sync.stage[0], u_cdc.u_request_sync.stage[0], u_cdc.u_status_request_sync.stage[0])
     - 0
     - as above
   * - shift
     - ``set_max_delay 10000 -from [get_ports {rst_n ring_rst_n}]`` (line 70)
     - 1,761
     - 73 clock-gate ENA pins (g_group[*].u_group.g_subgroup[*].u_accumulator_gate 28, g_group[*].u_group.g_subgroup[*].u_shadow_gate 28, g_group[*].u_group.u_code_gate 7, g_group[*].u_group.u_preload_gate 7, u_capture.u_gate, u_combiner.u_datapath_gate, u_wipeoff.u_gate); 1,684 flop D pins (top level 706, u_code_reader 279, u_capture 146, u_sequencer 125, g_group[*] 112, 9 more with 316); 4 flop RESETN pins (u_ring_rst_sync.stage[*] 2, u_rst_sync.stage[*] 2)
     - 1,761
     - The resets are held inactive through a shift and still assert asynchronously, so they keep the bound of one shift period and have no hold check.
   * - shift
     - ``set_false_path -hold -from [get_ports {rst_n ring_rst_n}]`` (line 71)
     - 1,761
     - 73 clock-gate ENA pins (g_group[*].u_group.g_subgroup[*].u_accumulator_gate 28, g_group[*].u_group.g_subgroup[*].u_shadow_gate 28, g_group[*].u_group.u_code_gate 7, g_group[*].u_group.u_preload_gate 7, u_capture.u_gate, u_combiner.u_datapath_gate, u_wipeoff.u_gate); 1,684 flop D pins (top level 706, u_code_reader 279, u_capture 146, u_sequencer 125, g_group[*] 112, 9 more with 316); 4 flop RESETN pins (u_ring_rst_sync.stage[*] 2, u_rst_sync.stage[*] 2)
     - 1,761
     - as above

The crossings cover the same 170 endpoints in both modes. On the ring side they are the 50 copies
of the status and refusal bits and the first stages of the three acknowledge synchronizers, and on
the core side the 120 copies of the set-up and command code and the first stages of the three
request synchronizers. Every covered path starts on one clock and ends on the other. In ``func``
the reset ports have no clock, so their exceptions cover only the asynchronous clears of the first
two flops of each synchronizer and the bypass gates that ``test_mode`` holds off.

In ``shift`` the reset ports carry the shift budget on their own clock (``rst_n`` on ``clk``,
``ring_rst_n`` on ``ring_clk``), and with ``test_mode`` at 1 they reach every flop that has a reset.
So the two reset exceptions of ``shift`` cover 1,761 endpoints, and every one of them is reached by
a path inside one clock. These paths are bounded to one shift period instead of being checked
against the clock, and their hold check is dropped, because the resets are held at 1 through a
shift (Rime-ACQ integration notes, section Resets, test and scan). The project's rule asks for a
proof or a testbench assertion for such a path, and ``make verify-shift-resets``
(verify/shift_reset_proof.tcl) is the proof for these two rows. It finds the endpoints of both
exceptions in the same way as the table, and then shows from the netlist and the kit's Liberty
functions that none of them can change what a shift does, with ``scan_en`` and ``test_mode`` at 1:

* Each D pin belongs to a scan flop whose SE is driven from ``scan_en`` through buffers (an even
  number of inverters would also pass). With SE at 1 the cell's next state does not depend on D.
* Each ENA pin belongs to a clock gate whose SE is on ``scan_en`` in the same way. With SE at 1 the
  gate's latch ignores ENA, so GCLK follows CLK.
* Each RESETN pin clears the first or second stage of a reset synchronizer, a flop without a scan
  input and so in no chain. The four flops of each synchronizer reach the rest of the design only
  through one NOR2 gate, whose other input is ``test_mode``, so the gate's output does not depend
  on them.

Any other endpoint, a count that differs from the one found, or a line that cannot be parsed fails
the proof. On the placed database with spare cells, from a build whose inputs are those of commit
136bf13, it found 1,761 endpoints under each exception and proved all of them (1,684 D pins, 73 ENA
pins and 4 RESETN pins). The 56 spare flops have SE tied low and none of them is among the
endpoints. The proof was seen to fail when the SE of one chain flop under the exceptions was moved
to a tie-low cell. So the two exceptions hide no path that acts during a shift.

``scan_en`` is a constant in both modes, so the SE pins of the 9,617 scan flops and of the 73 clock
gates are timed in neither. The change of ``scan_en`` between shift and capture is therefore not
timed, as the integration notes say of a capture cycle. ``test_mode`` at 0 in ``func`` stops the reset ports' bypass at four gate
inputs, whose paths ``shift`` times under its reset exceptions. ``test_mode`` at 1 in ``shift``
stops the synchronizer outputs at two gate inputs, and ``func`` times their paths to the flops as
ordinary paths.

The path exceptions cover 356 endpoints in ``func`` and 3,862 in ``shift``, 4,218 in all, and the
modes have 20,375 and 20,371 timed endpoints (those with a constrained path), 40,746 in all. These
are the figures that the sign-off command recorded in run 20 (``excepted_endpoints``,
``timed_endpoints`` and ``exceptions`` in runs/signoff.csv), and ``signoff run --early`` on the same
placed database gave the same three figures. The sign-off command counts each exception in each mode on
its own, so an endpoint under both the ``set_max_delay`` and the hold false path of one crossing
counts twice, and one covered in both modes counts in each. Its 18 exceptions include the four
case analyses, which add no excepted endpoints. The kit's clock-gate arc from CLK to GCLK has a
condition that the timer reads as off with ``scan_en`` at 1, which takes most registers behind a
gate out of ``shift`` timing. The script reads that arc without its condition, as the sign-off
command does.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 14 42

   * - use
     - count
     - kit macro
     - size (µm)
     - instances
   * - snapshot banks
     - 10
     - ``fakeram_256x64``
     - 16.72 × 42.0
     - ``u_snapshot/g_bank[0..9].u_sram``
   * - code
     - 1
     - ``fakeram_256x64``
     - 16.72 × 42.0
     - ``u_code_ram``
   * - previous segment
     - 2
     - ``fakeram7_128x64``
     - 16.72 × 21.6
     - ``u_combiner/u_prev0``, ``u_combiner/u_prev1``
   * - accumulator
     - 1
     - ``fakeram7_128x64``
     - 16.72 × 21.6
     - ``u_combiner/u_accum``

Each instance named above is a wrapper whose macro is ``u_macro`` inside it. The eleven 256x64
take 7,724.6 µm² and the three 128x64 take 1,083.5 µm².

The block was first planned with the snapshot in five 256x128 macros. The current memory release
withdraws that shape, so the snapshot is rebanked onto ten 256x64 of the same total capacity
(163,840 bits for 163,680 bits of samples). A 64-bit word holds eight samples, so each bank
holds 2,048 samples and a pass reads the banks in turn, with the same 20,480-cycle pass and the
same latencies as before. The set-up script lists the installed macros without 256x128, and the
build stops if any file references it. No instance of the shape may appear in the netlist, DEF
or GDS.

Every SRAM is single-port. A read at an edge with ``ce`` = 1 and ``we`` = 0 gives ``rdata`` in
the following cycle only, and ``rdata`` is unknown in every other cycle. A write is ``ce`` = 1
with ``we`` = 1, without a mask. The kit ships no model for ``fakeram7_128x64``, so the project
keeps its own models of both shapes in ``tb/models/``, the 256x64 one without the kit model's OR on write.
Both shapes have only a typical timing view, so their timing carries a 10% derate, and figures
that rest on them are estimates.

Snapshot packing
~~~~~~~~~~~~~~~~

A sample is 4-bit I and 4-bit Q in two's complement (-8 to 7), stored as the byte {q[3:0], i[3:0]}.
Sample n (0 to 20,459) of a snapshot goes to bank n / 2048, word (n mod 2048) / 8, slot n mod 8,
and slot s is bits 8s+7 to 8s of the word. Capture writes a word when its eighth sample arrives,
or with sample 20,459. The last word (bank 9, word 253) holds samples 20,456 to 20,459 in slots 0
to 3 and zeros in slots 4 to 7. Words 254 and 255 of bank 9 are never used.


Read pipeline and cycle budgets
-------------------------------

The active bank is read in every cycle of a pass, eight times at each word address, so each
sample has its own read. The sequencer's sample index, loaded at t - 1, drives the shared address
bus to the ten banks directly, so the bus has a cycle of its own. At edge t the active bank and
the read address register of ``rime_snapshot`` take the address together, and that register
steers the slot and bank select in the next cycle. From the read address register to the lane
accumulators there are five cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 8 38 42

   * - edge
     - stage
     - register
     - work in the cycle before
   * - t - 1
     -
     - sample index in ``rime_sequencer``
     - count
   * - t
     - 1
     - address latch of the active bank (``ce`` = 1 on that bank only), read address register
     - shared address bus to the ten banks
   * - t + 1
     - 2
     - sample register
     - SRAM access, 8:1 slot select beside each bank, 10:1 bank select
   * - t + 2
     - 3
     - wipe-off register (``ws_*``)
     - carrier table, complex multiply, requantize
   * - t + 3
     - 4
     - group registers, one per lane group
     - carry east
   * - t + 4
     - 5
     - subgroup registers, one per four lanes
     - carry to the lanes
   * - t + 5
     -
     - lane accumulators
     - add or subtract

The segment-first, segment-last, pass-first and pass-last flags travel with the sample through the
same registers, so no control net fans out to the whole array. The stage-3 registers are the
boundary between the west side (snapshot, sequencer, wipe-off) and the east side (broadcast,
lanes, combiner, sorter, report).

Pass schedule
~~~~~~~~~~~~~

An edge is a rising edge of ``clk``. Let T0 be the edge t of sample 0 of the first pass of a
search.

* After ACQUIRE, T0 = c_L + 256, where c_L is the edge at which the port input register takes the
  snapshot's last sample.
* After SEARCH, T0 is 256 edges after the edge at which the code SRAM takes its last write.

The k-th pass of the search (k = 0, 1, 2 and so on, bins as the outer loop and passes as the inner)
reads sample n at edge T0 + 20,480k + n. Its last read is at E_k = T0 + 20,480k + 20,459, and the
20 edges after it are idle, so a pass takes 20,480 cycles (20.02 µs). The bench figure
``pass_cycles`` is 20,480.

The rank r beat (r = 0 to 3) of the report of pass k is registered at edge E_k + LANES + 21 + r.
``rpt_last`` therefore rises at E_k + LANES + 24, and the bench figure ``report_latency`` is
LANES + 24, which is 136 at 112 lanes. On the east side this is ``rpt_last`` registered LANES + 22
edges after the edge that registers ``ws_pass_last``.


Code generator
--------------

The CM code comes from a 27-bit shift register with the polynomial 1112225171 (octal), as given
in IS-GPS-200, Section 3.2.1.4. CODE_INIT is loaded as it stands (the table's octal value, bit 0
the least significant octal bit). Chip j (0 to 10,229) is bit 0 of the state after j shifts. A
shift takes out = s[0], shifts s right by one and, if out is 1, XORs s with 1112225171 (octal)
shifted right by one and cut to 27 bits. After 10,229 shifts the state equals the end state of
IS-GPS-200, Table 3-IIa, which this rule reproduces for PRNs 1 to 5. As an example, PRN 1 starts
from 742417664 (octal, 0x078A1FB4), gives the chips 0, 0, 1, 0, 1, 0, 1, 1 first and ends in
552566002 (octal).

Chip j is written to code word j / 64, bit j mod 64. The code takes 160 words, and word 159 holds
chips 10,176 to 10,229 in bits 0 to 53 with zeros in bits 54 to 63. The generator makes one chip
a cycle, so a code load takes about 10,230 cycles. Even at one sample a cycle a capture takes
20,460 cycles, so code load always finishes first.

A code bit of 0 gives the replica value +1 and a bit of 1 gives -1. The composite replica r[m]
(m = 0 to 20,459) has r[2j] = CM chip j and r[2j + 1] = 0 for the CL slots. In the lanes a
replica value is two bits {zero, sign}, where zero = 1 means 0, and otherwise sign = 0 means +1
and sign = 1 means -1.


Code and preload chains
-----------------------

Lane k of pass p multiplies sample n by r[(n - pL - k) mod 20,460], where L is LANES. The code
reader feeds lane 0 one replica value per sample (``ws_code``, equal to r[(n - pL) mod 20,460]),
and lane k takes lane k - 1's value in every sample cycle, so lane k sees lane 0's value k cycles
late. This only works once the chain has filled, so at sample 0 of pass p lane k must already hold
r[(-pL - k) mod 20,460]. These are the L values before lane 0's first value, not those that lane 0
took at the end of the previous pass.

A second read pointer, running L - 1 positions behind the lane-0 pointer, fills a preload chain
with exactly L values (``pre_valid``, ``pre_code``), r[(-pL - (L - 1)) mod 20,460] first and
r[(-pL) mod 20,460] last. The preload chain shifts from lane 0 toward lane L - 1 and is copied
into the code chain in parallel on sample 0. The preload values of a pass are all presented after
the previous pass's ``ws_pass_first`` cycle and before the pass's own, not necessarily on
consecutive cycles. The east side delays the preload stream exactly as it delays the sample and
its flags, so the copy on sample 0 takes the values of its own pass only. The fill is set up from
the coming pass's own base, so after the last pass of a bin the pointer starts from pass
PASS_FIRST again, not from the pass after the one that has just run. The first pass of a search
gets the same fill in the 256 cycles before T0. Both pointers wrap at 20,460 and share the
single-port code SRAM, and each needs one word every 128 cycles.

As an example, at 112 lanes pass 1 needs r[20,348] in lane 0 and r[20,237] in lane 111 at sample
0, and its preload stream runs r[20,237], r[20,238] and so on up to r[20,348].


NCO and carrier wipe-off
------------------------

Bin b (0 to BIN_COUNT - 1) has the frequency word f_b = (DOP_START + b × DOP_STEP) mod 2^32. The
phase of sample n of a pass is (n × f_b) mod 2^32, restarting at 0 with every pass, and the
carrier table index is k = phase[31:28]. A word f stands for f × 1.023 MHz / 2^32 (signed), so
250 Hz is 1,049,601.

The table holds C[k] = round(7 cos(2πk / 16)) and S[k] = round(7 sin(2πk / 16)), each 4-bit
signed. Halves would round away from zero, but none occur (the nearest values are 2.68, 4.95 and
6.47).

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C
     - 7
     - 6
     - 5
     - 3
     - 0
     - -3
     - -5
     - -6
     - -7
     - -6
     - -5
     - -3
     - 0
     - 3
     - 5
     - 6
   * - S
     - 0
     - 3
     - 5
     - 6
     - 7
     - 6
     - 5
     - 3
     - 0
     - -3
     - -5
     - -6
     - -7
     - -6
     - -5
     - -3

The sample is multiplied by exp(-j phase), I1 = I × C + Q × S and Q1 = Q × C - I × S, and
requantized to 4 bits as I2 = sat4((I1 + 4) >>> 3) and Q2 = sat4((Q1 + 4) >>> 3). Here >>> is an
arithmetic shift (floor) and sat4 clamps to -8..7. The products stay within ±80, so the shift
leaves at most ±10 and the clamp only trims the largest. For example, I = 3, Q = -2 at k = 2
gives I1 = 5 and Q1 = -25, so I2 = 1 and Q2 = -3.


Lanes and segments
------------------

Segment m (0 to 9) covers samples 2,046m to 2,046m + 2,045. Over segment m lane k forms

  S_m = sum of x[n] × r[(n - d) mod 20,460],  d = pL + k,

where x is the wiped-off sample (I2, Q2). The replica value only selects add, subtract or hold, so
the accumulate is a 14-bit add in a one-cycle loop, separately for I and Q. A segment has 1,023
non-zero replica values and each product is at most 8 in size, so the I and Q parts of S_m stay
within ±8,184 and fit 14 bits signed.

A lane holds a code register and a preload register (2 bits each), I and Q accumulators and a
28-bit shadow, 60 flops in all. On the last sample of a segment every lane writes its finished sum
into its shadow, and on the first sample of the next it restarts from that sample's product.
The shadows then shift one lane per drain step from lane 0 toward lane L - 1, so the combiner takes
lane L - 1 first and lane 0 last. Lanes come 16 to a ``rime_lane_group``, seven groups at 112
lanes, each with its own clock gates. The group and subgroup registers of ``rime_broadcast`` are
duplicates by design, and synthesis must keep them.


Combiner
--------

For each lane the combiner forms D = sum over m = 1 to 9 of S_m × conj(S_{m-1}), with

  Re D += I_m × I_{m-1} + Q_m × Q_{m-1},  Im D += Q_m × I_{m-1} - I_m × Q_{m-1},

each 32 bits signed. A product part is at most 2 × 8,184² in size, so the sum of nine stays
within 1,205,601,408, a factor of 1.78 below the 32-bit limit of 2,147,483,647.

S_{m-1} is kept in the two previous-segment SRAMs in turn (S_m in ``u_prev0`` for even m and in
``u_prev1`` for odd m), and the running sum in ``u_accum``. Each holds one 64-bit word per lane
at the lane's index, which limits LANES to 128. The accumulator SRAM is single-port, so a
read-modify-write of one lane takes two cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 28 20

   * - segment
     - ``u_prev0``
     - ``u_prev1``
     - ``u_accum``
     - drain rate
   * - 0
     - write S_0
     -
     -
     - one lane a cycle
   * - 1
     - read S_0
     - write S_1
     - write the first product
     - one lane a cycle
   * - 2, 4, 6, 8
     - write S_m
     - read S_{m-1}
     - read, add, write
     - one lane every two cycles
   * - 3, 5, 7
     - read S_{m-1}
     - write S_m
     - read, add, write
     - one lane every two cycles
   * - 9
     - read S_8
     -
     - read, add the last product, pass on
     - one lane a cycle

A drain therefore takes L or 2L cycles (224 at 112 lanes) against the 2,046 cycles to the next
segment end. The segment-9 drain runs through the 20 idle cycles into the next pass's segment 0,
which writes ``u_prev0`` only at its own end, 2,046 samples later.

The sequencer has moved on to the next pass by the time the segment-9 results reach the sorter.
The pass's delay base (``pass_base``, p × L) and bin (``pass_bin``) are therefore latched into the
combiner when the segment-9 results load into the shadows, using the pass-last flag that travels
with the sample.


Metric and sorter
-----------------

The metric of a lane is ``|Re D| + |Im D|``. It is at most 2,411,202,816, which fits 32 bits
unsigned. Lanes whose delay d = pL + k is 20,460 or more (the tail of pass ceil(20,460 / L) - 1)
are not sorted.

The sorter keeps four slots, each with a valid bit, cleared when a search is taken. It takes one
candidate a cycle, which the segment-9 drain needs. Candidates are ordered by metric (larger
first), then by bin (smaller first), then by delay (smaller first). Bin and delay together are
unique within a search, so the order is total and does not depend on the drain order. An empty
slot loses to any candidate, a candidate with metric 0 included.


Reports
-------

After every pass the sorter's four slots leave in four beats on consecutive cycles, rank 0 to 3,
at the edges given under Pass schedule. Each beat carries the slot's delay d, bin index b and
metric, the tag of the snapshot being searched, and ``rpt_last`` on rank 3. The interface
specification gives the beat format, the encoding of an empty slot and the timing as seen from the
sample port. The report is the best of the whole search so far, so the last pass's report is the
search result.

The fixed latency leaves the east side a clear budget. The last sample of pass k reaches the lane
accumulators at E_k + 5, and the rank 0 beat at E_k + L + 21 shows the sorter as it stands after
edge E_k + L + 20. Of the L + 15 cycles in between, the segment-9 drain takes L, which leaves 15
cycles for the shadow load, the combiner's SRAM read, product and sum, the metric and the last
sorter insertion. A report that is ready earlier is held to this edge, so the offset is the same
for every pass.


Sizing
------

``LANES`` is the one sizing parameter. It must be 96, 112 or 128, and the ID register reports it.
More lanes would need a 15th SRAM, because each combiner SRAM holds one word a lane in its 128
words and the accumulator needs its full 32-bit parts. ``LANES`` is set once, after the first
synthesis, to the value whose synthesized cell count comes nearest 50,000.

The first synthesis gave 43,655 standard cells at 96 lanes, 48,118 at 112 and 52,900 at 128, so
``LANES`` is 112. The earlier estimate of about 50,000 cells and 9,200 flops at 128 lanes was low.
The planned size is therefore corrected to the synthesized one, given under Budgets, and no logic
is added to reach a size.

.. note::

   ``LANES`` = 112, chosen after the first synthesis. The cell counts at all three values are
   recorded in runs/ (First synthesis and the choice of LANES).

.. list-table::
   :header-rows: 1

   * - LANES
     - lane groups
     - passes per bin
     - time per bin
     - unsorted lanes in the last pass
     - report latency
   * - 96
     - 6
     - 214
     - 4.28 ms
     - 84
     - 120
   * - 112
     - 7
     - 183
     - 3.66 ms
     - 36
     - 136
   * - 128
     - 8
     - 160
     - 3.20 ms
     - 20
     - 152


Budgets
-------

The ranges of the sums are derived in their sections above, and the floorplan sizes under
Floorplan. The remaining budgets are these.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - item
     - budget
     - notes
   * - cells
     - 48,015 synthesized at 112 lanes
     - 9.6% of them SLVT
   * - added in layout
     - about 7,500 cells, counted separately
     - hold buffers on about 1,030 SRAM inputs (50 ps hold), scan hold repair, clock tree
   * - flops
     - 9,621 at 112 lanes
     - 60 in each lane, and with the broadcast copies, combiner pipeline, sorter and control
       about 86 a lane
   * - read path
     - SRAM access, 8:1 and 10:1 select in one cycle of 977.5 ps
     - about 620 ps at SS, an estimate on the typical-only SRAM view
   * - broadcast
     - one register per hop
     - about 100 ps for a 150 µm hop (estimate)
   * - accumulate
     - 14-bit add with operand select in one cycle
     - one-cycle loop in every lane
   * - east side after the last sample
     - L + 15 cycles to a final sorter
     - the drain takes L of them


Verification
------------

The sign-off command runs the bench on the RTL and on the synthesized and final netlists, measures
its line and branch coverage, and plants mutants in the RTL to see that the bench catches them. The
project's own checks (``make verify``) add the scan shift through all 17 chains, the four-state
reset run, the floorplan and scan targets, utilization and SLVT share, the withdrawn shape in
netlist, DEF and GDS, the bench's pass cycles against the model's, the timing abstract against flat
timing, and the bench with checks on internal signals. They also prove that the 1,761 endpoints
under the reset exceptions of ``shift`` cannot act during a shift (Timing exceptions), which passed
on the placed database with spare cells. The README gives the figures of the latest run.

The bench's runs ``reset_copy_search``, ``reset_copy_idle`` and ``reset_copy_capture`` reset the
core after a finished search, after a complete snapshot and during a capture, and read STATUS or
SNAP_START once after each reset, with the command byte at each of the six ring edges after the
fall of ``rst_n``. A read that shows CORE_READY = 0 must show every field of the core as 0, and
each run must read at the edge at which CORE_READY falls.

Mutants
~~~~~~~

The default draw catches 28 of 30 mutants and 19 of 20 in control logic, the draw of seed 11
30 of 30 and 19 of 20, and that of seed 12 29 of 30 and 18 of 20 (run 16, Mutants: two more
draws). The survivors change nothing that a port can show.

* Default #5 and seed 11 #101 change the reset term of a shadow clock gate in
  ``rime_lane_group``. The shadows have no reset and are loaded at a segment's last sample before
  they drain, so the clocks that the gate misses in reset change nothing.
* Default #23 and seed 12 #97 add a code RAM read after a flush in ``rime_code_reader``. The next
  pass's set-up fetches its own word before the first read, so the extra word is never used.
* Default #92 counts the read flags outside a pass in ``rime_sequencer``, which ``read_valid``
  masks.
* Seed 12 #11 inverts the test pin of one accumulator clock gate, so the clock of four lanes runs
  between valid samples. Every segment starts with a sample flagged segment-first, which reloads
  the accumulator, and within a pass a sample arrives in every cycle.
* Seed 12 #93 leaves ``pass_bin`` without reset. Every accepted ACQUIRE or SEARCH loads it before
  its first pass, and the combiner reads it only at a pass's last sample.

Open items
~~~~~~~~~~

* The sign-off command's ``rtl`` check failed on the layout of probe 3 (64 of 9,625 register next
  states reported as different, and 5 and 6 registers without a partner), although that final
  netlist is byte for byte the one on which it passed in runs 14, 18 and 20 (run 19, Probes of the
  ECO's incremental route). The cause was not found, so a single ``rtl`` result is not known to
  repeat.
* The empty-slot report encoding can never reach the ports, since every allowed pass sorts at
  least 12 lanes. Only the model's tests cover it.
* A change of BUSY one or two cycles early cannot be seen from the ports, because STATUS reaches
  the ring about nine ring cycles late.
* The checks on internal signals (preload stream, reset edges) run only on the RTL
  (``make verify-probes``), since the sign-off bench keeps to the ports for the gate-level runs.


RTL freeze
----------

The RTL was frozen at commit 8f2bd9f, after the clock tree and global route of that RTL met setup
and hold at both corners (runs/04_clock_tree.rst and runs/05_global_route.rst). A later change to
rtl/ needs a reason from a report, a review or a failing test, and is recorded in runs/ with it.

One change has been made since, at commit e01b093, for row 14 of the design review: the reset
synchronizers gained two plain flops each, so that a reset is asserted on a clock edge. The frozen
RTL is now that commit's. The rebuild of the layout from it is runs/08_rebuild_to_route.rst.


Metal-only ECO: STATUS.DONE
---------------------------

Revision 1 adds STATUS.DONE and ID.REVISION (Rime-ACQ interface, Revision 1) as a metal-only
change. The frozen RTL, bench and model stay as they are, and the change is kept as patches in
eco/ that ``make eco-src`` applies to a copy in build/eco/src, which signoff/rime_acq_done.toml
and eco/design_done.json describe. The model computes no register values, so it has no patch.
The patches and the metal ECO below were made for run 22's layout and run at commit 2df1002,
whose Makefile includes them. Later commits build another layout and leave them out of the build
and CI.

DONE needs no flop of its own. Bit 0 of ``stat_phase`` in ``rime_sequencer`` is 1 in capture,
start delay and search, and of these only the search goes idle without an ABORT, after its last
report. The sequencer keeps the bit there while idle, until an ABORT is taken or an accepted
command leaves idle, so idle with phase code 1 means DONE. That code crosses in the existing
status transfer of ``rime_cdc`` unchanged. ``rime_ring_node`` reads DONE as bit 0 of the phase
with BUSY at 0, masks PHASE bit 0 with BUSY, and puts REVISION into the ID read value.
``rime_cdc`` and ``rime_acq`` do not change.

Expected cells
~~~~~~~~~~~~~~

We synthesized the patched RTL of commit 468cba5 with flow/synth.tcl at LANES = 112
(``make eco-synth``) and compared it with the frozen RTL's synthesis (``make synth``) in
eco/cone_cells.py (``make eco-cells``). The netlist goes from 48,033 to 48,070 cells with the same 9,625 flops, and
the input cones of ``stat_phase``, ``stat_busy`` and the ring node's ``frame_data`` hold 382
cells before and 376 after. These differences measure ABC rather than the change, because ABC maps
the flat design anew and only 15,814 of the 37,320 logic cells of the patched netlist are built as
in the frozen one. The ECO therefore edits the netlist of release 1.1 instead of taking the new
one, and we count the gates it needs on that netlist. Each signal below already exists there as a
net, as read from the input cones of ``stat_phase[0]`` and of bits 1, 6 and 24 of ``frame_data``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - unit
     - function
     - gate
   * - sequencer
     - ABORT taken, from the QN of both ``cmd_code`` flops and the existing inverted take
     - NOR3
   * - sequencer
     - phase bit 0 kept: QN of ``stat_phase[0]``, the D of ``stat_busy``, ABORT taken
     - NOR3
   * - sequencer
     - new D of ``stat_phase[0]``, the old D or the kept bit
     - OR2
   * - ring node
     - PHASE bit 0 masked with BUSY, in place of the copy's QN at the read mux
     - OR2
   * - ring node
     - BUSY of the copy, from its QN
     - INV
   * - ring node
     - DONE term of STATUS, from the STATUS select (active low), phase QN and BUSY
     - OR3
   * - ring node
     - DONE term into the read value of bit 6
     - AND2
   * - ring node
     - REVISION, the ID select (active low) into the read value of bit 24
     - AND2

That is eight gates (two NOR3, two OR2, one OR3, one INV and two AND2) and no flop, or seven where
an OA31 takes the OR3 and AND2. They touch 20 nets of the synthesized netlist of release 1.1: the
eight new outputs, six existing nets in the sequencer and six in the ring node. The bound on
rerouted nets adds up the worst case. The eight gates have 26 pins, so at most 26 nets carry
their connections. If each gate is a spare cell with its inputs tied off, connecting its 18
input pins releases at most 18 tie-off nets. Run 20's ECO changed the wires of 4
nets that it was not asked to route, and we allow as many here. The ``nets_rerouted`` goal of
signoff/rime_acq_done.toml is therefore at most 26 + 18 + 4 = 48.

The gates must be cells that the layout of release 1.1 already holds, because ``[frozen]`` keeps
its base layers and the goals allow no added or moved cell. The flow of release 1.1 places no
spare cells, so the run of the ECO still needs a source of these eight gates.

Rime-ACQ interface
==================

Rime-ACQ takes samples from the L2 front-end decimator on ``clk``, sends reports to the
tracking-channel manager on ``clk`` and is configured over the chip's register ring on
``ring_clk``. The two clocks are asynchronous to each other. In this document an edge is a rising
edge of ``clk`` and a ring edge is a rising edge of ``ring_clk``.


Ports
-----

An input budget is the external delay after the launching edge, and an output budget is the time
the receiver needs before the next edge. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 14 42

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 977.5 ps period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, low active
   * - ``ring_clk``
     - in
     - 1
     -
     - 20 ns period
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring reset, low active
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - input 390 ps
     - a sample is offered in this cycle
   * - ``smp_i``
     - in
     - 4
     - ``clk``
     - input 390 ps
     - in-phase part, two's complement
   * - ``smp_q``
     - in
     - 4
     - ``clk``
     - input 390 ps
     - quadrature part, two's complement
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - output 440 ps
     - a report beat is sent in this cycle
   * - ``rpt_rank``
     - out
     - 2
     - ``clk``
     - output 440 ps
     - rank of the beat, 0 (best) to 3
   * - ``rpt_delay``
     - out
     - 15
     - ``clk``
     - output 440 ps
     - code delay d in composite chips
   * - ``rpt_bin``
     - out
     - 8
     - ``clk``
     - output 440 ps
     - Doppler bin index b
   * - ``rpt_metric``
     - out
     - 32
     - ``clk``
     - output 440 ps
     - metric, unsigned
   * - ``rpt_tag``
     - out
     - 8
     - ``clk``
     - output 440 ps
     - tag of the snapshot searched
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - output 440 ps
     - 1 on the rank 3 beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - input 10 ns
     - a byte is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - input 10 ns
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - output 10 ns
     - a byte is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - output 10 ns
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - input 4 ns
     - scan enable and clock-gate test enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - shift mode
     - input 4 ns
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - shift mode
     - input 4 ns
     - chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - shift mode
     - output 4 ns
     - as ``scan_in``

All ``rpt_`` outputs and both ``ring_out_`` outputs come straight from flops. Every ``rpt_`` field
is 0 while ``rpt_valid`` is 0, and ``ring_out_data`` is 0 while ``ring_out_valid`` is 0. In shift
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. The RTL leaves ``scan_in``
unread and ties ``scan_out`` to 0, because the chains are stitched after synthesis.


Sample port
-----------

A sample is taken at an edge where ``smp_valid`` is 1 and the core is out of reset, together with
``smp_i`` and ``smp_q``. Samples are accepted at up to one a cycle, for as long as they come,
although the decimator gives one every 1,000 cycles. There is no handshake back.

Every sample taken since the core reset ended is counted, modulo 2^32, whether a capture runs or
not. Outside a capture a sample is otherwise ignored.

When the core takes ACQUIRE, the next 20,460 samples taken form the snapshot, sample 0 first. The
core takes the command shortly after the CONTROL write (see Crossing latencies), at an edge that
depends on the phase of the two clocks, so which port sample opens the snapshot is not fixed
relative to the ring. The sample taken at the take edge, if one is offered, is the snapshot's
sample 0. SNAP_START says which one it was. It is the number of samples taken before the
snapshot's first sample, counted from the end of the core reset. For example, if 1,000 samples
arrive while the core is idle after reset and the next one opens the snapshot, SNAP_START reads
1,000 once the snapshot is complete.

Here c_L is the edge at which the snapshot's last sample (the 20,460th) is taken. At that edge
snapshot-valid is set, the tag is incremented (modulo 256, so the first snapshot after a core
reset has tag 1) and SNAP_START takes its new value.


Report port
-----------

After each pass of a search the block sends a report of four beats on consecutive cycles, ranks 0
to 3 of the best four candidates of the whole search so far. A beat carries:

* ``rpt_delay``, the code delay d of the candidate. Chip 0 of the CM code lines up with snapshot
  sample d, which is port sample SNAP_START + d in the count above.
* ``rpt_bin``, the bin index b, whose frequency word is DOP_START + b × DOP_STEP.
* ``rpt_metric``, ``|Re D| + |Im D|`` of the candidate, as the specification defines it.
* ``rpt_tag``, the tag of the snapshot being searched.
* ``rpt_last``, 1 on the rank 3 beat only.

``rpt_last`` closes each report, so it is seen once a pass, not once a search. The search result is
the report of its last pass, the (BIN_COUNT × PASS_COUNT)-th, and BUSY falls at the edge that
sends that report's rank 3 beat. After an ABORT, a burst already started still ends with its rank 3 beat and
``rpt_last``, and no burst follows. A core reset cuts a burst at once, so a cut burst has no
``rpt_last``. A search that is aborted or reset therefore never shows which of its reports was
the last, and software learns of the end from the command it sent.

Candidates are ranked by metric (larger first), then by bin (smaller first), then by delay
(smaller first). Bin and delay together are unique within a search, so there are no remaining
ties. An empty sorter slot is sent as metric 0, delay 15'h7FFF and bin 8'hFF, and loses to any
candidate, including one with metric 0. Every pass that the size rule below allows has at least
12 sortable lanes (the last pass of a bin at 96 lanes), so a report never contains an empty slot.

Report timing
~~~~~~~~~~~~~

After ACQUIRE, the rank r beat of the k-th pass of the search (k = 0, 1, 2 and so on, counted over
all bins) is registered at edge

  c_L + 20,736 + LANES + 20,480k + r,

and ``rpt_valid`` is 1 in the cycle after that edge. At 112 lanes the first report's beats are at
c_L + 20,848 to c_L + 20,851, and every later report follows 20,480 edges after the one before.
A search of BIN_COUNT bins sends BIN_COUNT × PASS_COUNT reports unless it is aborted.

After SEARCH, the code load's last write is at the take + 10,232 and sample 0 of the first pass
is read at the take + 10,488, where the take is the edge at which the core takes the command. The
rank r beat of pass k is then registered at edge

  take + 10,488 + 20,459 + LANES + 21 + 20,480k + r.

At 112 lanes rank 3 of the first report is registered at the take + 31,083, which is 31,106.5 to
31,107.5 ``clk`` cycles after the ring edge that takes d3 of the CONTROL write.

For example, the first ACQUIRE after a core reset, at 112 lanes with BIN_COUNT = 1,
PASS_FIRST = 0 and PASS_COUNT = 1 and an all-zero snapshot, gives this single report.

.. list-table::
   :header-rows: 1

   * - after edge
     - ``rpt_valid``
     - ``rpt_rank``
     - ``rpt_delay``
     - ``rpt_bin``
     - ``rpt_metric``
     - ``rpt_tag``
     - ``rpt_last``
   * - c_L + 20,847
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - c_L + 20,848
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - c_L + 20,849
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 0
   * - c_L + 20,850
     - 1
     - 2
     - 2
     - 0
     - 0
     - 1
     - 0
   * - c_L + 20,851
     - 1
     - 3
     - 3
     - 0
     - 0
     - 1
     - 1
   * - c_L + 20,852
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0


Register ring
-------------

The ring is a byte-wide daisy chain. The node passes every byte on with one ring_clk cycle of
delay, so ``ring_out_valid`` and ``ring_out_data`` after a ring edge equal ``ring_in_valid`` and
``ring_in_data`` at that edge, except that ``ring_in_data`` is ignored while ``ring_in_valid`` is
0 and ``ring_out_data`` is 0 then. The only change it makes is to the data bytes of a read addressed to it.

A frame is six consecutive valid bytes: node ID, command, and the data bytes d0 to d3, least
significant first. Command bit 7 is 1 for a write and 0 for a read, and bits 6 to 0 are the
register address. The node ID of Rime-ACQ is 8'h2C. Frames for other IDs pass unchanged.

* A frame starts only on a valid byte whose previous cycle had ``ring_in_valid`` = 0, so frames
  must be separated by at least one idle cycle. The node watches ``ring_in_valid`` during its own
  reset too.
* A frame with fewer than six consecutive valid bytes is dropped, and no write is applied. A read
  has no side effect, so the data bytes of a short read frame that did pass the node carry the
  register bytes as usual.
* A seventh or later consecutive valid byte starts nothing and passes unchanged.
* A write is applied at the ring edge that takes d3. Its data bytes pass unchanged.
* A read takes the register's value at the ring edge that takes the command byte, and d0 to d3
  leave carrying that value, least significant byte first, whatever data the frame brought.
* Addresses 8 to 127 read as 0 and ignore writes. Writes to read-only registers are ignored, and
  CONTROL reads as 0.

The write frame below sets CODE_INIT to the PRN 1 initial state, 742417664 (octal), which is
0x078A1FB4. The read frame that follows reads STATUS from an idle core that is ready and holds a
valid snapshot with tag 3 (0x00000318). Bytes are in hexadecimal.

.. list-table::
   :header-rows: 1

   * - ring edge
     - ``ring_in_data`` (write)
     - ``ring_out_data`` (write)
     - ``ring_in_data`` (read)
     - ``ring_out_data`` (read)
   * - 1
     - 2C (ID)
     - 2C
     - 2C (ID)
     - 2C
   * - 2
     - 83 (write, address 3)
     - 83
     - 02 (read, address 2)
     - 02, STATUS taken here
   * - 3
     - B4 (d0)
     - B4
     - 00
     - 18
   * - 4
     - 1F (d1)
     - 1F
     - 00
     - 03
   * - 5
     - 8A (d2)
     - 8A
     - 00
     - 00
   * - 6
     - 07 (d3), CODE_INIT written here
     - 07
     - 00
     - 00

``ring_in_valid`` is 0 at ring edges 0 and 7 and 1 from 1 to 6, and ``ring_out_valid`` follows it
one cycle later. The output columns give ``ring_out_data`` in the cycle after each ring edge.


Registers
---------

Every ring-side register is 0 after a ring reset. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - address
     - register
     - access
     - fields
   * - 0
     - ID
     - read
     - [15:0] 16'h4C32, [23:16] LANES, [31:24] REVISION, 0 in releases 1.0 and 1.1 (0x00704C32 at
       112 lanes) and 1 in revision 1 (see Revision 1)
   * - 1
     - CONTROL
     - write
     - [1:0] command: 0 CLEAR, 1 ACQUIRE, 2 SEARCH, 3 ABORT. Other bits are ignored.
   * - 2
     - STATUS
     - read
     - see below
   * - 3
     - CODE_INIT
     - read/write
     - [26:0] initial state of the CM shift register
   * - 4
     - DOP_START
     - read/write
     - [31:0] frequency word of bin 0, signed
   * - 5
     - DOP_STEP
     - read/write
     - [31:0] frequency step from bin to bin, signed
   * - 6
     - SEARCH_SIZE
     - read/write
     - [7:0] BIN_COUNT, [15:8] PASS_FIRST, [23:16] PASS_COUNT
   * - 7
     - SNAP_START
     - read
     - [31:0] samples taken before the snapshot's first sample, counted from the end of the core
       reset (0 after a core reset)

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - meaning
   * - 0
     - BUSY
     - 1 from the take of an accepted ACQUIRE or SEARCH until the last beat of the last pass's
       report, or until ABORT is taken
   * - 2:1
     - PHASE
     - 0 idle, 1 capture (ACQUIRE, with code load alongside), 2 code load (SEARCH), 3 search (from
       the end of capture or code load to the last report beat)
   * - 3
     - CORE_READY
     - the core is out of reset and the ring side has seen its last reset
   * - 4
     - SNAP_VALID
     - a complete snapshot is stored
   * - 5
     - PENDING
     - a command has been accepted by the ring side and its handshake with the core is not complete
   * - 6
     - DONE
     - revision 1 only, 0 in releases 1.0 and 1.1: the last search ended with its last report (see
       Revision 1)
   * - 15:8
     - TAG
     - tag of the last complete snapshot
   * - 16
     - ERR_BUSY
     - ACQUIRE or SEARCH refused while busy
   * - 17
     - ERR_NO_SNAPSHOT
     - SEARCH refused without a valid snapshot
   * - 18
     - ERR_SIZE
     - ACQUIRE or SEARCH refused for its SEARCH_SIZE
   * - 19
     - ERR_PENDING
     - command or set-up write refused while PENDING was 1
   * - 20
     - ERR_NOT_READY
     - command refused while CORE_READY was 0
   * - 21
     - ERR_DROPPED
     - a pending command was withdrawn because of a core reset

BUSY, PHASE, CORE_READY, SNAP_VALID, TAG and SNAP_START come from the core and reach the ring side
late, by the latencies given below. The error bits 16 to 21 are sticky. Each is set by its event
and cleared only by CLEAR or a ring reset.


Crossing latencies
------------------

Commands, refusals and status cross between the clocks through two-flop synchronizers, so each
latency depends on the phase of the two clocks. The figures below were measured in a simulation
of the ring node and the clock crossing with zero wire delay. The three CORE_READY rows add
``clk`` cycles of the core to ring_clk cycles of the ring side, so they are given as the sum of
both, which holds over the clock range of the Rime-ACQ specification, Clock crossing. Their values
at the rated clocks, 977.5 ps and 20 ns, are in brackets. A synchronizer that goes metastable adds
one cycle of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - from
     - to
     - latency
   * - ring edge that takes d3 of a CONTROL write
     - ``cmd_valid`` rises, at the third ``clk`` edge after the ring edge that follows d3. The core
       takes the command at the next ``clk`` edge.
     - 1 ring_clk cycle plus 2 to 3 ``clk`` cycles to ``cmd_valid``
   * - the core's take
     - PENDING falls, with the command's error bits already set
     - 7 to 12 ring_clk cycles
   * - a change of BUSY, PHASE, SNAP_VALID, TAG or SNAP_START in the core
     - the new value in every read of STATUS or SNAP_START whose command byte is taken this long
       after the change
     - 10 ring_clk cycles (11 with a metastable synchronizer)
   * - fall of ``rst_n``
     - CORE_READY reads 0, with every core field at 0, from the read whose command byte is taken
       this long after the fall
     - 2 ring_clk cycles plus 2 ``clk`` cycles to 3 ring_clk cycles plus 3 ``clk`` cycles (2.09 to
       3.15 ring_clk cycles)
   * - fall of ``rst_n``
     - a pending command is withdrawn (PENDING 0, ERR_DROPPED 1)
     - one ring_clk cycle after CORE_READY reads 0
   * - fall of ``rst_n``, for a core reset of 4 to 6 ns
     - the ring edge that takes the command byte of the first read that shows CORE_READY = 1
     - 7 ring_clk cycles plus 2 ``clk`` cycles to 8 ring_clk cycles plus 3 ``clk`` cycles (7.09 to
       8.15 ring_clk cycles after the fall, 6.79 to 7.95 after the rise)
   * - rise of ``rst_n`` after a core reset of 200 ns or more
     - the ring edge that takes the command byte of the first read that shows CORE_READY = 1
     - 4 ring_clk cycles plus 6 ``clk`` cycles to 5 ring_clk cycles plus 7 ``clk`` cycles (4.29 to
       5.35 ring_clk cycles)

The ring side refreshes its status copy every 6 ring_clk cycles, so a change in the core reaches
the copy within 9 ring_clk cycles. After a long core reset CORE_READY returns sooner, because the
ring side has acknowledged the low while the reset lasted. In the block testbench an ACQUIRE
written on the ring takes the snapshot's sample 0 23.5 to 24.5 ``clk`` cycles after the ring edge
that takes d3.

The CORE_READY rows follow from the RTL. ``core_ready`` falls at the third ``clk`` edge after the
fall of ``rst_n``, 2 to 3 ``clk`` cycles after it. Let R be the first ring edge after that, and
R + n the n-th ring edge after R. Reads whose command byte is taken at R + 2 or later show
CORE_READY = 0, until it returns. After a core reset of 4 to 6 ns the ring side acknowledges the
low at R + 2, and ``core_ready`` rises 2 to 3 ``clk`` cycles after that acknowledge, within the same
ring_clk cycle, so the first read that shows CORE_READY = 1 takes its command byte at R + 7. After
a core reset of 200 ns or more, ``core_ready`` rises at the seventh ``clk`` edge after the rise of
``rst_n``, 6 to 7 ``clk`` cycles after it, and the first read that shows CORE_READY = 1 takes its
command byte at the fourth ring edge after the first ring edge that follows that rise.


Commands
--------

Ring-side checks
~~~~~~~~~~~~~~~~

These checks are made at the ring edge that takes d3 of the write, on the state before that edge.

* CLEAR clears the six error bits and is never refused, also while PENDING is 1.
* ACQUIRE, SEARCH or ABORT is refused with ERR_PENDING when PENDING is 1, and otherwise with
  ERR_NOT_READY when CORE_READY is 0. If neither applies, the request goes to the core and PENDING
  is set.
* A write to CODE_INIT, DOP_START, DOP_STEP or SEARCH_SIZE is refused with ERR_PENDING when
  PENDING is 1, and the register keeps its value. Otherwise it is applied, also while the core is
  in reset, because these registers are on the ring side.

Core-side checks
~~~~~~~~~~~~~~~~

The core takes the request shortly after the write (see Crossing latencies) and copies CODE_INIT,
DOP_START, DOP_STEP and SEARCH_SIZE with it. Later writes to them only affect the next command.
For ACQUIRE and SEARCH the core then makes these checks. Each sets its own error bit, and any one
refuses the command.

* ERR_BUSY when the core is busy. The checks use the core's state before the take edge, so ACQUIRE
  or SEARCH taken at the edge that registers a search's last beat is refused with ERR_BUSY.
* ERR_NO_SNAPSHOT for SEARCH when snapshot-valid is 0.
* ERR_SIZE when BIN_COUNT is 0, PASS_COUNT is 0, or PASS_FIRST + PASS_COUNT exceeds
  ceil(20,460 / LANES), which is 214, 183 or 160 at 96, 112 or 128 lanes.

ABORT is never refused by the core. A refused command changes nothing but its error bits and
PENDING. The running work, the sorter, the snapshot, snapshot-valid, the tag and the code SRAM are
left as they were. The error bits are set by the time PENDING falls.

An accepted ACQUIRE clears the sorter and snapshot-valid and starts code load and capture. An
accepted SEARCH clears the sorter and starts code load. Either sets BUSY.

ABORT
~~~~~

If ABORT is taken while the core is idle it does nothing. While busy it has the effects below. The
edge at which it is taken follows the write by the latency under Crossing latencies, which moves
with the phase of the two clocks, so a report burst due within that window may or may not be sent.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - phase when ABORT is taken
     - effect
   * - capture (ACQUIRE)
     - Capture and code load stop. Snapshot-valid stays 0, the tag and SNAP_START keep the previous
       snapshot's values, and the banks hold a partly overwritten snapshot.
   * - code load (SEARCH)
     - Code load stops and the code SRAM holds part of the new code. Snapshot-valid stays as it
       was, so a later SEARCH may use the snapshot, and it reloads the code.
   * - search
     - No new pass starts, the pass in progress gives no candidates, and no report burst starts
       after the edge ABORT is taken. A burst already started sends all four beats.

In every case BUSY falls and PHASE returns to 0 at the edge ABORT is taken, even when up to three
beats of a burst are still to come.


Collisions
----------

The table gives the outcome wherever two requests meet on one resource, or says that the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ACQUIRE or SEARCH while busy
     - refused with ERR_BUSY, and the running work goes on
   * - ACQUIRE, SEARCH or ABORT while PENDING is 1
     - refused with ERR_PENDING
   * - set-up write while PENDING is 1
     - refused with ERR_PENDING, the register keeps its value
   * - CLEAR at the ring edge that raises an error
     - the new error stays set
   * - two errors raised by one command
     - both are set (for example ERR_BUSY and ERR_SIZE)
   * - ACQUIRE, SEARCH or ABORT while the core is in reset
     - refused with ERR_NOT_READY once CORE_READY shows 0. If the ring side has not yet seen
       ``core_ready`` fall, the command becomes pending and is withdrawn with ERR_DROPPED when it
       does. It does not run.
   * - set-up write while the core is in reset
     - applied
   * - core reset while a command is pending
     - the command is withdrawn with ERR_DROPPED. If the core had already taken it, the reset has
       ended it. A command never runs twice.
   * - samples outside a capture
     - ignored, but counted for SNAP_START
   * - samples at one a cycle
     - all taken, and a capture then ends 20,459 edges after its first sample
   * - sample while the core is in reset
     - not taken and not counted
   * - ACQUIRE taken while samples arrive
     - the sample taken at the take edge, or else the first one after it, opens the snapshot. The
       ring side cannot tell which one that will be, and SNAP_START reports it.
   * - reports of consecutive passes
     - never overlap, they are 20,480 edges apart
   * - equal metrics in the sorter
     - the smaller bin ranks first, then the smaller delay
   * - STATUS or SNAP_START read while the core changes them
     - the four data bytes come from one value, taken at the ring edge of the command byte. Both
       registers come from one status copy, so a SNAP_START read that follows a STATUS read
       showing a new SNAP_VALID gets the new start.
   * - ring reset between a command write and the core's take
     - free. The command runs if the core took it first and is withdrawn otherwise. The ring side
       keeps no record of it, and its refusal is lost, also when it returns after the reset. BUSY
       shows which happened.


Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

When ``rst_n`` falls between edges 0 and 1, the core still acts at edges 1 and 2, and its flops are
held in reset from edge 3, because the reset synchronizer asserts the reset on a clock edge. A
sample at edge 1 or 2 is taken and counted, and a report beat registered at edge 2 is sent. From
edge 3 ``rpt_valid`` and every ``rpt_`` field are 0, a report burst in progress is cut, and no
sample is taken or counted. Code load, capture and search stop. Snapshot-valid, the tag, SNAP_START
and the sample count return to 0. ``core_ready`` falls, and the ring side sees it and withdraws a
pending command with ERR_DROPPED, at the latencies under Crossing latencies. The ring registers keep
their values, and ring traffic through the node goes on.

When ``rst_n`` rises between edges 0 and 1, edges 1 to 4 are still in reset and edge 5 is the
first at which the core acts. A sample offered at edge 5 is taken and counted (it is sample 0 of
the count), and it is ignored because no capture can be running. CORE_READY returns to 1 once the
ring side has acknowledged the reset, at the latency under Crossing latencies. Until STATUS shows
it, ACQUIRE, SEARCH and ABORT are refused with ERR_NOT_READY.

Ring reset alone
~~~~~~~~~~~~~~~~

When ``ring_rst_n`` falls between ring edges 0 and 1, the node still acts at ring edges 1 and 2, so
a byte taken at ring edge 2 is passed on. From ring edge 3 ``ring_out_valid`` and ``ring_out_data``
are 0 and no byte is passed on. All ring registers, PENDING and the error bits are 0, and a command
that the core has not taken is withdrawn. A command that the core has taken, a running search and
its reports go on.

When ``ring_rst_n`` rises between ring edges 0 and 1, ring edge 5 is the first at which the node
acts. A byte at ring edge 5 is passed on, and it starts a frame if ``ring_in_valid`` was 0 at ring
edge 4. A byte at ring edge 4 or earlier is neither passed on nor counted as the start of a frame.
A STATUS or SNAP_START read whose command byte is taken at ring edge 9 or earlier shows the core's
fields and SNAP_START as 0, and one taken at ring edge 10 or later shows their values.

A frame that the reset cuts is lost. When the node enters reset mid-frame, the nodes after it see
fewer than six bytes and drop them. When it leaves reset mid-frame, it passes on only the tail,
which the nodes after it drop as short, and it starts no frame of its own on that tail. For
example, with ``ring_rst_n`` released so that ring edge 5 takes byte d0 of another node's frame,
the node passes d0 to d3 on and ignores them, and the next frame after an idle cycle is taken
normally.


Revision 1
----------

Revision 1 adds DONE to STATUS, so that software can tell a search that ran to its last report
from one that was aborted or cut by a core reset, and REVISION to ID, so that it can tell whether
DONE exists. It is a metal-only change of release 1.1 (Rime-ACQ specification, Metal-only ECO:
STATUS.DONE). Everything else in this document holds for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - register
     - field
     - releases 1.0 and 1.1
     - revision 1
   * - ID
     - [31:24] REVISION
     - 0 (0x00704C32 at 112 lanes)
     - 1 (0x01704C32 at 112 lanes)
   * - STATUS
     - 6 DONE
     - always 0
     - as below

DONE
~~~~

DONE is set at the edge at which BUSY falls at the end of a search that sent its last report,
which is the edge that registers the rank 3 beat of the report of its last pass. It stays set
until the core takes the next ACQUIRE, SEARCH or ABORT, or until a core reset.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - DONE at the edge of the event
   * - the last beat of a search's last report is registered
     - set, as BUSY falls
   * - the core takes ACQUIRE or SEARCH and accepts it
     - cleared, as BUSY rises
   * - the core takes ABORT, busy or idle
     - cleared
   * - the core refuses ACQUIRE or SEARCH (ERR_NO_SNAPSHOT, ERR_SIZE)
     - unchanged
   * - a command refused at the ring side (ERR_PENDING, ERR_NOT_READY), CLEAR, a set-up write
     - unchanged, the core never sees them
   * - core reset
     - cleared at edge 3 after ``rst_n`` falls between edges 0 and 1
   * - ring reset alone
     - unchanged in the core

ABORT never sets DONE. This holds also for an ABORT taken at the very edge that registers the last
beat: BUSY falls and the burst is complete, but DONE stays 0. A command that waits with PENDING at
1 leaves DONE as it is until the core takes it.

The core sends DONE in the same status transfer as BUSY and PHASE, so the three reach STATUS at
the same ring edge, with the latency of a change of BUSY under Crossing latencies. A read
therefore never shows BUSY = 1 with DONE = 1, and PHASE reads 0 whenever BUSY is 0. At the end of
a search, a read whose command byte is taken before the edge of the last beat shows BUSY = 1 and
DONE = 0, a read whose command byte is taken 10 ring_clk cycles or more after that edge (11 with
a metastable synchronizer) shows BUSY = 0 and DONE = 1, and a read in between shows one pair or
the other. From then on STATUS shows BUSY = 0
with DONE = 0 only after a command has been taken, after a core reset, or while the ring side
refills its copy after a ring reset (below).

As an example, after an ACQUIRE of one pass on the first snapshot since the core reset, STATUS
reads 0x00000158 in revision 1 and 0x00000118 in releases 1.0 and 1.1. An ABORT then makes it
0x00000118 in both.

.. list-table:: Latencies of DONE
   :header-rows: 1
   :widths: 34 36 30

   * - from
     - to
     - latency
   * - the edge of the last beat of a search
     - BUSY = 0 and DONE = 1 in STATUS, from one status copy
     - as for BUSY, in every read whose command byte is taken 10 ring_clk cycles or more after it
   * - the core's take of ACQUIRE, SEARCH or ABORT
     - DONE = 0 in STATUS
     - as for BUSY, and always by the time PENDING falls
   * - ``rst_n`` falls
     - STATUS reads DONE = 0
     - with CORE_READY = 0, from the read whose command byte is taken 2 ring_clk cycles plus 2
       ``clk`` cycles to 3 ring_clk cycles plus 3 ``clk`` cycles after the fall (2.09 to 3.15
       ring_clk cycles at the rated clocks)
   * - ``ring_rst_n`` rises between ring edges 0 and 1
     - DONE in STATUS again
     - from the read whose command byte is taken at ring edge 10

In releases 1.0 and 1.1 bit 6 reads 0, and BUSY, PHASE and the other fields have the same
latencies as in revision 1.

Resets in revision 1
~~~~~~~~~~~~~~~~~~~~

A core reset clears DONE with the rest of the core's state. The ring side keeps its last status
copy until it sees ``core_ready`` low, so a read taken before then (Crossing latencies) may still
show DONE = 1. It then clears the copy, and until CORE_READY returns every field from the core
reads 0.
For example, a read whose command byte is taken at the first ring edge after a core reset of
200 ns reads 0x00000000 when no command was pending, and once CORE_READY reads 1, STATUS reads
0x00000008 (no snapshot, no DONE). Both revisions read the same.

A ring reset alone leaves DONE in the core, as it leaves BUSY, but it clears the ring side's
copy, so STATUS shows BUSY = 0 and DONE = 0 until the copy is refilled. When ``ring_rst_n`` rises
between ring edges 0 and 1, a read whose ID byte is taken at ring edge 5, the first edge at which
the node acts, takes its command byte at ring edge 6 and reads 0x00000008, CORE_READY alone. The
first status copy after the release is loaded at ring edge 9, so a read whose command byte is
taken at ring edge 9 still reads 0x00000008, and one taken at ring edge 10 or later shows DONE,
BUSY, PHASE, SNAP_VALID and TAG again (after a search of one pass on the first snapshot,
0x00000158). A synchronizer that goes metastable moves this one ring_clk cycle later. Releases
1.0 and 1.1 read the same, with bit 6 at 0.

The block testbench checks the values of this section in revision 1, most of them in its runs
``done`` and ``done_resets``. An ABORT taken at the edge of the last beat and a metastable
synchronizer are not simulated, and what is said of them follows from the RTL.

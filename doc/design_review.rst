Rime-ACQ design review
======================

The plan was reviewed against the requirements before design work began, by reviewers who had no
part in it. They worked concrete cases through it and reported only faults they could show. The
plan carries every fix below, and each row names the bench test (``test=``) or run that covers it.
Row 11 was found later, while the specification was written. Rows 12 to 17 come from a second
reading of the plan against the requirements. Five of them were already handled by the design as
built, and row 14 needed an RTL change.

The outline, the read path, the broadcast hops, the accumulate loop, the combiner ranges, the
report latency and the port budgets were recomputed and showed no fault. IR drop, the SLVT share
and the scan chain lengths could not be judged from the plan, which gives no bump layout, strap
pitch or Vt settings, and are left to the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The preload chain was filled with the values lane 0 had just used. At 128 lanes, pass 1
       began with r[20,332] in lane 127, which needs r[20,205], so lane k correlated its first k
       samples of every pass against the wrong chips, and the first pass of a search started from
       an empty chain.
     - serious
     - Lane k is preloaded with r[(-pL - k) mod 20,460] by a second read pointer L - 1 positions
       behind the lane-0 pointer, before every pass, a search's first pass included.
     - ``test=edges``, signals at delays in lanes 0 and LANES - 1 of first and later passes,
       checked against the model's metrics
   * - 2
     - More than 128 lanes overrun the combiner SRAMs. At 144 lanes lane 128 writes word 128 of a
       128-word macro, which lands on lane 0's sum. At 160 lanes the accumulator needs 10,240 bits
       of 8,192, and neither 32-bit part can be narrowed (the sum reaches 1.2e9).
     - serious
     - LANES is limited to 96, 112 or 128.
     - synthesis record in runs/ with the chosen LANES, and the range stated in the model and the
       specification
   * - 3
     - Segment-9 metrics would be labelled with the next pass. At 128 lanes most of them reach the
       sorter after cycle 20,480, when the sequencer counts pass p + 1, so lane k would report
       delay (p + 1) × 128 + k, and after a bin's last pass the bin b + 1.
     - serious
     - A pass-last flag travels with the sample, and the pass's delay base and bin are latched into
       the combiner when segment 9 loads the shadows.
     - ``test=edges``, a signal in the last pass of a bin and at lane 0, with delay and bin checked
   * - 4
     - SEARCH kept the previous code. After ACQUIRE for PRN 5, a write of PRN 12's CODE_INIT and a
       SEARCH, all 160 code words still held PRN 5.
     - serious
     - SEARCH runs a code load, and its first pass starts a fixed 256 cycles after the last code
       write.
     - ``test=search_prn``, ACQUIRE and then SEARCH for another PRN
   * - 5
     - Equal metrics were ranked in drain order. With an all-zero snapshot the sorter held delays
       127 down to 124 after pass 0, where the model, scanning upward, holds 0 to 3.
     - minor
     - Candidates are ordered by metric (larger first), then bin, then delay (smaller first).
     - ``test=zeros``, all-zero and equal-metric snapshots
   * - 6
     - A short core reset could go unseen by the ring side and a command could run twice. The
       core takes ACQUIRE, ``rst_n`` is low for 5 ns, the ring never sees ``core_ready`` fall and
       keeps its request high, and the released core runs ACQUIRE again. A ring reset after the
       take would also have withdrawn a command that was already running.
     - serious
     - ``core_ready`` stays low until the ring side acknowledges it, the ring side withdraws and
       flags a pending request on seeing it low, and the core takes a request only after seeing
       it low once since its reset. A ring reset withdraws only a command not yet taken.
     - ``test=core_reset``, a core reset in each handshake phase, and ``test=ring_reset``, a ring
       reset after the take, each with an access in the first cycle after the reset
   * - 7
     - Framing was lost when a ring reset ended mid-frame. Released at byte 3 of another node's
       frame, the node took data bytes for ID and command, could apply a CONTROL write that was
       never sent, and stayed three bytes out of step.
     - serious
     - Frames are separated by at least one idle cycle, and a frame starts only on a valid byte
       after an idle cycle, watched during reset too.
     - ``test=ring_reset``, release mid-frame followed by frames one idle cycle apart
   * - 8
     - Flops behind clock gates missed their synchronous reset. A core reset at sample 1,003 of a
       capture left the gated slot and word counters at 3 and 125, so the next ACQUIRE wrote its
       sample 0 into slot 3 of word 125.
     - serious
     - The reset forces the enable of every ``rime_clock_gate`` on.
     - ``test=core_reset``, a core reset mid-capture and a new ACQUIRE, and the four-state reset
       simulation
   * - 9
     - Nothing checked the snapshot or the set-up before a search. An ACQUIRE aborted at sample
       10,000 and then a SEARCH searched banks 0 to 4 of one interval with banks 5 to 9 of
       another. PASS_FIRST = 160 at 128 lanes sorted nothing and reported cleared slots as
       candidates.
     - serious
     - A snapshot-valid bit, with the tag and SNAP_START changing only with it. SEARCH without a
       valid snapshot, zero counts, or passes beyond ceil(20,460 / LANES) are refused with a
       sticky error. Sorter slots carry valid bits.
     - ``test=refusals``, each refusal, and an aborted capture followed by SEARCH
   * - 10
     - The cell budget left out hold and scan repair. About 1,030 SRAM inputs with 50 ps of hold
       take about five buffers each and scan shift about 2,500 more, so the routed block lands
       near 57,000 cells against "about 50,000".
     - minor
     - The size target is the synthesized count (48,015 at 112 lanes). Hold, repair and
       clock-tree buffers are counted separately, from the clock-tree stage on.
     - runs/01_first_synthesis.rst for the synthesized count; the clock-tree and routing records
       in runs/ for the cells they add
   * - 11
     - A ring reset could change the set-up under a request that the core still sees. A SEARCH
       write raises the request at ring edge X, a ring reset zeroes the set-up registers at ring
       edge X + 1, and the core's synchronized request stays high for two more ``clk`` cycles.
       Nothing bounded when the core takes a request, so a core taking it late copies BIN_COUNT
       = 0 or a bus caught changing.
     - minor
     - The core takes or refuses a request within four ``clk`` cycles of ``cmd_valid`` rising,
       far inside the 20 ``clk`` cycles of one ring_clk period.
     - ``test=ring_reset``, a ring reset in the ring_clk cycle after a command write
   * - 12
     - The plan ties the preload pointer to the lane-0 pointer, which is wrong at a bin change. At
       128 lanes the last pass of bin 0 (base 20,352) leaves lane k preloaded with r[-20 - k],
       while pass 0 of bin 1 needs r[-k], so lane k used wrong code for its first k + 1 samples
       in the first pass of every later bin, and in partial searches too.
     - serious
     - None needed. The preload pointer is set from the coming pass's own base, which is
       PASS_FIRST again after the last pass of a bin.
     - a preload monitor on every pass of every searching run (``verify-probes``), and
       ``test=edges``, whose first pass of bin 1 reports its own lane 111 at rank 0 against the
       model
   * - 13
     - The plan leaves ACQUIRE or SEARCH during a running operation undefined. Accepted, an
       ACQUIRE would overwrite the banks that the running passes read, and copying a refused
       command's set-up would change the running search at its next bin change.
     - serious
     - None needed. Both are refused with ERR_BUSY, ABORT is always taken, and the core copies
       the set-up only on acceptance.
     - ``test=search_prn``, a new set-up with SEARCH and ACQUIRE sent during a two-bin SEARCH,
       whose reports stay equal to the model's; ``test=refusals``
   * - 14
     - The reset synchronizers' cleared flops fed every synchronous reset and the forced
       clock-gate enables. Their asynchronous fall reached flops of one domain at different
       edges, so a report beat could leave half-cleared, a ring byte could be corrupted, and an
       enable could change in the middle of a cycle. STA does not time this path as data.
     - serious
     - Two plain flops follow each synchronizer, so the reset is asserted and released on a clock
       edge, and the reset network is timed from the last flop.
     - the reset-edge assertion in every run (``verify-probes``), seen to fail on the old
       synchronizer; the ``crossings`` check of the sign-off
   * - 15
     - A core reset cleared the request synchronizer, whose zero then looked like the request
       seen low, so the core could take ACQUIRE again while the ring reported it dropped.
     - serious
     - None needed. The request synchronizers are outside the core reset, and ``core_ready``
       rises only after the ring side has acknowledged the low and the request is seen low.
     - ``test=core_reset``, a 4 ns core reset 1 to 12 edges after the take, each giving
       ERR_DROPPED and no capture
   * - 16
     - ``rpt_last`` had two readings in the plan, the last beat of each report or the last report
       of the search, and a tracking manager using the other one would start on noise or wait
       for the whole search.
     - minor
     - None needed. The interface specification defines it as the rank 3 beat of every report,
       and says how the search's last report is known and what an abort or a core reset does.
     - the report checks of every run, and a core reset in a report burst in ``test=core_reset``
   * - 17
     - The plan gives sticky errors no way to be cleared, so a second refusal cannot be told from
       the first without a reset.
     - minor
     - None needed. CONTROL has a CLEAR command, never refused, and an error raised at the same
       ring edge stays set.
     - ``test=refusals``, CLEAR between refusals and CLEAR on the edge of a refusal

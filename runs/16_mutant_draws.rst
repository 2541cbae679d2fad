Mutants: two more draws
=======================

The sign-off command draws its mutants from the text of each expression, so the default draw of
run 10 tells little about the parts of the RTL it did not touch. Two other draws were run on the
frozen RTL with the bench as committed, side by side and each with its own ``--out`` folder::

    signoff run signoff/rime_acq.toml --only mutants --seed 11 -j 2
    signoff run signoff/rime_acq.toml --only mutants --seed 12 -j 2

Both passed the bars, in 648 s and 656 s, and left nine survivors between them::

    PASS  mutants      2 of 2 items passed, 648 s
            note: survivor 25 (all): rtl/rime_cdc.sv:214: u_cdc.u_status_ack_sync.stage[1] stuck at 1 in 'status_request && status_ack_sync', in the logic of u_cdc.status_answered
            note: survivor 27 (all): rtl/rime_broadcast.sv:78: u_broadcast.subgroup_segment_first[15] inverted
            ...
    PASS  mutants      2 of 2 items passed, 656 s
            note: survivor 102 (control): rtl/rime_sequencer.sv:280: bit 2 of the value after 'end else if (next_pass && last_in_bin) begin' stuck at 0, in the logic of u_sequencer.bin_left (Yosys's $mux, pin Y, bit 2 of 8)
            note: survivor 108 (control): rtl/rime_sequencer.sv:286: bit 6 of 'pass_left - 8'd1' stuck at 0 in 'end else if (next_pass) begin', in the logic of u_sequencer.pass_left (Yosys's $mux, pin B, bit 6 of 8)
            ...

Five of them change what the ports show, and each got a check in the bench. The other four
change nothing at the ports and are explained below. The RTL was not changed.

Survivors
---------

==========  ============================  ==================================================  ============================================
draw        place                         change                                              answer
==========  ============================  ==================================================  ============================================
11, #25     rime_cdc.sv:214               the ring copies STATUS without waiting for the      PENDING checked on the first STATUS read
                                          core's acknowledge                                  after a command; caught in test=ring
11, #27     rime_broadcast.sv:78          segment-first flag of lanes 60 to 63 inverted       peak in lane 61 added to the edges case;
                                                                                              caught in test=edges
11, #101    rime_lane_group.sv:75         reset term of a shadow clock gate lost              no port effect (as #5 of the default draw)
11, #109    rime_cdc.sv:138               CORE_READY returns two ring cycles early after a    earliest CORE_READY checked; caught in
                                          core reset                                          test=core_reset
12, #11     rime_clock_gate.sv:9          test pin of one accumulator gate inverted           no port effect
12, #93     rime_sequencer.sv:268         pass_bin without reset                              no port effect
12, #97     rime_code_reader.sv:146       extra code RAM read after a flush                   no port effect (as #23 of the default draw)
12, #102    rime_sequencer.sv:280         bit 2 of the bin count cleared                      search of 6 bins in the zeros run; caught
12, #108    rime_sequencer.sv:286         bit 6 of the pass count cleared                     search of 66 passes in the zeros run; caught
==========  ============================  ==================================================  ============================================

Mutant 25 lets the ring take the status copy one ring cycle after it raised the request, so
PENDING can fall 6 ring edges after d3 of a command. The interface gives 7 to 12 ring cycles from
the core's take to the fall of PENDING, and the take comes a ring cycle after d3. The bench now
fails a command whose first STATUS read, with its command byte 7 ring edges after d3, shows
PENDING at 0::

    BENCH FAIL CONTROL fields: PENDING read 0 at ring edge 712, 7 edges after d3 of the command

Mutant 27 leaves lanes 60 to 63 with the sum of only two samples. No case had a peak in those
lanes that reached a report, so their metrics were never seen. The edges case now has a fourth
peak in bin 0 at delay 20,333 (lane 61 of pass 181, amplitude 0.45), which the model reports as
rank 2 of the first burst. Only the edges vectors changed, and the workload run that gives power
is as before::

    BENCH FAIL search: report burst 0 rank 2: seen rank 2 last 0 delay 20318 bin 0 metric 116316 tag 1, expected rank 2 last 0 delay 20333 bin 0 metric 1351807 tag 1

Mutant 109 reports CORE_READY as soon as the ring sees ``core_ready`` rise, before the ring drops
its acknowledge of the low. The interface gives 3.5 to 3.9 ring cycles from the end of a long
core reset. Every STATUS read that waits for CORE_READY now fails if it shows 1 less than 3.5 ring
cycles after the end of the reset. The long reset in the middle of a search is released 11 ns
after a ring edge, so that the first read takes its command byte 2.4 ring cycles later::

    BENCH FAIL core reset mid-search: after core reset: CORE_READY read 1 2.44 ring cycles after the core reset ended

Mutants 102 and 108 act on bit 2 of the bin count and bit 6 of the pass count, which only a
search of more than three bins or more than 64 passes uses, and no search that the bench let run
was that long. With zero samples every pass gives the same four reports, so
the zeros run now searches 6 bins of one pass and then one bin of 66 passes, checks that the core
is still searching 2,000 cycles after the second report, and aborts. This doubles the zeros run to
212 us of simulated time::

    BENCH FAIL SEARCH of 6 bins of 1 passes: third pass: BUSY 0, expected 1 (STATUS 0x00000118)
    BENCH FAIL SEARCH of 1 bins of 66 passes: third pass: BUSY 0, expected 1 (STATUS 0x00000118)

The four others cannot be seen at any port:

* #101 drops the reset term of one shadow clock gate, so that gate is no longer held on during
  reset. The shadows have no reset, and each is loaded with its lane's sum at a segment's last
  sample before it drains, so the clocks it misses in reset change nothing.
* #11 keeps the clock of lanes 4 to 7 of group 0 running between valid samples. Their
  accumulators then add stale products in those cycles, but every segment begins with a valid
  sample flagged segment-first, which reloads the accumulator, and the shadow takes the sum only at
  the segment's last sample. Within a pass a sample arrives in every cycle.
* #93 leaves ``pass_bin`` at its old value through a core reset. Every accepted ACQUIRE or SEARCH
  loads it with 0 before its first pass, and the combiner reads it only at the last sample of a
  pass.
* #97 fetches the lane-0 code word once more after an ABORT. The next pass's set-up fetches its
  own word before the first read, so the extra word is never used.

Results
-------

The same draws, and the default one, were run again with the new bench::

    signoff run signoff/rime_acq.toml --only mutants --seed 11 -j 2
    signoff run signoff/rime_acq.toml --only mutants --seed 12 -j 2
    signoff run signoff/rime_acq.toml --only mutants -j 2

==============  ==================  ==================  ==================  ==================
draw            all, before         control, before     all, after          control, after
==============  ==================  ==================  ==================  ==================
default         28 of 30            19 of 20            28 of 30            19 of 20
``--seed 11``   28 of 30            18 of 20            30 of 30            19 of 20
``--seed 12``   29 of 30            16 of 20            29 of 30            18 of 20
==============  ==================  ==================  ==================  ==================

In the draw of seed 11 one mutant of each kind was proved equivalent and replaced. The runs took
603 s, 656 s and 577 s. The bench, coverage and the lock passed with the new bench
(``--only lock,design,bench,coverage``, 140 s), coverage unchanged at 99.3% of lines and 99.2% of
branches, and ``make verify-probes`` passed all nine runs.

Not run here: the gate-level runs of the new bench (``gatesim``), which come with the whole
sign-off run. The new PENDING and CORE_READY checks rest on the crossing latencies of the
interface, which were measured in RTL simulation with zero wire delay.

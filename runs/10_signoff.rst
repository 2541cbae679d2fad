Whole sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record`` on commit 5227d4f: GDS from the final DEF of run 09, then
``signoff run signoff/rime_acq.toml -j 4`` in ``func`` and ``shift`` at SS, TT and FF, then the
project's own checks (``make verify``) on the final database. The command took 50 minutes and
recorded its figures in runs/signoff.csv. Its verdict::

    SIGNOFF OPEN rime_acq (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts, one line for each check that judged a figure::

    PASS  slack        42 of 42 items passed
          setup/func/SS 0.045379 ns (at least 0), frequency[1]_reg/QN to u_wipeoff.phase[31]_reg/D
          hold/func/FF  0.0041 ns (at least 0), snapshot_write_data[35]_reg/QN to u_snapshot.g_bank[2].u_sram.u_macro/wd_in[35]
    PASS  clocks       slew/func/TT 46.649 ps (at most 60); port_skew/func/FF/clk 0.036792 ns (at most 0.048875)
    PASS  routing      0 of 53664 signal nets open; 0 violations; 0 shorts
    PASS  drc          ran 258 rules (the deck ran on 68 of the die's 338 windows; 23237 markers lie in 16 rules that stock blocks break too, and are not judged)
    PASS  lvs          7 of 7 items passed (asap7 has no LVS deck: metal and vias traced to the cells' pins)
    PASS  power        80.58 mW on the run test=workload, mode func, corner TT
    PASS  gatesim      18 of 18 items passed (synthesized and final netlists, three random starts and all ones)
    PASS  equiv        9625 of 9625 registers' next states proved equal to the synthesised netlist
    PASS  rtl          9631 of 9639 registers' next states proved equal to the RTL (8 compare points on 20000 random cycles)
    PASS  coverage     lines 99.284 %, branches 99.198 % (at least 90)
    PASS  mutants      28 of 30 caught; control 19 of 20 caught
    PASS  goals        bench_pass_cycles 20480 (at most 20480), bench_report_latency 136 (at most 200)
    OPEN  electrical   fail slew/func/FF: 61 pins over; worst g_group[6].u_group.g_lane[15].u_lane.shadow[17]_reg/SE 0.341 ns (at most 0.32)
                       fail slew/func/TT: 7 pins over; worst g_group[6].u_group.g_lane[15].u_lane.shadow[17]_reg/SE 0.3227 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 2.0083 % (at most 2), 14.1 mV at u_combiner.u_prev1.u_macro (242.72, 38.88)
                       drop/VSS: 1.6197 % (at most 2), 11.3 mV at u_combiner.u_prev0.u_macro (242.72, 12.576)

The same slew lines stand in ``shift``. At SS no pin is over (worst 315.9 ps). The power of the
run is 59.8 mW from the SRAMs (their Liberty and the specification's per-instance estimates) and
20.7 mW from the cells, so the IR figure rests mostly on estimates. Both open items are in
signoff/pending with their causes, and runs/09 gives the slew diagnosis.

Not run here: the hand-off timing views (``make views``). The DRC deck judged a sample of windows,
as the command does for a block of this size; other windows can be drawn with ``--seed``.

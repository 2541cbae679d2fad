Hand-off views and the abstract check
=====================================

``make views`` and ``make verify-abstract`` were written and tried on the final database of run
10. views/ was then written again from the final database of run 13, in ``make views RUN=14``
ahead of the whole sign-off run (see the end).

The first timing models, written by ``write_timing_model`` from the functional SDC without
``set_driving_cell``, read 10 to 60 ps optimistic against flat timing of the same corner. Two
causes were found. The command ignores ``set_timing_derate``, since models written with and
without the derates were byte for byte the same, and it adds the SDC's 10 fF ``set_load`` on top
of each output table's own load. Liberty also holds one clock-to-output delay an arc, so a model
with the late delay alone read output hold about 48 ps optimistic at SS.

``flow/views.tcl`` therefore writes the model without ``set_load``, times each port in the same
session with the derates and without them, and shifts every arc by the difference. Each corner
gets a late view for setup (``rime_acq_SS.lib``) and an early one for hold
(``rime_acq_SS_early.lib``). The block's derates are inside both, so the chip must not derate the
``rime_acq`` cell again.

The check times each view in sta around the port budgets, at SS and FF, and compares every
port's setup, hold, clock-to-output and output-hold slack with flat timing of the final netlist
and SPEF. The tolerance is 10 ps, because the chip drives the clock into the view's lumped pin
capacitance where flat timing drives the block's RC clock net. On the run-10 views it passed,
with largest differences of +1.6, +3.2, +6.9 and -3.7 ps at SS and +2.4, -1.4, +3.3 and -1.8 ps
at FF (setup, hold, clock-to-output, output hold).

Views written with ``set_driving_cell`` left in (``tests/faults/views_driving_cell.patch``)
fail it::

    SS: 128 ports compared, 200 slacks out of tolerance; no budget, not compared: clk ring_clk ring_rst_n rst_n scan_en test_mode
    FAIL SS rpt_bin[0] clock-to-output: model 365.9 ps, flat 376.7 ps, -10.8 ps, more than 10 ps
    FAIL SS rpt_bin[0] output hold: model 120.4 ps, flat 107.9 ps, +12.5 ps, more than 10 ps
    ABSTRACT FAIL: 200 problems, see build/verify/abstract

It also failed on the SS view copied in as the FF one (241 slacks out, up to -232 ps), on a
missing netlist and on an altered SDC line. Both the driving-cell fault and the copied view are
``[[fault]]`` entries of signoff/rime_acq.toml.

Two builds of the views from one database gave the same LEF, Liberty files, netlist and SDCs
byte for byte, so views/ can be held to each whole run by ``[[rebuilt]]``. ``make views`` took
9 to 10 minutes at two threads and ``make verify-abstract`` about 2 minutes.

Weak points, not measured: the driving-cell fault shows only at SS (11 to 13 ps against 10) and
stays inside the tolerance at FF (about 6 ps). Clock-to-output at SS reads up to 6.9 ps
optimistic, so the chip should keep about 7 ps there. The derate shift of an output arc is
measured at zero load and applied to the whole table. The clock latencies in the views carry no
derates. The views cover ``func`` only, since ``scan_en`` and ``test_mode`` are held at 0, and the
check does not compare TT or the reset ports, which have no budget.

Final views
-----------

views/ now holds the LEF and Liberty views of run 13's database, built by ``make views RUN=14``
(about 10 minutes at two threads). The whole sign-off run 14 held them to the build with
``rebuilt`` (7 of 7 items passed), and its ``make verify`` ran the abstract check on them::

    SS: 128 ports compared, 0 slacks out of tolerance; no budget, not compared: clk ring_clk ring_rst_n rst_n scan_en test_mode
    FF: 128 ports compared, 0 slacks out of tolerance; no budget, not compared: clk ring_clk ring_rst_n rst_n scan_en test_mode
    ABSTRACT PASS: every port slack within 10 ps of flat timing at SS, FF

The largest differences were -1.4, +3.2, +7.0 and -3.8 ps at SS and +2.2, -1.4, +3.3 and -1.8 ps
at FF (setup, hold, clock-to-output, output hold), close to those of the run-10 views.

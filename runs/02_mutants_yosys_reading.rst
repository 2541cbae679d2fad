Mutants: the RTL as Yosys reads it
==================================

The first ``signoff run --only coverage,mutants`` (commit 39300bc) passed coverage and stopped
mutants before any mutant was applied::

    ERROR mutants      0 of 1 items passed, 104 s
        error run: with no mutant on, run test=workload of rime_acq_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL search: report burst 0 rank 0: seen ... delay 1 bin 0 metric 26356,
        expected ... delay 107 bin 0 metric 74978

The report beats came on the right cycles and the strongest peak was at the right delay, but every
metric was about 14 times too small. So the correlation was partly lost, somewhere that Verilator
and Yosys read differently, and synthesis would have built the wrong hardware.

Each unit in turn was replaced by its Yosys reading (read_slang, proc, flatten, the same
optimizations as the sign-off command), and the workload bench ran on each mix. Every unit passed
except ``rime_capture``, whose packing register was written through a part-select at a variable
offset (``pack[8*index_now[2:0] +: 8] <= port_sample``). Writing the seven slots in a loop at
constant offsets made the Yosys reading pass (commit 8f2bd9f).

======================  =============  ==================================
run                     commit         mutants
======================  =============  ==================================
before                  39300bc        error: unmutated workload fails
after                   8f2bd9f        pass, 5 survivors (within the bars)
======================  =============  ==================================

The survivors are answered in the bench or listed as weaknesses in the README.

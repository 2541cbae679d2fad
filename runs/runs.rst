Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow corner in ps;
overflow is global-route overflow; area is the standard-cell area.

===  ===================================  ========  ===============  ========  =====  ====  ========  ====  ===========
#    run                                  commit    stage reached    WNS       TNS    hold  overflow  DRC   area (um2)
===  ===================================  ========  ===============  ========  =====  ====  ========  ====  ===========
01   first synthesis, three lane counts   049b7e5   synthesis        n/a       n/a    n/a   n/a       n/a   n/a
02   mutants on the Yosys reading         8f2bd9f   bench            n/a       n/a    n/a   n/a       n/a   n/a
03   placement at full size               ddda19c   placement        +26.4     0      n/a   n/a       n/a   6,996
===  ===================================  ========  ===============  ========  =====  ====  ========  ====  ===========

Records: 01_first_synthesis.rst, 02_mutants_yosys_reading.rst, 03_placement.rst.

# Rime-ACQ

Rime-ACQ is the GPS L2C acquisition engine of a dual-frequency GNSS receiver chip. It captures a
20 ms snapshot of L2 samples from the front-end decimator, correlates it against one satellite's
CM code in an array of 112 lanes over every code delay and a set of Doppler bins, combines the
2 ms segment results differentially, and reports the best four candidates to the tracking-channel
manager. It is one flat block, `rime_acq`, on ASAP7 at 1.023 GHz, with 14 SRAMs of the current
memory release (the 256x128 shape is not used).

![routed layout, signal layers M2 to M7](runs/layout.png)

The design is **signed off** in `func` and `shift`, and release 1.0 is made. The release run
(run 18, commit ff9e78b, tag v1.0) ran `make signoff SIGNOFF_FLAGS=--release` from an empty
build folder and ends in `SIGNOFF PASS rime_acq: 31 passed; not applicable: frozen, antenna,
levels`. It rebuilt the layout that run 14 signed off, file for file (runs/18_release.rst).

## Targets and results

Figures marked run 14 are from the whole sign-off run on commit 9a8c3d0
(runs/14_signoff.rst, runs/signoff.csv). The release run (run 18, commit ff9e78b) rebuilt the
same layout from an empty build folder and measured every one of them again to the digit given
here (runs/18_release.rst). The layout is that of runs 12 and 13, built with the same
flow files.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 977.5 ps | setup slack +39.9 ps at SS, +309.6 ps at TT, +353.4 ps at FF, extracted, propagated clocks | run 14 | 9a8c3d0 |
| hold | SS and FF, 8 ps uncertainty, SRAM inputs included; the specification's margin is +10 ps at FF | +18.7 ps at SS, +14.5 ps at TT, +11.6 ps at FF | run 14 | 9a8c3d0 |
| register ring clock | 20 ns, asynchronous | crossings pass; every crossing bounded by set_max_delay | run 14 | 9a8c3d0 |
| clock tree | register clock-pin slew at most 60 ps (TT), port skew | 44.1 ps worst slew; port skew 43.9 ps at most (limit 48.9) | run 14 | 9a8c3d0 |
| size | about 50,000 cells, 14 SRAMs | 48,033 synthesized cells at LANES = 112, 14 SRAMs; 55,745 placed cells after the tree and repairs | run 14 | 9a8c3d0 |
| withdrawn 256x128 | none in netlist, DEF or GDS | none (`make verify`, verify-withdrawn) | run 14 | 9a8c3d0 |
| pass cycles | equal to the model's (20,480) | 20,480 (bench, workload run) | run 14 | 9a8c3d0 |
| report latency | at most 200 cycles | 136 (bench, workload run) | run 14 | 9a8c3d0 |
| outline | 2:1, 52% starting utilization | 255.42 x 127.71 um die (32,620 um2, aspect 2.00), 51.9% at floorplan, 57.9% final | runs 12, 14 | d7cb546, 9a8c3d0 |
| SLVT share | at most 25% of cells | 6.83% (3,810 of 55,745 cells) | run 14 | 9a8c3d0 |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, grid on M1, M2 and M5 to M9 | run 14 | 9a8c3d0 |
| routing | no overflow, no router violation | no overflow; 0 router violations; 0 opens, shorts or rule violations | runs 13, 14 | 8be6d12, 9a8c3d0 |
| electrical | Liberty's slew and capacitance limits | no pin over; worst slew 266.6 ps at SS, 254.2 ps at TT, 260.3 ps at FF | run 14 | 9a8c3d0 |
| static IR drop | 2% per rail | VDD 1.112% (7.8 mV), VSS 1.043%, at 80.6 mW (59.8 mW of it the SRAMs' estimated power) | run 14 | 9a8c3d0 |
| DRC, LVS | no class of error beyond a stock block's | DRC passes (the deck on 68 of 338 windows, and three other draws in run 15; 28,787 markers in 17 rules that stock blocks break too, not judged); LVS passes (pin tracing, as ASAP7 has no LVS deck) | runs 14, 15 | 9a8c3d0 |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv proved; rtl proved for all but 8 of 9,639 register next states, which passed 64 random runs of 20,000 cycles | run 14 | 9a8c3d0 |
| coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | run 14 | 9a8c3d0 |
| mutants | caught by the bench | 28 of 30, control 19 of 20 (default draw) | run 14 | 9a8c3d0 |

## Using it

The tools this project needs are the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI: model tests, vector check, the bench with coverage and mutants under `signoff`, the bench with its internal probes, the flow through placement, the floorplan and scan checks, and `signoff run --early` on the placed database |
| `make place` | kit set-up, synthesis, floorplan, power grid and placement, each stage saving a database under `build/` |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make route` | clock tree, global and detailed routing with repair at SS, TT and FF |
| `make eco` | the ECO on the routed database: hold, setup, slew and clock-edge repairs, then routing again (`ECO_ROUTE=full`, the default, routes the whole block; `incremental` only the changed nets) |
| `make gds` | GDS and the layout picture from the final DEF |
| `make views` | the hand-off views of the final database in build/views/ |
| `make signoff` | every stage to GDS, the views, the whole `signoff run` in `func` and `shift`, and the project's own checks (`make verify`) |
| `make release RUN=N` | the views, the sign-off report of run N and a SHA-256 list in build/release/ |
| `make verify-abstract` | times the Liberty views around the port budgets and compares them with flat timing |
| `make integration-figures` | prints the layout, clock and scan figures of doc/integration.rst from a final database |
| `make verify-probes` | the bench with checks on internal signals, on the RTL |
| `python3 model/rime_model.py --lanes 112` | prints the model's pass cycle count and report latency |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases/ from the model |

Stages rerun when the content of their inputs changes, so a build folder can be reused. Every
result in runs/ can be rebuilt from a clean checkout with `make signoff THREADS=8`, which takes
about five and a half hours on a 15-core machine.

The documents are in doc/: the specification (doc/specification.rst), the interface seen at the
ports and registers (doc/interface.rst), the review table of the plan (doc/design_review.rst) and
the notes for chip integration (doc/integration.rst). runs/ has the table of runs and a record of
each run that decided something.

## Views

`make views` writes, from the final database, one OpenROAD session a corner:

| file | what it is |
|---|---|
| `rime_acq.gds` | the layout |
| `rime_acq.lef` | abstract: pins, obstructions on M1 to M7, the M8 and M9 supply pins |
| `rime_acq_SS.lib`, `_TT.lib`, `_FF.lib` | Liberty timing abstract for setup (late), written from the functional SDC without `set_driving_cell` |
| `rime_acq_SS_early.lib`, `_TT_early.lib`, `_FF_early.lib` | the same for hold (early) |
| `rime_acq.v` | final netlist without physical-only cells |
| `rime_acq_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics of each corner |
| `rime_acq_func_*.sdc`, `rime_acq_shift_*.sdc` | each mode's constraints at each corner, with every port reference resolved, headed by the run and commit they came from |

The LEF and the six Liberty files are committed in views/ and the whole sign-off run holds them to
the ones it builds (`[[rebuilt]]`). The block's derates are inside the Liberty views, so the chip
must not derate the cell again. `make release RUN=N` adds the sign-off report of run N (report.json
and its verdict lines) and a SHA-256 list of every file.

## Release 1.0

| item | value |
|---|---|
| commit | ff9e78b, tagged `v1.0` |
| run | 18: `make signoff THREADS=8 SIGNOFF_JOBS=10 RUN=18 SIGNOFF_FLAGS=--release`, then `make release RUN=18`, from an empty build folder |
| verdict | `SIGNOFF PASS rime_acq: 31 passed; not applicable: frozen, antenna, levels` |
| own checks | `make verify` on the same database: scan shift through 17 chains, xcheck, floorplan and scan targets, utilization and SLVT share, the withdrawn shape, pass cycles, verify-probes (9 of 9) and the abstract check all pass |
| holds | build/release/: the GDS, LEF, final netlist, six Liberty views, SPEF of each corner, six SDCs headed `from run 18, commit ff9e78b`, signoff/report.json and signoff/verdict.txt, with SHA256SUMS over the 19 files |

The release run was made without `--record`, so the `record` check held it to the figures that
run 14 committed in runs/signoff.csv, and `rebuilt` held its views to views/. The build folder
and build/release/ are not committed; `make signoff` and `make release` at the tag rebuild them
(5 hours 12 minutes on a 15-core machine in run 18, runs/18_release.rst).

## Status

Closed: every check of the sign-off command in `func` and `shift` at SS, TT and FF (run 14),
and the project's own checks on the same database (`make verify`: scan shift through all 17
chains, the four-state reset run, floorplan and scan targets, utilization and SLVT share, the
withdrawn shape in netlist, DEF and GDS, the bench's pass cycles against the model's, the timing
abstract against flat timing, and the bench with internal probes). signoff/pending is empty.

The scan-enable tree is built by location (runs/11, runs/12), the grid has M8 and M9 at 10.8 um
and M6 straps at 4.32 um over the SRAMs (doc/specification.rst, Power and layers), and hold is
repaired to 15 ps at global route and 14 ps in the ECO.

Release 1.0 (run 18) rebuilt the signed-off layout from an empty build folder and passed the
whole sign-off run with `--release`.

Open: the signed-off layout comes from an ECO stage that routed the whole block again; the
incremental route now works in a probe but is not the default (see Known weaknesses).

RTL freeze: the RTL is frozen at commit e01b093 (see the specification). Later changes to rtl/
need a reason from a report, a review or a failing test.

## Mutants

The default draw catches 28 of 30 mutants and 19 of 20 in control logic, the draw of seed 11
30 of 30 and 19 of 20, and that of seed 12 29 of 30 and 18 of 20 (runs/16_mutant_draws.rst).
The survivors change nothing that a port can show:

- default #5 and seed 11 #101: the reset term of a shadow clock gate in `rime_lane_group`. The
  shadows have no reset and are loaded at a segment's last sample before they drain, so the
  clocks that the gate misses in reset change nothing.
- default #23 and seed 12 #97: an extra code RAM read after a flush in `rime_code_reader`. The
  next pass's set-up fetches its own word before the first read, so the extra word is never used.
- default #92: the read flags counted outside a pass in `rime_sequencer`, which read_valid masks.
- seed 12 #11: the test pin of one accumulator clock gate inverted, so the clock of four lanes
  runs between valid samples. Every segment starts with a sample flagged segment-first, which
  reloads the accumulator, and within a pass a sample arrives in every cycle.
- seed 12 #93: `pass_bin` without reset. Every accepted ACQUIRE or SEARCH loads it before its
  first pass, and the combiner reads it only at a pass's last sample.

## Known weaknesses

- The signed-off layout comes from an ECO stage that routed the whole block again
  (`ECO_ROUTE=full`, the default, 97 minutes of routing at 7 threads in run 13). Routing only
  the changed nets (`ECO_ROUTE=incremental`) stopped on DRT-1231 at a pin of an untouched net,
  because the router reads about 640 spacing markers on the clock-tree nets' wires at their pins
  and rips up nets around them. With the clock-tree rules taken off the nets that it keeps, a
  probe of that route on run 12's database routed the 166 changed nets clean, changed the wires
  of 4 other nets, and took 50.5 minutes for the whole stage at 6 threads
  (runs/19_eco_route_probes.rst). The fix is in `flow/eco.tcl`, but the committed stage has not
  run in that mode, and the incremental route is not the default, since the final layout would
  then differ from the signed-off one.
- The sign-off command's `rtl` check failed on probe 3's layout (64 of 9,625 register next
  states reported as different, 5 and 6 registers without a partner), although that final
  netlist is byte for byte the one on which it passed in runs 14 and 18
  (runs/19_eco_route_probes.rst). The cause was not found, so a single `rtl` result is not
  known to repeat.
- The SRAM timing views are typical-only, so every figure that rests on them is an estimate, and
  three quarters of the IR check's load is the SRAMs' estimated power.
- The flow's own timing after routing uses one extraction for every corner. The figures above
  are the sign-off command's.
- The timing abstract reads clock-to-output at SS a few ps optimistic against flat timing (up to
  7.0 ps on the views of run 14), within the abstract check's 10 ps tolerance
  (runs/17_views_and_abstract.rst). The views cover `func` only.
- The empty-slot report encoding can never reach the ports, since every allowed pass sorts at
  least 12 lanes; only the model's tests cover it.
- A change of BUSY one or two cycles early cannot be seen from the ports, because STATUS reaches
  the ring about nine ring cycles late.
- A reset reaches the logic on the second clock edge after the port falls, so a sample or ring
  byte in those two edges is still taken.
- The checks on internal signals (preload stream, reset edges) run only on the RTL
  (`make verify-probes`), since the sign-off bench keeps to the ports for the gate-level runs.
- The DRC deck of the kit is judged on a sample of windows in each run; runs/15 adds three
  other draws on the final GDS, and the rest of the die is not checked.

# Rime-ACQ

Rime-ACQ is the GPS L2C acquisition engine of a dual-frequency GNSS receiver chip. It captures a
20 ms snapshot of L2 samples from the front-end decimator, correlates it against one satellite's
CM code in an array of 112 lanes over every code delay and a set of Doppler bins, combines the
2 ms segment results differentially, and reports the best four candidates to the tracking-channel
manager. It is one flat block, `rime_acq`, on ASAP7 at 1.023 GHz, with 14 SRAMs of the current
memory release (the 256x128 shape is not used).

![routed layout, signal layers M2 to M7](runs/layout.png)

The design is **signed off** in `func` and `shift`. Run 20 built the layout of this commit from
an empty build folder with `make signoff SIGNOFF_FLAGS=--record`, its ECO routing only the nets
that it changed, and ends in `SIGNOFF PASS rime_acq: 30 passed; not applicable: frozen, antenna,
levels, record` (runs/20_signoff_incremental_eco.rst; `record` writes the figures with
`--record` and compares none). Release 1.0 (run 18, tag v1.0) holds the earlier
layout, whose ECO routed the whole block again; it passed the same command with `--release`
(runs/18_release.rst).

## Targets and results

Figures marked run 20 are from the whole sign-off run that built commit 8d63fb8's layout from an
empty build folder (runs/20_signoff_incremental_eco.rst, runs/signoff.csv). Its stages up to
detailed routing repeated those of runs 12 and 18 byte for byte; the ECO then routed only the
nets that it changed.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 977.5 ps | setup slack +38.5 ps at SS, +308.0 ps at TT, +348.5 ps at FF, extracted, propagated clocks | run 20 | 8d63fb8 |
| hold | SS and FF, 8 ps uncertainty, SRAM inputs included; the specification's margin is +10 ps at FF | +18.0 ps at SS, +14.3 ps at TT, +14.0 ps at FF | run 20 | 8d63fb8 |
| register ring clock | 20 ns, asynchronous | crossings pass; every crossing bounded by set_max_delay | run 20 | 8d63fb8 |
| clock tree | register clock-pin slew at most 60 ps (TT), port skew | 43.9 ps worst slew; port skew 42.6 ps at most (limit 48.9) | run 20 | 8d63fb8 |
| size | about 50,000 cells, 14 SRAMs | 48,033 synthesized cells at LANES = 112, 14 SRAMs; 55,745 placed cells after the tree and repairs | run 20 | 8d63fb8 |
| withdrawn 256x128 | none in netlist, DEF or GDS | none (`make verify`, verify-withdrawn) | run 20 | 8d63fb8 |
| pass cycles | equal to the model's (20,480) | 20,480 (bench, workload run) | run 20 | 8d63fb8 |
| report latency | at most 200 cycles | 136 (bench, workload run) | run 20 | 8d63fb8 |
| outline | 2:1, 52% starting utilization | 255.42 x 127.71 um die (32,620 um2, aspect 2.00), 51.9% at floorplan, 57.9% final | run 20 | 8d63fb8 |
| SLVT share | at most 25% of cells | 6.83% (3,810 of 55,745 cells) | run 20 | 8d63fb8 |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, grid on M1, M2 and M5 to M9 | run 20 | 8d63fb8 |
| routing | no overflow, no router violation | no overflow; 0 router violations; 0 opens, shorts or rule violations | run 20 | 8d63fb8 |
| electrical | Liberty's slew and capacitance limits | no pin over; worst slew 257.1 ps at SS, 247.5 ps at TT, 256.6 ps at FF | run 20 | 8d63fb8 |
| static IR drop | 2% per rail | VDD 1.127% (7.9 mV), VSS 1.057%, at 80.6 mW (59.8 mW of it the SRAMs' estimated power) | run 20 | 8d63fb8 |
| DRC, LVS | no class of error beyond a stock block's | DRC passes (the deck on 68 of 338 windows, and three other draws, seeds 31 to 33; 28,944 markers in 16 rules that stock blocks break too, not judged); LVS passes (pin tracing, as ASAP7 has no LVS deck) | run 20 | 8d63fb8 |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv proved; rtl proved for all but 8 of 30,014 compare points, which rest on 20,000 random cycles | run 20 | 8d63fb8 |
| coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | run 20 | 8d63fb8 |
| mutants | caught by the bench | 28 of 30, control 19 of 20 (default draw) | run 20 | 8d63fb8 |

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
| `make eco` | the ECO on the routed database: hold, setup, slew and clock-edge repairs, then routing of the changed nets only (`ECO_ROUTE=incremental`, the default; `full` routes the whole block again) |
| `make gds` | GDS and the layout picture from the final DEF |
| `make views` | the hand-off views of the final database in build/views/ |
| `make signoff` | every stage to GDS, the views, the whole `signoff run` in `func` and `shift`, and the project's own checks (`make verify`) |
| `make release RUN=N` | the views, the sign-off report of run N and a SHA-256 list in build/release/ |
| `make verify-abstract` | times the `func` and `shift` Liberty views around the port budgets and compares them with flat timing |
| `make integration-figures` | prints the layout, clock and scan figures of doc/integration.rst from a final database |
| `make verify-probes` | the bench with checks on internal signals, on the RTL |
| `python3 model/rime_model.py --lanes 112` | prints the model's pass cycle count and report latency |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases/ from the model |

Stages rerun when the content of their inputs changes, so a build folder can be reused. Every
result in runs/ can be rebuilt from a clean checkout with `make signoff THREADS=8`, which took
4 hours 5 minutes on a 15-core machine in run 20.

The documents are in doc/: the specification (doc/specification.rst), the interface seen at the
ports and registers (doc/interface.rst), the review table of the plan (doc/design_review.rst) and
the notes for chip integration (doc/integration.rst). runs/ has the table of runs and a record of
each run that decided something.

## Views

`make views` writes, from the final database, in OpenROAD sessions of one corner and one mode each:

| file | what it is |
|---|---|
| `rime_acq.gds` | the layout |
| `rime_acq.lef` | abstract: pins, obstructions on M1 to M7, the M8 and M9 supply pins |
| `rime_acq_SS.lib`, `_TT.lib`, `_FF.lib` | Liberty timing abstract of `func` for setup (late), written from the functional SDC without `set_driving_cell` |
| `rime_acq_SS_early.lib`, `_TT_early.lib`, `_FF_early.lib` | the same for hold (early) |
| `rime_acq_shift_SS.lib`, `_TT.lib`, `_FF.lib` | Liberty timing abstract of `shift` for setup, written from the shift SDC in the same way, with `scan_en` free |
| `rime_acq_shift_SS_early.lib`, `_TT_early.lib`, `_FF_early.lib` | the same for hold |
| `rime_acq.v` | final netlist without physical-only cells |
| `rime_acq_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics of each corner |
| `rime_acq_func_*.sdc`, `rime_acq_shift_*.sdc` | each mode's constraints at each corner, with every port reference resolved, headed by the run and commit they came from |

The LEF and the Liberty files are committed in views/ and the whole sign-off run holds them to the
ones it builds (`[[rebuilt]]`). views/ still holds the views of run 20's layout, which lack the
`shift` views and give the clock pins as `USE SIGNAL`, so `rebuilt` fails until they are written
again from the final layout. The chip times each mode with that mode's views and SDC (Rime-ACQ
integration notes, Timing abstract). The block's derates are inside the Liberty views, so the chip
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
run 14 had committed in runs/signoff.csv, and `rebuilt` held its views to views/, both as they
stand at the tag. Since run 20 both hold the figures and views of the incremental-ECO layout,
which is not released. The build folder and build/release/ are not committed; `make signoff`
and `make release` at the tag rebuild them (5 hours 12 minutes on a 15-core machine in run 18,
runs/18_release.rst).

## Status

Closed: every check of the sign-off command in `func` and `shift` at SS, TT and FF (run 20),
and the project's own checks on the same database (`make verify`: scan shift through all 17
chains, the four-state reset run, floorplan and scan targets, utilization and SLVT share, the
withdrawn shape in netlist, DEF and GDS, the bench's pass cycles against the model's, the timing
abstract against flat timing, and the bench with internal probes). signoff/pending is empty.

The scan-enable tree is built by location (runs/11, runs/12), the grid has M8 and M9 at 10.8 um
and M6 straps at 4.32 um over the SRAMs (doc/specification.rst, Power and layers), and hold is
repaired to 15 ps at global route and 14 ps in the ECO.

The ECO on the routed database routes only the nets that it changed and keeps every other wire
(`ECO_ROUTE=incremental`, the default). In run 20 it routed 166 nets again in 41 minutes at 7
threads, and 4 other nets had their wires changed by the router
(runs/20_signoff_incremental_eco.rst).

Release 1.0 (run 18, tag v1.0) rebuilt the layout of runs 13 and 14, whose ECO routed the whole
block again, from an empty build folder and passed the whole sign-off run with `--release`. The
layout of run 20 has not been released: a release of it needs `make signoff
SIGNOFF_FLAGS=--release` and `make release` on this commit.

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

- The incremental ECO route takes the clock-tree non-default rules off the nets that it keeps,
  because the router reads about 640 spacing markers on those wires at their pins and then rips up
  nets around them (runs/19_eco_route_probes.rst). The rules go back on before the database is
  written, but while they are off a new wire may be drawn next to a kept clock wire at the default
  spacing rather than the rule's, and the sign-off `routing` check holds such nets to the LEF's
  spacing only, so it would not see that. The route still changed the wires of 4 nets that it was
  not asked to route. Its retry on DRT-1231 (routing the nets of that pin's cell again) and its
  fall-back to a whole-block route have not run, since run 20's route completed at the first
  attempt.
- The sign-off command's `rtl` check failed on probe 3's layout (64 of 9,625 register next
  states reported as different, 5 and 6 registers without a partner), although that final
  netlist is byte for byte the one on which it passed in runs 14, 18 and 20
  (runs/19_eco_route_probes.rst). The cause was not found, so a single `rtl` result is not
  known to repeat.
- The SRAM timing views are typical-only, so every figure that rests on them is an estimate, and
  three quarters of the IR check's load is the SRAMs' estimated power.
- The flow's own timing after routing uses one extraction for every corner. The figures above
  are the sign-off command's.
- The timing abstract reads clock-to-output at SS a few ps optimistic against flat timing (up to
  7.6 ps on the views of run 20), within the abstract check's 10 ps tolerance
  (runs/17_views_and_abstract.rst, runs/20_signoff_incremental_eco.rst). The `shift` views are
  written with `scan_en` free, because OpenSTA stops the clock at every clock gate whose SE pin is
  held at 1, and the views read the reset paths optimistic by the clock's insertion delay, which
  the SDC's `set_max_delay` on them leaves out.
- The empty-slot report encoding can never reach the ports, since every allowed pass sorts at
  least 12 lanes; only the model's tests cover it.
- A change of BUSY one or two cycles early cannot be seen from the ports, because STATUS reaches
  the ring about nine ring cycles late.
- A reset reaches the logic on the second clock edge after the port falls, so a sample or ring
  byte in those two edges is still taken.
- The checks on internal signals (preload stream, reset edges) run only on the RTL
  (`make verify-probes`), since the sign-off bench keeps to the ports for the gate-level runs.
- The DRC deck of the kit is judged on a sample of windows in each run; run 20 adds three other
  draws on its final GDS (and runs/15 three on the layout of run 13), and the rest of the die is
  not checked.

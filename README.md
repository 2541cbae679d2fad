# Rime-ACQ

Rime-ACQ is the GPS L2C acquisition engine of a dual-frequency GNSS receiver chip. It captures a
20 ms snapshot of L2 samples from the front-end decimator, correlates it against one satellite's
CM code in an array of 112 lanes over every code delay and a set of Doppler bins, combines the
2 ms segment results differentially, and reports the best four candidates to the tracking-channel
manager. It is one flat block, `rime_acq`, on ASAP7 at 1.023 GHz, with 14 SRAMs of the current
memory release (the 256x128 shape is not used).

![routed layout, signal layers M2 to M7](runs/layout.png)

## Targets and results

The figures are from run 22, the whole run that built this layout, with its spare cells, from an
empty build folder (runs/22_spares_closure.rst, runs/signoff.csv). Its sign-off command ended in
`SIGNOFF FAIL` on the faults check alone, and the project's own spare-reach check failed, so the
layout is not signed off (Status below).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 977.5 ps | setup slack +41.2 ps at SS, +310.1 ps at TT, +409.7 ps at FF, extracted, propagated clocks | run 22 | c98bbc0 |
| hold | SS and FF, 8 ps uncertainty, SRAM inputs included; the specification's margin is +10 ps at FF | +19.1 ps at SS, +15.3 ps at TT, +14.0 ps at FF | run 22 | c98bbc0 |
| register ring clock | 20 ns, asynchronous | crossings pass; every crossing bounded by set_max_delay | run 22 | c98bbc0 |
| clock tree | register clock-pin slew at most 60 ps (TT), port skew | 43.5 ps worst slew; port skew 41.1 ps at most (limit 48.9) | run 22 | c98bbc0 |
| size | about 50,000 cells, 14 SRAMs | 48,033 synthesized cells at LANES = 112, 14 SRAMs; 55,743 placed cells after the tree and repairs | run 22 | c98bbc0 |
| spare cells | about 1% of the cells in clusters, reach of 55 µm (clk) and 20 µm (ring_clk) | 515 spares and 27 tie-offs in 27 clusters, 0.92% of the placed cells; they serve no function until a fix uses them; reach 62.2 µm on clk (**miss**), 15.6 µm on ring_clk | run 22 | c98bbc0 |
| withdrawn 256x128 | none in netlist, DEF or GDS | none (`make verify`, verify-withdrawn) | run 22 | c98bbc0 |
| pass cycles | equal to the model's (20,480) | 20,480 (bench, workload run) | run 22 | c98bbc0 |
| report latency | at most 200 cycles | 136 (bench, workload run) | run 22 | c98bbc0 |
| outline | 2:1, 52% starting utilization | 255.42 x 127.71 um die (32,620 um2, aspect 2.00), 51.9% at floorplan, 57.9% final (58.1% with the spares) | run 22 | c98bbc0 |
| SLVT share | at most 25% of cells | 6.83% (3,810 of 55,743 cells, spares apart) | run 22 | c98bbc0 |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, grid on M1, M2 and M5 to M9 | run 22 | c98bbc0 |
| routing | no overflow, no router violation | no overflow; 0 router violations; 0 opens, shorts or rule violations | run 22 | c98bbc0 |
| electrical | Liberty's slew and capacitance limits | no pin over; worst slew 252.7 ps at SS, 242.7 ps at TT, 251.3 ps at FF | run 22 | c98bbc0 |
| static IR drop | 2% per rail | VDD 1.121% (7.85 mV), VSS 1.051%, at 80.6 mW (59.8 mW of it the SRAMs' estimated power) | run 22 | c98bbc0 |
| DRC, LVS | no class of error beyond a stock block's | DRC passes (the deck on 68 of 338 windows, and seven other draws, seeds 41 to 47, 195 windows in all; 29,043 markers in 16 rules that stock blocks break too, not judged); LVS passes (pin tracing, as ASAP7 has no LVS deck) | run 22 | c98bbc0 |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv proved; rtl proved for all but 8 of 30,014 compare points, which rest on 20,000 random cycles (the same in three more runs) | run 22 | c98bbc0 |
| coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | run 22 | c98bbc0 |
| mutants | caught by the bench | 28 of 30, control 19 of 20 (default draw) | run 22 | c98bbc0 |

## Building

The project needs the machine's `signoff` command (the project's sign-off, where only `SIGNOFF
PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with
its Python module, Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI: model tests, vector check, the bench with coverage and mutants under `signoff`, the bench with its internal probes, the flow through placement and spare cells, the floorplan, scan and spare checks, and `signoff run --early` on the placed database |
| `make place` | kit set-up, synthesis, floorplan, power grid and placement, each stage saving a database under `build/` |
| `make spares` | adds the spare-cell clusters to the placed design (build/spares/) |
| `make check` | holds the placed design to the floorplan, scan and spare-cell targets |
| `make route` | clock tree, global and detailed routing with repair at SS, TT and FF |
| `make eco` | the ECO on the routed database: hold, setup, slew and clock-edge repairs, then routing of the changed nets only (`ECO_ROUTE=incremental`, the default; `full` routes the whole block again) |
| `make gds` | GDS and the layout picture from the final DEF |
| `make views` | the hand-off views of the final database in build/views/ |
| `make signoff` | every stage to GDS, the views, the whole `signoff run` in `func` and `shift`, and the project's own checks (`make verify`) |
| `make release RUN=N` | the views, the sign-off report of run N and a SHA-256 list in build/release/ |
| `make verify-abstract` | times the Liberty views around the port budgets and compares them with flat timing |
| `make integration-figures` | prints the layout, clock and scan figures of doc/integration.rst from a final database |
| `make verify-shift-resets` | the proof that the reset exceptions of `shift` cover no path that acts during a shift |
| `make exceptions-table` | prints the rows of the specification's table of timing exceptions, with the endpoints that each covers, from a placed database |
| `make verify-probes` | the bench with checks on internal signals, on the RTL |
| `python3 model/rime_model.py --lanes 112` | prints the model's pass cycle count and report latency |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases/ from the model |

Stages rerun when the content of their inputs changes, so a build folder can be reused. Every
result in runs/ can be rebuilt from a clean checkout with `make signoff THREADS=8`, which took
4 hours 5 minutes on a 15-core machine in run 20.

The documents are in doc/: the specification, the interface seen at the ports and registers, the
review table of the plan and the notes for chip integration, which also describe the hand-off
views. runs/ has the table of runs and a record of each run that decided something.

## Status

Not signed off. The layout carries 27 clusters of spare cells for metal-only fixes
(doc/specification.rst, Spare cells). Run 22 built it from an empty build folder with `make
signoff SIGNOFF_FLAGS=--record` and ended in `SIGNOFF FAIL rime_acq (not signed off): 29 passed;
failed: faults; not applicable: frozen, antenna, levels, record`. Every timing, layout and logic
check passed with the specification's margins. The misses are the project's own: on the final
layout an SRAM clock buffer in the west channels lies 62.2 µm from the nearest clk cluster,
against 55 µm, so `make verify-floorplan` fails and three faults that use it cannot be judged,
and the build of the `slvt_swap` fault stopped on the do-not-touch spares (fixed since). Both
stand in signoff/pending. The rest of `make verify` passed. The RTL is frozen at commit e01b093,
and a later change to rtl/ needs a reason from a report, a review or a failing test.

Run 20, the layout without spares, was signed off (`SIGNOFF PASS rime_acq: 30 passed`) but not
released. Release 1.0 (run 18, tag v1.0) holds the earlier layout of runs 13 and 14. Revision 1
(STATUS.DONE and ID.REVISION), to be made as a metal-only ECO on the spare cells, stands as a
patch in eco/ with its own bench and sign-off configuration (signoff/rime_acq_done.toml). The open
items and known weaknesses are listed in the integration notes (section Open items), and those of
verification, with the mutants that the bench does not catch, in the specification (section
Verification).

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

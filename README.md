# Rime-ACQ

Rime-ACQ is the GPS L2C acquisition engine of a dual-frequency GNSS receiver chip. It captures a
20 ms snapshot of L2 samples from the front-end decimator, correlates it against one satellite's
CM code in an array of 112 lanes over every code delay and a set of Doppler bins, combines the
2 ms segment results differentially, and reports the best four candidates to the tracking-channel
manager. It is one flat block, `rime_acq`, on ASAP7 at 1.023 GHz, with 14 SRAMs of the current
memory release (the 256x128 shape is not used).

![routed layout, signal layers M2 to M7](runs/layout.png)

## Targets and results

The figures are from run 24, the whole run that built this layout from an empty build folder at
the frozen outline, on the RTL with the status copy gated by CORE_READY
(runs/24_frozen_outline_signoff.rst, runs/signoff.csv). Its sign-off command ended in `SIGNOFF PASS
rime_acq: 30 passed`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 977.5 ps | setup slack +35.4 ps at SS, +309.2 ps at TT, +402.4 ps at FF, extracted, propagated clocks | run 24 | 1f963b0 |
| hold | SS and FF, 8 ps uncertainty, SRAM inputs included; the specification's margin is +10 ps at FF | +27.3 ps at SS, +18.9 ps at TT, +14.0 ps at FF | run 24 | 1f963b0 |
| register ring clock | 20 ns, asynchronous | crossings pass; every crossing bounded by set_max_delay | run 24 | 1f963b0 |
| clock tree | register clock-pin slew at most 60 ps (TT), port skew | 45.4 ps worst slew; port skew 24.8 ps at most (limit 48.9) | run 24 | 1f963b0 |
| size | about 50,000 cells, 14 SRAMs | 47,928 synthesized cells at LANES = 112 (46,879 with buffers and ties aside), 14 SRAMs; 55,481 placed cells after the tree and repairs | run 24 | 1f963b0 |
| spare cells | about 1% of the cells in clusters, reach of 55 µm (clk) and 20 µm (ring_clk) | 591 spares and 31 tie-offs in 31 clusters, 1.07% of the placed cells; they serve no function until a fix uses them; reach 44.9 µm on clk, 12.0 µm on ring_clk | run 24 | 1f963b0 |
| withdrawn 256x128 | none in netlist, DEF or GDS | none (`make verify`, verify-withdrawn) | run 24 | 1f963b0 |
| pass cycles | equal to the model's (20,480) | 20,480 (bench, workload run) | run 24 | 1f963b0 |
| report latency | at most 200 cycles | 136 (bench, workload run) | run 24 | 1f963b0 |
| outline | 2:1, 52% starting utilization, 255.42 x 127.71 µm die fixed at RTL freeze | 255.42 x 127.71 µm die (32,620 µm²), 2.000:1; 51.88% at floorplan | run 24 | 1f963b0 |
| SLVT share | at most 25% of cells | 6.87% (3,811 of 55,481 cells, spares apart) | run 24 | 1f963b0 |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, grid on M1, M2 and M5 to M9 | run 24 | 1f963b0 |
| routing | no overflow, no router violation | no overflow; 0 router violations; 0 opens, shorts or rule violations | run 24 | 1f963b0 |
| electrical | Liberty's slew and capacitance limits | no pin over; worst slew 284.0 ps at SS, 286.2 ps at TT, 304.9 ps at FF (limit 320) | run 24 | 1f963b0 |
| static IR drop | 2% per rail | VDD 1.159% (8.1 mV), VSS 1.063%, at 80.7 mW (59.8 mW of it the SRAMs' estimated power) | run 24 | 1f963b0 |
| DRC, LVS | no class of error beyond a stock block's | DRC passes (the deck on 68 of 338 windows; 28,836 markers in 16 rules that stock blocks break too, not judged); LVS passes (pin tracing, as ASAP7 has no LVS deck) | run 24 | 1f963b0 |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv proved; rtl proved for all but 10 of 30,014 compare points, which rest on 20,000 random cycles | run 24 | 1f963b0 |
| coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | run 24 | 1f963b0 |
| mutants | caught by the bench | 28 of 30, control 19 of 20 (default draw) | run 24 | 1f963b0 |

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
result in runs/ can be rebuilt from a clean checkout with `make signoff THREADS=8`. In run 24 on a
15-core machine the layout and views took 3 hours, the sign-off command 53 minutes and `make
verify` about 20 minutes.

The documents are in doc/: the specification, the interface seen at the ports and registers, the
review table of the plan and the notes for chip integration, which also describe the hand-off
views. runs/ has the table of runs and a record of each run that decided something.

## Status

Signed off, not released. Run 24 built the layout from an empty build folder at commit 2feff49,
and `make signoff THREADS=8 RUN=24 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` on commit 1f963b0 ended
in `SIGNOFF PASS rime_acq: 30 passed; not applicable: frozen, antenna, levels, record`. signoff/pending
is empty. `make verify` on the same database passed: the floorplan, scan and spare checks (16 of 16,
the frozen outline among them), scan shift through the 17 chains, the four-state reset run,
utilization and SLVT share, the withdrawn shape, pass cycles, the bench with its probes, the abstract
check and the proof of the shift reset exceptions. `make clock-spacing`, which is not part of
`make verify`, fails with 4 places where an ECO wire lies closer to a clock-tree wire than the clock
net's rule (1 in run 23), an open item of the integration notes.

The RTL is frozen at commit e01b093 but for one mend, commit b13d8f3: the ring side's status copy
is gated by the synchronized `core_ready`, so that a STATUS or SNAP_START read that shows
CORE_READY = 0 shows every field of the core as 0 (the Rime-ACQ interface, section Resets). The
bench's `reset_copy_*` runs fail without it.

Run 20, the layout without spares, was signed off (`SIGNOFF PASS rime_acq: 30 passed`) but not
released. Release 1.0 (run 18, tag v1.0) holds the earlier layout of runs 13 and 14. Revision 1
(STATUS.DONE and ID.REVISION) stands in eco/ as a patch, its bench and a metal-only ECO on the
spare cells, made for run 22's layout. Those scripts run at commit 2df1002, whose Makefile
includes them, and are outside the build and CI of later commits. The open items and known
weaknesses are listed in the integration notes (section Open items), and those of verification,
with the mutants that the bench does not catch, in the specification (section Verification).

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
stand at the tag. On later commits both hold the figures and views of the latest layout (run 24),
which is not released. The build folder and build/release/ are not committed; `make signoff`
and `make release` at the tag rebuild them (5 hours 12 minutes on a 15-core machine in run 18,
runs/18_release.rst).

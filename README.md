# Rime-ACQ

Rime-ACQ is the GPS L2C acquisition engine of a dual-frequency GNSS receiver chip. It captures a
20 ms snapshot of L2 samples from the front-end decimator, correlates it against one satellite's
CM code in an array of 112 lanes over every code delay and a set of Doppler bins, combines the
2 ms segment results differentially, and reports the best four candidates to the tracking-channel
manager. It is one flat block, `rime_acq`, on ASAP7 at 1.023 GHz, with 14 SRAMs of the current
memory release (the 256x128 shape is not used).

![routed layout, signal layers M2 to M7](runs/layout.png)

The design is **not signed off**. The whole sign-off run (`make signoff`, run 10) ends in
`SIGNOFF OPEN`: 26 checks pass in `func` and `shift` at SS, TT and FF, and two stay open, the
static IR drop on VDD (2.008% against 2%) and the slew at 61 scan-enable pins at FF and 7 at TT.
Both are listed in signoff/pending (see Status).

## Targets and results

Figures marked run 10 are from the whole sign-off run `make signoff` on commit 5227d4f's layout
(runs/10_signoff.rst, runs/signoff.csv).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 977.5 ps | setup slack +45.4 ps at SS, +317.5 ps at TT, +410.7 ps at FF, extracted, propagated clocks | run 10 | 5227d4f |
| hold | SS and FF, 8 ps uncertainty, SRAM inputs included | +17.5 ps at SS, +10.7 ps at TT, +4.1 ps at FF (an SRAM data input) | run 10 | 5227d4f |
| register ring clock | 20 ns, asynchronous | crossings pass; every crossing bounded by set_max_delay | run 10 | 5227d4f |
| clock tree | register clock-pin slew at most 60 ps (TT), port skew | 46.6 ps worst slew; port skew 36.8 ps at most (limit 48.9) | run 10 | 5227d4f |
| size | about 50,000 cells, 14 SRAMs | 48,033 synthesized cells at LANES = 112, 14 SRAMs; 53,407 placed cells after the tree and repairs | runs/08, run 10 | e01b093, 5227d4f |
| withdrawn 256x128 | none in netlist, DEF or GDS | none (`make verify`, verify-withdrawn) | run 10 | 5227d4f |
| pass cycles | equal to the model's (20,480) | 20,480 (bench, workload run) | run 10 | 5227d4f |
| report latency | at most 200 cycles | 136 (bench, workload run) | run 10 | 5227d4f |
| outline | 2:1, 52% starting utilization | 255.42 x 127.71 um die, 51.9% at floorplan, 57.2% final | runs/08, run 10 | e01b093, 5227d4f |
| SLVT share | at most 25% of cells | 7.1% | run 10 | 5227d4f |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, grid on M1, M2 and M5 to M9 | run 10 | 5227d4f |
| routing | no overflow, no router violation | no overflow; 0 router violations; 0 opens, shorts or rule violations | runs/09, run 10 | 5227d4f |
| electrical | Liberty's slew and capacitance limits | **open**: 61 SE pins at FF and 7 at TT over 320 ps (worst 341 ps); none at SS | run 10 | 5227d4f |
| static IR drop | 2% per rail | **open**: VDD 2.008% (14.1 mV) at the east combiner SRAM, VSS 1.62%, at 80.6 mW (59.8 mW of it the SRAMs' estimated power) | run 10 | 5227d4f |
| DRC, LVS | no class of error beyond a stock block's | DRC passes (the deck on 68 of 338 windows; 23,237 markers in 16 rules that stock blocks break too, not judged); LVS passes (pin tracing, as ASAP7 has no LVS deck) | run 10 | 5227d4f |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv proved; rtl proved for all but 8 of 30,014 compare points, which passed 20,000 random cycles | run 10 | 5227d4f |
| coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | run 10 | 5227d4f |

## Using it

The tools this project needs are the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3
with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI: model tests, vector check, the bench with coverage and mutants under `signoff`, the bench with its internal probes, the flow through placement, the floorplan and scan checks, and `signoff run --early` on the placed database |
| `make place` | kit set-up, synthesis, floorplan, power grid and placement, each stage saving a database under `build/` |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make route` | clock tree, global and detailed routing with repair at SS and FF |
| `make eco` | the ECO on the routed database: timing, slew and clock-edge repairs, then routing again |
| `make gds` | GDS and the layout picture from the final DEF |
| `make signoff` | every stage to GDS, the whole `signoff run` in `func` and `shift`, and the project's own checks (`make verify`) |
| `make verify-probes` | the bench with checks on internal signals, on the RTL |
| `python3 model/rime_model.py --lanes 112` | prints the model's pass cycle count and report latency |
| `python3 model/gen_vectors.py` | regenerates the bench vectors from the model |

The documents are in doc/: the specification (doc/specification.rst), the interface seen at the
ports and registers (doc/interface.rst) and the review table of the plan (doc/design_review.rst).
runs/ has the table of runs and a record of each run that decided something.

## Status

Done: specification, reference model, RTL of every unit, the self-checking bench (nine runs),
coverage, mutants (28 of 30, and 19 of 20 in control logic, caught), constraints for `func` and
`shift`, scan (16 chains on `clk`, one on `ring_clk`), clock trees, routing, the ECO stage, GDS
and the whole sign-off run. The project's own checks (`make verify`) run on the final database:
scan shift through all 17 chains, the four-state reset run, utilization, SLVT share, the
withdrawn shape in netlist, DEF and GDS, the bench's pass cycles against the model's, and the
bench with checks on internal signals bound into the RTL (`make verify-probes`: the preload
stream of every pass, resets changing only on clock edges, the take and refusal edges).

RTL freeze: the RTL is frozen at commit e01b093 (see the specification). The one change since the
first freeze at 8f2bd9f came from row 14 of the design review. Later changes to rtl/ need a
reason from a report, a review or a failing test.

Open, in signoff/pending:

- `electrical`: 61 scan-enable pins at FF and 7 at TT are over the 320 ps slew limit (none at SS).
  The branches of the scan-enable tree were sized on estimated parasitics, and the routed M2 and
  M3 wires are slower. The ECO mended the nine slow nets of the routed design, but its re-route
  made other branches slow (runs/09). The next fix is a slew margin on those nets before detailed
  routing.
- `ir`: the static drop on VDD is 2.008% against 2%, at the east combiner SRAM
  `u_combiner.u_prev1`. Three quarters of the power in the run is the SRAMs' estimated power, so
  the figure rests on estimates. A denser M5 and M6 grid over the east SRAM column is the fix, and
  needs a new layout.

The bench has no open item, so tb/pending is not needed. The block is one flat level, so there is
no separate flat-timing run: the command's timing checks are the flat timing. The hand-off
timing views (`make views`, one corner a session) were not built in run 10.

## Known weaknesses

- Three mutants survive because they change no port behaviour: the reset term of the shadow
  registers' clock gate in `rime_lane_group` (the shadows have no reset, so forcing their gate on
  in reset has no effect), an extra idle code RAM read after a flush in `rime_code_reader`, and
  the read flags counted outside a pass in `rime_sequencer` (masked by read_valid).
- The empty-slot report encoding can never reach the ports, since every allowed pass sorts at
  least 12 lanes; only the model's tests cover it.
- A change of BUSY one or two cycles early cannot be seen from the ports, because STATUS reaches
  the ring about nine ring cycles late.
- The SRAM timing views are typical-only, so every figure that rests on them is an estimate.
- Hold at FF is thin: +4.1 ps at an SRAM data input in run 10. A top level that times the block
  flat can read a few ps less.
- The flow's own timing after routing uses one extraction for both corners. The figures above
  are the sign-off command's.
- The ECO stage routes the whole block again, because the router stopped on stale access points
  when only the changed nets were routed (runs/09). It costs as much as the routing stage.
- A reset now reaches the logic on the second clock edge after the port falls, so a sample or ring
  byte in those two edges is still taken.
- The checks on internal signals (preload stream, reset edges) run only on the RTL
  (`make verify-probes`), since the sign-off bench keeps to the ports for the gate-level runs.
- The rtl check proves all but 8 of 30,014 compare points of the final netlist; those 8 rest on
  20,000 random cycles.

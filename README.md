# Rime-ACQ

Rime-ACQ is the GPS L2C acquisition engine of a dual-frequency GNSS receiver chip. It captures a
20 ms snapshot of L2 samples from the front-end decimator, correlates it against one satellite's
CM code in an array of 112 lanes over every code delay and a set of Doppler bins, combines the
2 ms segment results differentially, and reports the best four candidates to the tracking-channel
manager. It is one flat block, `rime_acq`, on ASAP7 at 1.023 GHz, with 14 SRAMs of the current
memory release (the 256x128 shape is not used).

![placed layout](runs/placement.png)

The design is **not signed off**. The RTL (frozen at commit 8f2bd9f), the bench and the flow
through clock tree and global route are complete and meet timing; detailed routing, GDS and the
whole sign-off run are not finished (see Status).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 977.5 ps | WNS +26.4 ps, TNS 0 at placement (SS, 5% OCV, 30 ps uncertainty, ideal clocks) | runs/03_placement.rst | ddda19c |
| core clock, built tree | 977.5 ps | WNS +16.4 ps after the clock tree, +7.2 ps at global route after repair (SS, estimated parasitics) | runs/04, runs/05 | 6f7bc4b |
| register ring clock | 20 ns, asynchronous | crossings bounded by set_max_delay; early sign-off passes | runs/03_placement.rst | ddda19c |
| size | about 50,000 cells, 14 SRAMs | 48,015 synthesized cells at LANES = 112, 14 SRAMs | runs/01_first_synthesis.rst | ddda19c |
| withdrawn 256x128 | none in netlist, DEF or GDS | none in the RTL, netlist and placed DEF (`flow/kit.py`); GDS not built yet | runs/03_placement.rst | ddda19c |
| pass cycles | equal to the model's (20,480) | 20,480 (bench, workload run) | sign-off bench (`make bench`) | 3819d22 |
| report latency | at most 200 cycles | 136 (bench, workload run) | sign-off bench (`make bench`) | 3819d22 |
| outline | 2:1, 52% starting utilization | 255.42 x 127.71 um die, 51.9% at floorplan | runs/03_placement.rst | ddda19c |
| SLVT share | at most 25% of cells | 7.3% after placement | runs/03_placement.rst | ddda19c |
| signal layers | M1 to M7, M8 and M9 for power | routing set to M2 to M7, mesh on M8 and M9; not routed yet | runs/03_placement.rst | ddda19c |
| hold | SS and FF, 8 ps uncertainty | +21.7 ps at SS, +8.1 ps at FF at global route (estimated parasitics) | runs/05_global_route.rst | 6f7bc4b |
| routing | no overflow, no router violation | global route: no overflow on M2 to M7; detailed route down to 1 violation, database not yet written | runs/05, runs/07 | 6f7bc4b |
| static IR drop | 2% per rail | not measured (needs the routed block) | | |
| DRC, LVS | no class of error beyond a stock block's | not run | | |

## Using it

The tools this project needs are the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3
with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI: model tests, vector check, the bench with coverage and mutants under `signoff`, the flow through placement, the floorplan and scan checks, and `signoff run --early` on the placed database |
| `make place` | kit set-up, synthesis, floorplan, power grid and placement, each stage saving a database under `build/` |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make route` | clock tree, global and detailed routing with repair at SS and FF |
| `make signoff` | every stage to GDS, the whole `signoff run` in `func` and `shift`, and the project's own checks (`make verify`) |
| `python3 model/rime_model.py --lanes 112` | prints the model's pass cycle count and report latency |
| `python3 model/gen_vectors.py` | regenerates the bench vectors from the model |

The documents are in doc/: the specification (doc/specification.rst), the interface seen at the
ports and registers (doc/interface.rst) and the review table of the plan (doc/design_review.rst).
runs/ has the table of runs and a record of each run that decided something.

## Status

Done: specification, reference model, RTL of every unit, the self-checking bench (nine runs, all
passing under `signoff`, 18 s of CPU), coverage of 99.3% of lines and 99.2% of branches, mutants
(28 of 30 and 19 of 20 in control logic caught), constraints for `func` and `shift`, the flow
through placement with scan chains stitched, the clock tree and global route. On the placed
netlist the command's size, structure, crossings, gatesim, equiv and rtl checks pass (runs/06),
and so do the project's own checks (`make verify`: scan shift through all 17 chains, the
four-state reset run, utilization, SLVT share, the withdrawn shape, pass cycles).

RTL freeze: the RTL is frozen at commit 8f2bd9f (see the specification). Later changes to rtl/
need a reason from a report, a review or a failing test.

Open: the final routed database. Detailed routing converged to one router violation in its fifth
iteration but stopped in fill before the database was written (runs/07); the rerun with both
fixes was running at the stop. The ECO stage, GDS, hand-off views and the whole sign-off run
follow it. Every
check that cannot run before the final database exists is listed in signoff/pending; the bench
has no open item, so tb/pending is not needed. The block is one flat level, so there is no
separate flat-timing run: the command's timing checks are the flat timing.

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

# Sign-off configuration of the flat block rime_acq
include = "signoff/rime_acq.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/synth/rime_acq.v"
odb = "build/$stage/rime_acq.odb"
gds = "build/$stage/rime_acq.gds"

[[mode]]
name = "func"
sdc = ["constraints/rime_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rime_acq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by location after synthesis"

# Scan ports in the functional mode. The specification gives them budgets only for shift, and in
# func they are held by case analysis; they get the budgets of the interface whose clock drives
# their chain, so that every port is constrained in every mode.
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.440]

# clock-domain crossings between ring_clk and clk, all inside u_cdc and the ring node's set-up
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request_reg", "u_cdc.status_request_reg", "u_cdc.ready_low_seen_reg",
        "u_cdc.command_ack_reg", "u_cdc.status_ack_reg", "u_cdc.core_ready_reg"]
reason = "request and acknowledge bits of the command, status and core_ready handshakes, each from a flop into a two-flop rime_sync"

[[crossing]]
scheme = "qualified"
from = ["ring_code_init[*]_reg", "ring_dop_start[*]_reg", "ring_dop_step[*]_reg",
        "ring_search_size[*]_reg", "u_cdc.command_code_hold[*]_reg"]
reason = "set-up and command code, held from a ring cycle before the request rises until the acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold[*]_reg", "u_cdc.refused_hold[*]_reg"]
reason = "status and refusal bits, held from the acknowledge until the next request, loaded on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "port resets enter through rime_reset_sync, two synchronizing flops and two plain flops, so each domain's reset is asserted and released on an edge of its own clock, and only while that clock runs"

# In shift, test_mode bypasses the reset synchronizers so that the port drives every flop's reset
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset ports straight to the flops for scan; the synchronizers are bypassed and out of the chains"

# Faults for the project's own checks (make verify). Each runs on a copy of the project and its build,
# which must hold the final, placed and floorplan databases and build/signoff/function/report.json.
[[fault]]
name = "scan_chain_bypass"
build = "openroad -exit -no_init -threads 2 tests/faults/scan_chain_bypass.tcl"
command = "make verify-scan DB=build/final/rime_acq.odb"
says = "scan_shift: FAIL, chain 5"
needs = ["build/final/rime_acq.odb", "build/place/scan_chains.txt"]
release = true

[[fault]]
name = "scan_chain_bypass_placed_check"
build = "openroad -exit -no_init -threads 2 tests/faults/scan_chain_bypass.tcl"
command = "make verify-floorplan DB=build/final/rime_acq.odb"
says = "FAIL scan_chains"
needs = ["build/final/rime_acq.odb", "build/floorplan/rime_acq.odb", "build/place/scan_chains.txt", "build/spares/spares.txt"]

[[fault]]
name = "report_lost_reset"
patch = "tests/faults/report_lost_reset.patch"
command = "make verify-xcheck"
says = "rpt_rank is xx"

[[fault]]
name = "combiner_moved"
build = "openroad -exit -no_init -threads 2 tests/faults/combiner_moved.tcl"
command = "make verify-floorplan DB=build/final/rime_acq.odb"
says = "FAIL combiner_column"
needs = ["build/final/rime_acq.odb", "build/floorplan/rime_acq.odb", "build/spares/spares.txt"]

[[fault]]
name = "spare_cluster_removed"
build = "openroad -exit -no_init -threads 2 tests/faults/spare_cluster_removed.tcl"
command = "make verify-floorplan DB=build/final/rime_acq.odb"
says = "FAIL spare_cells"
needs = ["build/final/rime_acq.odb", "build/floorplan/rime_acq.odb", "build/spares/spares.txt"]

[[fault]]
name = "slvt_swap"
build = "openroad -exit -no_init -threads 2 tests/faults/slvt_swap.tcl"
command = "make verify-cells DB=build/final/rime_acq.odb"
says = "cell_mix: FAIL, SLVT share above 25.0%"
needs = ["build/final/rime_acq.odb"]

[[fault]]
name = "shift_reset_se_moved"
build = "openroad -exit -no_init -threads 2 tests/faults/shift_reset_se_moved.tcl"
command = "make verify-shift-resets DB=build/final/rime_acq.odb"
says = "SE is held by a tie-low, not by scan_en"
needs = ["build/final/rime_acq.odb", "build/kit/macros.txt"]

[[fault]]
name = "withdrawn_netlist"
build = "python3 tests/faults/withdrawn_netlist.py"
command = "make verify-withdrawn NETLIST=build/final/rime_acq.v DEF=build/final/rime_acq.def GDS=build/final/rime_acq.gds"
says = "kit: FAIL, 1 file(s) reference the withdrawn shape"
needs = ["build/final/rime_acq.v", "build/final/rime_acq.def", "build/final/rime_acq.gds"]

[[fault]]
name = "withdrawn_gds"
build = "${PYTHON_EXE:-python3} tests/faults/withdrawn_gds.py"
command = "make verify-withdrawn NETLIST=build/final/rime_acq.v DEF=build/final/rime_acq.def GDS=build/final/rime_acq.gds"
says = "withdrawn_gds: FAIL"
needs = ["build/final/rime_acq.v", "build/final/rime_acq.def", "build/final/rime_acq.gds"]

[[fault]]
name = "model_pass_cycles"
patch = "tests/faults/model_pass_cycles.patch"
command = "make verify-cycles"
says = "differ from the model's 20481"

[[fault]]
name = "reset_async_assert"
patch = "tests/faults/reset_async_assert.patch"
command = "make verify-probes"
says = "not at a rising edge of clk"
release = true

[[fault]]
name = "view_of_another_corner"
build = "cp build/views/rime_acq_SS.lib build/views/rime_acq_FF.lib"
command = "make verify-abstract"
says = "ABSTRACT FAIL"
needs = ["build/views/rime_acq.v", "build/views/rime_acq_SS.spef", "build/views/rime_acq_FF.spef"]

[[fault]]
name = "shift_view_of_another_corner"
build = "cp build/views/rime_acq_shift_SS_early.lib build/views/rime_acq_shift_FF_early.lib"
command = "make verify-abstract"
says = "FAIL shift FF"
needs = ["build/views/rime_acq.v", "build/views/rime_acq_SS.spef", "build/views/rime_acq_FF.spef"]

[[fault]]
name = "views_driving_cell"
patch = "tests/faults/views_driving_cell.patch"
build = "make views"
command = "make verify-abstract"
says = "ABSTRACT FAIL"
release = true

# hand-off views, held to the ones that each whole run builds; the Liberty views are those of func
# (rime_acq_SS.lib) and of shift (rime_acq_shift_SS.lib) at every corner
[[rebuilt]]
committed = "views/rime_acq.lef"
built = "build/views/rime_acq.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# Sign-off configuration of revision 1 of rime_acq (STATUS.DONE, ID.REVISION), a metal-only ECO on
# run 22's layout. It runs at commit 2df1002, whose Makefile includes eco/eco.mk and eco/metal.mk;
# later commits build another layout and leave it out. The RTL and bench are the patched copies that
# make eco-src writes under build/eco/src.
include = "signoff/rime_acq.limits.toml"
design = "eco/design_done.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/eco/synth/rime_acq.v"
odb = "build/eco/$stage/rime_acq.odb"
gds = "build/eco/$stage/rime_acq.gds"

# Base layers, pins and outline of release 1.1's final database stay as they are, so only metal and
# vias change and the ECO's gates come from cells that the layout already holds
[frozen]
start = "build/final/rime_acq.odb"
keep = ["base_layers", "pins", "pin_order", "ports", "outline"]
reason = "metal-only ECO of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Bound derived in the specification (Metal-only ECO: STATUS.DONE)
[[goal]]
figure = "nets_rerouted"
max = 48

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

# Faults of the revision's bench, planted in the patched copy
[[fault]]
patch = "eco/faults/done_set_by_abort.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/phase_shows_done.patch"
fails = "bench"

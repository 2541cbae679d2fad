# Sign-off configuration of the flat block rime_acq
include = "signoff/rime_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/rime_acq.v"
odb = "build/final/rime_acq.odb"
gds = "build/final/rime_acq.gds"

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

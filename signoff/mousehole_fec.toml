include = "signoff/mousehole_fec.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/mousehole_fec/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# MODES
# Each mode reads the clocks, its own case analysis and interface clocks, the
# port budgets and the crossings, in that order.
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/func.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks.sdc", "constraints/shift.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clocks.sdc", "constraints/capture.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the scan output gates are added by the flow after synthesis; the leaf clock gates' test enables take test_mode in synthesis"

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
# Each mode reads the clocks, its own case analysis, clocks and budgets, the
# ports and the crossings, in that order. Shift has no crossing, since every
# domain then runs on scan_clk.
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/func.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks.sdc", "constraints/shift.sdc", "constraints/ports.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clocks.sdc", "constraints/capture.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

# PORTS
# The drivers and loads that the specification derives for the neighbouring
# blocks, and the tester's budget wherever a port runs on scan_clk.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["phy_*", "host_*", "s_axi_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["s_axi_*", "scan_in*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

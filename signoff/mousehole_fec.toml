include = "signoff/mousehole_fec.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/mousehole_fec/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# POWER
# Static drop is counted from the bump sites that the integration notes give
# for this outline: every second M9 strap of each net, 43.2 um apart in x and
# y, the rows centred on the core.
[power]
sources.VDD = [
  ["M9", 6.28, 18.63], ["M9", 6.28, 61.83], ["M9", 6.28, 105.03], ["M9", 6.28, 148.23],
  ["M9", 49.48, 18.63], ["M9", 49.48, 61.83], ["M9", 49.48, 105.03], ["M9", 49.48, 148.23],
  ["M9", 92.68, 18.63], ["M9", 92.68, 61.83], ["M9", 92.68, 105.03], ["M9", 92.68, 148.23],
  ["M9", 135.88, 18.63], ["M9", 135.88, 61.83], ["M9", 135.88, 105.03], ["M9", 135.88, 148.23],
  ["M9", 179.08, 18.63], ["M9", 179.08, 61.83], ["M9", 179.08, 105.03], ["M9", 179.08, 148.23],
  ["M9", 222.28, 18.63], ["M9", 222.28, 61.83], ["M9", 222.28, 105.03], ["M9", 222.28, 148.23],
  ["M9", 265.48, 18.63], ["M9", 265.48, 61.83], ["M9", 265.48, 105.03], ["M9", 265.48, 148.23],
  ["M9", 308.68, 18.63], ["M9", 308.68, 61.83], ["M9", 308.68, 105.03], ["M9", 308.68, 148.23],
]
sources.VSS = [
  ["M9", 24.68, 18.63], ["M9", 24.68, 61.83], ["M9", 24.68, 105.03], ["M9", 24.68, 148.23],
  ["M9", 67.88, 18.63], ["M9", 67.88, 61.83], ["M9", 67.88, 105.03], ["M9", 67.88, 148.23],
  ["M9", 111.08, 18.63], ["M9", 111.08, 61.83], ["M9", 111.08, 105.03], ["M9", 111.08, 148.23],
  ["M9", 154.28, 18.63], ["M9", 154.28, 61.83], ["M9", 154.28, 105.03], ["M9", 154.28, 148.23],
  ["M9", 197.48, 18.63], ["M9", 197.48, 61.83], ["M9", 197.48, 105.03], ["M9", 197.48, 148.23],
  ["M9", 240.68, 18.63], ["M9", 240.68, 61.83], ["M9", 240.68, 105.03], ["M9", 240.68, 148.23],
  ["M9", 283.88, 18.63], ["M9", 283.88, 61.83], ["M9", 283.88, 105.03], ["M9", 283.88, 148.23],
  ["M9", 327.08, 18.63], ["M9", 327.08, 61.83], ["M9", 327.08, 105.03], ["M9", 327.08, 148.23],
]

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

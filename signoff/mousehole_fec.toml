include = "signoff/mousehole_fec.limits.toml"
design = "design.json"

# read_slang takes longer than the default time-out on the whole RTL
patience = 4

# clk_cfg is the clk_tx PLL at half rate with aligned rising edges
related_clocks = [["clk_tx", "clk_cfg"]]

[vars]
results = "build/flow/results/asap7/mousehole_fec/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# POWER
# Static drop is counted from the bump pads that the integration notes give
# for this outline: a 9.2 um pad over every sixth M9 strap of each net, 43.2 um
# apart in x and y, the rows centred on the core. Each pad feeds the strap under
# it along its length, at five points 1.8 um apart.
[power]
sources.VDD = [
  ["M9", 6.28, 15.03], ["M9", 6.28, 16.83], ["M9", 6.28, 18.63], ["M9", 6.28, 20.43], ["M9", 6.28, 22.23],
  ["M9", 6.28, 58.23], ["M9", 6.28, 60.03], ["M9", 6.28, 61.83], ["M9", 6.28, 63.63], ["M9", 6.28, 65.43],
  ["M9", 6.28, 101.43], ["M9", 6.28, 103.23], ["M9", 6.28, 105.03], ["M9", 6.28, 106.83], ["M9", 6.28, 108.63],
  ["M9", 6.28, 144.63], ["M9", 6.28, 146.43], ["M9", 6.28, 148.23], ["M9", 6.28, 150.03], ["M9", 6.28, 151.83],
  ["M9", 49.48, 15.03], ["M9", 49.48, 16.83], ["M9", 49.48, 18.63], ["M9", 49.48, 20.43], ["M9", 49.48, 22.23],
  ["M9", 49.48, 58.23], ["M9", 49.48, 60.03], ["M9", 49.48, 61.83], ["M9", 49.48, 63.63], ["M9", 49.48, 65.43],
  ["M9", 49.48, 101.43], ["M9", 49.48, 103.23], ["M9", 49.48, 105.03], ["M9", 49.48, 106.83], ["M9", 49.48, 108.63],
  ["M9", 49.48, 144.63], ["M9", 49.48, 146.43], ["M9", 49.48, 148.23], ["M9", 49.48, 150.03], ["M9", 49.48, 151.83],
  ["M9", 92.68, 15.03], ["M9", 92.68, 16.83], ["M9", 92.68, 18.63], ["M9", 92.68, 20.43], ["M9", 92.68, 22.23],
  ["M9", 92.68, 58.23], ["M9", 92.68, 60.03], ["M9", 92.68, 61.83], ["M9", 92.68, 63.63], ["M9", 92.68, 65.43],
  ["M9", 92.68, 101.43], ["M9", 92.68, 103.23], ["M9", 92.68, 105.03], ["M9", 92.68, 106.83], ["M9", 92.68, 108.63],
  ["M9", 92.68, 144.63], ["M9", 92.68, 146.43], ["M9", 92.68, 148.23], ["M9", 92.68, 150.03], ["M9", 92.68, 151.83],
  ["M9", 135.88, 15.03], ["M9", 135.88, 16.83], ["M9", 135.88, 18.63], ["M9", 135.88, 20.43], ["M9", 135.88, 22.23],
  ["M9", 135.88, 58.23], ["M9", 135.88, 60.03], ["M9", 135.88, 61.83], ["M9", 135.88, 63.63], ["M9", 135.88, 65.43],
  ["M9", 135.88, 101.43], ["M9", 135.88, 103.23], ["M9", 135.88, 105.03], ["M9", 135.88, 106.83], ["M9", 135.88, 108.63],
  ["M9", 135.88, 144.63], ["M9", 135.88, 146.43], ["M9", 135.88, 148.23], ["M9", 135.88, 150.03], ["M9", 135.88, 151.83],
  ["M9", 179.08, 15.03], ["M9", 179.08, 16.83], ["M9", 179.08, 18.63], ["M9", 179.08, 20.43], ["M9", 179.08, 22.23],
  ["M9", 179.08, 58.23], ["M9", 179.08, 60.03], ["M9", 179.08, 61.83], ["M9", 179.08, 63.63], ["M9", 179.08, 65.43],
  ["M9", 179.08, 101.43], ["M9", 179.08, 103.23], ["M9", 179.08, 105.03], ["M9", 179.08, 106.83], ["M9", 179.08, 108.63],
  ["M9", 179.08, 144.63], ["M9", 179.08, 146.43], ["M9", 179.08, 148.23], ["M9", 179.08, 150.03], ["M9", 179.08, 151.83],
  ["M9", 222.28, 15.03], ["M9", 222.28, 16.83], ["M9", 222.28, 18.63], ["M9", 222.28, 20.43], ["M9", 222.28, 22.23],
  ["M9", 222.28, 58.23], ["M9", 222.28, 60.03], ["M9", 222.28, 61.83], ["M9", 222.28, 63.63], ["M9", 222.28, 65.43],
  ["M9", 222.28, 101.43], ["M9", 222.28, 103.23], ["M9", 222.28, 105.03], ["M9", 222.28, 106.83], ["M9", 222.28, 108.63],
  ["M9", 222.28, 144.63], ["M9", 222.28, 146.43], ["M9", 222.28, 148.23], ["M9", 222.28, 150.03], ["M9", 222.28, 151.83],
  ["M9", 265.48, 15.03], ["M9", 265.48, 16.83], ["M9", 265.48, 18.63], ["M9", 265.48, 20.43], ["M9", 265.48, 22.23],
  ["M9", 265.48, 58.23], ["M9", 265.48, 60.03], ["M9", 265.48, 61.83], ["M9", 265.48, 63.63], ["M9", 265.48, 65.43],
  ["M9", 265.48, 101.43], ["M9", 265.48, 103.23], ["M9", 265.48, 105.03], ["M9", 265.48, 106.83], ["M9", 265.48, 108.63],
  ["M9", 265.48, 144.63], ["M9", 265.48, 146.43], ["M9", 265.48, 148.23], ["M9", 265.48, 150.03], ["M9", 265.48, 151.83],
  ["M9", 308.68, 15.03], ["M9", 308.68, 16.83], ["M9", 308.68, 18.63], ["M9", 308.68, 20.43], ["M9", 308.68, 22.23],
  ["M9", 308.68, 58.23], ["M9", 308.68, 60.03], ["M9", 308.68, 61.83], ["M9", 308.68, 63.63], ["M9", 308.68, 65.43],
  ["M9", 308.68, 101.43], ["M9", 308.68, 103.23], ["M9", 308.68, 105.03], ["M9", 308.68, 106.83], ["M9", 308.68, 108.63],
  ["M9", 308.68, 144.63], ["M9", 308.68, 146.43], ["M9", 308.68, 148.23], ["M9", 308.68, 150.03], ["M9", 308.68, 151.83],
]
sources.VSS = [
  ["M9", 24.68, 15.03], ["M9", 24.68, 16.83], ["M9", 24.68, 18.63], ["M9", 24.68, 20.43], ["M9", 24.68, 22.23],
  ["M9", 24.68, 58.23], ["M9", 24.68, 60.03], ["M9", 24.68, 61.83], ["M9", 24.68, 63.63], ["M9", 24.68, 65.43],
  ["M9", 24.68, 101.43], ["M9", 24.68, 103.23], ["M9", 24.68, 105.03], ["M9", 24.68, 106.83], ["M9", 24.68, 108.63],
  ["M9", 24.68, 144.63], ["M9", 24.68, 146.43], ["M9", 24.68, 148.23], ["M9", 24.68, 150.03], ["M9", 24.68, 151.83],
  ["M9", 67.88, 15.03], ["M9", 67.88, 16.83], ["M9", 67.88, 18.63], ["M9", 67.88, 20.43], ["M9", 67.88, 22.23],
  ["M9", 67.88, 58.23], ["M9", 67.88, 60.03], ["M9", 67.88, 61.83], ["M9", 67.88, 63.63], ["M9", 67.88, 65.43],
  ["M9", 67.88, 101.43], ["M9", 67.88, 103.23], ["M9", 67.88, 105.03], ["M9", 67.88, 106.83], ["M9", 67.88, 108.63],
  ["M9", 67.88, 144.63], ["M9", 67.88, 146.43], ["M9", 67.88, 148.23], ["M9", 67.88, 150.03], ["M9", 67.88, 151.83],
  ["M9", 111.08, 15.03], ["M9", 111.08, 16.83], ["M9", 111.08, 18.63], ["M9", 111.08, 20.43], ["M9", 111.08, 22.23],
  ["M9", 111.08, 58.23], ["M9", 111.08, 60.03], ["M9", 111.08, 61.83], ["M9", 111.08, 63.63], ["M9", 111.08, 65.43],
  ["M9", 111.08, 101.43], ["M9", 111.08, 103.23], ["M9", 111.08, 105.03], ["M9", 111.08, 106.83], ["M9", 111.08, 108.63],
  ["M9", 111.08, 144.63], ["M9", 111.08, 146.43], ["M9", 111.08, 148.23], ["M9", 111.08, 150.03], ["M9", 111.08, 151.83],
  ["M9", 154.28, 15.03], ["M9", 154.28, 16.83], ["M9", 154.28, 18.63], ["M9", 154.28, 20.43], ["M9", 154.28, 22.23],
  ["M9", 154.28, 58.23], ["M9", 154.28, 60.03], ["M9", 154.28, 61.83], ["M9", 154.28, 63.63], ["M9", 154.28, 65.43],
  ["M9", 154.28, 101.43], ["M9", 154.28, 103.23], ["M9", 154.28, 105.03], ["M9", 154.28, 106.83], ["M9", 154.28, 108.63],
  ["M9", 154.28, 144.63], ["M9", 154.28, 146.43], ["M9", 154.28, 148.23], ["M9", 154.28, 150.03], ["M9", 154.28, 151.83],
  ["M9", 197.48, 15.03], ["M9", 197.48, 16.83], ["M9", 197.48, 18.63], ["M9", 197.48, 20.43], ["M9", 197.48, 22.23],
  ["M9", 197.48, 58.23], ["M9", 197.48, 60.03], ["M9", 197.48, 61.83], ["M9", 197.48, 63.63], ["M9", 197.48, 65.43],
  ["M9", 197.48, 101.43], ["M9", 197.48, 103.23], ["M9", 197.48, 105.03], ["M9", 197.48, 106.83], ["M9", 197.48, 108.63],
  ["M9", 197.48, 144.63], ["M9", 197.48, 146.43], ["M9", 197.48, 148.23], ["M9", 197.48, 150.03], ["M9", 197.48, 151.83],
  ["M9", 240.68, 15.03], ["M9", 240.68, 16.83], ["M9", 240.68, 18.63], ["M9", 240.68, 20.43], ["M9", 240.68, 22.23],
  ["M9", 240.68, 58.23], ["M9", 240.68, 60.03], ["M9", 240.68, 61.83], ["M9", 240.68, 63.63], ["M9", 240.68, 65.43],
  ["M9", 240.68, 101.43], ["M9", 240.68, 103.23], ["M9", 240.68, 105.03], ["M9", 240.68, 106.83], ["M9", 240.68, 108.63],
  ["M9", 240.68, 144.63], ["M9", 240.68, 146.43], ["M9", 240.68, 148.23], ["M9", 240.68, 150.03], ["M9", 240.68, 151.83],
  ["M9", 283.88, 15.03], ["M9", 283.88, 16.83], ["M9", 283.88, 18.63], ["M9", 283.88, 20.43], ["M9", 283.88, 22.23],
  ["M9", 283.88, 58.23], ["M9", 283.88, 60.03], ["M9", 283.88, 61.83], ["M9", 283.88, 63.63], ["M9", 283.88, 65.43],
  ["M9", 283.88, 101.43], ["M9", 283.88, 103.23], ["M9", 283.88, 105.03], ["M9", 283.88, 106.83], ["M9", 283.88, 108.63],
  ["M9", 283.88, 144.63], ["M9", 283.88, 146.43], ["M9", 283.88, 148.23], ["M9", 283.88, 150.03], ["M9", 283.88, 151.83],
  ["M9", 327.08, 15.03], ["M9", 327.08, 16.83], ["M9", 327.08, 18.63], ["M9", 327.08, 20.43], ["M9", 327.08, 22.23],
  ["M9", 327.08, 58.23], ["M9", 327.08, 60.03], ["M9", 327.08, 61.83], ["M9", 327.08, 63.63], ["M9", 327.08, 65.43],
  ["M9", 327.08, 101.43], ["M9", 327.08, 103.23], ["M9", 327.08, 105.03], ["M9", 327.08, 106.83], ["M9", 327.08, 108.63],
  ["M9", 327.08, 144.63], ["M9", 327.08, 146.43], ["M9", 327.08, 148.23], ["M9", 327.08, 150.03], ["M9", 327.08, 151.83],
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
# blocks, and the tester's budget wherever a port runs on scan_clk. Outside
# shift the scan inputs are static and carry a bound instead of a budget.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["phy_*", "host_*", "s_axi_*", "scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["s_axi_*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb"]
reason = "the registers are 32-bit words at byte addresses: address bits 1:0 and the write strobes are ignored, and every write writes the whole register (Mousehole-FEC: ports and registers, AXI4-Lite transfers)"

# CROSSINGS
# In capture only the domain that test_occ_sel names takes clock pulses, two of them, and the cfg domain captures on
# a later scan_clk edge, so no register samples a signal that changes in the same capture. These entries come first
# in capture. The reset pins' entry also serves shift, where test mode bypasses the synchronizers as well.
[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["test_occ_sel"]
reason = "set before scan_en falls and held through the pattern"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_tx_n", "rst_rx_n", "rst_cfg_n"]
reason = "in test mode each reset pin bypasses its synchronizer into the first ordinary stage, and the tester holds it long before the pulses"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_*"]
reason = "one domain takes its two pulses while the others hold still, and cfg captures on a later scan_clk edge"

# Function: each reset pin into its own synchronizer.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_tx_n"]
to = ["u_reset_tx.u_sync"]
reason = "asserted asynchronously, released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_reset_rx.u_sync"]
reason = "asserted asynchronously, released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_reset_cfg.u_sync"]
reason = "asserted asynchronously, released through two stages"

[[crossing]]
scheme = "reset"
from = ["u_reset_rx.rst"]
reason = "the receive reset seen by the register side as status, through a synchronizer"

# Single bits: flush requests and acknowledgements, enables, clock requests, status. A flush of either end clears
# the synchronizers of its crossing, so the flush request, the synchronized request of the other end and the holding
# flop gate their stages.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.rx_clock_request", "u_cfg_regs.rx_enable", "u_root_control_rx.enable",
        "u_cfg_to_rx.source_flush_request", "u_cfg_to_rx.source_acknowledge",
        "u_cfg_to_rx.destination_flush_request", "u_cfg_to_rx.destination_acknowledge",
        "u_rx_to_cfg.source_flush_request", "u_rx_to_cfg.source_acknowledge",
        "u_rx_to_cfg.destination_flush_request", "u_rx_to_cfg.destination_acknowledge",
        "u_event_log.read_flush_request", "u_event_log.read_acknowledge",
        "u_event_log.write_flush_request", "u_event_log.u_read_flush.remote_acknowledge",
        "u_rx_to_tx.read_flush_request", "u_rx_to_tx.read_acknowledge",
        "u_rx_to_tx.write_flush_request", "u_rx_to_tx.u_read_flush.remote_acknowledge",
        "u_tx_to_rx.read_flush_request", "u_tx_to_rx.read_acknowledge",
        "u_tx_to_rx.write_flush_request", "u_tx_to_rx.u_read_flush.remote_acknowledge"]
gated_by = ["u_*flush_request", "u_*flush.holding", "u_*flush.u_remote_sync.q*"]
reason = "level signals held until the other side answers: flush handshakes, enables and clock requests"

# Gray pointers of the two FIFOs and the event log. Synthesis merged the top bit of each binary read pointer with the
# equal top bit of its Gray copy.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_to_tx.u_write_pointer_sync.d", "u_tx_to_rx.u_write_pointer_sync.d", "u_event_log.u_write_pointer_sync.d",
        "u_rx_to_tx.read_pointer_gray", "u_rx_to_tx.read_pointer[4]",
        "u_tx_to_rx.read_pointer_gray", "u_tx_to_rx.read_pointer[3]",
        "u_event_log.read_pointer_gray", "u_event_log.read_pointer[7]"]
gated_by = ["u_*flush_request", "u_*flush.holding", "u_*flush.u_remote_sync.q*"]
reason = "Gray-coded pointers, one bit changes at a time"

# Toggles that qualify the held bundles.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_to_rx.request_toggle", "u_cfg_to_rx.destination_toggle",
        "u_rx_to_cfg.request_toggle", "u_rx_to_cfg.destination_toggle"]
gated_by = ["u_*flush_request", "u_*flush.holding", "u_*flush.u_remote_sync.q*"]
reason = "toggle of a held bundle and its acknowledgement"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_to_rx.held_data", "u_rx_to_cfg.held_data"]
reason = "held bundle, taken when the synchronized request toggle changes, and held until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_rx_to_tx.storage", "u_tx_to_rx.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

# The 100 MHz derivative: mud_top at LANES = 10, built under build/mud_top_l10 with the release's constraints.
include = "signoff/mud_top_l10.limits.toml"
design = "designs/mud_top_l10.json"

# layout names the build of the final layout; the grid alignment experiment of review finding R-13 passes
# its own with -D.
[vars]
layout = "build/mud_top_l10"

[files]
synth = "build/mud_top_l10/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "mud_node"
lef = "build/mud_node_l10/mud_node.lef"
lib = { slow = "build/mud_node_l10/mud_node_slow.lib", typical = "build/mud_node_l10/mud_node_typical.lib", fast = "build/mud_node_l10/mud_node_fast.lib" }
gds = "build/mud_node_l10/final.gds"
report = "build/signoff/mud_node_l10/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_node*.core_rst_n"]
modes = ["func"]
reason = "each node releases its own reset through its own synchronizers, which the node's sign-off judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rx_rst_n", "link_tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["chain_head", "chain_tail", "chip_index"]
reason = "chip role straps, fixed while the chip runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.write_gray", "u_deskew.read_gray", "u_deskew.overflow_toggle", "u_serdes_tx.write_gray", "u_serdes_tx.read_gray"]
reason = "Gray pointers of the deskew buffer and of the transmit FIFO, and the deskew overflow toggle"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.flags", "u_serdes_tx.g_storage*"]
reason = "FIFO words, read only behind their synchronized write pointers"

# Port budgets in the shift mode keep the functional shares of the 10 ns shift clock; the scan and status
# ports, which the specification gives no share, take half a period.
[[timing.port]]
name = "fft*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "serdes_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[timing.port]]
name = "status_*"
output_pct = [0, 50]

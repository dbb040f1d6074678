# The 100 MHz derivative: mud_node at LANES = 10, built under build/mud_node_l10 with the release's constraints.
include = "signoff/mud_node_l10.limits.toml"
design = "designs/mud_node_l10.json"

[files]
synth = "build/mud_node_l10/synth.v"
def = "build/mud_node_l10/final.def"
gds = "build/mud_node_l10/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_node.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_node.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, released through the reset synchronizer"

[[crossing]]
scheme = "static"
from = ["node_id"]
reason = "node position strap, fixed while the chip runs"

# Port budgets of the node, derived in the plan (Chain link budget): 60% outside on the chain hop and the
# scan chains that cross it, 50% on the streams from the top's slices.
[[timing.port]]
name = "chain_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 60]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 60]

[[timing.port]]
name = "fft_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "coef_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

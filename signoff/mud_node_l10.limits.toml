# Node partition of the 100 MHz derivative (LANES = 10): the specification's targets
kind = "block"
kit = "asap7"
cells = 185000                 # ceiling: twice the estimate of 92,400 at L = 10

[limits]
ir_drop_pct = 0.7              # the node's share of the 2.5% rail budget

[timing]
max_slew_ns = 0.060            # long-life grade, data nets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.72338            # 1382.4 MHz
uncertainty_ns = [0.008, 0.0217]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

[[goal]]
figure = "bench_subcarrier_cycles"   # workload run, steady state
max = 13.0                           # ceil(128/L) at L = 10

[[goal]]
figure = "bench_chain_hop_cycles"    # chain_in port to chain_out port
max = 4

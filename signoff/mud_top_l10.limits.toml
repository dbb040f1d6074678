# Top level of the 100 MHz derivative (LANES = 10): the specification's targets
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the estimate of 25,000

[limits]
ir_drop_pct = 1.8              # the top's share of the 2.5% rail budget

[timing]
max_slew_ns = 0.060            # long-life grade, data nets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.72338            # 1382.4 MHz
uncertainty_ns = [0.008, 0.0217]

[[timing.clock]]
name = "link_*_clk"
modes = ["func"]
period_ns = 1.28               # 781.25 MHz from the SerDes
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "fft*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "serdes_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"                # the SerDes launches and captures on its own clock at the pin

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[[goal]]
figure = "bench_subcarrier_cycles"   # workload run, steady state at the LLR stream
max = 13.0                           # ceil(128/L) at L = 10

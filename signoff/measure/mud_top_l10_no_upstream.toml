# A MEASUREMENT, NOT SIGN-OFF. The top at LANES = 10 with its bench runs less the locked upstream run
# (test=upstream, case=top_upstream_tail, seed=7), which fails at L = 10 for the reason given in its row
# of tb/pending. Sign-off measures coverage and mutants only when every bench run passes, so this
# configuration gives the top's figures at L = 10 from the other eleven runs, to be read against the
# release's. The locked run stays in the derivative's sign-off (signoff/mud_top_l10.toml), where it and
# the coverage and mutants items remain open. Used by 'make l10-top-measure' with --only coverage,mutants;
# the design description is designs/mud_top_l10.json less that run, written by scripts/drop_bench_run.py.
include = "signoff/mud_top_l10.limits.toml"
design = "build/measure/mud_top_l10_no_upstream.json"

[files]
synth = "build/mud_top_l10/synth.v"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Synthesis with gatesyn, place and route with laypnr, pinned to CPUS with THREADS threads each.
CPUS ?= 0-7
THREADS ?= 8

SYNTH_RUN = taskset -c $(CPUS) gatesyn tools/synth.tcl
PNR_RUN = taskset -c $(CPUS) laypnr -exit
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# laypnr's own clock tree option: the slew that the tree aims at on register clock pins at SS, 10 ps under
# the 35 ps clock limit, which routing and extraction then use up.
export PNR_CTS_OPTIONS := -max_slew 25

# laypnr commands that the back-end stages use where the tool has them
export PNR_HOOKS := tools/pnr_hooks.tcl

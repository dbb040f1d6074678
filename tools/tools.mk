# Synthesis with gatesyn, place and route with laypnr, pinned to CPUS with THREADS threads each.
CPUS ?= 0-7
THREADS ?= 8

SYNTH_RUN = taskset -c $(CPUS) gatesyn tools/synth.tcl
PNR_RUN = taskset -c $(CPUS) laypnr -exit
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

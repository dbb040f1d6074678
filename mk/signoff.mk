# CHECKS OF THE FINAL LAYOUT
PYTHON ?= python3
BUILD ?= build
LAYOUT_CHECKS := $(BUILD)/checks
LAYOUT_LEVELS := mud_node mud_top
LAYOUT_MODES := func shift
LAYOUT_ROLES := slow fast
LAYOUT_THREADS ?= 4
LAYOUT_TIMEOUT ?= timeout 3600

# The final layout, netlist and parasitics of each level, as the flow writes them.
FINAL_DEF_mud_node ?= $(BUILD)/mud_node/final.def
FINAL_DEF_mud_top ?= $(BUILD)/mud_top/final.def
FINAL_NETLIST_mud_node ?= $(BUILD)/mud_node/final.v
FINAL_NETLIST_mud_top ?= $(BUILD)/mud_top/final.v
FINAL_SPEF_mud_node_slow ?= $(BUILD)/mud_node/final_slow.spef
FINAL_SPEF_mud_node_fast ?= $(BUILD)/mud_node/final_fast.spef
FINAL_SPEF_mud_top_slow ?= $(BUILD)/mud_top/final_slow.spef
FINAL_SPEF_mud_top_fast ?= $(BUILD)/mud_top/final_fast.spef
FINAL_NODE_LEF ?= $(BUILD)/mud_node/mud_node.lef
FINAL_GDS_mud_node ?= $(BUILD)/mud_node/final.gds
# The settings under which each level's layout was built (flow/<level>/setup.tcl)
FLOW_LEVEL_mud_node ?= mud_node
FLOW_LEVEL_mud_top ?= mud_top

.PHONY: layout-checks check-clock-slew check-trunks check-vt check-utilization check-flat-timing check-scan \
  $(LAYOUT_LEVELS:%=check-scan-%)

layout-checks: check-clock-slew check-trunks check-vt check-utilization check-flat-timing check-scan

# CLOCK SLEW
# One session for each level, mode and corner, as sign-off times them.
define clock_slew_rule
$(LAYOUT_CHECKS)/slew/$(1)-$(2)-$(3).rpt: scripts/check_clock_slew.tcl flow/common.tcl constraints/$(1).sdc \
    constraints/grade.tcl $(FINAL_DEF_$(1)) $(FINAL_SPEF_$(1)_$(3))
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(FLOW_LEVEL_$(1)) FLOW_BUILD=$(BUILD)/$(FLOW_LEVEL_$(1)) FLOW_THREADS=$(LAYOUT_THREADS) CHECK_MODE=$(2) CHECK_ROLE=$(3) \
	  CHECK_DEF=$(FINAL_DEF_$(1)) CHECK_SPEF=$(FINAL_SPEF_$(1)_$(3)) CHECK_REPORT=$$@.new \
	  $(LAYOUT_TIMEOUT) $(PNR_RUN) scripts/check_clock_slew.tcl > $$@.log 2>&1
	mv $$@.new $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(LAYOUT_MODES),$(foreach role,$(LAYOUT_ROLES),\
  $(eval $(call clock_slew_rule,$(level),$(mode),$(role))))))
SLEW_REPORTS := $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(LAYOUT_MODES),$(foreach role,$(LAYOUT_ROLES),\
  $(LAYOUT_CHECKS)/slew/$(level)-$(mode)-$(role).rpt)))

check-clock-slew: $(SLEW_REPORTS)
	$(PYTHON) scripts/check_layout.py clock-slew $(SLEW_REPORTS)

# CLOCK TRUNK LAYERS
check-trunks: $(FINAL_DEF_mud_node) $(FINAL_DEF_mud_top) $(FINAL_NODE_LEF)
	$(PYTHON) scripts/check_layout.py trunks mud_node $(FINAL_DEF_mud_node)
	$(PYTHON) scripts/check_layout.py trunks mud_top $(FINAL_DEF_mud_top) --lef $(FINAL_NODE_LEF)

# SLVT SHARE
check-vt: $(FINAL_DEF_mud_node) $(FINAL_DEF_mud_top) $(FINAL_NODE_LEF)
	$(PYTHON) scripts/check_layout.py vt --node $(FINAL_DEF_mud_node) --top $(FINAL_DEF_mud_top) --lef $(FINAL_NODE_LEF)

# UTILIZATION, CHANNELS AND KEEP-OUT
# The floorplan check of the placed levels runs again on the final ones; the keep-out's wires are added.
check-utilization: $(FINAL_DEF_mud_node) $(FINAL_DEF_mud_top) $(FINAL_NODE_LEF)
	$(PYTHON) scripts/check_floorplan.py mud_node $(FINAL_DEF_mud_node)
	$(PYTHON) scripts/check_floorplan.py mud_top $(FINAL_DEF_mud_top) --lef $(FINAL_NODE_LEF)
	$(PYTHON) scripts/check_layout.py keepout $(FINAL_DEF_mud_top) --lef $(FINAL_NODE_LEF)

# FLAT TIMING
define flat_timing_rule
$(LAYOUT_CHECKS)/flat/$(1)-$(2).rpt: flow/flat_timing.tcl flow/platform.tcl constraints/mud_top.sdc constraints/grade.tcl \
    $(FINAL_NETLIST_mud_node) $(FINAL_NETLIST_mud_top) $(FINAL_SPEF_mud_node_$(2)) $(FINAL_SPEF_mud_top_$(2))
	@mkdir -p $$(@D)
	FLAT_MODE=$(1) FLAT_ROLE=$(2) FLOW_THREADS=$(LAYOUT_THREADS) \
	  FLAT_NODE_NETLIST=$(FINAL_NETLIST_mud_node) FLAT_TOP_NETLIST=$(FINAL_NETLIST_mud_top) \
	  FLAT_NODE_SPEF=$(FINAL_SPEF_mud_node_$(2)) FLAT_TOP_SPEF=$(FINAL_SPEF_mud_top_$(2)) \
	  $(LAYOUT_TIMEOUT) $(PNR_RUN) flow/flat_timing.tcl > $$@.new 2>&1
	mv $$@.new $$@
endef
$(foreach mode,$(LAYOUT_MODES),$(foreach role,$(LAYOUT_ROLES),$(eval $(call flat_timing_rule,$(mode),$(role)))))
FLAT_REPORTS := $(foreach mode,$(LAYOUT_MODES),$(foreach role,$(LAYOUT_ROLES),$(LAYOUT_CHECKS)/flat/$(mode)-$(role).rpt))

check-flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/check_layout.py flat-slack $(FLAT_REPORTS)

# SCAN SHIFT
SCAN_NETLISTS_mud_node = $(FINAL_NETLIST_mud_node)
SCAN_NETLISTS_mud_top = $(FINAL_NETLIST_mud_node) $(FINAL_NETLIST_mud_top)
SCAN_MODELS := $(LAYOUT_CHECKS)/scan/cells.v rtl/sim/fakeram_256x64.sv rtl/sim/fakeregfile_128x64.sv

$(LAYOUT_CHECKS)/scan/cells.v: scripts/check_layout.py
	$(PYTHON) scripts/check_layout.py scan-models $@

# Each chain's length and inversion is traced from the netlist that the bench then shifts through.
define scan_rule
$(LAYOUT_CHECKS)/scan/$(1)-chains.hex: scripts/check_layout.py $(SCAN_NETLISTS_$(1))
	$(PYTHON) scripts/check_layout.py scan-chains $(1) $(SCAN_NETLISTS_$(1)) --out $$@

check-scan-$(1): $(LAYOUT_CHECKS)/scan/$(1)-chains.hex $(SCAN_MODELS) $(SCAN_NETLISTS_$(1)) tb/scan_shift_tb.sv
	SCAN_THREADS=$(LAYOUT_THREADS) tools/scan/simulate.sh $(1) $(LAYOUT_CHECKS)/scan/$(1)-chains.hex \
	  $(LAYOUT_CHECKS)/scan/$(1).log $(SCAN_MODELS) $(SCAN_NETLISTS_$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call scan_rule,$(level))))

check-scan: $(LAYOUT_LEVELS:%=check-scan-%)

# FLOW DRC DECK OVER THE NODE'S TARGET WINDOWS
# Sign-off's drc group draws a fifth of the node's windows and rarely those along its SRAM pin edges,
# north-row channels and pin bands. The flow's deck runs here on the node's GDS clipped to strips of those
# windows, and its reports are judged against the rules that the node's own sign-off run of the same GDS
# left unjudged as stock, so the judgement needs that run's output.
NODE_SIGNOFF_DIR ?= $(BUILD)/signoff/mud_node
NODE_DECK_DIR := $(LAYOUT_CHECKS)/drc/mud_node
DRC_DECK_JOBS ?= 6

.PHONY: drc-deck check-drc-deck
drc-deck: $(NODE_DECK_DIR)/strips.json
$(NODE_DECK_DIR)/strips.json: $(FINAL_GDS_mud_node) $(FINAL_DEF_mud_node) scripts/check_drc.py scripts/drc_windows.py
	taskset -c $(CPUS) $(PYTHON) scripts/check_drc.py deck $< $(FINAL_DEF_mud_node) --out $(NODE_DECK_DIR) \
	  --jobs $(DRC_DECK_JOBS)

check-drc-deck: $(NODE_DECK_DIR)/strips.json
	$(PYTHON) scripts/check_drc.py judge $(NODE_DECK_DIR) --gds $(FINAL_GDS_mud_node) --signoff $(NODE_SIGNOFF_DIR)

# WHOLE SIGN-OFF
# Both levels to GDS first. The project's own checks of the final layouts, the views, the four-state check
# and equivalence of each routed netlist with the RTL then run on CHECK_CPUS beside the sign-off command on
# the node, which takes SIGNOFF_CPUS, and so does the flow's deck over the whole node. The deck's report is
# judged once the node's run is there; the top's sign-off comes last, since it reads the node's run. A
# failing step does not stop the later ones, and the target fails if any did. The top's sign-off takes four
# jobs: at six it was stopped for memory in run 11 (its own process held 18 GB of the 44 GB in use), though
# it had passed at six in run 10.
SIGNOFF_CHECKS := layout-checks views check-views xcheck equiv-final drc-deck
SIGNOFF_ARGS ?=
SIGNOFF_CPUS ?= 7-14
SIGNOFF_JOBS_mud_node ?= 6
SIGNOFF_JOBS_mud_top ?= 4
CHECK_CPUS ?= 0-6
SIGNOFF_FAILED := $(BUILD)/signoff-failed.txt

.PHONY: signoff equiv-final $(LAYOUT_LEVELS:%=signoff-%)

signoff:
	@$(MAKE) --no-print-directory gds $(NODE_TYPICAL_VIEW) || { echo "make signoff: the layouts did not build"; exit 1; }
	@rm -f $(SIGNOFF_FAILED); touch $(SIGNOFF_FAILED); \
	( for step in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$step CPUS=$(CHECK_CPUS) || echo $$step >> $(SIGNOFF_FAILED); \
	  done ) & checks=$$!; \
	$(MAKE) --no-print-directory signoff-mud_node || echo signoff-mud_node >> $(SIGNOFF_FAILED); \
	wait $$checks; \
	$(MAKE) --no-print-directory check-drc-deck CPUS=$(CHECK_CPUS) || echo check-drc-deck >> $(SIGNOFF_FAILED); \
	$(MAKE) --no-print-directory signoff-mud_top || echo signoff-mud_top >> $(SIGNOFF_FAILED); \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi; \
	echo "make signoff: every step passed"

equiv-final: $(FINAL_NETLIST_mud_node) $(FINAL_NETLIST_mud_top)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST_mud_node=$(FINAL_NETLIST_mud_node) \
	  EQUIV_NETLIST_mud_top=$(FINAL_NETLIST_mud_top)

signoff-mud_node: $(BUILD)/mud_node/final.gds $(FINAL_DEF_mud_node)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/mud_node.toml -j $(SIGNOFF_JOBS_mud_node) $(SIGNOFF_ARGS)

signoff-mud_top: $(BUILD)/mud_top/final.gds $(FINAL_DEF_mud_top) $(BUILD)/mud_node/final.gds $(FINAL_NODE_LEF) \
    $(NODE_TYPICAL_VIEW)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/mud_top.toml -j $(SIGNOFF_JOBS_mud_top) $(SIGNOFF_ARGS)

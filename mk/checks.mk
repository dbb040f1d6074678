# EQUIVALENCE AND FOUR-STATE CHECKS
PYTHON ?= python3
BUILD ?= build
CHECK_LEVELS := mud_node mud_top
CHECK_RUN = taskset -c $(CPUS)
EQUIV_BUDGET ?= 3600

# The last netlist of the flow at each level, and the synthesis stages that guide the proof.
EQUIV_NETLIST_mud_node ?= $(BUILD)/mud_node/synth.v
EQUIV_NETLIST_mud_top ?= $(BUILD)/mud_top/synth.v
EQUIV_STAGES_mud_node ?= $(BUILD)/mud_node/stages
EQUIV_STAGES_mud_top ?= $(BUILD)/mud_top/stages

# The four-state check runs on the RTL while XCHECK_NETLIST_<level> is empty. A netlist run lists every
# netlist file of the level (the top's with the node's) and takes the kit's cell models from XCHECK_CELLS.
XCHECK_NETLIST_mud_node ?=
XCHECK_NETLIST_mud_top ?=
XCHECK_CELLS ?= $(BUILD)/xcheck/cells/cells.v

.PHONY: equiv xcheck xcheck-cells $(CHECK_LEVELS:%=equiv-%) $(CHECK_LEVELS:%=xcheck-%)

equiv: $(CHECK_LEVELS:%=equiv-%)
xcheck: $(CHECK_LEVELS:%=xcheck-%)

define check_rules
equiv-$(1): $$(EQUIV_NETLIST_$(1))
	$$(CHECK_RUN) $$(PYTHON) tools/equiv/equiv.py $(1) $$(EQUIV_NETLIST_$(1)) --stages $$(EQUIV_STAGES_$(1)) \
	  --out $$(BUILD)/equiv/$(1) --threads 4 --budget $$(EQUIV_BUDGET)

xcheck-$(1): $$(if $$(XCHECK_NETLIST_$(1)),$$(XCHECK_NETLIST_$(1)) $$(XCHECK_CELLS))
	$$(CHECK_RUN) $$(PYTHON) scripts/xprop_check.py $(1) --out $$(BUILD)/xcheck/$(1) \
	  $$(if $$(XCHECK_NETLIST_$(1)),$$(addprefix --netlist ,$$(XCHECK_NETLIST_$(1))) --cells $$(XCHECK_CELLS))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

xcheck-cells: $(XCHECK_CELLS)
$(XCHECK_CELLS): scripts/xprop_cells.py
	$(PYTHON) scripts/xprop_cells.py $@

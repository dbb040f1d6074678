# CONTINUOUS INTEGRATION
# The flow at full size as far as it reaches, sign-off's early checks on each placed level, the floorplan
# and scan targets, the four-state check and equivalence of the last netlist with the RTL.
CI_STAGE ?= place

.PHONY: ci ci-flow ci-early
ci: ci-flow ci-early check-floorplan xcheck equiv

ci-flow: $(CI_STAGE)

ci-early: ci-flow
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def --out $(BUILD)/signoff/$$level.early || exit 1; \
	done

# The top's sign-off also reads the node's typical view (power, and the typical corner)
NODE_TYPICAL_VIEW := $(BUILD)/mud_node/mud_node_typical.lib
$(NODE_TYPICAL_VIEW): $(BUILD)/mud_node/placed.odb flow/abstract.tcl
	FLOW_BLOCK=mud_node FLOW_BUILD=$(@D) FLOW_ROLE=typical $(TIMEOUT) $(PNR_RUN) flow/abstract.tcl > $(@D)/abstract_typical.log 2>&1
ci-early: $(NODE_TYPICAL_VIEW)

# CONTINUOUS INTEGRATION
# The flow at full size through detailed routing and the ECO rounds at both levels, sign-off's early
# checks on each placed level, the gate on the final slack and router DRC, the floorplan targets, the
# four-state check and equivalence of the last netlist with the RTL.
CI_STAGE ?= finish

.PHONY: ci ci-flow ci-early ci-gate
ci: ci-flow ci-early ci-gate check-floorplan xcheck equiv-final

ci-flow: $(CI_STAGE) $(NODE_TYPICAL_VIEW)

ci-early: ci-flow
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def --out $(BUILD)/signoff/$$level.early || exit 1; \
	done

# Negative slack or a router DRC violation fails CI unless tb/pending lists it.
ci-gate: ci-flow
	$(PYTHON) scripts/check_flow.py $(LEVELS) --build $(BUILD)

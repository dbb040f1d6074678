# LANE COUNT
# Synthesis of the node alone at every lane count the specification allows, from copies of the RTL with
# only LANES changed. The counts choose LANES against the size of the design (run 7).
LANE_COUNTS := 6 7 8 9 10 11 12 13
LANE_BUILD := $(BUILD)/lanes

$(LANE_BUILD)/L%/synth.v: $(call rtl_of,mud_node) tools/synth.tcl flow/platform.tcl constraints/grade.tcl constraints/mud_node.sdc
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(call rtl_of,mud_node) $(@D)/rtl/
	sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $(@D)/rtl/mud_pkg.sv
	grep -q 'localparam int LANES = $*;' $(@D)/rtl/mud_pkg.sv
	FLOW_THREADS=1 $(TIMEOUT) $(SYNTH_RUN) mud_node $(@D) $(addprefix $(@D)/rtl/,$(notdir $(call rtl_of,mud_node))) > $(@D)/synth.log 2>&1

.PHONY: lanes
lanes: $(LANE_COUNTS:%=$(LANE_BUILD)/L%/synth.v)
	@for lanes in $(LANE_COUNTS); do \
	  printf 'LANES %2d  ' $$lanes; python3 scripts/cell_counts.py $(LANE_BUILD)/L$$lanes/synth.v | head -1; \
	done
